Release 1.2
===========

Release 1.2 is release 1.1 plus the lock interrupt, ``IRQ_STATUS[2]`` and ``IRQ_ENABLE[2]`` (Spinette-MER interface, section "Registers"), made as a functional ECO on release 1.1's routed database. The design of the change and its script are in the Spinette-MER specification, section "Lock interrupt ECO", and the attempts that led to it in the record "Lock interrupt ECO". Commit c3e9d80 holds the ECO as signed off, and commit 862cada adds its recorded figures and empties ``signoff/pending``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Run
     - What ran
     - Verdict
   * - release-17
     - ``make signoff`` from a clean checkout of commit 98c4e54 with an empty ``build/``, whose RTL, bench, constraints and flow equal those of commit c3e9d80. Its make stopped during the idle-power check, so the idle-power and utilization checks and the hand-off views were run again with the same make targets on the same build.
     - ``SIGNOFF PASS spinette_mer``, 30 passed
   * - eco-5
     - ``make signoff-eco`` at commit c3e9d80 on release-17's base: patched copy, synthesis, bench, ECO, ``signoff run`` of the ECO configuration, own checks, hand-off views and their read-back
     - ``SIGNOFF OPEN spinette_mer-lock_irq``, 30 passed, open: record
   * - eco-5 record
     - ``signoff run --record`` of the ECO configuration on eco-5's build, which wrote the ECO's 20 figures to ``runs/signoff.csv``
     - ``SIGNOFF FAIL``, 30 passed, record failed only on its pending row
   * - eco-5 release
     - ``signoff run --release`` of the ECO configuration at commit 862cada on eco-5's build, from a checkout beside the locked limits
     - ``SIGNOFF PASS spinette_mer-lock_irq``, 31 passed
   * - release-18
     - ``make signoff`` from a clean checkout with an empty ``build/``, made at commit c3e9d80 and brought to 862cada before its ECO part began, on eight threads with four for the ECO: base and ECO parts, sign-off of both configurations, own checks, hand-off views and read-back of both
     - ``SIGNOFF PASS spinette_mer``, 30 passed, and ``SIGNOFF PASS spinette_mer-lock_irq``, 31 passed

Both parts repeat exactly. The base DEF of runs release-17 and release-18 equals release-16's byte for byte, so ``make signoff`` still builds release 1.1's database. The ECO's DEF of runs eco-5 and release-18 are equal byte for byte too, as were those of two checkouts in run eco-4.

Verdicts as printed
-------------------

::

  SIGNOFF PASS spinette_mer: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF OPEN spinette_mer-lock_irq (not signed off): 30 passed; open: record; not applicable: rebuilt, levels, faults
  SIGNOFF PASS spinette_mer-lock_irq: 31 passed; not applicable: rebuilt, levels, faults

Run release-18 printed the same two PASS lines, the first from its base part and the second from its ECO part:

::

  SIGNOFF PASS spinette_mer: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS spinette_mer-lock_irq: 31 passed; not applicable: rebuilt, levels, faults

The ECO's own lines in run eco-5:

::

  eco_lock_irq: 74 fillers removed within 43.6 um of (2209.95, 828.92) um, 503 um2 free for 125 um2 of cells
  eco_lock_irq: 7 fillers removed within 5.5 um of (2104.50, 859.52) um, 48 um2 free for 11 um2 of cells
  eco_lock_irq: 7 fillers removed within 6.8 um of (2214.90, 836.40) um, 34 um2 free for 5 um2 of cells
  eco_lock_irq: u_ctrl_regs/_0537_ crosses u_ctrl_regs/lock_irq_level and is routed again
  eco_lock_irq: u_ctrl_regs/irq_enable\[1\] crosses u_ctrl_regs/lock_irq_clear and is routed again
  eco_lock_irq: u_track_loops/u_engine/delta\[5\] crosses u_ctrl_regs/lock_irq_locked and is routed again
  eco_lock_irq: net5221 crosses u_ctrl_regs/lock_irq_locked and is routed again
  eco_lock_irq: 11 cells added, 0 cells moved, 0 removed, 88 fillers removed
  eco_lock_irq: scratch route, round 1, 32 nets
  eco_lock_irq: detailed route left 1 violations
  eco_lock_irq: round 1 releases 1 held nets: u_track_loops/u_engine/_2027_
  eco_lock_irq: scratch route, round 2, 33 nets
  eco_lock_irq: detailed route left 0 violations
  eco_lock_irq: antenna check, round 1: 1 nets over the ratio
  eco_lock_irq: detailed route left 1 violations
  eco_lock_irq: round 2 releases 1 held nets: u_ctrl_regs/_0511_
  eco_lock_irq: scratch route, round 3, 34 nets
  eco_lock_irq: detailed route left 1 violations
  eco_lock_irq: round 3 releases 1 held nets: scan_en_0_307
  eco_lock_irq: scratch route, round 4, 35 nets
  eco_lock_irq: detailed route left 0 violations
  eco_lock_irq: antenna check, round 1: 0 nets over the ratio
  eco_lock_irq: 32 changed and 3 released nets routed, 0 antenna diodes added, every other net kept its wires

The log paths are left out of the round lines. In round 2 the route after the antenna repair left one violation against a held net, so that round ended in a release as well. Each round starts again from the placed design, and round 4 needed no diode. Its ``[frozen]`` figures are 11 cells added, none removed, resized or moved, 35 nets routed again, and 0 changes to ports, pins, pin order, outline, placement and the clock tree beyond the two new registers that the ``except`` list names. The goals allow 12, 0 and 40.

Run release-18 took 2 h 44 min: synthesis to the base GDS 55 min, the base sign-off 26 min, the base's own checks, views and read-back 15 min, the patched copy, synthesis, bench, ECO, final report and GDS 27 min, the ECO's sign-off 29 min, and its own checks, views and read-back 16 min. Other runs shared the machine for its first hour. Time per stage of run eco-5, on four threads for the ECO and eight for the sign-off command: patched copy, synthesis and bench 3 min, ECO 25 min, final report and GDS 4 min, ``signoff run`` 30 min, own checks 10 min, hand-off views and read-back 7 min.

Release 1.1 against release 1.2
-------------------------------

=========================================== ============================== ==============================
Figure                                      Release 1.1 (run release-16)   Release 1.2 (run eco-5)
=========================================== ============================== ==============================
Setup at ss, ``func`` / ``shift``           +0.203 / +5.412 ns             +0.203 / +5.412 ns
Setup at ff, ``func``                       +1.272 ns                      +1.272 ns
Hold at ss / ff                             +0.449 / +0.089 ns             +0.449 / +0.089 ns
Worst slew at ss                            0.738 ns                       0.738 ns
Clock slew at tt, worst                     135.1 ps                       135.1 ps
Port-register skew                          0.248 ns                       0.248 ns
``core_clk`` skew at ss / ff                0.592 / 0.220 ns               0.592 / 0.220 ns
``core_clk`` insertion at ss / ff           3.361 / 1.244 ns               3.361 / 1.244 ns
``fwd_clk`` insertion at ss / ff            2.227 / 0.844 ns               2.227 / 0.844 ns
Lanes, worst setup / hold at ss             0.606 / 1.464 ns               0.606 / 1.464 ns
IR drop, VDD / VSS                          0.213 / 0.215%                 0.213 / 0.215%
Power at tt, workload                       83.48 mW                       83.49 mW
Idle against full load                      8.14%                          8.16%
Placed cells                                47,888                         47,899
Cell area                                   626,254 um2                    626,396 um2
Antenna diodes                              2,890                          2,890
Chain 3                                     1,654 flops                    1,656 flops
DRC, LVS, antennas                          clean                          clean
Model against flat timing at ss, largest    -0.351 ns (``res_ready``)      -0.372 ns (``res_ready``)
=========================================== ============================== ==============================

Release 1.1's hold at ss is the sign-off's figure here. Its own record gives the flow's, and a note there says so.

What stays weak
---------------

* The ``core_clk`` skew at ss is 0.592 ns against 0.6 ns, as in release 1.1. The ECO's leaf keeps it there, but any later ECO on the free-running branch has 8 ps to spend.
* The ECO's route allows three rounds of releases, and run eco-5 used all three, one net each.
* Four of the 35 nets were routed again only because their wires cross a new cell's outline on li1 or met1, which the script treats as a short without checking the pins.
* The hand-off Liberty model is optimistic by up to 0.372 ns against derated flat timing at ss.
* The weaknesses of release 1.1 (record "Release 1.1") stay as they were.
