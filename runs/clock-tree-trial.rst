Clock tree trials
=================

The stock tree builder was run on the placed database of run base-1 and then on run dev2. Latencies below are at ss with placement parasitics after the tree, from ``report_clock_latency``.

On base-1 the ``core_clk`` tree had insertion from 5.0 to 7.7 ns and a skew of 2.7 ns, against 3.5 ns and 0.6 ns. The clock path to the earliest regenerator flop shows where the time goes:

.. code-block:: text

    0.70    0.70 ^ core_clk (in)
    0.63    1.33 ^ clkbuf_0_core_clk/X (sky130_fd_sc_hd__clkbuf_16)
    0.63    2.29 ^ u_datapath_gate/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
    0.52    3.82 ^ clkbuf_leaf_2_core_gated_clk/X (sky130_fd_sc_hd__clkbuf_16)
    0.45    4.27 ^ u_txid_regen/u_pipeline_gate/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
    0.48    5.77 ^ clkbuf_leaf_19_u_txid_regen/pipeline_clk/X (sky130_fd_sc_hd__clkbuf_16)

The regenerator and correlator gates hung below the datapath gate, so their trees started at a leaf of another tree, and the builder then padded the free-running branch with up to 20 delay buffers to match. Each tree level costs 0.4 to 0.5 ns at ss, almost all of it in the clkbuf_16 itself, since a millimetre of met3 adds under 20 ps.

Settings tried on base-1, each changing one thing, made no useful difference:

======================================================== ================ ============
Tree builder settings                                    Insertion (ns)   Skew (ns)
======================================================== ================ ============
stock                                                    5.00 to 7.70     2.69
``-delay_buffer_derate 0``                               5.00 to 7.69     2.68
``-no_insertion_delay``                                  2.04 to 8.27     6.23
clusters of 30 within 100 um, ``-balance_levels``        5.01 to 7.60     2.58
buffers 800 um apart                                     5.25 to 8.16     2.91
buffers 800 um apart, clusters of 40 within 200 um       5.23 to 7.62     2.39
a clkbuf_16 at each clock pin                            5.66 to 13.30    7.64
======================================================== ================ ============

The cause is the structure, so commit 4371bf9 puts the inner gates on the free-running clock with the datapath enable folded in. Run dev2, with the stock builder, then gave 4.78 to 6.45 ns and a skew of 1.67 ns. ``fwd_clk`` reached its capture flops at 1.92 ns, within its 3.0 ns.

The remaining ``core_clk`` miss has three parts on the worst gated path: the port's buf_4 driver into the long root net (0.72 ns), the datapath gate driving a net to a tree root far from it (0.87 ns), and six tree levels across the die (2.7 ns). The next step is a planned trunk: the gate placed at the root of its own tree and fewer, wider levels. Until then the clock tree stays an open item with the figures of the whole run.
