Spinette-MER specification
==========================

Spinette-MER measures the modulation error ratio (MER) of an ATSC 3.0 exciter at the transmitter site. It compares the cells that the feedback demodulator returns with the cells that the exciter sent. The exciter injects the site's TxID code at a set level below the host signal, and that code would read as MER loss. The engine therefore regenerates the code at its measured level, phase and delay, and subtracts it from the received cells before it measures.

The block is one flat level, ``spinette_mer``, in sky130hd. It runs at 82.944 MHz (``core_clk``) and holds ten SRAM macros. Its sign-off limits are in ``signoff/spinette_mer.limits.toml``.

Data flow
---------

A measurement covers one block of 2,048 cells at a programmed offset (``BLOCK_OFFSET``) inside the TxID symbol, which is the first preamble symbol of every frame. Index ``k`` runs from 0 to 2,047 over the block. Cell ``k`` of the block is cell ``BLOCK_OFFSET + k`` of the symbol, where the symbol's first cell (the one that carries the marker) is cell 0.

1. Once armed, the reference capture waits for the next exciter cell with ``ref_first`` asserted. It counts ``BLOCK_OFFSET`` cells from there (the ``ref_first`` cell is cell 0) and writes the next 2,048 cells ``x[k]`` into the reference memory.
2. Received cells arrive on the cell port as four DDR beats, are assembled and cross into ``core_clk`` through a 16-deep asynchronous FIFO.
3. A received block opens at the first TxID marker that the FIFO delivers after the capture has taken its ``ref_first`` cell. Cells ``BLOCK_OFFSET`` to ``BLOCK_OFFSET + 2047`` counted from that marker cell are the block cells ``y[k]``. Every other received cell is popped and discarded at one per cycle.
4. The regenerator reads the code cells ``c[BLOCK_OFFSET + k]`` and forms the unit reference ``u[k]`` and the regenerated TxID cell ``s[k]`` (section `Regenerator arithmetic`_).
5. The aligner pops ``y[k]`` only when ``x[k]`` and ``s[k]`` are waiting in their own small buffers. ``x[k]`` is read only after the capture's write count has passed ``k``. No stall signal crosses the datapath.
6. The residual ``r[k] = y[k] - x[k]`` feeds the sub-band correlators. The error ``e[k] = r[k] - s[k]`` (or ``r[k]`` while subtraction is off) and ``x[k]`` feed the MER accumulator.
7. After the block the loop engine updates the delay, then the level and phase, once. Subtraction is used from the block after the one at which both loops report lock.
8. The MER accumulator writes the group table and keeps the block totals. The result stream sends the record once the loop update is done, and the interrupt is raised.

The capture takes a new block only after the previous received block has closed or been aborted. A ``ref_first`` that arrives earlier is ignored and that frame is skipped. The demodulator's latency must therefore be shorter than one frame less one block, or frames are skipped.

Throughput
~~~~~~~~~~

Every internal stage and the exciter port accept one cell per ``core_clk`` cycle. ``ref_ready`` is high whenever the core is out of reset, armed or not. Exciter cells that no block needs are accepted and discarded. The cell port delivers at most one cell every two ``fwd_clk`` cycles, which is one cell per 3.0 ``core_clk`` cycles.

Ports
-----

The ports, their protocols and the scan chains are given in the Spinette-MER interface, section "Ports".

Clocks and modes
----------------

============ ============================ ================ =========================================
Clock        Period                       Source           Root gate
============ ============================ ================ =========================================
``core_clk`` 12.056 ns (82.944 MHz)       chip PLL         datapath gate, see below
``fwd_clk``  18.084 ns (55.296 MHz)       demodulator die  cell port gate, see below
``apb_clk``  40 ns (25 MHz)               control          none
============ ============================ ================ =========================================

The three clocks are asynchronous to each other. In the ``shift`` mode each clock port carries the 25 MHz scan clock, ``scan_en`` and ``scan_mode`` are high. In the ``func`` mode both are low.

The ``core_clk`` datapath gate is enabled while a measurement is armed, a block is open, the loop engine runs or a record is pending. The reference capture, aligner, regenerator, correlators, loop engine, MER accumulator and result stream sit behind it. A free-running branch serves the APB crossing, the register file, the gate enables, ``ref_ready`` and the reset synchronizers.

The code memory has its own gate, enabled by a code access from APB (for the duration of that access) or by an armed measurement.

The ``fwd_clk`` gate is enabled while a measurement is armed or a block is open. The enable is synchronized into ``fwd_clk`` by a two-flop synchronizer on the free-running ``fwd_clk``. While the gate is closed, the cell port captures nothing and the FIFO stays empty.

Inside the datapath, each sub-band correlator and the regenerator's pipeline have gates of their own. These sit on the free-running ``core_clk`` with the datapath enable folded into their enables, so the clock tree has one level of gates and no gated clock feeds another gate.

Every clock gate is a ``sky130_fd_sc_hd__sdlclkp`` behind the ``clock_gate`` wrapper, with ``scan_en`` on its test enable. ``scan_mode`` bypasses the reset synchronizers.

Cell port
---------

The beats of a cell, the frame lane and the input window are given in the Spinette-MER interface, section "Cell port".

When the gate opens, or the write side leaves reset, in the middle of a cell, beat 2 of a symbol-start cell looks like the start of a cell. One mis-assembled cell with the TxID marker clear can then enter the FIFO within 400 ns of the opening. A TxID marker is never forged this way, so blocks still open at the right cell, and the mis-assembled cell is discarded outside a block.

All 18 capture flops hang on one leaf clock net beside the west pins, behind a clock gate of their own (``u_capture_gate``) that shares the ``fwd_clk`` gate's enable. The capture flops are reset with the ``fwd_clk`` domain, so that the falling-edge beats map to native falling-edge flops.

FIFO
~~~~

The FIFO is 16 entries deep. An entry is 34 bits: I, Q, the symbol marker and the TxID marker. Its pointers are 5-bit Gray counters that cross through two-flop synchronizers, and the data is read from the entry that the synchronized write pointer qualifies. The oldest entry is then taken into a head register in ``core_clk``, which the aligner reads, so the FIFO and its head hold 17 cells. A cell that arrives while the FIFO is full is dropped and sets the ``overflow`` event, which crosses into ``core_clk`` as a toggle.

Either reset clears both pointers, and neither side moves until both sides are out of reset. A cell that was being assembled when the reset arrived is lost. A reset reaches the other domain only through a synchronizer. The ``fwd_clk`` side's running flag, cleared by ``fwd_rst_n``, crosses into ``core_clk`` on a two-flop synchronizer. From the cycle in which the core sees it fall, the read side holds the head off, so no cell, marker or overflow pulse reaches the aligner. The next cycle it resets the write side through a reset synchronizer in ``fwd_clk``, and the cycle after that it clears its own pointer on the clock, so no reset assertion changes a register while the other clock samples it. The core reset resets the write side the same way. The write side is released last.

The port's receive flag (gate open and write side out of reset) crosses into ``core_clk`` on a two-flop synchronizer. The sequencer starts a capture only while it is set, and cancels a capture whose received block has not opened when it falls.

Exciter port and reference capture
----------------------------------

``ref_ready`` is a registered output. It is high whenever the core is out of reset, and low while ``core_rst_n`` is asserted and for the first cycle after the core reset synchronizer releases. The reference memory is four ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros (``u_ref_mem[0..3]``). Cell ``k`` is stored in bank ``k / 512`` at address ``k mod 512`` with the port's word layout. Port 0 writes and port 1 reads.

Block pairing and aborts
------------------------

The core holds one measurement at a time. Its states are idle (not armed), armed and waiting for ``ref_first``, capturing, block open (capture running or finished, received block open), update (loop engine), and back to armed.

An open block is aborted when:

* the measurement is disarmed (``CTRL.ARM`` written 0),
* no cell is popped from the FIFO for 192 ``core_clk`` cycles (16 cell times of 12 cycles) while the block is open,
* the FIFO overflows,
* a reset hits either side of the FIFO (``fwd_rst_n`` seen in the core domain).

An abort flushes the FIFO (the read pointer is set to the synchronized write pointer), drops the partial sums and the correlator sums, skips the loop update, sets the sticky error bit of its cause and raises the interrupt if enabled. No record is sent for an aborted block. The loop state is kept. A block that is only captured on the reference side, with no received block opened, is not aborted by the timeout.

An abort is taken in the cycle of its event. Its error bit and ``IRQ_STATUS[1]`` are set at the next edge, and the sequencer returns to waiting for ``ref_first`` (or to idle on a disarm). The timeout counts the cycles of an open block without a pop, starting in the cycle after the block opens, while the TxID marker is still at the head of the FIFO. An aborted block uses no sequence number.

A ``ref_first`` starts a capture only while the cell port receives (section "FIFO"), because the block opens at the first TxID marker that reaches the core after it, and a marker that the port did not receive would pair the frame's exciter cells with the next frame's received cells. A disarm, overflow or cell-port reset after the capture has started but before the received block opens cancels the capture without an error bit, flushes the FIFO and waits for the next ``ref_first``. A disarm after the block's last cell was popped lets the loop update and the record complete. An overflow outside an open block sets no error bit.

If the group-table half that the next block needs still holds a record that has not been sent, that block is skipped. Each ``ref_first`` that finds the half still pending sets ``ERROR.OVERRUN`` and the overrun flag of the next record committed, and the capture tries again at the next ``ref_first``. The overrun flag stays pending through aborts and leaves with the next record committed.

Arming (``CTRL.ARM`` written from 0 to 1) clears the loop state, both lock flags, the sequence number, ``RECORDS`` and a pending overrun flag. It does not stop a record that is being sent. The first block after arming uses half 0.

Block timing
~~~~~~~~~~~~

Twelve cycles after the block's last cell is popped, the loop engine starts, and it needs at most 263 cycles at two sub-bands (479 at four, 911 at eight). The record fields are then copied into the block's half in one cycle, the result stream starts on the next cycle, and the sequencer waits for ``ref_first`` again. A ``ref_first`` that arrives before then is ignored, so the next block always starts with the updated loop state. The exciter's next TxID symbol must therefore start at least 12 us after the demodulator delivered the last cell of the previous block.

Regenerator arithmetic
----------------------

This section is completed by the loop arithmetic subsection and is exact: the reference model and the RTL agree bit for bit.

Code memory
~~~~~~~~~~~

The code is 8,192 cells of 4-bit signed I and Q in four ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros (``u_code_mem[0..3]``), 2,048 words in all. Word ``w`` holds cells ``4w`` to ``4w+3``, cell ``4w+j`` in bits ``[8j+7:8j]`` with I in the upper nibble. Word ``w`` is in bank ``w / 512`` at address ``w mod 512``. Port 0 serves both code loading and regenerator reads, and port 1 is tied off.

Loop state
~~~~~~~~~~

=========== ======================= ==============================================
State       Format                  Meaning
=========== ======================= ==============================================
``d_hat``   signed 16 bits, Q7.8    delay in samples of the 8K symbol
``a_hat``   unsigned 16 bits, Q10.6 level, in cell units per code unit
``phi_hat`` unsigned 24 bits        phase at block cell 0, in units of 2^-24 turn
=========== ======================= ==============================================

Arming clears all three and both lock flags.

Phase ramp
~~~~~~~~~~

The phase of block cell ``k`` is ``theta[k] = (phi_hat + k * step) mod 2^24`` with ``step = (-8 * d_hat) mod 2^24``. A delay of ``d`` samples turns carrier ``n`` by ``-n * d / 8192`` turn, and ``2^24 / 8192 / 2^8 = 8``.

The further bit-exact definition of the CORDIC, of ``u[k]``, of ``s[k]``, of the correlators and of the loop engine is given in `Loop arithmetic`_.

Pipeline
~~~~~~~~

``block_start`` loads the offset, ``d_hat``, ``a_hat`` and ``phi_hat`` and restarts the regenerator, discarding any cells of an earlier block. The code words are read two ahead of the cell being issued, and a cell enters the pipeline in every cycle in which the output buffer has a free entry. The whole pipeline advances together on its own clock gate, so the output buffer needs only four entries.

======== ==========================================================
Stage    Work
======== ==========================================================
1        quadrant fold and micro-rotation 0
2 to 14  micro-rotations 1 to 13
15 to 17 ``F = R c``, carry-save tree in two stages, then the adder
18 to 20 ``a_hat F``, same structure, with ``u`` rounded alongside
======== ==========================================================

``regen_valid`` rises 25 cycles after the cycle in which ``block_start`` is sampled, and one cell per cycle follows for as long as ``regen_pop`` is held. ``code_energy`` is final once all 2,048 cells have entered the pipeline. ``txid_regen`` has a ``scan_en`` input for the test enable of its pipeline clock gate.

A code access from the register file is taken in the first ``code_clk`` cycle after ``code_request``. ``code_done`` is high three cycles after the request, with ``code_rdata`` valid in the same cycle. ``code_clk`` must keep running for the cycle after ``code_done`` so that ``code_done`` falls again.

Loop arithmetic
---------------

Every value below is an integer. ``>>`` is an arithmetic shift right (floor), and a phase is a 24-bit count of 2^-24 turn, read as signed (-2^23 to 2^23 - 1) where a sign matters. The reference model implements these steps exactly, and the RTL matches it bit for bit.

Rotator
~~~~~~~

The regenerator turns the phase ``theta[k]`` into the rotator ``R[k] = (R_i, R_q)``, about 32,768 times (cos, sin), with a pipelined CORDIC in rotation mode. It uses the top 18 bits of ``theta``. Bits 23 and 22 select the quadrant, which sets the start vector exactly. Bits 21 to 6 are the residual angle ``z``, from 0 to 65,535 in units of 2^-18 turn.

======== ===================
Quadrant Start vector (x, y)
======== ===================
0        (39797, 0)
1        (0, 39797)
2        (-39797, 0)
3        (0, -39797)
======== ===================

The start value is round(2^16 / K) with K = 1.6467602 the gain of 14 micro-rotations, so ``x`` and ``y`` carry one fractional bit and fit 18 bits signed. Micro-rotation ``i`` (0 to 13) is applied as follows, with ``A18[i]`` = round(2^18 atan(2^-i) / 2 pi):

* ``z >= 0``: ``x' = x - (y >> i)``, ``y' = y + (x >> i)``, ``z' = z - A18[i]``
* ``z < 0``: ``x' = x + (y >> i)``, ``y' = y - (x >> i)``, ``z' = z + A18[i]``

``A18`` is 32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5. Then ``R_i = x >> 1`` and ``R_q = y >> 1``. Both lie within -32,770 to 32,770 and are carried as 17-bit signed values.

Unit reference and regenerated cell
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the code cell ``c = c[BLOCK_OFFSET + k]``:

* ``F_i = R_i c_i - R_q c_q`` and ``F_q = R_i c_q + R_q c_i`` (exact, within 20 bits signed)
* ``u = (F + 512) >> 10`` per component, 10 bits signed, about ``32 c exp(j theta)``
* ``s = (a_hat F + 2^20) >> 21`` per component, 16 bits signed

Neither needs saturation, because ``|F|`` is at most 32,770 x 8 sqrt(2), so ``|u| <= 362`` and ``|s| <= 11,586``. The code energy of a block is the sum of ``c_i^2 + c_q^2`` over its 2,048 cells, limited to 262,143 so that it fits 18 bits. The limit is reached only by a block of cells that are all (-8, -8).

Sub-band correlators
~~~~~~~~~~~~~~~~~~~~

With ``N = NUM_SUBBANDS`` (2, 4 or 8) and ``W = 2048 / N``, sub-band ``b`` holds block cells ``bW`` to ``bW + W - 1``. Its correlator forms the exact sum ``C_b`` of ``r[k] conj(u[k])``:

* ``Re C_b = sum (r_i u_i + r_q u_q)``
* ``Im C_b = sum (r_q u_i - r_i u_q)``

Each component fits 38 bits signed. The sums of an aborted block are discarded.

Loop engine
~~~~~~~~~~~

The loop engine runs once per finished block. Its steps use three shared functions.

Normalisation
   The shift of a set of values is ``max(0, n - 16)``, where ``n`` is the largest two's complement width among them (the bit length of ``v``, or of ``-v - 1`` when ``v`` is negative, plus one). Every value shifted right by it fits 16 bits signed.

Vectoring
   Inputs are 16-bit ``(x, y)``. Both are shifted left by 2, and ``z = 0``. When ``x < 0``, both are negated and ``z = 2^23``. Sixteen micro-rotations follow (``i`` = 0 to 15), with ``A24[i]`` = round(2^24 atan(2^-i) / 2 pi): when ``y >= 0``, ``x' = x + (y >> i)``, ``y' = y - (x >> i)``, ``z' = z + A24[i]``, and otherwise the opposite signs. The results are the magnitude ``x`` (below 2^19) and the angle ``z`` taken modulo 2^24 as signed.

Rotation
   Inputs are a 16-bit ``(x, y)``, both shifted left by 2, and an angle ``z``. When bits 23 and 22 of ``z`` differ, the vector is negated and bit 23 of ``z`` inverted. Sixteen micro-rotations follow: when ``z >= 0``, ``x' = x - (y >> i)``, ``y' = y + (x >> i)``, ``z' = z - A24[i]``, and otherwise the opposite signs. The result ``(x, y)`` fits 20 bits signed and carries the gain ``4 K``.

``A24`` is 2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860, 10430, 5215, 2608, 1304, 652, 326, 163, 81.

The steps for one block, with ``n = log2(N)``:

1. ``h`` is the normalisation shift of the 2N components of all ``C_b``, and ``B_b = C_b >> h``.
2. ``D`` is the sum over ``b`` from 0 to ``N - 2`` of ``B_{b+1} conj(B_b)``, exact. With ``g`` its normalisation shift, the vectoring of ``D >> g`` gives the angle ``alpha``.
3. The residual delay in Q7.8 samples is ``delta = -((alpha + 2^(13-n)) >> (14-n))``. This is ``-4 N alpha`` samples with ``alpha`` in turns, because neighbouring sub-bands are ``W`` carriers apart.
4. Each ``B_b`` is rotated by ``((2b + 1 - N) delta 2^(13-n)) mod 2^24``, which refers its phase to block cell 1,024. ``T`` is the sum of the rotated vectors, ``t`` its normalisation shift, and the vectoring of ``T >> t`` gives the magnitude ``M`` and the centre phase ``epsilon_c``.
5. The measured level in Q10.6 is ``A_meas = min(65535, floor(floor(M G[j] 2^(h + t) / 2^19) / E))``, where ``E`` is the block's code energy (``A_meas = 0`` when ``E = 0``), ``j = (|alpha| + 2^16) >> 17`` (0 to 64) and ``G[j]`` = round(2^19 / (8 K^2 sinc(j / 128))), with K = 1.6467602 the gain of 16 micro-rotations and sinc(x) = sin(pi x) / (pi x). ``G`` runs from 24,167 to 37,961. It takes out the CORDIC gains, the scale 32 of ``u`` and the in-band loss of a sub-band at the residual delay, which is sinc(``|alpha|``).
6. The phase at block cell 0 is ``epsilon = (epsilon_c + delta 2^13) mod 2^24``, signed.

Updates and gains
~~~~~~~~~~~~~~~~~

A block with ``A_meas < 128`` (a level of 2.0) is weak. It leaves ``d_hat``, ``a_hat`` and ``phi_hat`` unchanged, clears both lock flags and sets the acquisition flag, so subtraction is off from the next capture and the next block acquires afresh. Arming also sets the acquisition flag. Otherwise the state is updated as follows, and the acquisition flag is cleared.

=========== ============================================ ==========================================================
State       Acquisition block (gain 1)                   Tracking block
=========== ============================================ ==========================================================
``d_hat``   ``d_hat + delta``, saturated to 16 bits       ``d_hat + (delta >> 1)``, saturated to 16 bits
``a_hat``   ``A_meas``                                   ``a_hat + ((A_meas - a_hat) >> 2)``
``phi_hat`` ``(phi_hat + epsilon) mod 2^24``             ``(phi_hat + (epsilon >> 1)) mod 2^24``
=========== ============================================ ==========================================================

The level of 2.0 is 53 dB below a host of RMS 4,096 per component for a code of uniformly distributed cells (mean ``|c|^2`` of 43), and at least 8 dB below an injection of -45 dB for a code of mean ``|c|^2`` up to 43. Noise alone gives a level of about 0.5.

Lock detectors
~~~~~~~~~~~~~~

The detectors are evaluated on tracking blocks only, so the first evaluation comes with the second block after arming. With ``a_old`` the level before the update:

* delay lock: ``|delta| < 256`` (one sample)
* level lock: ``|A_meas - a_old| < (a_old >> 1)`` and ``|epsilon_c| < 2^20`` (1/16 turn at the block centre)

Both flags are rewritten on every tracking block until a block sets them both. They then stay set until arming or a weak block clears them.

Sequencing
~~~~~~~~~~

Each correlator has three register stages ahead of its accumulator and runs its own clock only for samples of its sub-band, while they drain, and for a clear. The sums are cleared at arming, by ``block_abort`` and once the loop engine has read them. The engine starts after ``block_done`` as soon as the correlators have drained. It uses one 36-bit adder for products (bit serial, 16 cycles each), sums, the division and the updates, and one CORDIC stage that iterates. An update takes at most 263, 479 and 911 cycles for 2, 4 and 8 sub-bands. ``busy`` is high from ``block_done`` until ``update_done``, and the state outputs change only in the last cycles of an update.

Lock range and noise
~~~~~~~~~~~~~~~~~~~~

``alpha`` is unambiguous within half a turn, so the delay range is ``+-2N`` samples. The loops are specified over ``+-1.5 N`` samples (6 samples with four sub-bands), three quarters of it. At the edge, ``alpha`` is 3/8 turn and the in-band loss 0.78.

The figures below are standard deviations from the reference model over 200 random cases at the edge of the range, with a host of RMS 4,096 per component at a MER of 35 dB and TxID at -45 dB, which is 10 dB below that noise on every cell.

========= =================== ==================== ====================
Sub-bands ``delta`` (block 2) ``A_meas / a_old``   ``epsilon_c``
========= =================== ==================== ====================
2         0.20 sample         9%                   0.014 turn
4         0.19 sample         8%                   0.013 turn
8         0.26 sample         9%                   0.014 turn
========= =================== ==================== ====================

The thresholds sit about four standard deviations or more beyond these figures. The phase condition uses the block centre because the phase at cell 0 also carries an eighth of the delay error, which is 0.025 turn at -45 dB. The lock check runs every sub-band count at injection levels of -20 to -45 dB over the specified range and requires lock at the second block in every case. It also requires that noise alone never locks.

MER accumulator
---------------

Widths
~~~~~~

Cells are 16-bit signed. The residual ``r = y - x`` is 17 bits and is never saturated. The error ``e = r - s`` (``s`` is 16 bits) saturates to 17 bits, [-65536, 65535], on each component. The error power ``e_i^2 + e_q^2`` is 34 bits and the reference power ``x_i^2 + x_q^2`` 32 bits, both unsigned. A group is 32 consecutive block cells (group ``g`` holds cells ``32g`` to ``32g+31``), and a block has 64 groups. Group and block sums are 48 bits unsigned and cannot overflow.

Pipeline
~~~~~~~~

========== =====================================================
Stage      Work
========== =====================================================
1          FIFO read register (the pop)
2          residual ``y - x``
3          error ``r - s``, saturated
4 to 6     squares, three stages (reference squares alongside)
7          sum of I and Q squares
8          48-bit group and block accumulate
========== =====================================================

A cell's powers reach the group accumulators 8 cycles after its pop, against the limit of 14. The 48-bit accumulate closes in one cycle: its result is fed straight back to its own input, and a group or block start selects zero instead. Every add or subtract wider than 12 bits in one stage is a parallel-prefix adder in the RTL.

Group table
~~~~~~~~~~~

The group table holds two halves of 64 groups. Block records alternate between half 0 and half 1, starting with half 0 after arming. Error sums are in ``u_group_mem[0]`` and reference sums in ``u_group_mem[1]`` (``sky130_sram_1kbyte_1rw1r_32x256_8``). Group ``g`` of half ``h`` is at address ``128h + 2g`` (bits 31:0) and ``128h + 2g + 1`` (bits 47:32, zero-extended). Port 0 writes the sums and reads them for the result stream; a write takes precedence and the read waits a cycle. Port 1 is tied off. Each half has its own copy of the record's other fields (block totals, loop state, flags, sequence number), written at block end and released with the half when its last word has been sent.

Result records
--------------

The record format, the order of records and the stream protocol are given in the Spinette-MER interface, section "Result stream".

Registers
---------

The register map, the APB access timing and the register rules are given in the Spinette-MER interface, sections "APB access" and "Registers".

Resets
------

Each reset is asserted asynchronously and released through a two-flop reset synchronizer in its own domain. The effect of each reset, its minimum length and the first access after it are given in the Spinette-MER interface, section "Resets".

Memories
--------

========================= ====================================== ========================================= ========================= ===========
Instance                  Macro                                  Use                                       Ports                     Orientation
========================= ====================================== ========================================= ========================= ===========
``u_ref_mem[0..3]``       ``sky130_sram_2kbyte_1rw1r_32x512_8``  reference block, cell ``k`` in bank k/512  0 write, 1 read            MX
``u_code_mem[0..3]``      ``sky130_sram_2kbyte_1rw1r_32x512_8``  TxID code, 8,192 cells                    0 load and read, 1 tied   R180 west pair, MX east pair
``u_group_mem[0..1]``     ``sky130_sram_1kbyte_1rw1r_32x256_8``  group table, error and reference          0 write and read, 1 tied  R0 upper, MX lower
========================= ====================================== ========================================= ========================= ===========

Read data appears after the falling clock edge, so every macro output is captured by a register beside the macro's pins, and the next logic starts one cycle later. Macros are instantiated only inside the ``sram_512x32`` and ``sram_256x32`` wrappers.

Size
----

The requirements give the block as about 37,000 placed cells. Synthesis gives 36,642 cells at ``NUM_SUBBANDS`` = 2, the lowest accepted value, but the routed block holds 48,324 placed cells, so the placed count misses the requirements' figure by 31%. Neither padding nor a cut in function would close the difference, which comes from the physical steps below (routed database of run release-21, counted by instance name and cell type).

=============================================================== =========
Cells                                                           Count
=============================================================== =========
Synthesized cells, with a tie cell for each constant load       39,928
Repair buffers for slew, capacitance and long wires             3,457
Input and output buffers                                        153
Hold buffers                                                    67
Lane delay cells                                                9
Clock tree buffers                                              750
``scan_en`` and ``scan_mode`` trees and the lockup latch        770
Antenna diodes                                                  3,190
Routed block, without taps, fillers and decaps                  48,324
=============================================================== =========

Most of the diodes sit on the reference and code bank nets, which run 0.5 to 1.5 mm from the datapath to the outer macros of the north and south rows. Before the FIFO's read multiplexers joined the cell port's fence, the FIFO entries crossed the die as well, and the block held 53,657 cells with 6,681 diodes (run record "Cell port read side").
