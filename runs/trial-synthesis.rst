Trial synthesis and the sub-band count
======================================

The first synthesis of the full RTL (``NUM_SUBBANDS`` = 4, commit a573ef9) mapped with ``SYNTH_ARGS = -noabc`` and an empty ``ADDER_MAP_FILE``. The carry-save trees of the correlators, squares and multipliers then came out as NAND2 and inverter networks:

.. code-block:: text

       152201 3.52E+06 spinette_mer
         8117 3.98E+04       carry_save_tree$spinette_mer.u_track_loops.g_subband[0].u_correlator.u_im_tree.u_tree
        67128 2.52E+05   sky130_fd_sc_hd__nand2_1
        23796 8.93E+04   sky130_fd_sc_hd__inv_1

The hand-written trees are made of three-input sums and majorities, which is exactly what the kit's full adder computes. With the platform's adder map (``extract_fa`` followed by the ``sky130_fd_sc_hd__fa_1`` and ``ha_1`` map) each of them became one cell, and the prefix adders were left as written:

.. code-block:: text

    cells 44350
    cell_area_um2 578444.8
         5748 sky130_fd_sc_hd__fa_1

Each sub-band correlator is 3,989 cells (two product trees of 1,467 cells with their carry-save reductions, two 38-bit accumulators with prefix adders, and its clock gate). The count for each legal setting is therefore:

========================= ================== =====================================
``NUM_SUBBANDS``          Synthesized cells  Placed cells, estimated
========================= ================== =====================================
2                         36,070             about 38,600 once chains are stitched
4                         44,350             about 47,000
8                         60,300             about 63,000
========================= ================== =====================================

The placed estimate comes from run fa2 at two sub-bands (49,630 placed cells, of which 10,999 are tie cells that hold the unstitched scan inputs and enables until the chains are built). ``NUM_SUBBANDS`` = 2 comes nearest the planned 37,000 placed cells and is the setting of the top. It halves the delay capture range, to 4 samples unambiguous and 3 samples guaranteed with noise margin, which the model's lock check confirms at -20 to -45 dB (384 cases over 2, 4 and 8 sub-bands, none missing lock at the second block).

Note that the locked sign-off limits give ``cells = 74000``, twice the 37,000 of the requirements. The size check only bounds the synthesized count from above, so it does not bind at either setting. The item is listed as pending, with that reason.
