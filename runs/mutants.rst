Mutant survivors
================

Run release-2 passed the mutant bars with 27 of 30 mutants caught over all modules and 16 of 20 in control logic, but seven mutants survived. Each was read against the Spinette-MER specification and interface to find what a user could see at the ports. The outputs of every survivor were also compared cycle by cycle with those of the unmutated design over all twelve bench runs, using a local build of the mutant bench that printed every output change. With the new check in ``test=reset_fwd``, only mutants 20 and 103 change an output in any run, and mutant 103 only in ``test=abort``.

The numbers are those of release-2's draw, which the runs below repeat because the RTL has not changed. A change to the RTL can renumber the draw, so each survivor is also named by its change. Since the RTL change that followed mutant 103, runs release-6, release-7 and release-8 list the reset-synchronizer change of mutant 108 as survivor 107, with the same text, and list the other four survivors under their old numbers. The arguments for the equivalent mutants are kept in this record, because the sign-off configuration has no place for them.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - Mutant
     - Change
     - Outcome
   * - 20
     - ``u_cell_port.u_overflow_sync.first_q`` inverted (``sync_bits``, line 17)
     - Equivalent since release 1.3 (``signoff`` mutants check on commit d3973e3, survivor). The inverted stage makes the synchronized overflow toggle differ from its source by a constant, and the overflow event compares it with its own value one cycle earlier, so only the first cycles after a reset differ. The FIFO read side now ignores the toggle until its running flag and the flag's registered copy are both set, one cycle after the toggle's synchronizer has its first value, so no false event leaves the cell port. In release 1.2 the read side took the event from its first cycle out of reset, and ``test=reset_fwd`` caught the mutant through the false overflow after a cell-port reset.
   * - 8
     - ``u_ref_capture.held_bank`` never reset (``ref_capture``, line 149)
     - Equivalent. ``held_bank`` is loaded from ``data_bank`` on every edge of the capture clock, in the same edge that loads ``held_valid`` from ``data_valid``, and both of those are reset. The aligner takes ``read_data`` only while ``read_valid`` (``held_valid``) is set, so the value that ``held_bank`` holds after a reset is always replaced before it is read.
   * - 27
     - ``u_result_stream.buffer_reference_high[15]`` stuck at 0 (``result_stream``, line 268)
     - Equivalent. The bit is bit 47 of a group reference sum (word ``11 + 4g``). A cell's reference power is at most 2 x 32,768\ :sup:`2` = 2\ :sup:`31`, so a 32-cell group sum is below 2\ :sup:`36` and bits 47 to 37 are always 0. The bench already checks every group sum against the exciter cells and every high word for zero extension.
   * - 90
     - ``capture_start`` inverted in the update of ``u_aligner.reading`` (``aligner``, line 166)
     - Equivalent at the ports. ``reading`` is then set in every cycle without ``capture_start``, so it no longer falls on ``block_abort`` and rises before the first capture after a reset. The aligner goes on prefetching reference cells after an abort, but ``capture_start`` clears the read counter, the credit and the buffer pointers before the next block uses them, and the reference capture drops reads in flight at ``capture_start``. ``capture_start`` is taken only while waiting for ``ref_first`` and ``block_abort`` only while capturing or open, so the two never meet in one cycle. The mutant adds reference memory reads that no output uses.
   * - 94
     - ``u_txid_regen.access_read`` stuck at 1 (``txid_regen``, line 118)
     - Equivalent. A ``CODE_DATA`` write then also loads the bank's read register at the macro pins. The register file answers a write with read data 0, the next ``CODE_DATA`` read loads the register again before its data is used, and a regenerator fetch loads it when the word lands. A code write is refused while armed, so the only fetched word that it could overwrite belongs to a block that the next ``block_start`` discards.
   * - 108
     - ``u_cell_port.u_read_reset_fwd_sync.first_q`` stuck at 1 (``reset_sync``, line 14)
     - Equivalent in RTL simulation. The FIFO write side then leaves reset one ``fwd_clk`` edge earlier, behind one synchronizer stage instead of two, which only matters for metastability. After a cell-port reset the ``fwd_clk`` reset synchronizer releases on edge 2, the read side two ``core_clk`` edges later (under 2 ``fwd_clk`` periods), and the write side on edge 4 or 5 (3 or 4 with the mutant). The capture gate's enable synchronizer is reset with the ``fwd_clk`` domain, so the first gated edge is edge 5, at which every write-side register loads its reset value again, and assembly starts on edge 6 in both. After a core reset the measurement is disarmed and the capture gate stays closed until an APB write arms it. This argument is release 1.2's. In release 1.3 (survivor 106 of the draw on commit d3973e3) the write side's reset comes from the read side's running flag and also holds ``capture_open``, so the mutant lets the port receive one ``fwd_clk`` edge earlier. The bench passes with it, and the argument has not been worked through again for release 1.3.
   * - 103
     - ``(state_next != IDLE) | record_busy`` stuck at 1 in ``u_measure_ctrl.datapath_enable`` (``measure_ctrl``, line 177)
     - Equivalent at the ports since the RTL fix below, and not caught. The datapath gate then stays open, which only raises idle power, the figure that ``verify/idle_power.py`` measures. Before the fix, the unmutated design closed the gate for one cycle after a disarm during a loop update, so the record started one ``core_clk`` cycle later than with the mutant (record 6 of ``test=abort`` in the trace comparison, first word at 1,598.114 us instead of 1,598.102 us).

Mutant 103 showed a fault in the RTL. In the commit cycle after a disarm, ``state_next`` is ``IDLE``, the update is done and the result stream has not yet started, so ``datapath_enable`` fell for one cycle while a record was pending, against the specification's section "Clocks and modes", which keeps the gate enabled while a record is pending. The record was delayed by that cycle but was otherwise complete and correct, which is why the bench passed. The enable now also holds in the commit cycle, and the record starts on the cycle after it, as the specification's section "Block timing" states.

Testbench clean-up
------------------

``duplicates --repo tb --most 40`` listed 12 pairs of places before the clean-up and 9 after. Inside ``spinette_mer_tb.sv`` it had found 42 runs of six or more repeated lines, and 16 remain, all alike in shape only. The repeated steps are now shared tasks:

============================== =====================================================================
Task                           Replaces
============================== =====================================================================
``make_frames``                the two frame generators, with and without TxID
``measure_synthetic``          playing a synthetic frame and checking its record, in six places
``load_plain_case``            loading the plain case and its one-record variant
``start_case``                 power-up, code load and configuration
``open_plain_block``           the start of the reset and abort runs up to frame 1's open block
``read_retrying``              reading through refusals after a reset or a ``core_clk`` restart
``pulse_core_reset``           the two core resets of ``reset_core`` and their handshake checks
``write_across_core_reset``    the two sweeps of a core reset over an APB write
``pulse_resets``               now also every cell-port reset of ``reset_fwd``
``drive_beat``                 the rising and falling beat drivers of the cell port
``sram_model``                 the logic of the two SRAM behavioural models
============================== =====================================================================

The main bench file is 109 lines shorter. The stimulus is unchanged: every run's output trace matches the one from before the change, apart from ``res_ready`` rising one cycle later after the second core reset of ``reset_core``, when no word is offered.

What remains in the list is left on purpose. The four-state and latency benches repeat the top-level port list and instance of the main bench, because each is a separate top for Icarus. The two SRAM models still repeat their port lists, which carry the macros' names and widths. The drivers' stream memories and the per-test processes at the end of the bench are alike in shape only.

Runs
----

The bench, coverage and mutant figures below come from ``signoff run signoff/spinette_mer.toml --only lock,design,bench,coverage -j 4`` and ``--only mutants -j 4`` on commit 5ab8844.

=========================== ================================ ================================
Figure                      release-2                        commit 5ab8844
=========================== ================================ ================================
Mutants, all modules        27 of 30 caught (90%)            28 of 30 caught (93.3%)
Mutants, control logic      16 of 20 caught (80%)            16 of 20 caught (80%)
Bench runs                  12 of 12 pass                    12 of 12 pass
Line coverage               99.852% (1,345 of 1,347)         99.852% (1,345 of 1,347)
Branch coverage             99.706% (678 of 680)             99.706% (678 of 680)
=========================== ================================ ================================

The mutants check at commit 5ab8844 reported:

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 350 s
    93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
    20,all,caught,test=reset_fwd,rtl/sync_bits.sv:17: u_cell_port.u_overflow_sync.first_q inverted

The same two lines (``rtl/measure_ctrl.sv``, lines 89 and 90) and two branches (the else arms at ``rtl/aligner.sv``, line 140, and ``rtl/measure_ctrl.sv``, line 87) stay uncovered. ``verify/latency.sh`` (8 cycles) and ``verify/four_state.sh`` pass on the shared SRAM model at commit beb4c96, and their benches have not changed since. Gate-level simulation was not run. The design has not changed, and the only new stimulus is the end of ``test=reset_fwd``.

Level lock window
-----------------

A one-line change outside the mutants check's draw passed every run at commit 46a7477. With ``a_hat[15:0]`` in place of ``a_hat[15:1]`` as the first operand of the ``UPDATE_COMPARE`` step (``loop_engine``, line 237), the level lock detector compares ``|A_meas - a_old|`` with ``a_old`` instead of ``a_old >> 1`` (Spinette-MER specification, "Lock detectors"). No case had a tracking block whose measured level moved by between one half and one times the old estimate. In the lock cases the second block measures close to the acquired level, and in ``txid_stop`` the block after the weak ones acquires again.

The case ``level_step`` injects the TxID at -30 dB in block 1 and at -25.4 dB from block 2 on. ``model/make_cases.py`` prints each tracking block's figures from the model and fails unless block 2 locks with the wider window and not with the specified one:

.. code-block:: text

    level_step: MER #1 28.93 dB (sub off), #2 24.93 dB (sub off), #3 24.83 dB (sub off), #4 33.29 dB (sub on)
    level_step: block 2: A_meas 2319, a_old 1344, |A_meas - a_old| = 0.725 a_old, delta -5, epsilon_c 13805
    level_step: block 3: A_meas 2318, a_old 1587, |A_meas - a_old| = 0.461 a_old, delta -2, epsilon_c -13643
    level_step: block 2 locks with the window a_old >> 1: no, with the window a_old: yes

With a step to -27 dB instead, in a copy of the generator, it printed ``FAIL, block 2 does not separate the two windows``. ``test=level_step`` compares every record with the model and checks the lock flags, ``STATUS``, ``IRQ_STATUS[2]`` and ``irq`` after blocks 2 and 3, and the subtraction chosen for blocks 3 and 4. It joined the extra bench at commit c6218f0 and takes about 1 s. It passes on the RTL. On a copy of the RTL with the wider window it ended ``BENCH FAIL level_step: 14 errors``, the first of them on record 2:

.. code-block:: text

    BENCH FAIL level_step at 377589.3 ns: level_step block 2: record 2 word 0 expected last=0 0x00020002, got last=0 0x00020006

Record 3 then came with subtraction on at 32.08 dB, where the model gives 24.83 dB without it.

``signoff run signoff/spinette_mer.toml --only lock,design,bench,coverage,mutants -j 4``, run by ``.ci/run`` on a clean checkout of commit c6218f0, passed with the bench at 12 of 12 runs, 99.852% of lines (1,349 of 1,351) and 99.706% of branches (678 of 680), and mutants at 27 of 30 and 17 of 20. Its draw holds no mutant of line 237, so these figures do not show the new test. Its survivors are six of the seven in the table above, under the numbers 8, 20, 27, 90, 93 and 106. The datapath-enable change of release-2's mutant 103 was not drawn.
