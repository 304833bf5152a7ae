Spinette-MER floorplan
======================

The block is a rectangle about 1.3 times as wide as it is tall. Ten SRAM macros take most of it: the reference banks in a row along the north edge, the code banks in a row along the south edge and the two group-table banks stacked near the east edge. The datapath fills the band between the rows and runs from the cell port on the west edge to the result stream on the east edge. ``make floorplan`` builds it from the synthesized netlist, and every figure below is computed again on each run.

Outline
-------

The outline is sized from the synthesized netlist for 45% utilization, counting standard cells, taps and macros over the core. The figures in this section were computed from an earlier netlist of 50,518 cells, mapped without the kit's full adders. The frozen RTL (36,524 cells, run dev2) gives a die of 3,102.70 x 2,393.60 um and a core of 3,082.46 x 2,371.84 um by the same steps, at a measured starting utilization of 44.54%.

============================ ============================================ ==============
Item                         Basis                                        Area (um2)
============================ ============================================ ==============
Macros                       8 x 683.10 x 416.54 plus 2 x 479.78 x 397.50  2,657,733
Standard cells               synthesized area, each flop at its scan twin  577,893
Tie cells                    one per constant load and per scan flop       58,155
Taps                         1.64% of the area outside the macros          79,524
============================ ============================================ ==============

Tie cells are counted because the floorplan step gives every load of a constant its own tie cell. The outline step also counts one tie for each scan flop, which the flow no longer places since the chains are stitched after global placement, so the core is sized for about 27,000 um2 more than is placed. Taps stand one site (0.46 um) every 28 um along each row, because the rows are staggered at a tap distance of 14 um, so they cover 0.46 / 28 = 1.64% of the rows. The core area A then follows from 0.45 A = cells + ties + macros + 0.0164 (A - macros), which gives 7.50 mm2 and, at 1.3:1, a core of 3,122.02 x 2,401.76 um (snapped to the 0.46 um site and the 2.72 um row). The die adds a margin of 10.12 um on the west and east and 10.88 um on the south and north, for 3,142.26 x 2,423.52 um. After placement and repair the utilization is 45.65%.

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
* East: the group-table pair sits 80 um off the east core edge, centred in the band between the rows, with about 60 um of shared channel between the two macros. The result stream uses that channel and the strip beside the edge, where its pins are.

A macro's top edge is placed 0.8 um above a multiple of 6.9 um, where SRAM pins of this kit have routed clean, so each channel comes out up to 6.9 um wider than its nominal figure (65.8 um north, 35.7 um south and 64.8 um between the group-table macros). Macro left edges lie on the site grid.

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

Checks
------

``make check-floorplan`` reads the placed database and the flow settings. It fails when utilization lies outside 44% to 46%, a macro is missing, turned, moved out of the core or has a pin group facing the wrong way, a row channel is under 60 um, the soft blockages or the keep-outs are missing, a port is on the wrong edge or above met4, the routing layers differ from met1 to met4, a flop has no scan twin or, once the chains are stitched, a scan flop lies on no chain. ``make test-check-floorplan`` runs it on settings that allow signals on met5 and expects it to fail.

Cell port fence
---------------

After global placement the ``fwd_clk`` side of the cell port (its capture flops, assembly, write pointer and FIFO storage, and the logic that feeds them) is fenced in a square at the middle of the west edge, 30 um inside the core edge. The fence is sized for 45% density, about 220 by 218 um for 21,800 um2 of cells, and the members keep the order that the placer gave them. Each lane's rising-edge and falling-edge capture flops then sit in the row of the lane's pin at the fence's west edge, with their own clock gate in the ``fwd_clk`` pin's row. The read side of the FIFO stays beside the aligner, so only the qualified FIFO words cross the die. The fence is made after global placement because the placer diverged on a region given to it (run record "Cell port fence").

Cell port window
----------------

Each lane is valid from 2.0 ns before to 2.0 ns after every ``fwd_clk`` edge at the pins, and the edges are 9.042 ns apart. With ``D`` the delay from the pin to the capture flop's D input and ``C`` the clock's delay from the ``fwd_clk`` pin to the flop, the constraints (input delay 7.042 ns late and 2.0 ns early, 0.543 ns setup and 0.05 ns hold uncertainty, 5% OCV on every delay) give

* setup slack = 1.457 + 0.95 C - 1.05 D - t_setup
* hold slack = 1.95 + 0.95 D - 1.05 C - t_hold

The two are equal when C - D = 0.247 + (t_setup - t_hold) / 2, about 0.7 ns at ss and 0.4 ns at ff for the capture flops, whose setup time includes the scan multiplexer, and their sum, about 3.3 ns, shrinks only by a tenth of C + D. The capture clock therefore has to be short, and the lanes need no delay of their own as long as the clock reaches the flops a few tenths of a nanosecond after the data.

The tree builder first balanced the capture gate against the FIFO's deeper branch with four single-fanout buffers, which put C at 2.28 ns at ss against D of 0.23 ns, so C - D was 2.05 ns and hold missed by 0.10 ns on seven lanes (run release-2). ``flow/capture_clock.tcl`` now drives the capture gate from the nearest branching net of the tree after the builder has run. The flops on the gate's leaf net then see C = 1.29 ns at ss and 0.49 ns at ff, with D = 0.70 and 0.29 ns, which leaves 1.18 to 1.27 ns of setup slack and 1.37 to 1.59 ns of hold slack at ss, 1.41 and 1.73 ns at ff, and a spread of 0.04 ns (run dev3, tree database, placement parasitics). The capture flops lead the FIFO's write side by about 0.9 ns, which post-tree repair covers with hold buffers on those internal paths.

Scan chains
-----------

The chains are stitched by location right after global placement, inside each clock domain: four ``core_clk`` chains of 1,654 flops in bands from west to east, the ``fwd_clk`` chain of 592 flops with one lockup latch, and the ``apb_clk`` chain of 102 flops. Each chain starts and ends at the south pins, and no chain ends on a synchronizer's first stage. The scan enable is buffered there by location as well, because the functional constraints hold it constant and the flow's repair leaves it alone.

Clock trees
-----------

Every clock gate sits on its clock's free-running root, so the tree has one level of gates. ``core_clk`` enters at the centre of the south edge, ``fwd_clk`` at the middle of the west edge beside the capture flops, and ``apb_clk`` beside the APB pins. The trees are built by the flow's tree builder, which at ss gives 6.14 ns of ``core_clk`` insertion against the 3.5 ns target (run record "Clock tree trials"). A planned trunk is the open step.

