Lock interrupt ECO
==================

Release 1.2 adds the lock interrupt, ``IRQ_STATUS[2]`` and ``IRQ_ENABLE[2]``, as a functional ECO on the routed database of release 1.1 (commit 70a12f0, run release-16). The change is designed in the specification, section "Lock interrupt ECO". The RTL and bench changes are the patches ``eco/lock_irq/rtl.patch`` and ``eco/lock_irq/tb.patch``, which ``make eco-copy`` applies to a copy under ``build/eco/lock_irq``. ``make eco-synth`` synthesizes the copy, ``make eco-lock-irq`` runs ``eco/lock_irq/eco.tcl`` on release 1.1's ``6_final.odb`` into the flow variant ``lock_irq``, and ``make eco-checks`` runs every own check on the result. Runs eco-1 to eco-5 below are the attempts, and run eco-5 is the one that release 1.2 rests on (record "Release 1.2").

Design of the change
--------------------

Two scan flops with the asynchronous core reset and eight gates join the register file. The set term is formed from the lock registers' own inputs and outputs, ``D(delay_lock) & D(level_lock) & ~(delay_lock & level_lock)``, which a reviewer proved equal to the RTL's ``lock_set`` in every state (review table, rows ECO-1 to ECO-5). The registers hang on ``core_tree_free_level4_40_clk``, the nearest leaf of the free-running ``core_clk`` branch, whose latency at ss (3.158 ns) lies inside the spread of the sinks (2.773 to 3.364 ns), and they join chain 3 between ``irq_status[1]`` and ``irq_enable[0]``. The goals of the configuration were set from this design before the first run: at most 12 cells added, none moved, and at most 40 nets routed again, against the 27 nets whose pins change.

The patched RTL synthesizes to 36,510 cells against release 1.1's 36,566. The two new flops are there, and the other 56 cells are a different mapping by ABC of unchanged logic, which the ECO does not use, because it keeps release 1.1's cells.

Bench
-----

``make eco-bench`` runs every bench test on the patched copy. All twelve tests of release 1.1 pass, and so do the new ``lock_irq`` test and a module bench of the register file (``ctrl_regs``). The ``lock_irq`` test uses the ports alone. It fails on release 1.1's RTL with 49 errors, the first being ``IRQ_ENABLE written all ones: read 0x010 = 0x00000003, expected 0x00000007``. It cannot aim a write at the exact cycle of the lock event from the ports, so it sweeps a W1C write over consecutive cycles around the event and checks that early writes keep the bit, late ones clear it and the outcome changes exactly once:

::

  W1C writes started -18 to -13 core_clk cycles from the locking record over 6 armings: kept up to -16, cleared from -15

The module bench drives the register file cycle by cycle and checks the write in the event's own cycle. On a copy altered so that the clear wins over the event, it fails with six errors and the top-level test still passes, which is the top-level test's known blind spot. The sign-off bench holds at most twelve runs, so the configuration runs ``lock_irq`` as an extra bench, which the coverage and mutant checks count but a release does not.

Run eco-1
---------

Run eco-1 is ``signoff run signoff/spinette_mer_lock_irq.toml`` on the ECO database of an early state of ``eco/lock_irq/eco.tcl``, whose detailed route ended with no violation and no new diode. The checkout held no copy of the locked limits, so the lock check did not apply. The verdict was

::

  SIGNOFF FAIL spinette_mer-lock_irq (not signed off): 26 passed; failed: frozen, electrical, goals, record; not applicable: lock, rebuilt, levels, faults

with these failures:

::

  FAIL  frozen       6 of 7 items passed
          fail listed: 1 frozen.except names that match no change: FILLER_*
  FAIL  electrical   15 of 19 items passed
          fail slew/func/ss_100C_1v60: 6 pins over; worst u_ctrl_regs/lock_irq_status_next/A1 1.371 ns (at most 0.75), u_track_loops/u_engine/_6486_/Y 1.371 ns (at most 0.75)
  FAIL  goals        5 of 6 items passed
          fail nets_rerouted: 64 (at most 40)
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for spinette_mer-lock_irq: run once with --record, and commit it

Equivalence with the patched RTL's synthesis, the register comparison with the patched RTL, gate-level simulation, coverage, mutants, crossings, timing at every corner in both modes, the clock checks, routing, antennas, the grid, IR drop, DRC and LVS all passed. The ``[frozen]`` figures were 10 cells added, none removed, resized or moved, 0 changes to ports, pins, pin order, outline, placement and the clock tree, and 64 nets routed again.

Causes and fixes:

* ``frozen``: the check does not count filler cells as changes, so the exception for them matches nothing. It is removed from the ``except`` list.
* ``electrical``: the set gate stood beside the register file, about 110 um from the lock registers, so the inputs of the lock registers, driven by small cells of the loop engine, carried that wire (1.371 ns of slew at ss). The script now places the set gate and its lock-flag gate beside the lock registers and sends the one result across.
* ``goals``: the router rerouted 37 neighbours of the 27 changed nets. The goal stays as it was set from the design, and the next runs must show whether holding the clock nets as special wires keeps the neighbours.
* ``record``: the ECO has no row in ``runs/signoff.csv`` yet. It gets one from ``--record`` on the run that passes every other check.

Own checks of run eco-1's database (``make eco-checks``) all passed:

::

  scan_shift: chain 3 length 1656, measured 1656, 0 mismatches, ok
  scan_shift: 7310 flops of the scan order checked, 0 out of place
  scan_shift: PASS
  ss  core_clk skew over 6636 sinks (20 macro pins)       0.592 ns  (limit 0.6)
  ss  core_clk insertion                                  3.366 ns  (limit 3.5)
  ss  fwd_clk insertion at the capture flops              2.228 ns  (limit 3.0)
  idle against full load: 8.16% (limit 15.0%)
  latency: PASS, 8 core_clk cycles against a limit of 14

The cell-port lanes, the four-state simulation and utilization passed too. The latest ``core_clk`` sink moved from 3.361 to 3.366 ns, and which sink it is was not traced.

Run eco-2
---------

Run eco-2 is the same configuration, without the filler exception, on the database of the committed ``eco/lock_irq/eco.tcl``, run from a checkout with a copy of the locked limits. The script places ``lock_irq_locked`` and ``lock_irq_status_next`` between the two lock registers, drives ``lock_irq_clear_n`` and ``irq_status_next[2]`` at size 2, and routes with the non-default rule taken off the 21 clock nets that have one, whose wires it gives back after the route. Detailed routing stopped once on DRT-1231 at a correlator register's reset pin, routed that net again in a fresh session and ended with no violation:

::

  eco_lock_irq: 10 cells added, 0 cells moved, 0 removed, 108 fillers removed
  eco_lock_irq: detailed route left 0 violations, 0 antenna diodes added
  eco_lock_irq: 28 nets routed again in all
  SIGNOFF FAIL spinette_mer-lock_irq (not signed off): 29 passed; failed: goals, record; not applicable: rebuilt, levels, faults
  FAIL  goals        5 of 6 items passed
          fail nets_rerouted: 54 (at most 40)
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for spinette_mer-lock_irq: run once with --record, and commit it

The lock check passed, so the locked limits bind the configuration. ``frozen`` passed with 0 changes to ports, pins, pin order, outline, placement and the clock tree, and 10 cells added. ``electrical`` passed, but its worst slew at ss is now ``u_ctrl_regs/_0577_/Y`` at 0.747 ns against 0.75 ns, where release 1.1's worst was 0.738 ns. Every own check passed on the database (``make eco-checks`` targets):

::

  scan_shift: chain 3 length 1656, measured 1656, 0 mismatches, ok
  scan_shift: 7310 flops of the scan order checked, 0 out of place
  ss  core_clk skew over 6636 sinks (20 macro pins)       0.595 ns  (limit 0.6)
  ss  core_clk insertion                                  3.364 ns  (limit 3.5)
  idle against full load: 8.16% (limit 15.0%)
  latency: PASS, 8 core_clk cycles against a limit of 14

The ``core_clk`` skew at ss rose from 0.592 to 0.595 ns, so 5 ps of margin are left. The earliest sinks stayed at 2.769 ns, and the latest, the same ``u_txid_regen/bank_data[2]`` registers as in release 1.1, moved from 3.361 to 3.364 ns, although the ECO touches neither their branch nor their wires. The cause was not traced.

The router still routed 26 nets beyond the 27 that the ECO changes and the net of the DRT-1231 retry, so ``nets_rerouted`` misses its goal of 40 with 54. The goal stays as it was set from the design. Which neighbours the router took, and whether holding them as special wires keeps them, is the next step. The record gets its row from ``--record`` on the run that passes every other check.

Run eco-3
---------

Run eco-3 is the same configuration on the database of a new routing step (commit 66c063a, specification section "Lock interrupt ECO", "Routing"). A scratch session reads the placed ECO as DEF, holds every other net as special wires, and routes only the changed nets. A net that still blocks the route after 12 router iterations is released and routed too. The new cells take only filler sites under no li1 or met1 wire. The route released two nets, one at a time, and ended clean:

::

  eco_lock_irq: round 1 releases 1 held nets: u_ctrl_regs/_0511_
  eco_lock_irq: round 2 releases 1 held nets: scan_en_0_307
  eco_lock_irq: detailed route left 0 violations
  eco_lock_irq: antenna check, round 1: 0 nets over the ratio
  eco_lock_irq: 28 changed and 2 released nets routed, 0 antenna diodes added, every other net kept its wires
  SIGNOFF FAIL spinette_mer-lock_irq (not signed off): 28 passed; failed: electrical, goals; open: record; not applicable: rebuilt, levels, faults
  FAIL  electrical   17 of 19 items passed
          fail slew/func/ss_100C_1v60: 13 pins over; worst u_ctrl_regs/lock_irq_clear/C 0.7933 ns (at most 0.75), u_ctrl_regs/_1113_/C 0.7933 ns (at most 0.75)
  FAIL  goals        6 of 7 items passed
          fail pending/nets_rerouted: nothing fails under the pending row spinette_mer-lock_irq:goals:nets_rerouted: remove the row

``nets_rerouted`` fell from 54 to 30, inside the goal of 40, so the pending row of that figure was removed. ``frozen`` passed with 11 cells added and 0 changes to ports, pins, pin order, outline, placement and the clock tree. Timing equals run eco-2's at every corner and mode.

The slew failure comes from the placement. No filler free of wires lay near the interrupt registers, so the clear gate landed at (2,193, 816) um, about 20 um from the loads of the ``IRQ_STATUS`` write's address terms ``_0074_`` and ``_0078_``. Those nets come from a ``nor4_2`` and a ``nor2b_1`` near the slew limit, and ``_0078_`` reached 0.793 ns at ss. The own checks were not run on this database.

A trial that only moved the clear's starting point next to bit 0's clear, with the same filler rule, put it at (2,193, 846) um, since no filler free of wires lay within 40 um of bit 0's clear. That database was not signed off. The committed script (commit 88f54d9) therefore lets the clear alone take the fillers nearest bit 0's clear, under wires or not, and takes the wires off every net whose li1 or met1 wires cross a new cell, so that they are routed with the changed nets.

Run eco-4
---------

Run eco-4 is ``make signoff-eco`` at commit 88f54d9, on the base that ``make signoff`` had built from a clean checkout of commit 98c4e54 (run release-17 below), whose RTL, bench, constraints and flow equal those of 88f54d9. The clear gate now sits at (2,216, 835) um beside bit 0's clear, and the two nets whose wires crossed a new cell were taken off and routed with the changed ones. The route released the same two nets as run eco-3, and the antenna check added one diode, ``ANTENNA_2891`` on ``delay_lock``, whose wires were compared shape by shape after the copy like all the others:

::

  eco_lock_irq: u_ctrl_regs/_0537_ crosses u_ctrl_regs/lock_irq_level and is routed again
  eco_lock_irq: u_ctrl_regs/irq_enable\[1\] crosses u_ctrl_regs/lock_irq_clear and is routed again
  eco_lock_irq: antenna check, round 1: 1 nets over the ratio
  eco_lock_irq: antenna check, round 2: 0 nets over the ratio
  eco_lock_irq: antenna diode ANTENNA_2891 at (2236.06, 837.76) um
  eco_lock_irq: 30 changed and 2 released nets routed, 1 antenna diodes added, every other net kept its wires
  FAIL  electrical   17 of 19 items passed
          fail slew/func/ss_100C_1v60: 3 pins over; worst u_ctrl_regs/lock_irq_set/A 0.7786 ns (at most 0.75), u_track_loops/u_engine/_6486_/Y 0.7786 ns (at most 0.75)

The same script, run again in a second checkout with its own build, wrote a DEF equal byte for byte to this run's, so the ECO repeats exactly at four threads. lock, design, size, structure, equiv, crossings, frozen, bench, antenna, placement, grid, coverage, gatesim, parasitics, slack, corners, power, macros, constrained, clocks, exceptions, sdc, routing and ir passed before the run was stopped for the fix below, so drc, lvs, rtl and mutants have no verdict and the run wrote no report. The DEF of the ``frozen`` check shows 32 nets routed again (21 nets of release 1.1 and the 11 new ones). Every own check passed on the second checkout's equal database:

::

  scan_shift: chain 3 length 1656, measured 1656, 0 mismatches, ok
  scan_shift: 7310 flops of the scan order checked, 0 out of place
  ss  core_clk skew over 6636 sinks (20 macro pins)       0.592 ns  (limit 0.6)
  ss  core_clk insertion                                  3.361 ns  (limit 3.5)
  latency: PASS, 8 core_clk cycles against a limit of 14

The four-state simulation, the cell-port lanes, idle power and utilization passed as well. The slew failure is on ``_0317_``, the input of ``delay_lock``, which an ``a21oi_1`` drives. Held to filler sites under no wire, the lock detection landed at (2,108, 802) um, 57 um from the lock flags. The committed script (commit fe74cde) therefore lets the lock detection take the fillers nearest the lock flags as well, and only the nine cells at the interrupt registers keep to sites under no wire.

Run eco-5
---------

A trial at commit fe74cde let the lock detection and the clear take the nearest fillers under any wire. It placed ``lock_irq_set`` under a met1 wire of the code gate's branch, ``core_tree_u_code_gate_level1_1_clk``, which the script would have routed again, so the trial was stopped before its route.

Run eco-5 is ``make signoff-eco`` at commit c3e9d80, which keeps the lock detection and the clear off clock wires only, and stops if a clock net would cross a new cell. The lock detection now sits at the lock flags, at (2,103, 862) um, and the clear beside bit 0's clear. Four nets whose wires crossed a new cell and three released in turn were routed with the 28 changed ones, and no diode was needed. The record "Release 1.2" gives the run's lines, its verdicts and its figures:

::

  SIGNOFF OPEN spinette_mer-lock_irq (not signed off): 30 passed; open: record; not applicable: rebuilt, levels, faults

Every check but the record passed, ``electrical`` among them with release 1.1's worst slew at ss (0.738 ns at ``u_code_gate/u_cell/SCE``), and ``goals`` with 11 cells added, 0 moved and 35 nets routed again. ``signoff run --record`` on the same build wrote the ECO's figures to ``runs/signoff.csv``, and the pending row of the record was removed. Every own check passed, and the hand-off views and their read-back passed.

Release 1.1 against the ECO's runs
----------------------------------

=========================================== ================= ================= ================= ================= =================
Figure                                      Release 1.1       Run eco-2         Run eco-3         Run eco-4         Run eco-5
                                            (run release-16)
=========================================== ================= ================= ================= ================= =================
Setup at ss, ``func`` / ``shift``           +0.203 / +5.412   +0.203 / +5.412   +0.203 / +5.412   +0.203 / ``-``    +0.203 / +5.412
Hold at ss / ff                             +0.449 / +0.089   +0.446 / +0.089   +0.449 / +0.089   ``-``             +0.449 / +0.089
Slew pins over 0.75 ns at ss                0 (0.738)         0 (0.747)         13 (0.793)        3 (0.779)         0 (0.738)
``core_clk`` skew at ss                     0.592 ns          0.595 ns          not run           0.592 ns          0.592 ns
``core_clk`` insertion at ss                3.361 ns          3.364 ns          not run           3.361 ns          3.361 ns
Cells added / moved                         ``-``             10 / 0            11 / 0            11 / 0            11 / 0
Nets routed again                           ``-``             54                30                32                35
Antenna diodes added                        ``-``             0                 0                 1                 0
Power at tt, workload                       83.48 mW          83.49 mW          83.49 mW          ``-``             83.49 mW
Idle against full load                      8.14%             8.16%             not run           8.16%             8.16%
DRC, LVS, antennas                          clean             clean             clean             antennas clean    clean
=========================================== ================= ================= ================= ================= =================

Slacks are in ns. Run eco-4 was stopped before its report, so its figures come from the checks that had ended and from the own checks of its second checkout. Run eco-1's figures are in its section above. The hold at ss of release 1.1 and run eco-2 is the sign-off's, where an earlier version of this table gave the flow's +0.405 ns.

What stays open
---------------

Nothing of the ECO is in ``signoff/pending``. The record "Release 1.2" lists what stays weak.
