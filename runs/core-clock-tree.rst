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

Open and unchecked
------------------

After the post-tree repair one setup endpoint misses by 24 ps at ss (``u_aligner/buffer_count[2]`` to ``u_txid_regen/buffer_count[2]``, TNS -0.039 ns), where release-2 ended at +0.003 ns. Its launch and capture clocks part right after the datapath gate, so the path gets almost no common-path credit, and with derating the capture clock arrives 0.43 ns before the launch clock. The worst hold slack is the cell-port lane hold of release-2 and did not change.

Not run: global and detailed routing, extraction and sign-off timing of the new tree, so the insertion and skew on routed wires, the effect of the trunk's non-default rule and the antenna state of the long clock nets are unknown. The SRAM views are typical only, so the macro clock pins' load, and with it the arrival at those pins, is the same estimate at every corner. The README's clock figures still come from run release-2.
