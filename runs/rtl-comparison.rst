RTL comparison
==============

The sign-off command's ``rtl`` check compares the netlist with the RTL register by register, from matching start states. In run release-2 it failed on 156 of 7,288 registers in the TxID regenerator and the MER accumulator. Two RTL registers held bits that carry no information, which synthesis removed, and a ``[[retimed]]`` entry for the CORDIC moved the symptom away from its cause.

Cause
-----

The misses of run release-2 fall into four groups:

=========================================== ========== ==============================================
Registers                                   Bits       Reached from
=========================================== ========== ==============================================
``u_txid_regen.rotate_i``                   17         CORDIC stage registers
``u_full_i_tree``, levels 3 and 4           69         ``rotate_i`` and ``rotate_q``
``u_full_q_tree``, levels 3 and 4           69         ``rotate_i`` and ``rotate_q``
``u_mer_accum.table_address[0]``            1          ``u_mer_accum.write_address[0]``
=========================================== ========== ==============================================

.. code-block:: text

    fail registers: 156 of 7288 registers' next states differ from the RTL: u_mer_accum.table_address[0], ...
    note: no register of [[retimed]] reaches these, so they must be proved: u_mer_accum.table_address[0]
    note: 450 registers of the RTL have no partner: u_txid_regen.u_cordic.x_stage[13][17], ...
    unmatched registers u_txid_regen.rotate_i[0]
    only in the RTL: u_mer_accum.write_address[0]

The CORDIC's first stage registered ``x_stage[1]`` and ``y_stage[1]`` as 18-bit values that are only ever +START or -START (39,797). The bits of the two values are either equal (bit 0) or complementary, so synthesis kept two flops for each (``g_rotation[1].x_shift[0]`` and ``[10]`` for x) and tied bit 0 to 1. A start state in which the RTL's register holds any other value has no counterpart in the netlist, and the RTL then computes a different ``x_stage[2]``, which runs down the pipeline.

The ``[[retimed]]`` entry took every ``u_cordic`` register and ``rotate_q`` out of the pairing, so the check reported the first paired registers behind them. These are ``rotate_i``, which is the RTL's name for ``x_stage[14][17:1]`` and was not covered, and the tree registers that read both rotator outputs. Synthesis does not move the CORDIC's registers. It names the upper bits of each stage after the shift wire (``g_rotation[k].x_shift``) and gathers the ``y_stage`` bits under ``y_stage[0]``, which the check pairs on its own once their functions agree. With the entry removed and the old RTL, the first differences appear where they start, in ``x_stage[2]`` and ``g_rotation[2].y_shift`` (34 bits), and 91 RTL registers find no partner.

``write_address`` held the high word's table address with bit 0 written as 1 on every write, so synthesis removed that flop. The RTL's flop can start at 0 and pass it to ``table_address[0]`` at the next high-word write. No listed register reaches it, so the check needs a proof there and fails.

Fix
---

* ``cordic_rotate`` registers only the signs (``x_negative``, ``y_negative``) and forms +START or -START after the flops. The depth and outputs are unchanged.
* ``mer_accum`` holds the seven address bits above bit 0 in ``write_address``, and the high-word write loads ``{write_address, 1'b1}``.
* The ``[[retimed]]`` entry is removed, since synthesis retimes nothing in the block, and so is the pending row for ``rtl``.

Results
-------

Every run below is ``signoff run signoff/spinette_mer.toml --only rtl -j 3`` on a synthesis of this branch (``make views synth``). The check reads the final database, and no layout was built for these runs, so the build's ``6_final.odb`` was a link to ``1_synth.odb``. The comparison therefore covers the synthesized netlist without scan.

============== ============ ============= ============================= ======================= ========
Run            RTL          Entry         Registers                     Without a partner       Verdict
============== ============ ============= ============================= ======================= ========
release-2      e341283      CORDIC        156 of 7,288 differ           450 RTL, 449 netlist    fail
rtl-before     570168b      CORDIC        156 of 7,288 differ           450 RTL, 449 netlist    fail
rtl-no-entry   570168b      none          162 of 7,623 differ           91 RTL, 90 netlist      fail
rtl-after      d83f6e2      none          7,345 of 7,678 proved         none                    pass
============== ============ ============= ============================= ======================= ========

Run rtl-after reports:

.. code-block:: text

    PASS  rtl          7 of 7 items passed, 227 s
            note: not a full proof: 333 of 22926 compare points rest on 20000 random cycles (u_mer_accum.u_error_square_i.u_tree.carry_row[29], ...)
    random     0 differences from the RTL in 64 random runs of 20000 cycles

The 333 points left to the random runs are the same carry-save tree registers as in run release-2. Clocks, resets and the 586 macro inputs are proved for 7,296 registers.

The change costs 42 synthesized cells and saves two flops (36,566 cells, 466,732.6 um2 and 7,374 flops, against 36,524, 466,600.0 um2 and 7,376 in run rtl-before).

Other checks
------------

On the changed RTL, ``--only lock,design,bench,coverage -j 3`` gave lock N/A (no lock folder is present), design 14 of 14, bench 17 of 17 and coverage of 99.852% of lines (1,347 of 1,349, with the two new assignments) and 99.706% of branches (678 of 680). ``--only equiv`` passed 6 of 6 items, but with ``6_final.odb`` linked to the synthesized database it compared that netlist with itself, so it shows only that the check reads it.

``--only mutants -j 3`` passed with 27 of 30 mutants caught in the whole draw and 16 of 20 in the control draw, as in run release-2. The draw is the same, with the same seven survivors. Mutant 5 now points to line 100 of ``cordic_rotate`` instead of line 92, and some mutants are first caught by another test.

Not run here: the layout and every layout check, gate-level simulation and the scan chains. The next full run must confirm the comparison on the routed netlist.
