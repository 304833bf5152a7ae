Cell port fence
===============

Runs dev and dev2 took the cell port's ``fwd_clk`` side to the west edge, beside its pins, and put the 18 capture flops in the rows of their lane pins. Both used four to six threads, placement parasitics and ideal clocks.

In run base-1 the global placer had put the whole cell port near the die centre (x about 1,490 um), so every lane crossed 1.5 mm from its pin and ``fwd_clk`` missed at ss. A region given to the global placer stopped it at once:

.. code-block:: text

    [WARNING GPL-0302] Target density 0.5000 is too low for the available free area.
    Automatically adjusting to uniform density -0.1600.
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation ...

The fence is therefore made after global placement (``flow/global_place_post.tcl``). Its members are moved into it in the order that the placer gave them, and detailed placement keeps every other cell out. ``flow/detail_place_pre.tcl`` then puts each lane's rising-edge and falling-edge capture flops in the row of the lane's pin at the fence's west edge, with their own clock gate in the ``fwd_clk`` pin's row.

Run dev fenced every cell of ``u_cell_port``. The lanes then met, but the read side (read pointer, head register) went west too, and the aligner's pop decision crossed the die in one ``core_clk`` cycle:

.. code-block:: text

    -0.290 u_aligner/buffer_count[2]$_DFF_PN0_/Q -> u_cell_port/read_gray[0]$_DFFE_PN0P_/D
    -0.228 u_aligner/buffer_count[2]$_DFF_PN0_/Q -> u_cell_port/cell_word[6]$_DFFE_PP_/DE

Run dev2 fences only the ``fwd_clk`` side, found from the clock pins, and the logic inside the cell port that feeds it (667 cells, 21,803 um2, in a fence of 220 by 218 um). The read side stays beside the aligner and only the qualified FIFO words cross, under the 12.0 ns crossing bound. Run dev2 also carries the single level of clock gates (commit 4371bf9) and the stitched scan chains.

============================ =============== =============== ===============
After placement repair (ss)  base-1          dev             dev2
============================ =============== =============== ===============
WNS core_clk                 -0.092 ns       -0.290 ns       -0.068 ns
TNS core_clk                 -0.120 ns       -8.148 ns       -0.863 ns
WNS fwd_clk                  -0.085 ns       +0.468 ns       +0.308 ns
Hold, worst of ss and ff     +0.163 ns       +0.149 ns       +0.076 ns
============================ =============== =============== ===============
