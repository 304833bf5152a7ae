Release 1.1
===========

Release 1.1 is commit 70a12f0, built and signed off by run release-16. It holds the design of release-14 and release-15 unchanged. Against release-15 it changes only what the IR-drop check is fed with and how the layout picture is drawn.

Run release-16 was ``make signoff`` from a clean checkout of 70a12f0, with an empty ``build/`` and the Makefile's eight threads. It went from synthesis to a routed GDS with the routed-database ECO, wrote the supply feed points again from its own database and compared them with the committed ones, then ran ``signoff run`` in both modes, the own checks and the hand-off views. It ended with

::

  supply-sources: PASS, the committed feed points are the routed database's
  SIGNOFF PASS spinette_mer: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check had nothing to compare there, because that checkout had no copy of the locked limits to compare with. The release run was therefore made from a second checkout of 70a12f0 that has one, on the same build. ``signoff run signoff/spinette_mer.toml --release`` gave

::

  SIGNOFF PASS spinette_mer: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed (scan shift through all six chains, four-state simulation, latency, cell-port lanes, clock trees, idle power and utilization), and so did the seven steps of the hand-off views. ``make views-readback`` on the same build then read every view back and passed, with every figure of its report equal to release-14's read-back. Its largest difference of the Liberty model from derated flat timing is 0.351 ns (setup of ``res_ready`` at ss). Every figure of the report equals release-15's except the IR drop, which has a new feed, and the simulator's time.

Time per stage
--------------

The machine also ran other work at four threads during the run, so the times are an upper bound.

============================================= ============
Stage                                         Minutes
============================================= ============
Synthesis                                     1.3
Floorplan, macros, taps and grid              0.5
Placement, scan stitching and repair          8.8
Clock tree                                    4.0
Global routing with antenna repair            9.4
Detailed routing and the ECO                  35.5
Fill, final report and GDS                    4.6
``signoff run``, both modes                   39.0
Own checks and hand-off views                 17.1
Whole ``make signoff``                        120.1
``signoff run --release``, separate           36.8
============================================= ============

The design-rule decks set the time of ``signoff run``, since they finished last, 2,338 s after it started.

IR drop at the strap ends
-------------------------

Until release-15 the ``ir`` check took every met5 strap as a pin along its whole length, so each rail was fed at every point of its 86 or 87 straps. Its note said so:

::

  static, with ideal supplies: VDD over its 258 pin shapes on met5; VSS over its 261 pin shapes on met5

The block's LEF obstructs met5 over the whole outline, so the chip's grid can only join the straps at their ends on the west and east edges (Spinette-MER integration guide, section "Supply"). ``flow/supply_sources.tcl`` now finds the met5 straps that span the die in the routed database and writes both ends of each to ``signoff/spinette_mer.supply.toml``, which the configuration includes as ``power.sources``. ``make supply-sources`` writes the file again from the routed database and fails when it differs from the committed one. It failed, as it should, on a committed file with one feed point moved by 0.56 um.

::

  static, with ideal supplies: VDD at the 172 points of power.sources; VSS at the 174 points of power.sources
  drop/VDD  0.2125 % (at most 3), 3.82 mV at u_ref_capture/u_ref_mem[2].u_bank/u_macro (1919.81, 2097.13)
  drop/VSS  0.21528 % (at most 3), 3.88 mV at u_txid_regen/u_code_mem[2].u_bank/u_macro (1964.43, 254.83)

The floorplan document (section "Static IR drop") estimates the drop by hand. Each strap alone, loaded by the rings of four macros in a row, gives 6.8 mV (0.38%). The check gives about half of that, because the met4 straps in the channels and the macros' own rings spread the load over more straps, which the estimate leaves out. The same figures came first from the ``ir`` check alone on release-15's database (run ir-strap-ends), and release-16 repeated them exactly. The specification's 3% per rail is shared with the chip's grid, so 2.78% is left for it. The IR drop is not one of the recorded figures in ``runs/signoff.csv``, so the record stayed as it was and passed.

Layout picture
--------------

The layout picture used to be the routed DEF drawn with every cell, so the filler cells covered the core. ``make picture`` now dumps the shapes of the routed database with ``flow/layout_shapes.tcl``, without fillers, taps and the supply grid, and ``flow/layout_picture.py`` draws them: macros, channel blockages, the cell port's fence, the logic coloured by unit, and the clock cells and clock wires above the leaves. Drawn from release-15's and release-16's databases, the two pictures are the same file byte for byte.

.. image:: layout_release-1.1.png

Release 1.1 against release 1.0
-------------------------------

=========================================== ============================== ==============================
Figure                                      Release 1.0 (run release-6)    Release 1.1 (run release-16)
=========================================== ============================== ==============================
``make signoff`` verdict                    SIGNOFF FAIL, 20 passed        SIGNOFF PASS, 29 passed
``--release`` verdict                       SIGNOFF FAIL, 6 failed         SIGNOFF PASS, 30 passed
Setup at ss, ``func`` / ``shift``           +0.038 / +4.89 ns              +0.203 / +5.349 ns
Hold at ss / ff                             +0.623 / +0.125 ns             +0.405 / +0.089 ns
Slew pins over 0.75 ns at ss                20                             0
Clock slew at tt, worst                     232 ps                         135.1 ps
Port-register skew                          within                         0.248 ns
``core_clk`` skew at ss / ff                1.016 / 0.388 ns               0.592 / 0.220 ns
``core_clk`` insertion at ss / ff           3.706 / 1.363 ns               3.361 / 1.244 ns
``fwd_clk`` insertion at ss / ff            2.245 / 0.850 ns               2.227 / 0.844 ns
Lanes, worst setup / hold at ss             0.379 / 1.600 ns               0.606 / 1.464 ns
Lane spread at ss / ff                      0.271 / 0.102 ns               0.147 / 0.049 ns
IR drop, VDD / VSS                          0.031 / 0.035%, every strap    0.213 / 0.215%, strap ends
                                            fed along its length
Power at tt, workload                       82.13 mW                       83.48 mW
Idle against full load                      7.07%                          8.14%
Antenna nets                                2                              0
DRC                                         1,104 faults                   clean
LVS                                         clean                          clean
Synthesized / placed cells                  36,566 / 54,401                36,566 / 47,888
Antenna diodes                              6,692                          2,890
Utilization at floorplan / routed           44.92 / 47.34%                 44.92 / 46.36%
Die                                         7,360,683 um2                  7,361,080 um2
=========================================== ============================== ==============================

Correction: the hold slack at ss of +0.405 ns and the ``shift`` setup slack of +5.349 ns in the release 1.1 column are not the sign-off's. The hold figure is the flow's own, from its ECO step, and the source of the shift figure was not traced. The sign-off slack check of run release-16 gives +0.449 ns (``code_wdata[0]`` to a scan input of ``bank_data[2]``) and +5.412 ns. The other slack figures of the column are the sign-off's.

The die figures differ only in how they were computed. Release-6 took the rounded outline of the floorplan document, and release-16 takes the sign-off command's ``die_area_um2``.

What stays weak
---------------

* The ``core_clk`` skew at ss is 0.592 ns against 0.6 ns. The tree is balanced on global-route estimates, and nothing balances it again on the routed wires.
* Hold at ff is +0.089 ns, inside the flow's 0.10 ns repair margin.
* The hand-off Liberty model is written without the 5% derate and is optimistic by up to 0.351 ns against flat timing at ss (setup of ``res_ready``).
* 2,890 antenna diodes remain, most of them on the bank nets to the outer macros. Neither a repeater nor a jumper was tried.
* The ``rtl`` check rests 333 of its 22,926 compare points on 20,000 random cycles, not on proof.
* The SRAMs have a typical-only timing view, so their paths, the power and the IR drop are estimates.
* The GDS has no metal fill, and no check of density was run.
