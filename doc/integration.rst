Spinette-MER integration guide
==============================

Spinette-MER is delivered as one hard block, ``spinette_mer``, in sky130hd. It measures 3,088.90 by 2,382.72 um, holds ten SRAM macros, and runs on three asynchronous clocks (``core_clk`` at 82.944 MHz, ``fwd_clk`` at 55.296 MHz and ``apb_clk`` at 25 MHz). You place it as a macro, connect its supplies to the met5 straps across it, and drive its pins from the cell bus pads on the west, the exciter on the north, the result sink on the east and the control subsystem on the south. The behaviour at the ports and registers is given in the Spinette-MER interface, and the internal design in the Spinette-MER specification.

This guide describes release 1.3. Its figures come from run release-21, ``make signoff`` from a clean checkout of commit 7255fd4, or from the read-back of that run's hand-off views. Section `Known limits`_ lists the margins and models that you should allow for at the chip level.

Release 1.3
-----------

Release 1.3 is laid out from RTL that holds the lock interrupt of release 1.2 (``IRQ_STATUS[2]`` and ``IRQ_ENABLE[2]``) and mends four faults. No pin or register changes, and the pins keep their order. These changes are seen at the ports (Spinette-MER interface):

* A ``ref_first`` starts a block only while the cell port receives, so one is passed over, without an error bit, during a ``fwd_rst_n`` assertion and up to 170 ns after its release, and in the first 91 ns after an arming takes effect (section "Cell port").
* A weak block clears both lock flags, so subtraction stops at the second block after the TxID stops, and ``IRQ_STATUS[2]`` is set again when the loops lock again (section "Measuring").
* An APB access that the core has answered keeps that answer, ``apb_pslverr`` included, when ``core_rst_n`` asserts before ``apb_pready``.

The die is 0.46 um narrower than release 1.2's, because the outline follows the synthesized area, so the east ends of the met5 straps move with it (section `Supply`_).

Instantiation
-------------

The top module is ``spinette_mer`` with one parameter, ``NUM_SUBBANDS``, the number of sub-band correlators. The RTL accepts 2, 4 or 8, and the default is 2. Every hand-off view is built at 2, so the hard block must be instantiated at that value. Another value needs its own run of the whole flow, and it grows the block (44,350 synthesized cells at 4 in run fa against 36,642 at 2 in run release-21).

.. code-block:: systemverilog

    spinette_mer #(
      .NUM_SUBBANDS (2)
    ) u_spinette_mer (
      .fwd_clk     (demod_fwd_clk),
      .fwd_rst_n   (demod_rst_n),
      .cell_data   (demod_cell_data),
      .cell_frame  (demod_cell_frame),
      .core_clk    (pll_core_clk),
      .core_rst_n  (core_rst_n),
      .ref_valid   (exciter_valid),
      .ref_ready   (exciter_ready),
      .ref_first   (exciter_first),
      .ref_data    (exciter_data),
      .res_valid   (result_valid),
      .res_ready   (result_ready),
      .res_last    (result_last),
      .res_data    (result_data),
      .apb_clk     (apb_clk),
      .apb_rst_n   (apb_rst_n),
      .apb_psel    (apb_psel_mer),
      .apb_penable (apb_penable),
      .apb_pwrite  (apb_pwrite),
      .apb_paddr   (apb_paddr[11:0]),
      .apb_pwdata  (apb_pwdata),
      .apb_prdata  (apb_prdata_mer),
      .apb_pready  (apb_pready_mer),
      .apb_pslverr (apb_pslverr_mer),
      .irq         (mer_irq),
      .scan_en     (test_scan_en),
      .scan_mode   (test_mode),
      .scan_in     (scan_in_mer),
      .scan_out    (scan_out_mer)
    );

The port list, the directions and the protocols are in the Spinette-MER interface, section "Ports". In RTL simulation ``scan_out`` is tied low and ``scan_in`` is unused, and the gate-level netlist has the stitched chains. Every input is timed as if driven by a ``sky130_fd_sc_hd__buf_4``, and every output is timed into 20 fF.

Pins
----

Every pin lies on the die edge. The order below is that of the pin-order file of run release-21, where x and y are pin centres in um from the block's lower left corner.

================================================= ====== ====== ===== ======================= ==============
Interface                                         Edge   Layer  Pins  Span along the edge     Pitch (um)
================================================= ====== ====== ===== ======================= ==============
Cell port                                         west   met3   11    y 1,172.66 to 1,210.06  3.40 to 4.08
Exciter                                           north  met2   35    x 1,380.23 to 1,708.67  9.66
Result stream                                     east   met3   35    y 999.94 to 1,344.02    9.52 to 10.20
APB, ``irq``, scan, ``core_clk``, ``core_rst_n``  south  met2   100   x 1,498.91 to 1,589.99  0.92
================================================= ====== ====== ===== ======================= ==============

Along each edge the pins come in this order, from south to north on the west and east edges and from west to east on the north and south edges:

* West: ``fwd_rst_n``, ``cell_data[7:4]``, ``fwd_clk`` (y = 1,191.70), ``cell_frame``, ``cell_data[3:0]``.
* North: ``ref_valid``, ``ref_ready``, ``ref_first``, ``ref_data[31:0]``.
* East: ``res_valid``, ``res_ready``, ``res_last``, ``res_data[31:0]``.
* South: ``apb_rst_n``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_clk``, ``scan_en``, ``scan_mode``, ``scan_in[5:0]``, ``scan_out[5:0]``, ``core_clk`` (x = 1,557.33), ``core_rst_n``, ``apb_pready``, ``apb_pslverr``, ``irq``, ``apb_prdata[31:0]``.

The file ``spinette_mer.pins.csv`` gives every pin with its edge, its place in the order, its direction, its centre and its layer. ``make pin-order`` writes it from the routed database. The LEF's pins match it to 0.005 um in the read-back.

Clocks
------

The three clocks are asynchronous to each other, and every crossing inside the block is synchronized. In the scan shift mode each clock pin carries the 25 MHz scan clock.

============ ========================= ================= ===================================================
Clock        Source                    Period (ns)       Chip-level requirement
============ ========================= ================= ===================================================
``core_clk`` chip PLL                  12.056            balance against the block's insertion, see below
``fwd_clk``  demodulator die, with     18.084            keep matched to the nine lanes from pad to pin
             the cell bus
``apb_clk``  control subsystem         40.0              balance against the block's insertion
============ ========================= ================= ===================================================

The port budgets of the block's constraints count from the mean clock arrival at the block's own port registers, not from the clock pin. The chip's tree must therefore deliver ``core_clk`` and ``apb_clk`` to the block's clock pins early by the block's insertion, so that the block's port registers and the chip's registers on the other side of each interface see the same edge. The Liberty model carries the insertion from the clock pin as its clock-tree path, which you give your tree builder as the block's insertion. ``fwd_clk`` is not balanced by the chip's tree, because it arrives with its data from the demodulator.

The table gives the insertion from the clock pin to the registers of each clock (rising edge, earliest to latest, in ns). The first column is the Liberty model's clock-tree path, which has no derate and no driver at the pin. The second is the flat netlist with its SPEF, the written functional SDC and its 5% derates, with the pin driven by a ``sky130_fd_sc_hd__buf_4``. Both come from the read-back of run release-21.

============ ====== ======================== ========================
Clock        Corner Liberty model            Flat, derated and driven
============ ====== ======================== ========================
``core_clk`` ss     2.69 to 3.18             2.62 to 3.42
``core_clk`` tt     1.49 to 1.78             1.46 to 1.91
``core_clk`` ff     0.99 to 1.17             0.97 to 1.25
``fwd_clk``  ss     1.83 to 2.04             1.86 to 2.28
``fwd_clk``  tt     0.99 to 1.12             1.02 to 1.26
``fwd_clk``  ff     0.67 to 0.75             0.68 to 0.84
``apb_clk``  ss     0.64 to 0.66             0.80 to 0.91
``apb_clk``  tt     0.37 to 0.38             0.45 to 0.52
``apb_clk``  ff     0.26 to 0.27             0.31 to 0.35
============ ====== ======================== ========================

The block's own clock-tree check gives 3.420 ns of ``core_clk`` insertion and 0.522 ns of skew at ss in run release-21, against 3.5 ns and 0.6 ns, and 1.253 ns and 0.185 ns at ff. It counts the 6,636 flops and macro clock pins. The latest sinks at ss are the result stream's buffer registers at 3.420 ns, and the earliest are APB bridge registers at 2.898 ns.

Cell port timing
----------------

The cell port is a center-aligned DDR bus. At the block pins each of the nine lanes (``cell_data[7:0]``, ``cell_frame``) is valid from 2.0 ns before to 2.0 ns after every ``fwd_clk`` edge. The block's constraints express this window against the pin, on both edges, as an input delay of 2.0 ns minimum and 7.042 ns maximum. Your routes from the pads to the west pins must keep the lanes and ``fwd_clk`` matched so that the window still holds at the block pins, because the block keeps 1.082 ns of setup margin on the lanes at ss. Inside the block each lane passes through one buffer (``sky130_fd_sc_hd__buf_8``) beside its pin and one delay cell (``sky130_fd_sc_hd__dlygate4sd3_1``) in front of its two capture flops, and the capture flops take their clock from the ``fwd_clk`` tree like the rest of the domain.

The Liberty model gives the window that the block needs at each lane. The figures below are the range over the nine lanes at ss, from the read-back of run release-21, with the flat netlist's figures including the 5% derate.

================= ================ ================ =================
Capture edge      Figure           Liberty model    Flat, derated
================= ================ ================ =================
rising            setup (ns)       0.140 to 0.282   0.298 to 0.443
rising            hold (ns)        0.306 to 0.454   0.461 to 0.605
falling           setup (ns)       0.024 to 0.147   0.190 to 0.319
falling           hold (ns)        0.667 to 0.799   0.833 to 0.959
================= ================ ================ =================

Every lane needs at most 0.443 ns of setup and 0.959 ns of hold at ss, inside the 2.0 ns that the bus gives on each side. The per-lane port report of run release-21, which times each lane against the constraints, gives a worst setup slack of 1.082 ns (``cell_data[5]``, rising edge) and a worst hold slack of 0.958 ns (``cell_data[2]``, falling edge) at ss, and 1.453 ns and 1.525 ns at ff. The lanes agree within 0.115 ns at ss and 0.042 ns at ff, against 0.4 ns, and ``fwd_clk`` reaches the capture flops 2.228 ns after the pin at ss, against 3.0 ns.

Demodulator latency
~~~~~~~~~~~~~~~~~~~

The demodulator's latency, from an exciter cell with ``ref_first`` at the exciter port to the same frame's TxID marker at the cell port, must be positive and shorter than one frame less one block of 2,048 cells. A longer latency makes the block skip every other frame. The Spinette-MER interface, section "Integration rules", gives this bound with the other rules that the exciter and the demodulator must keep.

Resets
------

Each clock domain has its own active-low reset (``core_rst_n``, ``fwd_rst_n``, ``apb_rst_n``). Each is asserted asynchronously and released through a two-flop synchronizer in its own domain. Each must stay asserted for at least 200 ns (five ``apb_clk`` cycles) with all three clocks running. The resets can be asserted alone or together, and released in any order. The effect of each reset alone is given in the Spinette-MER interface, section "Resets".

After power-up you should bring the block up in this order:

#. Hold ``scan_en`` and ``scan_mode`` low, and keep them low in every functional cycle.
#. Start the three clocks and assert all three resets for at least 200 ns.
#. Release the resets in any order. ``ref_ready`` rises on the third ``core_clk`` rising edge after ``core_rst_n`` rises. An APB access ends with ``apb_pslverr`` until the core's release has been seen in the ``apb_clk`` domain (up to three ``apb_clk`` cycles), so you should retry a refused access.
#. Load the TxID code with ``CTRL.ARM`` clear, because the code memory holds no defined value after power-up. It keeps its contents over every later reset.
#. Write ``BLOCK_OFFSET`` and ``IRQ_ENABLE``, and then set ``CTRL.ARM``.

After a later core reset you must write ``BLOCK_OFFSET``, ``IRQ_ENABLE`` and ``CTRL`` again, and the code need not be reloaded.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``, at the kit's 1.8 V core supply. Its pins are the met5 straps of its own grid, which run east to west across the whole block, macros included.

=========== ====== ============ ========= =========================== ================
Pin         Layer  Straps       Width     Pitch of one net            Extent in x
=========== ====== ============ ========= =========================== ================
``VDD``     met5   86           1.60 um   27.20 um, first at y 38.08  0 to 3,088.90
``VSS``     met5   87           1.60 um   27.20 um, first at y 24.48  0 to 3,088.90
=========== ====== ============ ========= =========================== ================

The straps run the full width of the die, and the LEF gives each a pin square of 1.60 um at both die edges (run release-21). You join the chip's grid to the strap ends at the west and east edges of the block. The LEF obstructs every layer from li1 to met5 over the whole outline, so nothing of the chip may route across the block. Below the straps the block has met4 straps at 27.14 um and met1 rails, and the macros' supply rings join the met5 straps.

The block drew 83.01 mW at tt in the sign-off workload (65.71 mW of it in the macros), about 46 mA at 1.8 V, and 3.54 mW of standard-cell power when idle (run release-21). The specification's limit for static IR drop is 3% per rail, for the chip's grid and the block together, since their drops add. The block's own share is the drop from the strap ends to its cells, with each macro taken at its Liberty power plus 5 mW and the supply fed only at the 172 ``VDD`` and 174 ``VSS`` strap ends on the west and east edges. That share is 0.212% (3.82 mV) on ``VDD`` and 0.215% (3.86 mV) on ``VSS`` in run release-21, with every supply pin of the block on its net. The chip's grid therefore has 2.78% of the supply, about 50 mV, from its own source to the strap ends. The figure holds only for a grid that joins every strap at both ends. The derivation is in the Spinette-MER floorplan, section "Static IR drop".

Scan
----

The block has six scan chains, each inside one clock domain. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. In the shift mode ``scan_en`` and ``scan_mode`` are high and each clock pin carries the 25 MHz scan clock (40 ns).

======= ============ ================ ===============
Chain   Clock pin    Scan flops       Lockup latches
======= ============ ================ ===============
0       ``core_clk`` 1,654            0
1       ``core_clk`` 1,654            0
2       ``core_clk`` 1,654            0
3       ``core_clk`` 1,654            0
4       ``fwd_clk``  592              1
5       ``apb_clk``  102              0
======= ============ ================ ===============

All six chains shift through in the block's scan shift simulation (run release-21), each at its full length and without a mismatch. Chain 4 holds both rising-edge and falling-edge flops of the cell port, and it passes from the rising-edge to the falling-edge flops through one low-transparent lockup latch (``scan_lockup_4``, a ``sky130_fd_sc_hd__dlxtn``) at position 532. No chain starts at a falling-edge flop. ``scan_en`` drives the test enable of every clock gate, and ``scan_mode`` bypasses the reset synchronizers. Each of the two pins drives one buffer input, and the block's own buffer trees carry them on (581 and 3 leaf buffers in run release-21). Because of the bypass, the tester must hold every reset inactive for the whole shift. Shift-mode setup slack at ss is +4.89 ns in the sign-off (run release-21).

The scan order is the file ``spinette_mer.scan_chains.txt``. It begins with one header line for each chain (``chain``, number, clock, flops, lockup latches), followed by one line for each cell in shift order (chain, position, ``flop`` or ``lockup``, instance). The instance names escape the brackets with a backslash, while the netlist writes the same names as Verilog escaped identifiers.

Metal fill
----------

The block's GDS contains no metal fill, because the flow's fill did not reach the kit's fill layers (run record "First routed run and release-1"). The block's own DRC does not check density, and in run release-21 it finds no fault. Your chip's fill must therefore cover the block's area. Fill the merged layout, not a LEF view, because the LEF obstructs every layer over the block, and run the chip's density checks over the block's area too.

SRAM timing
-----------

The ten macros have a typical Liberty view only (tt, 1.8 V, 25 C). Every corner reads that one view, with a 10% derate in place of the 5% that the standard cells carry. Every path that starts or ends at an SRAM is therefore an estimate, at ss and ff alike, and so is every figure of the Liberty model that rests on such a path. The macros' 0.04 ns limit on address and mask slew is not met by any cell of the kit, so those pins are held to the block's 0.75 ns limit instead.

Views and how to build them
---------------------------

Every view is built from the routed database by ``make views-handoff``, which runs ``flow/views.tcl`` once for each step below, each in its own OpenROAD session. The views of the base database are written to ``build/flow/handoff/`` (``HANDOFF`` in the Makefile). ``make signoff`` builds them after the sign-off run and the block's own checks.

=================================== ============ ===========================================================
File                                Step         Content
=================================== ============ ===========================================================
``spinette_mer.gds``                common       layout, with the SRAMs' layouts merged and no metal fill
``spinette_mer.lef``                common       abstract, pins and met5 supply straps, every layer obstructed
``spinette_mer.v``                  common       netlist without supply pins and physical cells
``spinette_mer.power.v``            common       netlist with supply pins, fillers and taps
``spinette_mer.func.sdc``           common       functional constraints as kept in the repository
``spinette_mer.shift.sdc``          common       scan shift constraints as kept in the repository
``spinette_mer.scan_chains.txt``    common       scan order
``spinette_mer.pins.csv``           pins         pin order
``spinette_mer.func.written.sdc``   func         functional constraints as the timer reads them
``spinette_mer.shift.written.sdc``  shift        shift constraints as the timer reads them
``spinette_mer.ss.spef``            ss           parasitics, the kit's maximum extraction rules
``spinette_mer.tt.spef``            tt           parasitics, nominal rules
``spinette_mer.ff.spef``            ff           parasitics, minimum rules
``spinette_mer.ss.lib``             ss           Liberty model at ss, 1.60 V, 100 C
``spinette_mer.tt.lib``             tt           Liberty model at tt, 1.80 V, 25 C
``spinette_mer.ff.lib``             ff           Liberty model at ff, 1.95 V, -40 C
=================================== ============ ===========================================================

The repository's constraints source the SDC procedures of the installed ``signoff`` command, which place each port budget against the mean clock arrival. You should use the written SDCs wherever that command is not installed, because they name the register clock pin of each budget (``-reference_pin``) and need nothing else. ``make pin-order`` writes the pin order alone.

``make views-readback`` reads every view back with the tools that you would use. OpenROAD reads the LEF with the kit's technology LEF and checks it against the pin order, and it links both netlists against the cell and SRAM LEFs and checks the scan order against them. OpenSTA reads each corner's Liberty and SPEF and both written SDCs, and it compares the Liberty model's boundary timing at ss with flat timing of the netlist. The command fails on a read error, a missing view or an unparsed figure. Its report is ``build/verify/views_readback/views_readback.txt``, and the run record "Hand-off view read-back" gives its results on runs release-2 and release-6. The tables of this guide come from its run on release-21.

Timing with the Liberty model
-----------------------------

The Liberty model is written by OpenSTA's ``write_timing_model`` without the 5% derate, so it matches the flat netlist without derates within 0.002 ns and is optimistic against the derated flat timing. The table gives the worst case of each group at ss from the read-back of run release-21.

.. list-table::
   :header-rows: 1
   :widths: 34 26 20 20

   * - Ports
     - Figure
     - Liberty model (ns)
     - Model minus flat (ns)
   * - ``ref_valid``, ``ref_first``, ``ref_data``
     - setup
     - -0.546
     - -0.240
   * - ``ref_valid``, ``ref_first``, ``ref_data``
     - hold
     - 2.171
     - -0.220
   * - ``res_ready``
     - setup
     - 2.358
     - -0.385
   * - ``res_ready``
     - hold
     - 1.227
     - -0.228
   * - ``ref_ready``
     - clock to output, max
     - 4.482
     - -0.225
   * - ``ref_ready``
     - clock to output, min
     - 4.418
     - +0.219
   * - ``res_valid``, ``res_last``, ``res_data``
     - clock to output, max
     - 6.636
     - -0.332
   * - ``res_valid``, ``res_last``, ``res_data``
     - clock to output, min
     - 4.272
     - +0.304
   * - APB inputs
     - setup
     - 2.478
     - -0.157
   * - APB inputs
     - hold
     - -0.066
     - -0.089
   * - APB outputs
     - clock to output, max
     - 2.344
     - -0.117
   * - APB outputs
     - clock to output, min
     - 1.698
     - +0.114
   * - ``cell_data``, ``cell_frame``
     - setup and hold, both edges
     - see `Cell port timing`_
     - -0.172 to -0.150

All figures are taken from the clock pin, so they include the block's insertion. When you time the chip with the model, you should add these differences as margin on the block's paths, or time the block's boundary flat from the netlist and its SPEF for sign-off.

Known limits
------------

Release 1.3 is signed off. These margins and models are the ones to allow for at the chip level:

* The ``core_clk`` insertion at ss is 3.420 ns, 0.08 ns inside the 3.5 ns target, and the skew is 0.522 ns. The skew meets its target only after the routed-database ECO has delayed five early leaves (Spinette-MER floorplan, section "Clock trees"), so a new layout of the block can bring either figure back near its target.
* Setup at ss holds by 0.005 ns, and hold at ff by 0.068 ns at the worst register, inside the 0.10 ns margin that the flow repairs to.
* The Liberty model is written without the 5% derate, so it is optimistic by the differences in section `Timing with the Liberty model`_.
* The SRAM paths rest on the macros' typical-only timing view (section `SRAM timing`_).
* 3,190 antenna diodes protect the long nets, most of them on the reference and code bank nets to the outer macros of the north and south rows.
* The sign-off comparison of the netlist with the RTL rests 333 of its compare points on random simulation rather than proof.
* The GDS has no metal fill (section `Metal fill`_).
