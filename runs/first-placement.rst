First placement
===============

Run fa2 took the RTL at commit ad04f34 (two sub-bands) through synthesis with the adder map, the floorplan, global placement, detailed placement and the flow's post-placement timing repair, on four threads. Timing-driven global placement was switched off after the first attempt spent 25 minutes in its first repair iteration without progress (49,879 nets left), and global placement then took 62 seconds.

.. image:: place_fa2.png
   :width: 600

The picture shows the ten macros where the floorplan puts them and the logic gathered in the middle of the band, with the west half almost empty. The cell port is not yet held beside its west pins.

Before repair (``make timing-place``):

.. code-block:: text

    timing: slow  core_clk setup worst   -4.859 ns  total   -608.397 ns  failing    506 of  15857
    timing: slow  fwd_clk  setup worst   -0.921 ns  total    -11.093 ns  failing     18 of   1721
    timing: fast  core_clk hold worst    0.164 ns  total      0.000 ns  failing      0 of  15857

After ``repair_timing`` the worst endpoints fell into three groups:

.. code-block:: text

    -2.373 150 u_cell_port/read_address[*]/Q
    -1.458  57 u_cell_port/fifo_entry[*][*]/Q
    -1.324  16 u_track_loops/u_engine/state[*]/Q
    -0.531  16 cell_data[*]

Diagnosis and fixes:

* The FIFO's qualified entry went through the read mux, the aligner's pairing decode and the sequencer into the regenerator's buffer count in one cycle (14.8 ns against the 12.0 ns crossing bound). The head entry is now taken into a ``core_clk`` register first (commit 0b6f28e), so the crossing ends in a register and the pop decision starts from a flop. The bench and the mutant bars pass on the change.
* The loop engine's state register drives the operand multiplexers of its shared 40-bit ALU, the prefix adder and the result selection in one cycle (-1.32 ns after repair). The engine runs once per block, so the ALU can take a second cycle at no cost in throughput. This fix is open.
* The cell port inputs miss by 0.53 ns with ideal clocks, against the pin. The capture clock's insertion delay after the tree moves this window, and the per-lane report after clock tree synthesis decides it.

Run base-1 took both fixes (commit d6e4a57) through the same steps on four threads. Post-placement repair took 14 seconds against 222 in fa2, and the slack at ss is now within 5% of each period:

.. code-block:: text

    timing: slow  core_clk setup worst   -0.092 ns  total     -0.120 ns  failing      2 of  16116
    timing: slow  fwd_clk  setup worst   -0.085 ns  total     -0.338 ns  failing      4 of   1721
    timing: fast  core_clk hold worst    0.163 ns  total      0.000 ns  failing      0 of  16116

.. image:: place_base1.png
   :width: 600

========== ============= ==============
Figure     fa2           base-1
========== ============= ==============
WNS core   -2.373 ns     -0.092 ns
WNS fwd    -0.531 ns     -0.085 ns
Placed     49,630 cells  50,220 cells
========== ============= ==============

``signoff run --early`` on the base-1 database passes lock, constrained, sdc, exceptions and placement (taps). What was not checked: clock trees, routing and every sign-off check that needs them. The placed cell count includes 11,112 tie cells that hold the scan inputs and enables until the chains are stitched.
