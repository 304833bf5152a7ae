Release 1.0
===========

Release 1.0 is built by run release-6, ``make signoff`` from a clean checkout of commit 988d4d0 with eight threads. The run went from synthesis to a routed GDS in 75 minutes, with the ECO inside the detailed-routing session, and then ran ``signoff run`` in both modes, the own checks and the hand-off views. The block is not signed off.

::

  SIGNOFF FAIL spinette_mer (not signed off): 20 passed; failed: grid, ir, slack, clocks, drc, routing, record; open: antenna, electrical

Grid, IR and slack failed only because the open-items list of 988d4d0 still held rows for them, and record because ``runs/signoff.csv`` still held release-2's figures. ``signoff run --record`` was then run on the same build from a checkout of the release commit, whose open-items list gives the remaining misses. Between 988d4d0 and the release commit only documents, records and the open-items list changed. It wrote ``runs/signoff.csv`` and gave:

::

  SIGNOFF OPEN spinette_mer (not signed off): 23 passed; open: routing, antenna, drc, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

``signoff run signoff/spinette_mer.toml --release`` on the same build, from a checkout taken before ``runs/signoff.csv`` was renewed, applies the release bars, under which nothing may be open:

::

  SIGNOFF FAIL spinette_mer (not signed off): 23 passed; failed: routing, antenna, drc, clocks, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

Record failed there only on the old ``runs/signoff.csv``. The other five are the open rows.

What changed since release-4
----------------------------

* Each cell-port lane has one ``sky130_fd_sc_hd__dlygate4sd3_1`` in front of its capture flops, and the capture clock keeps its place in the ``fwd_clk`` tree (floorplan document, section "Cell port window"). The port registers' clock now passes the sign-off skew check, and every lane stays inside its window.
* The planned ``core_clk`` tree is balanced at its middle buffers (record "Core clock tree").
* The ECO runs inside the detailed-routing session. It extracts each corner, takes the drivers of the extracted slew misses one drive strength up, repairs with twice the flow's margins and routes the changed nets again.
* The CORDIC's first stage is driven from an ``always_comb`` block, so Icarus elaborates it.

ECO
---

::

  eco: before setup_slow 0, hold_slow 0, setup_fast 0, hold_fast 0, slew 101, capacitance 2
  eco: 15 drivers of slew or load misses, 13 taken to a stronger drive
  eco: 8233 nets at new, moved or resized cells to route again
  eco: after setup_slow 0, hold_slow 0, setup_fast 0, hold_fast 0, slew 20, capacitance 0
  eco: slow worst setup 0.038 ns, worst hold 0.623 ns
  eco: fast worst setup 1.166 ns, worst hold 0.125 ns

The ECO took the slew pins from 101 to 20 and the capacitance misses from 2 to 0. Its repair moved enough cells for 8,233 nets to be routed again, and the second routing pass reported no violation. Sign-off then found 1,102 metal-3 minimum-area faults and 2 metal-1 width faults in the GDS, while release-4, routed without that pass, was clean. The second pass is therefore the likely cause, which was not checked net by net. A repair that only resizes in place, or a tighter limit on how far legalization may move cells, would keep the rerouting small.

Figures
-------

=========================================== ===================== ===================== =====================
Figure                                      release-2             release-4             release-6
=========================================== ===================== ===================== =====================
Setup at ss                                 -0.012 ns             +0.126 ns             +0.038 ns
Hold, worst corner                          -0.101 ns (ss)        +0.064 ns (ff)        +0.125 ns (ff)
Slew pins over 0.75 ns at ss                1,193                 62                    20
Capacitance pins over                       12                    0                     0
Port registers against the domain mean      within                0.922 ns early        within
Clock slew at tt, worst                     107 ps                256 ps                232 ps
Cell-port lanes, worst setup / hold at ss   2.30 / -0.101 ns      inside                0.379 / 1.600 ns
Lane spread at ss / ff                      0.248 / 0.086 ns      0.179 / 0.076 ns      0.271 / 0.102 ns
``core_clk`` skew at ss, routed             0.94 ns               0.745 ns              1.016 ns
``core_clk`` insertion at ss, routed        6.04 ns               3.427 ns              3.706 ns
IR drop, VDD / VSS                          not computed          0.031 / 0.035%        0.031 / 0.035%
Antenna nets                                1                     1                     2
DRC                                         clean                 clean                 1,104 faults
LVS                                         clean                 clean                 clean
Routed cells (diodes)                       55,175 (7,710)        53,869 (7,036)        54,401 (6,692)
Power at tt, workload                       85.41 mW              82.16 mW              82.13 mW
=========================================== ===================== ===================== =====================

The ``core_clk`` tree measured 0.450 ns of skew and 3.465 ns of insertion at ss on release-6's tree database, and 1.016 and 3.706 ns on its routed wires. Release-4's tree grew less on routing (0.605 to 0.745 ns). The latest sinks in release-6 are the reference capture's write-address registers at 3.59 ns. Whether the ECO's resizing and legalization or the routing itself moved them was not diagnosed.

Own checks of release-6: scan shift through all six chains, four-state simulation and latency (8 cycles) pass. The cell-port report passes at both corners. The clock-tree check fails on ``core_clk`` as above.

What was not run
----------------

No ECO was made on release-6's routed database after sign-off, because detailed routing of a routed database read back from disk stops on DRT-1010 at the macro pins in this OpenROAD (record "Closure runs dev3 and release-3"). Release-4's database, which is clean in DRC but misses the port-register skew, the lanes' delay cells and the ECO, is kept as a build only.

.. image:: route_release6.png
