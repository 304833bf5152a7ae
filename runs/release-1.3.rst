Release 1.3
===========

Release 1.3 mends four faults of release 1.2 (review rows R13-1 to R13-4) and is laid out again from its RTL, which now holds the lock interrupt that release 1.2 made as an ECO. ``make signoff`` builds the block alone, and the ECO's scripts and patches stay in ``eco/lock_irq/``, outside the build, for release 1.2's database (commit 862cada).

Its first two layouts missed one target each: run release-19 the cell port's lane spread and run release-20 the ``core_clk`` skew. Run release-21, with delay cells on the early clock leaves in the routed-database ECO, met every target and signs release 1.3 off.

The mends
---------

* The cell port's receive flag (``capture_open``, which now also waits for the FIFO write side's reset) crosses into ``core_clk`` through ``u_receiving_sync``, and ``measure_ctrl`` starts a capture only while it is set and cancels a capture whose port stops receiving (R13-1).
* ``loop_engine`` clears both lock flags on a weak block (R13-2).
* The fwd reset reaches the core only through ``u_fwd_state_sync``. The read side holds the FIFO head off from the cycle that it sees the running flag fall, resets the write side through ``u_read_reset_fwd_sync`` a cycle later and clears its pointer on the clock after that. ``u_fwd_reset_core_sync`` is gone. The APB bridge's ``ack_error`` has no reset, like ``ack_rdata`` (R13-3).
* ``flow/eco.tcl`` repairs on the extracted parasitics with ``HOLD_SLACK_MARGIN`` (R13-4).

Each has a test that fails on release 1.2's RTL (commit 5ab3b4a, release 1.1's RTL with the lock interrupt patch applied) and passes on release 1.3's:

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - Test
     - Release 1.2's RTL
     - Release 1.3's RTL
   * - ``test=reset_wait``
     - FAIL, 6 errors: with the reset 1 us, 100 ns or 25 ns before ``ref_first``, "record 1 measured frame 0, expected frame 1", error total 0x002ade5a3b9d against 0x000000566608
     - PASS
   * - ``test=arm_race``
     - FAIL at 2 of 28 points: ``ref_first`` 94 and 88 ns before ``apb_pready`` gave a mismatched pair
     - PASS. Frame f is passed over up to 52 ns before ``apb_pready`` and measured from 46 ns before it.
   * - ``test=reset_fwd`` (``ref_first`` swept after the reset's release)
     - FAIL, 22 errors: the frame offered right after the release made a record
     - PASS. Passed over up to 114.9 ns after ``fwd_rst_n`` rises, measured from 146.8 ns.
   * - ``test=txid_stop``
     - FAIL, 29 errors: record 4 word 0 is 0x00040007 against the model's 0x00040001, and block 5 runs with subtraction on at 19.84 dB
     - PASS. Block 5 reads 34.98 dB with subtraction off, and the loops lock again at block 7.
   * - ``test=reset_answer``
     - FAIL, 60 errors: a core reset 160 to 236 ns after the setup edge, with ``apb_pready`` at 240 ns, gave "apb_pready ... without apb_pslverr" for an unmapped read, an unmapped write and a refused ``BLOCK_OFFSET`` write
     - PASS
   * - Sign-off ``crossings`` on the placed database (``make crossings-place``), with the reset crossing listed only for ``u_core_reset_sync.second_q`` and ``u_cell_port.fwd_running_seen``
     - FAIL on release 1.2's placed database (CI rehearsal build of commit 289882f): "4 crossings with no [[crossing]] entry: u_cell_port.u_fwd_reset_core_sync.second_q (core_clk) to u_cell_port.u_read_reset_fwd_sync.second_q (fwd_clk), u_cell_port.u_fwd_reset_sync.second_q (fwd_clk) to u_cell_port.u_fwd_reset_core_sync.second_q (core_clk)"
     - PASS, 9 of 9 items (placed database of run release-19)

``test=reset_fwd`` changed with the rule: before, it expected a ``ref_first`` in the first cycle after the reset's release to be measured, which the new rule passes over. The four new runs are an ``[[extra_bench]]`` of the sign-off configuration, because the bench of ``design.json`` holds its limit of twelve runs. The model clears the lock flags on a weak block too, and its new case ``txid_stop`` gives records 1 to 7 at 19.70, 19.92, 34.91, 19.91, 34.98, 19.89 and 19.93 dB. Mutant 20 (``u_overflow_sync.first_q`` inverted) is now equivalent (record "Mutant survivors").

The ECO stage's repair of R13-4 was not exercised: in runs release-19, release-20 and release-21 the stage's sizing left no setup or hold miss, so ``repair_timing`` did not run. A trial on the kit's ``gcd`` design showed ``repair_timing -hold`` running after ``read_spef`` without a placement estimate, but it inserted no buffer there, with the SPEF or with placement estimates, so the trial does not show the repair acting.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Run
     - What ran
     - Verdict
   * - release-19
     - ``make signoff`` from a clean checkout of commit 36b9a78 with an empty ``build/``, on eight threads: the mended RTL and ECO stage, with the bench's ``reset_fwd`` still expecting a ``ref_first`` right after a cell-port reset to be measured
     - ``SIGNOFF FAIL``, 25 passed: ``bench``, ``coverage``, ``mutants`` and ``gatesim`` on the old ``reset_fwd``, and ``record``. Own checks: lane spread missed, the rest passed.
   * - release-20
     - ``make signoff`` from a clean checkout of commit 2965b86, which gives each lane one buffer beside its pin, with an empty ``build/``, on eight threads
     - ``SIGNOFF FAIL``, 29 passed, failed: ``record`` (release 1.1's figures). Own checks: ``core_clk`` skew missed, the rest passed.
   * - release-20 record
     - ``signoff run --record`` at commit 43f82ff on run release-20's build, which wrote release 1.3's figures to ``runs/signoff.csv`` (commit 873ed19)
     - ``SIGNOFF PASS``, 29 passed, record not applicable
   * - release-20 release
     - ``signoff run --release`` at commit 873ed19 on run release-20's build, from a checkout beside the locked limits
     - ``SIGNOFF PASS spinette_mer``, 30 passed
   * - skew-1
     - The routing stage of run release-20 again (``do-5_2_route`` to ``do-5_route``, then ``make finish``), from its global routes and on eight threads, with the leaf pads of commit 7255fd4
     - Own clock-tree check PASS, 0.522 ns of skew at ss
   * - release-21
     - ``make signoff`` from a clean checkout of commit 7255fd4 with an empty ``build/``, on eight threads
     - ``SIGNOFF PASS spinette_mer``, 30 passed, the record within its bars. Own checks, views and read-back: all passed
   * - release-21 release
     - ``signoff run --release`` at commit f48829b, which empties ``signoff/pending``, on run release-21's build, from a checkout beside the locked limits
     - ``SIGNOFF PASS spinette_mer``, 30 passed

Commit 873ed19's extra bench holds the four new runs. The next commit adds ``test=lock_irq`` to it, which had been a run of ``tb/run.sh`` alone since the lock interrupt left the ECO's configuration. ``signoff run --only lock,design,bench,coverage,mutants`` at that commit passed (bench 17 of 17, coverage 99.852% of lines and 99.706% of branches, mutants 27 of 30 and 17 of 20). The layout checks of the ``--release`` run do not read the bench. Run release-21 and its ``--release`` run hold ``test=lock_irq`` in the extra bench, and their bench check passed 17 of 17.

Commits 36b9a78 to 873ed19 change the flow's inputs only in ``flow/lane_delay.tcl`` and ``flow/config.mk`` (commit 2965b86). The others change the bench, the model, the sign-off configuration's extra bench, documents and records.

Verdicts as printed
-------------------

::

  SIGNOFF FAIL spinette_mer (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, record; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF FAIL spinette_mer (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS spinette_mer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS spinette_mer: 30 passed; not applicable: frozen, rebuilt, levels, faults

The first is run release-19, the second run release-20's own sign-off against release 1.1's figures, where only the count of excepted endpoints moved (2,285 against 2,289), the third the ``--record`` run and the fourth the ``--release`` run. Run release-21 and its ``--release`` run each printed the fourth line again, with the record within the bars of run release-20's figures.

Run release-19: the cell port's lanes
-------------------------------------

Run release-19's lanes were all inside their window, but they spread by more than the limit at ss:

::

  ss     data-minus-clock spread, rise edge          0.687 ns  (limit 0.4)
  ss     data-minus-clock spread, fall edge          0.668 ns  (limit 0.4)
  port_lanes: MISS ss rise-edge spread 0.687 ns over 0.4 ns

``cell_frame`` reached its flops 1.45 ns after the pin at ss, ``cell_data[6]`` 2.07 ns. The global placer had left the port input buffers at x = 1,300 to 1,650 um, before the cell port's fence existed, and the placement repair replaced them with wire buffers at those nets' centres. Those of ``cell_data[1]`` to ``[4]`` were legalized just east of the fence, at x = 289 to 345 um, and three other lanes got a second buffer, so those lanes ran out and back. ``flow/lane_delay.tcl`` now keeps one ``buf_8`` on each pin's net, 12 um west of the fence in the pin's row, and removes the rest of the chain before it puts the delay cell beside the flops. Run release-20 gave 0.115 ns on rising and 0.097 ns on falling edges at ss, and 0.042 and 0.034 ns at ff.

Run release-20: the ``core_clk`` skew
-------------------------------------

::

  ss  core_clk skew over 6636 sinks (20 macro pins)       0.643 ns  (limit 0.6)
  ss  core_clk insertion                                  3.420 ns  (limit 3.5)
  clock_tree: MISS ss core_clk skew 0.643 ns over 0.6 ns

The earliest sinks are the four registers on the leaf ``core_tree_u_datapath_gate_level4_38_clk`` (``u_ref_capture/bank_held[0][27]`` to ``[30]``) at 2.777 ns, and the latest are the result stream's buffer registers at 3.420 ns. The next earliest sink is the first code macro's clock pin at 2.828 ns, so without that leaf the spread is 0.592 ns. The tree is balanced on the global routes, and the routed wires moved the two ends apart: run release-19, which differs from run release-20 only in the lanes, gave 0.566 ns, with its earliest sinks at 2.877 ns. The miss was listed in ``signoff/pending`` until run release-21.

Runs skew-1 and release-21: pads on the early leaves
----------------------------------------------------

The tree's balance acts on middle buffers and on the global routes, so nothing could see a single leaf that detailed routing left early. The routed-database ECO now times every ``core_clk`` sink on its own extraction at ss and pads each leaf whose earliest sink is more than 0.55 ns ahead of the latest sink of the unpadded leaves, with cells from the balance's ladder ahead of the leaf buffer (commit 7255fd4). The leaves that miss count as misses of the ECO pass, and the ECO takes up to three passes, because a pad takes load off its middle buffer and brings that buffer's other leaves earlier.

Run skew-1 repeated only the routing stage of run release-20, from its global routes, to try the step in 40 minutes. Its first pass padded three leaves with one ``clkbuf_2`` each. The extraction after that pass found the two regenerator leaves under the same middle buffer as the code macro's leaf 9 ps earlier than before, at 2.862 ns, so the second pass padded them too:

::

  core_clock_balance: core_clk sinks from 2.777 to 3.420 ns at the slow corner, skew 0.643 ns, latest unpadded 3.420 ns, 3 leaves off the 0.550 ns goal
  core_clock_balance: core_tree_u_datapath_gate_level4_37 pad {} to {clkbuf_2}, its sinks now from 3.002 to 3.005 ns
  core_clock_balance: core_tree_u_datapath_gate_level4_38 pad {} to {clkbuf_2}, its sinks now from 2.929 to 2.929 ns
  core_clock_balance: core_tree_u_code_gate_macro_level4_6 pad {} to {clkbuf_2}, its sinks now from 2.985 to 2.985 ns
  eco: after pass 1 setup_slow 0, hold_slow 0, setup_fast 0, hold_fast 0, slew 0, capacitance 0, antenna 0, skew_leaves 2
  core_clock_balance: core_tree_u_code_gate_level4_1 pad {} to {clkbuf_2}, its sinks now from 3.038 to 3.041 ns
  core_clock_balance: core_tree_u_code_gate_level4_0 pad {} to {clkbuf_2}, its sinks now from 3.024 to 3.026 ns
  eco: after pass 2 setup_slow 0, hold_slow 0, setup_fast 0, hold_fast 0, slew 0, capacitance 0, antenna 0, skew_leaves 0
  eco: nothing to fix, the routed database is kept as it is

The block's own clock-tree check on the result:

::

  ss  core_clk skew over 6636 sinks (20 macro pins)       0.522 ns  (limit 0.6)
  ss  core_clk insertion                                  3.420 ns  (limit 3.5)
  ff  core_clk skew over 6636 sinks (20 macro pins)       0.185 ns  (limit 0.6)
  ff  core_clk insertion                                  1.253 ns  (limit 3.5)
  clock_tree: PASS

The earliest sinks at ss are now APB bridge registers at 2.898 ns, and the latest are still the result stream's buffer registers at 3.420 ns. On run release-20's database the registers of the two reference-bank leaves had 4.3 ns or more of setup slack on the paths into and out of them at ss, so their pads cost no margin there. The other three pads were not traced path by path, and the ECO's timing after its last pass found no miss at either corner. Run release-21, ``make signoff`` from a clean checkout of commit 7255fd4, routed the same database as run skew-1 (their DEF files are equal byte for byte), and the sign-off passed with its record within the bars of run release-20's figures.

Figures
-------

=========================================== ======================== ======================== ======================== ========================
Figure                                      Release 1.2 (run eco-5)  Run release-19           Run release-20           Run release-21
=========================================== ======================== ======================== ======================== ========================
Synthesized cells                           36,510                   36,642                   36,642                   36,642
Placed cells                                47,899                   48,417                   48,318                   48,324
Antenna diodes                              2,890                    3,281                    3,189                    3,190
Die width (um)                              3,089.36                 3,088.90                 3,088.90                 3,088.90
Setup at ss (ns)                            +0.203                   +0.005                   +0.004                   +0.005
Shift setup at ss (ns)                      +5.412                   +4.884                   +4.888                   +4.888
Hold at ss, ff (ns)                         +0.449, +0.089           +0.396, +0.068           +0.390, +0.068           +0.390, +0.068
``core_clk`` skew at ss, ff (ns)            0.592, 0.220             0.566, 0.198             **0.643**, 0.231         0.522, 0.185
``core_clk`` insertion at ss (ns)           3.361                    3.399                    3.420                    3.420
Lane spread at ss, rise and fall (ns)       0.147                    **0.687, 0.668**         0.115, 0.097             0.115, 0.097
Worst lane setup, hold at ss (ns)           0.606, 1.464             0.609, 0.956             1.082, 0.958             1.082, 0.958
Power at tt (mW)                            83.49                    83.05                    83.00                    83.01
Idle against full load                      8.16%                    7.96%                    7.71%                    7.71%
IR drop, worst rail                         0.215%                   0.215%                   0.215%                   0.215%
DRC, LVS, antennas                          clean                    clean                    clean                    clean
=========================================== ======================== ======================== ======================== ========================

Bold figures miss their limit. Setup and hold are the sign-off's, the rest the own checks', all on the runs' routed databases.
