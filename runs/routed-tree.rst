Routed clock tree and ECO, runs dev4, release-7, dev5 and release-8 to release-12
==================================================================================

Release-6 left three routed failures whose causes were not yet known: the ``core_clk`` tree grew from 0.450 ns of skew and 3.465 ns of insertion in the tree database to 1.016 and 3.706 ns once routed, the ECO's rerouting came back with 1,102 metal-3 minimum-area faults, and 20 pins stayed over the slew limit. This record follows the diagnosis through runs dev4, release-7 and dev5 to the fixes that runs release-8 to release-12 carry.

Run dev4 started from release-6's placement (commit 988d4d0, unchanged up to the tree stage) with commit 8efd2ae's tree and ECO, eight threads. Run release-7 was ``make signoff`` from a clean checkout of 8efd2ae and gave the same routed figures as dev4.

Clock tree growth, first cause: repair sized the balancing back
---------------------------------------------------------------

The release-6 tree balanced early subtrees by taking their middle buffers down to clkbuf_4 and clkbuf_2. The tree database already held 22 clock nets over 0.6 ns of slew at ss, which is the repairs' target (0.75 ns less 20%). Global routing's ``repair_design`` therefore sized seven of them back up (five clkbuf_2 to clkbuf_4, two clkbuf_4 to clkbuf_8), and those subtrees arrived up to 0.595 ns earlier than balanced. The earliest sink of release-6 shows it:

::

  tree database  core_tree_u_track_loops_g_subband_1_u_correlator_u_gate_level3_0/X (clkbuf_4)  slew 0.932  delay 0.954  at 2.654
  routed         core_tree_u_track_loops_g_subband_1_u_correlator_u_gate_level3_0/X (clkbuf_8)  slew 0.496  delay 0.614  at 2.210

The latest sink (``u_ref_capture/bank_held[2][28]``) sat on a leaf of three read registers spread along a macro edge, whose net was routed round the macro to 0.160 pF against 0.096 pF estimated, which also gave the 232 ps of clock slew at tt that the clocks check failed.

Fix in commit 8efd2ae: an early subtree now gets one or two delay cells ahead of its middle buffer (a ladder of ten steps from no cell to clkbuf_2 and clkdlybuf4s50_1, about 0.3 to 1.3 ns), and its middle buffer is sized down only while its output slew stays under 0.45 ns at ss. Leaves are also split until their box is under 200 um of half perimeter. In dev4, 70 of the 79 middle buffers got delay cells, global routing resized no clock cell, and the tree database gave 0.361 ns of skew and 3.469 ns of insertion at ss. The tt clock slew check passed in release-7 (worst 131.8 ps against 150).

Clock tree growth, second cause: placement parasitics
-----------------------------------------------------

Routed, dev4 still reached 0.913 ns of skew and 3.772 ns of insertion at ss (``verify/clock_tree.py`` on the routed database; release-7 gave the same). No clock cell had changed master and no clock net had changed its loads, apart from antenna diodes. The sink arrivals had moved both ways, by a median of -0.154 ns, from -0.429 ns (``u_ref_capture/bank_held[0]``) to +0.407 ns (``u_mer_accum/error_din``):

=============================================== ============ ============
Middle-buffer net                               Estimate     Routed
                                                (pF)         (pF)
=============================================== ============ ============
``core_tree_u_datapath_gate_level3_30_clk``     0.169        0.439
``core_tree_u_datapath_gate_level3_6_clk``      0.280        0.173
``core_tree_u_datapath_gate_level2_0_clk``      0.248        0.166
=============================================== ============ ============

The placement estimate takes every clock wire at the met3 value (0.215 fF/um) and on a straight path. Long clock nets were routed largely on met2 and met4 (0.136 and 0.148 fF/um), so they came out lighter and faster, while a middle buffer on the far side of a group-table macro from its leaves was routed round the macro at 2.6 times its estimate. Neither effect can be seen before global routing.

Fix in commit 3e0b8ac: the balance was moved into ``flow/core_clock_balance.tcl`` and runs a second time after global routing on the global routes' parasitics. A subtree later than the latest subtree without delay cells steps down its ladder, an early one steps up, and each round's changes are legalized and routed again before the next timing.

Run dev5 built the tree again from dev4's placement with the flow of commit 3e0b8ac and routed it globally with commits 3fcfc96 and 9e29ebb, eight threads. The balance converged in five rounds and stepped 64 of the 79 middle buffers:

::

  core_clock_balance: pad on global_routing, round 0, leaves from 2.912 to 3.403 ns, target 3.226 ns
  core_clock_balance: pad on global_routing, round 4, leaves from 2.907 to 3.307 ns, target 3.226 ns

A timing repair after the balance stopped the flow twice on ``[ERROR EST-0104] inconsistent parasitics state``, with and without estimating the parasitics again, and a third time with the incremental route opened only after the repair, the order that the flow itself uses. Commit 9e29ebb leaves that repair out. The flow's own repair runs before the balance, and the ECO repairs what misses after it on extracted wires.

ECO: metal-3 area faults
------------------------

Release-6's ECO had run a general ``repair_design`` and ``repair_timing`` with a 0.2 ns hold margin on placement estimates. It touched 940 cells and added 610 hold buffers, and 8,233 nets were routed again. Commit 8efd2ae limited the ECO to upsizing the drivers of extracted slew and load misses, held every unchanged cell in place during legalization, and repeated the antenna repair. In dev4 the ECO changed 6 cells and routed 15 nets again, yet release-7 still failed with 1,139 m3.6 and 2 m1.1 faults on nets all over the die:

::

  rule/m3.6 fail 1139 of 'm3.6 : min. m3 area : 0.240um²' at (2561.05, 2307.58) in spinette_mer, ...

A database that was clean at sign-off (release-4) was read, and its wires were counted before and after ``extract_parasitics``:

::

  before: 3653 rects of 2375748 opcodes
  after: 0 rects of 1231431 opcodes

The extraction rewrites every wire and drops the router's minimum-area patches, which are stored as rectangles in the wires. The ECO extracted in the routing session before and after its repair, so every release with the in-session ECO lost the patches. Fix in commit 3e0b8ac: the ECO writes a copy of the database and extracts it in a session of its own (``flow/eco_extract.tcl``).

ECO: slew on long wires
-----------------------

With upsizing only, dev4's ECO went from 30 slew and 1 capacitance pins to 7 and 1. The rest sit on two nets driven by gates at their largest size (``u_aligner/_618_``, nor3b_4, 1.083 ns, and ``u_aligner/_892_``, a311oi_4, 0.97 ns) and on one SRAM read pin (``u_mer_accum/u_group_mem[1].u_bank/u_macro/dout0[30]``, 32.75 fF against 27.56 fF). A second dev4 routing pass buffered those three nets alone with ``rsz::repair_net_cmd`` at a 40% margin on placement estimates. It inserted seven buffers but left 3 slew pins and 1 capacitance pin, and 91 setup misses down to -1.189 ns at ss.

The SRAM pin's net shows why a larger driver cannot help there. Its capture register stands 8 um from the pin, as placed, but global routing's repair put a buf_4 14 um to the side, and the router then took the net from the pin 33 um up into the register rows and back down to that buffer, about 130 um in all, round the other read-data nets. Commit 9e29ebb gives the ECO a step of its own for a miss whose driver has no stronger size: the driver keeps only a short net to a new buf_8 beside it, which drives the old net, and nothing else is buffered.

Scan input buffers
------------------

Release-7's sign-off failed ``port_buffers`` on ``scan_in[0]``, which drove the SCD pin of ``u_txid_regen/bank_data[1][0]`` directly. The flow buffers the ports at the start of global placement, before the chains are stitched, so no scan input ever had a port buffer, and in earlier runs a hold buffer stood in by chance. The stitch now puts a buf_2 at each ``scan_in`` pin. The first start of release-8 set those buffers do-not-touch and stopped in the tree stage's hold repair:

::

  [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
  [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'scan_in[1]'.

Hold repair could not buffer the port net, whose only load was protected. The buffers are now left unprotected, because setup from ``scan_in`` is a false path in function and setup repair, the only repair that removes buffers, never works on them.

Run dev5, routed
----------------

Dev5 was routed in detail with commit 9e29ebb, seven threads, and measured on the ECO's extracted wires with ``verify/clock_tree.py``:

::

  ss  core_clk skew over 6634 sinks (20 macro pins)       0.497 ns  (limit 0.6)
  ss  core_clk insertion                                  3.358 ns  (limit 3.5)
  ff  core_clk skew over 6634 sinks (20 macro pins)       0.182 ns  (limit 0.6)
  ff  core_clk insertion                                  1.235 ns  (limit 3.5)

The routed database kept 3,512 patch rectangles in its wires after the ECO, where release-7's had none. The ECO's log:

::

  eco: before setup_slow 0, hold_slow 0, setup_fast 0, hold_fast 0, slew 61, capacitance 0, antenna 1
  eco: after setup_slow 0, hold_slow 0, setup_fast 0, hold_fast 0, slew 3, capacitance 0, antenna 0
  eco: slow worst setup 0.154 ns, worst hold 0.356 ns
  eco: fast worst setup 1.200 ns, worst hold 0.031 ns

Six drivers with no stronger size (two of them buf_16) got a buf_8 beside them. The three pins left over 0.75 ns at ss are on one net, ``u_ref_capture/net6359``, which a buf_16 wire buffer drives with 0.32 pF into a branch 450 um north and one 680 um west (0.93 ns at ``u_ref_capture/wire6358/A``). Its driver was not among the ECO's misses before the repair, so the ECO's own rerouting or antenna repair brought the net over the limit, and nothing timed it again. A buf_8 beside a buf_16 cannot help such a net. Commit d8d9da6 therefore gives a buf_16 driver a second buf_16 beside it for its farther half of the loads, or one halfway to a single load, and runs the ECO a second time on what the extraction after the first pass finds.

Runs release-8 and release-9
----------------------------

Release-8 was ``make signoff`` from a clean checkout of commit 9e29ebb, eight threads. The global-route balance took seven rounds and left the leaves from 2.984 to 3.317 ns at ss on global-route parasitics. Sign-off passed drc, routing, antenna and clocks, whose pending rows it now reports as empty, and every own check passed, ``verify/clock_tree.py`` with 0.483 ns of skew and 3.359 ns of insertion at ss. Two classes failed:

::

  fail setup/func/ss_100C_1v60: -0.006125 ns (at least 0), u_ctrl_regs/arm$_DFFE_PN0P_/Q to u_txid_regen/u_pipeline_gate/u_cell/GATE; 1 of 18100 endpoints miss
  fail slew/func/ss_100C_1v60: 9 pins over; worst scan_mode_buffer_1_2/A 0.9583 ns (at most 0.75), u_ref_capture/wire6364/A 0.9448 ns (at most 0.75)

The setup miss is the enable of the regenerator's root gate. It is launched from the free-running branch at 3.06 ns and captured at the gate beside the trunk at 0.58 ns, and its path crosses the die through 24 cells. The ECO saw it at +0.004 ns before its changes and -0.003 ns after them. The balance had given the launching free-running subtree two delay cells (0.70 ns), and no timing repair follows its second pass on the global routes. The repair in the ECO works on placement estimates, on which the path meets. Commit 1db0dd6 adds an ECO step that upsizes the slowest cell of each setup miss on the extracted wires, where the swap keeps the wires' parasitics. On release-8's routed database, in a timing session of its own, one upsizing brought the path to +0.04 ns.

The slew pins were the nets whose buf_16 drivers the ECO of commit 9e29ebb had given a buf_8 beside them, and a net that no pass timed again. Release-9, a clean ``make signoff`` of commit d8d9da6, ran the same flow up to the ECO, and its two passes with load splitting left one slew pin after the first pass and none after the second, on the ECO's extraction. The setup miss of release-8 stayed, because release-9 has no setup step:

::

  eco: after pass 1 setup_slow 1, hold_slow 0, setup_fast 0, hold_fast 0, slew 1, capacitance 0, antenna 0
  eco: sky130_fd_sc_hd__buf_16 eco_buffer_7 hands 1 of 2 loads to eco_buffer_8, sky130_fd_sc_hd__buf_16
  eco: after pass 2 setup_slow 1, hold_slow 0, setup_fast 0, hold_fast 0, slew 0, capacitance 0, antenna 0
  eco: slow worst setup -0.003 ns, worst hold 0.372 ns

Release-10 was ``make signoff`` from a clean checkout of commit 1db0dd6, which carries both ECO steps. Its detailed-routing session stopped in the ECO's first pass:

::

  3# sta::PathExpanded::expand(sta::Path const*, bool) in /usr/local/bin/openroad.bin
  5# sta::Properties::getProperty(sta::PathEnd*, std::basic_string_view<char, std::char_traits<char> >) in /usr/local/bin/openroad.bin
  Command terminated by signal 11

The setup step had found the misses of both corners in two searches and then read and swapped along them in turn, so it read paths that the second search or an earlier swap had left stale. The standalone trial on release-8 had one corner and one miss. Commit a472706 reads each corner's paths straight after its search and makes every swap after the reading. Release-10 was then resumed from its global-route database with commit a472706, which differs from 1db0dd6 in ``flow/eco.tcl`` and the open-items list only, to route, finish and sign off the same database.

The resumed ECO closed every class on its own extraction:

::

  eco: before pass 1 setup_slow 0, hold_slow 0, setup_fast 0, hold_fast 0, slew 65, capacitance 0, antenna 1
  eco: after pass 1 setup_slow 1, hold_slow 0, setup_fast 0, hold_fast 0, slew 1, capacitance 0, antenna 0
  eco: slow worst setup -0.042 ns, worst hold 0.371 ns
  eco: after pass 2 setup_slow 0, hold_slow 0, setup_fast 0, hold_fast 0, slew 0, capacitance 0, antenna 0
  eco: slow worst setup 0.007 ns, worst hold 0.371 ns
  eco: fast worst setup 1.176 ns, worst hold 0.037 ns

The first pass made setup worse. Its setup step ran after the new buffers had been placed but before they were routed, so their nets had no parasitics. It used all six rounds, 14 swaps in all, and setup came out at -0.042 ns once the changes were routed. Which of the swaps or new wires caused that was not traced. The second pass timed routed wires and needed two swaps. Sizing for setup only in the second pass, or only on routed wires, would avoid the detour but was not tried.

The flow then stopped at the final report, before the GDS:

::

  [WARNING PSM-0039] Unconnected instance rebuffer9186/VPWR at location (1831.717um, 1591.505um).
  [ERROR PSM-0069] Check connectivity failed on VDD.

``rebuffer9186`` is one of the two buffers that the ECO's repair on placement estimates added in the first pass, after the setup step, and its master is ``sky130_fd_sc_hd__probec_p_8``. The probe cells carry metal on every layer and are on the platform's don't-use list, which every placement, tree and global-route script of the flow reads, but the detailed-routing session in which the ECO runs does not. The repair in release-9's ECO could have picked the same cell and did not. Commit b69c170 takes the setup step back out, so the flow is again release-9's and release-9's figures stand for it. The 0.006 ns setup miss stays open with three attempts recorded: the flow's repair before the balance, the ECO's repair on placement estimates, and the setup step of release-10.

Run release-10c resumed release-10 from its global routes once more, with the setup step and ``set_dont_use $::env(DONT_USE_CELLS)`` at the start of the ECO, a change that stays off the main line until a whole run has passed. Its ECO closed every class on its own extraction and the flow reached the GDS with both supplies connected:

::

  eco: after pass 1 setup_slow 1, hold_slow 0, setup_fast 0, hold_fast 0, slew 1, capacitance 0, antenna 0
  eco: slow worst setup -0.015 ns, worst hold 0.371 ns
  eco: after pass 2 setup_slow 0, hold_slow 0, setup_fast 0, hold_fast 0, slew 0, capacitance 0, antenna 0
  eco: slow worst setup 0.006 ns, worst hold 0.371 ns
  [INFO PSM-0040] All shapes on net VDD are connected.
  [INFO PSM-0040] All shapes on net VSS are connected.

Commit 22a1bc3 puts both on the main line and empties the open-items list. Its flow is release-10c's: ``flow/eco.tcl`` is the same file, and every stage up to global routing is that of release-10. ``make -k signoff-run own-checks views-handoff`` on release-10c's build, from a checkout of the branch commit that carried the same flow, gave:

::

  PASS  slack        45 of 45 items passed, 480 s
  PASS  drc          3 of 3 items passed, 1794 s
  FAIL  record       21 of 22 items passed, 0 s
          fail excepted_endpoints: 2315, recorded as 2327 (within 0.02)
  figures: ... setup_slack_ns=0.002387 hold_slack_ns=0.036217 ...
  SIGNOFF FAIL spinette_mer (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

The record failed only because ``runs/signoff.csv`` still held release-9's figures, whose ECO had added a different set of cells. Setup at ss is met by 2 ps on the same endpoint, the regenerator's root-gate enable: the ECO's extraction read +0.006 ns and the sign-off command 3.6 ps less, as release-9's ECO read -0.003 ns where sign-off read -0.006 ns. Every own check passed: scan shift through all six chains, four-state simulation, latency 8 cycles, cell-port lanes (spread 0.203 ns at ss and 0.073 ns at ff), clock trees (``core_clk`` skew 0.487 ns and insertion 3.361 ns at ss, 0.177 and 1.234 ns at ff), idle power 7.83%, utilization, and every hand-off view. ``signoff run --record`` on the same build wrote ``runs/signoff.csv`` from release-10c and gave:

::

  SIGNOFF PASS spinette_mer: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The margin is thin, and the ECO's path to it has a detour: its first pass sizes for setup before the new buffers of that pass are routed, and reads -0.015 ns afterwards, so that only the second pass meets setup. Both stay listed as weaknesses.

Run release-11 was ``make signoff`` from a clean checkout of commit 22a1bc3, on eight threads, and run release-12 the same from commit 58e2df5, which adds only this record, the README and the new ``runs/signoff.csv``. Both repeated release-10c's ECO line for line and ended:

::

  eco: after pass 2 setup_slow 0, hold_slow 0, setup_fast 0, hold_fast 0, slew 0, capacitance 0, antenna 0
  eco: slow worst setup 0.006 ns, worst hold 0.371 ns
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS spinette_mer: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every figure of the table below is the same in release-11 and release-12 as in release-10c, and every own check and hand-off view passed in both. Release-11's record check compared with release-9's record and passed within its tolerances. ``signoff run --record`` on release-12's build gave SIGNOFF PASS (28 passed, record not applicable) and wrote a ``runs/signoff.csv`` equal byte for byte to the committed one, so the record is release-12's.

The routed layout of release-12, drawn by ``make picture PICTURE_STAGE=6_final``, is the same file byte for byte as release-9's at this scale, since the macros and the outline did not move; it replaces it in ``runs/``.

.. image:: route_release12.png

Figures
-------

=================================== ============ ============ ============ ============ ============
Figure at ss unless named           release-6    release-7    release-8    release-9    release-10c
=================================== ============ ============ ============ ============ ============
core_clk skew, routed               1.016 ns     0.913 ns     0.483 ns     0.485 ns     0.487 ns
core_clk insertion, routed          3.706 ns     3.772 ns     3.359 ns     3.361 ns     3.361 ns
Port-register skew, core_clk        passed       0.553 ns     0.219 ns     0.219 ns     0.221 ns
Clock slew at tt, worst             232 ps       131.8 ps     131.3 ps     131.3 ps     131.3 ps
Setup slack                         +0.038 ns    +0.213 ns    -0.006 ns    -0.006 ns    +0.002 ns
Hold slack, ff                      +0.125 ns    +0.095 ns    +0.037 ns    +0.037 ns    +0.036 ns
Slew / capacitance pins             20 / 0       7 / 1        9 / 0        0 / 0        0 / 0
Antenna nets                        2            0            0            0            0
DRC faults (decks)                  1,104        1,141        0            0            0
Cells, placed                       54,401       53,649       53,656       53,656       53,657
=================================== ============ ============ ============ ============ ============

``signoff run --record`` on release-9's build, from a checkout of commit b69c170 with the one open row, wrote ``runs/signoff.csv`` and gave:

::

  SIGNOFF OPEN spinette_mer (not signed off): 27 passed; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

The verdicts were SIGNOFF FAIL in release-7 (antenna passed under its open row, and routing, drc, clocks and electrical were open), and SIGNOFF FAIL in release-8 and release-9, where setup failed and every other failure was an open row with nothing left under it, or the record.
