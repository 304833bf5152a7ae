Spinette-MER floorplan
======================

The block is a rectangle about 1.3 times as wide as it is tall. Ten SRAM macros take most of it: the reference banks in a row along the north edge, the code banks in a row along the south edge and the two group-table banks stacked near the east edge. The datapath fills the band between the rows and runs from the cell port on the west edge to the result stream on the east edge. ``make floorplan`` builds it from the synthesized netlist, and every figure below is computed again on each run.

Outline
-------

The outline is sized from the synthesized netlist for 45% utilization, counting standard cells, taps and macros over the core. The figures below come from the frozen netlist of 36,566 cells (run release-3).

============================ ============================================ ==============
Item                         Basis                                        Area (um2)
============================ ============================================ ==============
Macros                       8 x 683.10 x 416.54 plus 2 x 479.78 x 397.50  2,657,733
Standard cells               synthesized area, each flop at its scan twin  512,626
Tie cells                    one per constant load, 3,802                  14,271
Taps                         1.64% of the area outside the macros          75,380
============================ ============================================ ==============

Tie cells are counted because the floorplan step gives every load of a constant its own tie cell. Scan flops need none, because the chains are stitched after global placement. Taps stand one site (0.46 um) every 28 um along each row, because the rows are staggered at a tap distance of 14 um, so they cover 0.46 / 28 = 1.64% of the rows. The core area A then follows from 0.45 A = cells + ties + macros + 0.0164 (A - macros), which gives 7.24 mm2 and, at 1.3:1, a core of 3,069.12 x 2,360.96 um (snapped to the 0.46 um site and the 2.72 um row). The die adds a margin of 10.12 um on the west and east and 10.88 um on the south and north, for 3,089.36 x 2,382.72 um (7,360,683 um2). The starting utilization is 44.99%. Placement repair then adds about 1.6% in buffers.

Each macro row needs at least 60 um at both ends and between the macros, because every macro has control pins on its left or right edge. Both rows need 4 x 683.10 + 5 x 60 = 3,032.4 um, which is less than the width that 45% gives, so the row width does not bind at this netlist size. Had it bound, the core would be widened to it at the same area and the aspect ratio would follow. The flow stops when the planned utilization falls outside 44% to 46%.

Macros
------

The macros are found by master and instance name (``u_ref_mem``, ``u_code_mem`` and ``u_group_mem`` with the bank index), never by a fixed path. No macro is turned by 90 degrees, so the met4 sides of every supply ring stay upright and meet the met5 straps.

=================== ============= ============================== ========================================================
Banks               Orientation   Place                          Pin groups
=================== ============= ============================== ========================================================
``u_ref_mem[0..3]`` MX            north row, equal channels      port 0 data faces the exciter channel, port 1 data the band
``u_code_mem[0,1]`` R180          south row, west pair           port 0 data faces the band, controls face east
``u_code_mem[2,3]`` MX            south row, east pair           port 0 data faces the band, controls face west
``u_group_mem[0]``  R0            east, upper                    port 0 data faces the shared channel, controls face west
``u_group_mem[1]``  MX            east, lower                    port 0 data faces the shared channel, controls face west
=================== ============= ============================== ========================================================

The channels are derived as follows.

* North: the reference row's top edge is placed about 60 um below the north core edge, which leaves a channel for the exciter registers and the reference write logic. The four macros share the remaining width equally, 77.9 um per channel on the present outline.
* South: the code row's bottom edge is placed about 30 um above the south core edge. The pairs keep 60 um inside and 30 um at the two ends, where only the tied-off port 1 pins face out, and the centre gap takes the rest (209.3 um on the present outline, at least 120 um).
* East: the group-table pair sits 80 um off the east core edge, centred in the band between the rows, with about 90 um of shared channel between the two macros. The channel holds both banks' read-data registers, their clock leaves and the result stream's write and read logic. At 60 um global routing overflowed on 18 edges at its west mouth and beside the lower bank's pins (run release-3), so it was widened. The result stream also uses the strip beside the east edge, where its pins are.

A macro's top edge is placed 0.8 um above a multiple of 6.9 um, where SRAM pins of this kit have routed clean, so each channel comes out up to 6.9 um wider than its nominal figure (65.8 um north and 35.7 um south, for example). Macro left edges lie on the site grid.

Keep-outs
---------

Rows are cut 5 um around every macro, so no cell sits against a macro pin. Soft placement blockages cover the channels between the reference macros, the ends of both rows and the channels inside the code pairs, because the placer would otherwise fill them and global routing then overflows at their mouths. Repair buffers may still be placed there. The centre gap, the north channel and the group-table channel stay open for the logic that belongs there.

Pins
----

Pins lie on the die edge, on met3 on the west and east edges and on met2 on the north and south edges, and are fixed before placement.

========================================== ======= ====== ================================================
Interface                                  Edge    Pins   Placement
========================================== ======= ====== ================================================
Cell port (``fwd_clk``, ``fwd_rst_n``,     west    11     centred on the edge, 3.68 um pitch, ``fwd_clk``
``cell_data[7:0]``, ``cell_frame``)                       between the lanes
Exciter (``ref_*``)                        north   35     centred on the edge, 9.66 um pitch
Result stream (``res_*``)                  east    35     centred on the group-table pair, 10.12 um pitch
APB, ``irq``, scan, ``core_clk``,          south   100    centre gap of the code row, 1.84 um pitch,
``core_rst_n``                                            ``core_clk`` in the middle
========================================== ======= ====== ================================================

The cell-port pins stay close together so that the 18 capture flops can hang on one leaf clock net beside them. The south pitch is the centre gap less 10 um at each side, shared by the 100 pins and rounded down to the 0.46 um grid, but never below 0.92 um.

Power grid
----------

The grid uses met1 rails along the rows, met4 straps upright and met5 straps across. The met5 straps also cross every macro and join the met4 sides of its supply ring, which reaches the macro's ``vccd1`` and ``vssd1``.

========= =========== ============ ==========
Layer     Direction   Width (um)   Pitch (um)
========= =========== ============ ==========
met1      rails       0.48         5.44
met4      vertical    1.60         27.14
met5      horizontal  1.60         27.20
========= =========== ============ ==========

Signals route on met1 to met4 and the supply uses met4 and met5 only. The met5 straps are the block's supply pins.

Static IR drop
~~~~~~~~~~~~~~

The block's LEF obstructs met5 over the whole outline, so the chip's grid can join the block only at the ends of its met5 straps, on the west and east edges. Each strap is therefore a line of 3,089.36 um fed from both ends. The sign-off check is given exactly these feed points. ``flow/supply_sources.tcl`` finds the met5 straps that span the die in the routed database and writes their two ends to ``signoff/spinette_mer.supply.toml``, 172 points for ``VDD`` and 174 for ``VSS``. ``make signoff`` writes the file again from its own database and fails when it differs from the committed one (``make supply-sources``).

The drop can be estimated by hand, and the macros set it. The check takes each macro at its Liberty power plus the specification's 5 mW, which is 6.95 mW for a code bank and 6.47 mW for a reference bank in the sign-off workload, or 3.9 and 3.6 mA at 1.8 V. A macro's supply ring takes this current from the 15 straps of each net that cross its 416.5 um height, at the ring's west and east sides, so each strap carries about 0.25 mA for each macro that it crosses. A strap of met5 (0.0285 ohm per square) 1.60 um wide has r = 17.8 mohm per um, or 55.0 ohm from end to end. On a line of length L fed at both ends, a current I drawn at a distance a from one end lowers the point x <= a by I r x (L - a) / L. Summed over the eight ring sides of the code row, this gives 6.8 mV, or 0.38% of 1.8 V, near the middle of the die, and the reference row gives 6.6 mV. The standard cells add little here. They draw 17.8 mW in all, or 0.115 mA for each strap spread evenly, and I R / 8 = 0.8 mV at the middle of a strap of the band between the rows.

This estimate is an upper bound, because it treats each strap alone. The met4 straps in the channels between the macros and at the row ends tie the straps of a macro row to the lightly loaded straps of the band, and the macro's own ring and grid spread its current along the strap. The check gives about half the estimate:

========= ============================= ========================================== ===================
Rail      Drop at the strap-end feed    Worst point                                Feed over all of
                                                                                   every strap
========= ============================= ========================================== ===================
``VDD``   0.213% (3.82 mV)              ``u_ref_mem[2]``, x 1,919.8 um             0.031% (0.55 mV)
``VSS``   0.215% (3.88 mV)              ``u_code_mem[2]``, x 1,964.4 um            0.035% (0.62 mV)
========= ============================= ========================================== ===================

The figures come from the ``ir`` check of run release-16, which signed off release 1.1 (run record "Release 1.1"). The last column is the earlier feed, in which the check took every strap as a pin along its whole length, which no chip grid gives. The specification allows 3% on each rail for the chip and the block together, so 2.78% (about 50 mV) is left for the chip's grid up to the strap ends.

Checks
------

``make check-floorplan`` reads the placed database, the floorplan database and the flow settings. It fails when the starting utilization lies outside 44% to 46%, a macro is missing, turned, moved out of the core or has a pin group facing the wrong way, a row channel is under 60 um, the soft blockages or the keep-outs are missing, a port is on the wrong edge or above met4, the routing layers differ from met1 to met4, a flop has no scan twin or, once the chains are stitched, a scan flop lies on no chain. ``make test-check-floorplan`` runs it on settings that allow signals on met5, and on a floorplan with 2% of the core added in buffers, and expects it to fail both times.

Cell port fence
---------------

After global placement the cell port is fenced in a square at the middle of the west edge, 30 um inside the core edge. The fence holds every register of the cell port (capture flops, assembly, write pointer, FIFO storage, read pointer and the synchronizers) and the logic in the cell port that feeds one, which includes the FIFO's read multiplexers. Only the 34 registers that drive the port's outputs, the head word and its valid flag, stay outside, beside the aligner, because the aligner's control uses them in the same cycle. The selected word is therefore the only wide bus that crosses the die. With the multiplexers left beside the aligner, the 544 entry bits crossed the die instead, with 2,061 wire buffers and 3,589 antenna diodes (record "Cell port read side"). The fence is sized for 45% density, about 246 by 245 um for 27,300 um2 of cells. Each member takes the place of its rank in x and in y among the members, so they keep the placer's order and spread evenly, and detailed placement moves them little. Each lane's rising-edge and falling-edge capture flops then sit in the row of the lane's pin at the fence's west edge, with their own clock gate in the ``fwd_clk`` pin's row. The fence is made after global placement because the placer diverged on a region given to it (run record "Cell port fence").

Cell port window
----------------

Each lane is valid from 2.0 ns before to 2.0 ns after every ``fwd_clk`` edge at the pins, and the edges are 9.042 ns apart. With ``D`` the delay from the pin to the capture flop's D input and ``C`` the clock's delay from the ``fwd_clk`` pin to the flop, the constraints (input delay 7.042 ns late and 2.0 ns early, 0.543 ns setup and 0.05 ns hold uncertainty, 5% OCV on every delay) give

* setup slack = 1.457 + 0.95 C - 1.05 D - t_setup
* hold slack = 1.95 + 0.95 D - 1.05 C - t_hold

The two are equal when C - D = 0.247 + (t_setup - t_hold) / 2, about 0.7 ns at ss and 0.4 ns at ff for the capture flops, whose setup time includes the scan multiplexer, and their sum, about 3.3 ns, shrinks only by a tenth of C + D.

The capture clock cannot simply be made short. The capture flops are the port's registers, and sign-off holds their clock within the setup uncertainty (0.543 ns) of the mean arrival over the ``fwd_clk`` domain, which the tree puts at about 2.1 ns at ss. C therefore stays near 2.2 ns at ss, and each lane needs about 1.5 ns of data delay D to be centred. ``flow/lane_delay.tcl`` puts one ``sky130_fd_sc_hd__dlygate4sd3_1`` in front of each lane's two capture flops, beside them, after the tree is built. It also leaves a single ``sky130_fd_sc_hd__buf_8`` on each pin's net, 12 um west of the fence in the pin's row, and removes any other buffer on the lane. The placement repair buffers the lanes where the global placer left the port's input buffers, far east of the fence, and in run release-19 four of them were legalized just east of it and three lanes got a second buffer, so the lanes spread by 0.687 ns at ss.

============================== ================ ================= ===================
Attempt                        C at ss (ns)     Worst setup,      Port registers
                                                hold at ss (ns)   against the mean
============================== ================ ================= ===================
No delay, builder's tree       2.28             2.30, -0.101      within (0.385 ns)
Capture gate off the padding   1.20 to 1.30     1.18, 1.37        0.92 ns early (fail)
One delay cell on each lane    2.12 to 2.26     1.23, 0.96        at the tree's place
============================== ================ ================= ===================

The first row is run release-2 (routed). The second drove the capture gate from the nearest branching net of the tree: the lanes had 1.18 ns of setup and 1.37 ns of hold slack at ss on run dev3's tree database, but sign-off of run release-4 found all 18 port registers 0.92 ns ahead of the domain's mean at ss. The third row is release-2's tree database with the delay cells (placement parasitics), which also gives 1.50 ns of setup and 1.52 ns of hold slack at ff and a spread of 0.244 ns at ss.

Scan chains
-----------

The chains are stitched by location right after global placement, inside each clock domain: four ``core_clk`` chains of 1,654 flops in bands from west to east, the ``fwd_clk`` chain of 592 flops with one lockup latch, and the ``apb_clk`` chain of 102 flops. Each chain starts and ends at the south pins, and no chain ends on a synchronizer's first stage. The SRAM read-data registers are moved beside their macro pins just before, so the chains see them there. ``scan_en`` and ``scan_mode`` are buffered by location in the same step, because the functional constraints hold them constant and the flow's repair leaves them alone. The placement repair then reads the constraints again, so that it sees the exceptions on the chain heads and tails that exist only once the chains do.

Clock trees
-----------

Every clock gate sits on its clock's free-running root, so each tree has one level of gates. ``core_clk`` enters at the centre of the south edge, ``fwd_clk`` at the middle of the west edge beside the capture flops, and ``apb_clk`` beside the APB pins. The ``core_clk`` tree is built by ``flow/core_clock_tree.tcl`` before the flow's tree builder runs, and the builder is told to skip the ``core_clk`` root, so it still builds and balances ``fwd_clk`` and ``apb_clk`` as before. The builder's own ``core_clk`` tree reached 6.14 ns of insertion at ss (run record "Clock tree trials").

Structure of the core tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

The five root gates (the datapath, code, regenerator and two correlator gates) are placed side by side at the centre of gravity of all 6,634 ``core_clk`` sinks, at about (1,810, 1,098) um. A clkbuf_16 beside the pin drives the trunk to them, so the port's driver sees one buffer input. In place of a gate, the free-running branch starts at a clkbuf_16 beside the gates, so every branch starts at the same point and has the same number of stages.

Below each gate there are four buffer levels, all clkbuf_16 before balancing:

============ ================================================================== ================
Level        Placement                                                          Load limit (pF)
============ ================================================================== ================
4, leaf      centroid of a cluster of flops, or beside one macro clock pin      0.12
3, middle    0.65 of the way from the gate to the centroid of its leaves        0.20
2, upper     halfway from the gate to the centroid of its middle buffers        0.20
1, spoke     15 um from the gate, toward its upper buffers                      0.20
============ ================================================================== ================

Each level is clustered by location. A group of sinks or buffers is halved across its longer side until its estimated load is under the limit, where the wire is the half perimeter of the group's box grown by 0.4 sqrt(n) and taken at the met3 value of 0.215 fF/um. The SRAM clock pins (``clk0`` and ``clk1`` of every macro, 20 in all) get leaves of their own, because the two pins of a macro lie 480 to 650 um apart, and join the flop leaves at the middle level. A leaf is also split until its box is under 200 um of half perimeter, because a leaf of three read registers along a macro edge was routed round the macro and broke the clock slew limit at tt.

The trunk net and the port net carry the non-default rule ``core_clock_trunk``, which sets met3 and met4 to 0.8 um width and 0.8 um spacing. Placement parasitics take every clock net at the met3 value, so the rule does not change the figures below.

Derivation
~~~~~~~~~~

The delays are read from the ss Liberty tables. A clkbuf_16 takes about 0.2 ns plus 1.2 ns per pF of load, with an output slew of about 0.05 ns plus 1.4 ns per pF. The sdlclkp_4 gate is weaker and slower. It takes about 0.55 ns into 0.02 pF with a 0.5 ns input slew but 0.77 ns into 0.09 pF, so each gate drives only its spokes, which sit beside it. Wire resistance hardly matters. One millimetre of met3 adds 157 ohm and 0.215 pF, an RC delay of about 17 ps, so a stage's delay is set by the capacitance it drives.

The trunk runs 1,331 um from (1,558, 19) um to the gates, which is 0.29 pF of wire plus six gate and buffer inputs, or 0.32 pF. One stage then takes about 0.59 ns, while two stages of half the wire take about 0.4 ns each, so the trunk is one clkbuf_16. Moving ``core_clk`` along the south edge to the x of the centre would save 252 um of trunk, about 0.07 ns, so the pin stays where it is.

The datapath branch sets the insertion. Its 3,444 flops and 12 macro pins cover the whole band between the macro rows, and its farthest sink (``clk0`` of ``u_ref_mem[0]``) lies 2.93 mm from the gates. A clkbuf_16 that drives 0.20 pF reaches about 0.9 mm of met3, so the four levels below the gate must share that distance, which is why the upper and middle buffers are placed part way toward their loads rather than at their centroids.

=========================== ========== ========== ========== ==========
Stage on the worst path     Planned    Estimate   Load in    Delay in
                            load (pF)  (ns)       clk3 (pF)  clk3 (ns)
=========================== ========== ========== ========== ==========
Port driver and pin net     0.01       0.05       0.01       0.05
Trunk clkbuf_16             0.32       0.59       0.32       0.56
Datapath gate, 3 spokes     0.04       0.60       0.03       0.62
Spoke                       0.20       0.45       0.18       0.47
Upper                       0.20       0.45       0.29       0.64
Middle                      0.20       0.45       0.23       0.67
Leaf of a macro pin         0.01       0.25       0.01       0.37
Total                                  2.84                  3.38
=========================== ========== ========== ========== ==========

The upper and middle stages come out about 0.2 ns slower than planned. Their load estimate covers the box of the group but not the stretch from the buffer, which is placed toward the gate, to that box, and the slower edges they then pass on (0.3 to 0.45 ns) slow the next stage as well.

The compact branches (the correlators, the regenerator and the free-running logic) arrive up to 1 ns earlier than the datapath. Placement cannot delay a subtree that sits next to the gates, so ``flow/core_clock_balance.tcl`` times the built tree and gives every early subtree one or two delay cells ahead of its middle buffer. The cells come from a ladder of ten steps, in order of delay at ss with a small load:

================================== ============
Cells ahead of the middle          Delay (ns)
================================== ============
none                               0
clkbuf_2                           0.31
clkdlybuf4s18_2                    0.46
clkdlybuf4s18_1                    0.52
clkdlybuf4s25_1                    0.64
clkbuf_2, clkdlybuf4s18_2          0.77
clkbuf_2, clkdlybuf4s18_1          0.83
clkdlybuf4s50_1                    0.97
clkdlybuf4s18_2, clkdlybuf4s25_1   1.10
clkbuf_2, clkdlybuf4s50_1          1.28
================================== ============

A subtree that is more than 0.1 ns earlier than the latest subtree without delay cells steps up one rung a round, a step that makes it later than that subtree is taken back, and the subtree stays there. The middle buffer is then taken one size down for the rest, but only while its output slew stays under 0.45 ns at ss. Middle buffers sized further than that broke the repairs' slew target of 0.6 ns, and global routing's repair sized them back up, which left their subtrees up to 0.6 ns early once routed (run record "Routed clock tree and ECO").

The balance runs twice. At the tree stage it uses placement parasitics, which take every clock wire at the met3 value on a straight path. After global routing it runs again on the global routes, which show the lighter met2 and met4 wires of long nets and the detours round macros. There a subtree later than the target also steps down its ladder, and each round's changes are legalized and routed again before the next timing. Timing is not repaired again after this pass, because the placer's repair stopped there on an inconsistent parasitics state (EST-0104), so the routed-database ECO repairs any miss that the new arrivals cause.

The balance is done at the middle level because a middle buffer carries a few leaves from one part of the die, while an upper buffer carries a wide mix of early and late leaves. Balancing never delays the latest subtree, so the insertion is set by the datapath branch as built.

Detailed routing can still leave a single leaf early, since the balance sees only the global routes. In run release-20, one leaf of four reference read registers came out 0.051 ns ahead of every other sink, and the skew at ss missed its target by 0.043 ns. The routed-database ECO (``flow/eco.tcl``) therefore times every ``core_clk`` sink on its own extraction at ss. A leaf whose earliest sink is more than ``CORE_SKEW_GOAL`` (0.55 ns) ahead of the latest sink of the unpadded leaves gets cells from the same ladder ahead of its leaf buffer, one rung at a time, until it is within the goal. A step that makes the leaf later than that sink is taken back. The remaining 0.05 ns of the target covers the wires that the ECO routes after it has timed the cells. A cell ahead of a leaf buffer also takes load off the middle buffer above it, which brings that buffer's other leaves about 0.01 ns earlier, so each ECO pass times the sinks again on its new extraction and pads any leaf that has fallen outside the goal.

Built tree
~~~~~~~~~~

========================== ======= ======= ======= ======= ======= =======
Branch                     Flops   Macro   Leaves  Middle  Upper   Spokes
                                   pins
========================== ======= ======= ======= ======= ======= =======
Datapath gate              3,444   12      217     42      10      3
Regenerator gate           1,534   0       71      8       2       1
Correlator 0 gate          589     0       32      4       1       1
Correlator 1 gate          589     0       33      4       1       1
Code gate                  185     8       28      8       4       2
Free-running               273     0       29      5       2       1
========================== ======= ======= ======= ======= ======= =======

The leaves include one for each macro clock pin. The tree has 512 buffers in run t2, counting the trunk buffer and the free-running root. In run clk3, after the stock builder and detailed placement, the tree's cells had moved by 2.7 um on average and 12.2 um at most from where the script put them. With placement parasitics (run record "Core clock tree", run t2), ``core_clk`` insertion is 3.47 ns at ss and 1.38 ns at ff, and skew 0.45 ns at ss and 0.22 ns at ff. The insertion leaves only 35 ps of margin at ss. On the routed and extracted wires of run release-21, after both balance passes and the ECO's five leaf pads, the tree measured 3.420 ns of insertion and 0.522 ns of skew at ss (1.253 and 0.185 ns at ff). The same layout without the leaf pads (run release-20) gave 0.643 ns of skew at ss, and run release-14 gave 3.361 and 0.592 ns. Run release-12, whose FIFO read multiplexers sat outside the cell port's fence, gave 3.361 and 0.487 ns, run release-9 3.361 and 0.485 ns, and run dev5 3.358 and 0.497 ns. Balanced at the tree stage only, it had reached 3.706 and 1.016 ns once routed (run release-6).
