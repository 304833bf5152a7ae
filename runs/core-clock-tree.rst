Core clock tree
===============

Runs clk1 to clk4 built the ``core_clk`` tree with ``flow/core_clock_tree.tcl`` on the placed database of run release-2 (``3_6_place_repair_timing.odb``), through ``make cts`` on four threads, each in its own flow variant. The stock builder still built ``fwd_clk`` and ``apb_clk``. Nothing was routed, so every figure here comes from placement parasitics, measured with ``verify/clock_tree.py`` on ``4_1_cts.odb``. The release-2 figures in the tables were measured the same way on its own ``4_1_cts.odb``, which is why they differ from its routed 6.04 ns and 0.94 ns.

Cause
-----

In run release-2 the stock builder made the whole ``core_clk`` tree. Its log shows the padding that followed:

.. code-block:: text

    [INFO CTS-0033] Balancing latency for clock core_clk
    [INFO CTS-0036]  inserted 41 delay buffers

The latest sink was a free-running control register behind 13 delay buffers in a row, which took its clock from 1.27 ns to 4.18 ns to match the gated branches, and those sat behind a slow root net and gates driving long nets:

.. code-block:: text

     arrival  pin (release-2, ss)
       1.273  delaybuf_28_core_clk/X (clkbuf_16)
       ...    delaybuf_29 to delaybuf_40, 0.22 to 0.28 ns each
       4.182  delaybuf_40_core_clk/X (clkbuf_16)
       4.407  clkbuf_regs_0_core_clk/X (clkbuf_16)
       4.800  clkbuf_0_core_clk_regs/X (clkbuf_16)
       5.224  clkbuf_1_0_0_core_clk_regs/X (clkbuf_16)
       5.836  clkbuf_2_1__f_core_clk_regs/X (clkbuf_16)
       6.343  clkbuf_leaf_21_core_clk_regs/X (clkbuf_16)
       6.349  u_ctrl_regs/code_address[4]$_DFFE_PN0P_/CLK

Fix
---

The script places the five root gates together at the sinks' centre of gravity, drives them from one clkbuf_16 beside the pin, and builds four clustered buffer levels below each gate and below a clkbuf_16 that stands in for the gate of the free-running branch. The floorplan document ("Clock trees") gives the structure and its derivation. The stock builder is told to skip the root:

.. code-block:: text

    core_clock_tree: 5 root gates, 273 free-running sinks, 6636 sinks in all
    core_clock_tree: root gates placed at (1828.3, 1097.5) um
    core_clock_tree: trunk from (1571.2, 18.8) um, 1336 um to the centre
    core_clock_tree: u_datapath_gate: 3444 flops, 12 macro pins, 189 leaves, 36 middle, 11 upper buffers, 3 spokes
    core_clock_tree: round 0, leaves from 2.391 to 3.383 ns
    core_clock_tree: round 6, leaves from 2.930 to 3.380 ns
    [WARNING CTS-0042] Skipping root net core_clk, specified by the user...
    [INFO CTS-0033] Balancing latency for clock fwd_clk
    [INFO CTS-0036]  inserted 9 delay buffers

Run clk1 passed the other clocks to the builder with ``-clk_nets`` instead. The builder then stopped at the ``fwd_clk`` gates, built each gated net as a root of its own and no longer balanced them, so the ``fwd_clk`` capture flops came 0.89 ns ahead of the FIFO flops (0.23 ns in release-2). Run clk1 also placed the middle buffers at their leaves' centroids and missed insertion by 55 ps. Run clk2 moved the middle buffers 0.65 of the way from the gate, and run clk3 replaced ``-clk_nets`` with ``set_cts_config -skip_nets core_clk``, which gives ``fwd_clk`` back its release-2 tree. The ``core_clk`` tree of clk2 and clk3 is the same, and run clk4 repeated clk3 with the committed script and gave the same figures and repair log.

The placement of the middle and upper buffers was chosen in sessions that ran only the script and ``verify/clock_tree.py`` on the same placed database, without the stock builder or detailed placement:

=================== =================== ============================ =======================
Middle buffers      Upper buffers       Insertion at ss (ns)         Skew at ss (ns)
=================== =================== ============================ =======================
at centroid         0.5 of the way      3.527                        0.550
0.75 of the way     0.5                 3.423                        0.562
0.65                0.5                 3.384                        0.454
0.55                0.5                 3.372                        0.526
centroid            0.4                 3.576                        0.539
centroid            0.6                 3.658                        0.744
=================== =================== ============================ =======================

Results
-------

=============================================== ================= ================= =================
Figure, placement parasitics                    release-2         clk1              clk3
=============================================== ================= ================= =================
``core_clk`` insertion at ss                    6.349 ns          3.555 ns          3.389 ns
``core_clk`` skew at ss                         0.860 ns          0.579 ns          0.462 ns
``core_clk`` insertion at ff                    2.477 ns          1.411 ns          1.345 ns
``core_clk`` skew at ff                         0.369 ns          0.224 ns          0.226 ns
Latest macro clock pin at ss                    6.138 ns          3.555 ns          3.378 ns
``fwd_clk`` insertion at the capture flops, ss  2.259 ns          1.501 ns          2.259 ns
``fwd_clk`` spread over its 593 sinks, ss       0.232 ns          0.894 ns          0.232 ns
``core_clk`` tree cells                         896, and about    467               467
                                                670 dummy loads
Setup before post-tree repair, WNS / TNS        -0.441 / -2.2     -0.390 / -5.5     -0.353 / -4.7 
Hold before post-tree repair, WNS / TNS         -0.434 / -12.603  -0.047 / -0.233   -0.077 / -0.453
Hold buffers added by the post-tree repair      318               133               101
Setup at ss after the stage, worst              +0.003 ns         ``-``             -0.024 ns
Hold after the stage, worst of ss and ff        -0.072 ns         ``-``             -0.072 ns
Cells without taps after the stage              47,198            ``-``             45,878
=============================================== ================= ================= =================

The repair figures are the first lines of ``repair_timing`` in the stage log, in ns, with endpoint TNS for setup. The figures after the stage were measured with propagated clocks at each corner on its own. A dash marks a figure that was not measured for clk1. The ``core_clk`` insertion at ss is now set by a correlator subtree that balancing slowed to the latest leaf, and the latest macro pin is 11 ps earlier.

The worst sink of clk3 at ss, and the farthest macro pin:

.. code-block:: text

     arrival  pin (clk3, ss)
       0.609  core_tree_trunk/X (clkbuf_16, 6 loads)
       1.153  u_track_loops/g_subband[0].u_correlator/u_gate/u_cell/GCLK (sdlclkp_4, 1 load)
       1.396  core_tree_u_track_loops_g_subband_0_u_correlator_u_gate_level1_0/X (clkbuf_16, 1 load)
       2.231  core_tree_u_track_loops_g_subband_0_u_correlator_u_gate_level2_0/X (clkbuf_2, 4 loads)
       2.982  core_tree_u_track_loops_g_subband_0_u_correlator_u_gate_level3_2/X (clkbuf_16, 8 loads)
       3.386  core_tree_u_track_loops_g_subband_0_u_correlator_u_gate_level4_18/X (clkbuf_16, 19 loads)
       3.389  u_track_loops/g_subband[0].u_correlator/u_im_tree/u_tree/g_level[5].g_group[0].first[14]$_DFF_P_/CLK

       0.609  core_tree_trunk/X (clkbuf_16, 6 loads)
       1.228  u_datapath_gate/u_cell/GCLK (sdlclkp_4, 3 loads)
       1.695  core_tree_u_datapath_gate_level1_0/X (clkbuf_16, 3 loads)
       2.333  core_tree_u_datapath_gate_level2_0/X (clkbuf_16, 3 loads)
       3.004  core_tree_u_datapath_gate_level3_3/X (clkbuf_16, 1 load)
       3.377  core_tree_u_datapath_gate_macro_level4_7/X (clkbuf_16, 1 load)
       3.378  u_ref_capture/u_ref_mem[0].u_bank/u_macro/clk0

Detailed placement after the stock builder moved the tree's cells by 2.7 um on average and 12.2 um at most, and neither the builder's clock net repair nor the post-tree timing repair put a cell on the tree's nets.

Margin for routing
------------------

Run release-4 measured 0.605 ns of ``core_clk`` skew at ss on placement parasitics, over its 0.6 ns limit, and 3.455 ns of insertion against 3.5 ns. Routed wires usually add a few percent, so the aim was 0.45 ns and 3.25 ns at ss on placement parasitics. Run t1 repeated release-4's clock tree stage (``make cts`` on four threads, from release-4's ``3_6_place_repair_timing.odb``) and gave the same figures. Run t2 did the same with the change below.

The earliest sinks of t1 are free-running control registers, and the balancing had already taken their upper buffer to the smallest size:

.. code-block:: text

     delay  arrival  pin (standalone session s0, ss, from the falling edge)
      0.49    6.56   core_tree_trunk/X (clkbuf_16, 0.32 pF)
      0.44    7.00   core_tree_free_root/X (clkbuf_16, 0.01 pF)
      0.30    7.29   core_tree_free_level1_0/X (clkbuf_16, 0.05 pF)
      0.51    7.81   core_tree_free_level2_1/X (clkbuf_2, 0.06 pF)
      0.56    8.37   core_tree_free_level3_2/X (clkbuf_16, 0.13 pF)
      0.32    8.69   core_tree_free_level4_22/X (clkbuf_16, 0.02 pF)

The upper buffers are a poor place to balance. An upper buffer carries leaves from a wide area, and it can't be stepped when any of its leaves is within 0.1 ns of the latest one, however early the rest are. The script now times and steps the middle buffers instead, with the same sizes, window and take-back rule. The latest sink is unchanged, in sC and in t2 a ``u_ref_capture`` register in the far north-west corner of the datapath branch:

.. code-block:: text

     delay  arrival  pin (session sC, ss, from the falling edge)
      0.49    6.56   core_tree_trunk/X (clkbuf_16, 0.32 pF)
      0.55    7.11   u_datapath_gate/u_cell/GCLK (sdlclkp_4, 0.03 pF)
      0.41    7.52   core_tree_u_datapath_gate_level1_1/X (clkbuf_16, 0.17 pF)
      0.54    8.06   core_tree_u_datapath_gate_level2_0/X (clkbuf_16, 0.25 pF)
      0.60    8.66   core_tree_u_datapath_gate_level3_6/X (clkbuf_16, 0.28 pF)
      0.45    9.11   core_tree_u_datapath_gate_level4_26/X (clkbuf_16, 0.05 pF)

In sC the middle buffer ``level3_6`` sits at (750, 1727) um and drives a flop leaf at (296, 1874) um and a macro leaf at (64, 2262) um, so its net is about 1.2 mm long. Balancing never touches this path, so the insertion is the round-0 latest leaf, 3.452 ns in the script's log.

Sessions that ran only the script and ``verify/clock_tree.py`` on release-4's placed database (s0 is the committed script of release-4) tried these changes:

===== ================================================================= ============ ============ ============ ============
Try   Change from s0                                                    ss skew      ss insertion ff skew      ff insertion
===== ================================================================= ============ ============ ============ ============
s0    none                                                              0.618        3.444        0.252        1.373
sA    a second clkbuf_16 halfway along the trunk                        0.632        3.675        0.256        1.465
sC    balance at the middle level                                       0.447        3.454        0.226        1.377
sD    sC, level load limit 0.15 pF                                      0.560        3.514        0.267        1.401
sH    sC, level load limit 0.12 pF                                      1.282        3.767        0.499        1.488
sF    sC, middle buffers 0.8 of the way                                 0.535        3.533        0.235        1.405
sI    sC, load estimate includes the buffer's own position              0.472        3.436        0.235        1.369
sJ    sI, level load limit 0.25 pF                                      0.481        3.489        0.239        1.391
sK    sI, level load limit 0.30 pF                                      0.643        3.710        0.298        1.477
sM    sI, leaf load limit 0.16 pF                                       0.487        3.443        0.242        1.377
sN    sI, leaf load limit 0.09 pF                                       0.539        3.501        0.225        1.384
sO    sI, middle 0.75 and upper 0.4 of the way                          0.507        3.450        0.230        1.374
sP    sC without the upper level                                        1.044        3.893        0.412        1.525
sQ    sP, middle buffers halfway                                        0.690        3.663        0.298        1.443
sR    sC, macro leaves join at the upper level                          1.051        3.669        0.433        1.459
===== ================================================================= ============ ============ ============ ============

All figures are in ns. The sessions skip the stock builder and detailed placement, so s0 differs from t1 by a few ps. Only sC was taken into the script. No try brought the insertion much below 3.44 ns. Each of the six stages on the latest path costs 0.4 to 0.6 ns, and a change that takes load off one stage either adds a stage or moves the load onto another.

================================================ ============ ============
Figure, placement parasitics                     t1           t2
================================================ ============ ============
``core_clk`` skew at ss                          0.605 ns     0.450 ns
``core_clk`` insertion at ss                     3.455 ns     3.465 ns
``core_clk`` skew at ff                          0.248 ns     0.220 ns
``core_clk`` insertion at ff                     1.378 ns     1.382 ns
Latest macro clock pin at ss                     3.393 ns     3.403 ns
``fwd_clk`` insertion at the capture flops, ss   1.270 ns     1.270 ns
Earliest ``core_clk`` sink at ss                 2.849 ns     3.015 ns
================================================ ============ ============

Open and unchecked
------------------

After the post-tree repair one setup endpoint misses by 24 ps at ss (``u_aligner/buffer_count[2]`` to ``u_txid_regen/buffer_count[2]``, TNS -0.039 ns), where release-2 ended at +0.003 ns. Its launch and capture clocks part right after the datapath gate, so the path gets almost no common-path credit, and with derating the capture clock arrives 0.43 ns before the launch clock. The worst hold slack is the cell-port lane hold of release-2 and did not change.

Not run: global and detailed routing, extraction and sign-off timing of the new tree, so the insertion and skew on routed wires, the effect of the trunk's non-default rule and the antenna state of the long clock nets are unknown. The SRAM views are typical only, so the macro clock pins' load, and with it the arrival at those pins, is the same estimate at every corner. The README's clock figures still come from run release-2.

The aim of 3.25 ns of ``core_clk`` insertion at ss was not met. Run t2 is at 3.465 ns, 35 ps under the limit, so a routed tree may miss it. Runs t1 and t2 were not routed, and their post-tree timing repair was not compared with release-4's.
