Spinette-MER interface
======================

Spinette-MER is one flat block, ``spinette_mer``, with three asynchronous clock domains. The feedback demodulator sends the received cells on a source-synchronous DDR bus in the ``fwd_clk`` domain. The exciter sends its transmitted cells on a valid/ready port, and the block returns one result record per measured block on a valid/ready stream, both in the ``core_clk`` domain. The host configures the block, loads the TxID code and reads status over APB3 in the ``apb_clk`` domain, and it is told about records and errors by ``irq``. This document gives everything that you can see at these ports and registers. The internal design, the arithmetic and the clocking are in the Spinette-MER specification.

Ports
-----

Every input is driven by a ``sky130_fd_sc_hd__buf_4`` and every output drives 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 24 6 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``fwd_clk``
     - in
     -
     - forwarded cell clock, 55.296 MHz
   * - ``fwd_rst_n``
     - in
     -
     - cell port reset, active low, asynchronous assert
   * - ``cell_data[7:0]``
     - in
     - fwd_clk
     - cell data lanes, DDR
   * - ``cell_frame``
     - in
     - fwd_clk
     - frame lane, DDR
   * - ``core_clk``
     - in
     -
     - core clock, 82.944 MHz
   * - ``core_rst_n``
     - in
     -
     - core reset, active low, asynchronous assert
   * - ``ref_valid``
     - in
     - core_clk
     - exciter cell valid
   * - ``ref_ready``
     - out
     - core_clk
     - exciter cell accepted
   * - ``ref_first``
     - in
     - core_clk
     - first cell of the TxID symbol, qualified by ``ref_valid``
   * - ``ref_data[31:0]``
     - in
     - core_clk
     - exciter cell, I in [31:16], Q in [15:0], two's complement
   * - ``res_valid``
     - out
     - core_clk
     - result word valid
   * - ``res_ready``
     - in
     - core_clk
     - result word accepted
   * - ``res_last``
     - out
     - core_clk
     - last word of a record
   * - ``res_data[31:0]``
     - out
     - core_clk
     - result word
   * - ``apb_clk``
     - in
     -
     - APB clock, 25 MHz
   * - ``apb_rst_n``
     - in
     -
     - APB reset, active low, asynchronous assert
   * - ``apb_psel``
     - in
     - apb_clk
     - APB3 select
   * - ``apb_penable``
     - in
     - apb_clk
     - APB3 enable
   * - ``apb_pwrite``
     - in
     - apb_clk
     - APB3 write
   * - ``apb_paddr[11:0]``
     - in
     - apb_clk
     - APB3 byte address, bits 1:0 ignored
   * - ``apb_pwdata[31:0]``
     - in
     - apb_clk
     - APB3 write data
   * - ``apb_prdata[31:0]``
     - out
     - apb_clk
     - APB3 read data
   * - ``apb_pready``
     - out
     - apb_clk
     - APB3 ready
   * - ``apb_pslverr``
     - out
     - apb_clk
     - APB3 error
   * - ``irq``
     - out
     - apb_clk
     - interrupt, active high, level
   * - ``scan_en``
     - in
     -
     - scan shift enable
   * - ``scan_mode``
     - in
     -
     - scan test mode
   * - ``scan_in[5:0]``
     - in
     -
     - scan chain inputs
   * - ``scan_out[5:0]``
     - out
     -
     - scan chain outputs

In the RTL, ``scan_out`` is tied low and ``scan_in`` is unused. Scan insertion in the flow rewires them. Chains 0 to 3 hold ``core_clk`` registers, chain 4 ``fwd_clk`` registers and chain 5 ``apb_clk`` registers. In functional mode you must hold ``scan_en`` and ``scan_mode`` low.

Cell port
---------

A cell is sent as four beats on consecutive edges of ``fwd_clk``: rising, falling, rising, falling. The eight data lanes carry one byte per beat and the frame lane one bit per beat.

.. list-table::
   :header-rows: 1
   :widths: 10 12 20 58

   * - Beat
     - Edge
     - ``cell_data``
     - ``cell_frame``
   * - 0
     - rising
     - I[15:8]
     - 1, start of a cell
   * - 1
     - falling
     - I[7:0]
     - 0
   * - 2
     - rising
     - Q[15:8]
     - 1 on the first cell of every symbol
   * - 3
     - falling
     - Q[7:0]
     - 1 on the first cell of the TxID symbol

The TxID symbol's first cell (the TxID marker) has beats 2 and 3 of the frame lane both set. Between cells the frame lane is low on every beat and the data lanes are ignored. A cell starts only on a rising edge on which ``cell_frame`` is high while no cell is being assembled, so cells can follow each other back to back, at most one cell every two ``fwd_clk`` cycles. A cell with frame-lane beat 1 high is malformed and is dropped.

At the block ports each lane is valid from 2.0 ns before to 2.0 ns after every ``fwd_clk`` edge (center-aligned DDR). The port has no flow control. It captures cells only while a measurement is armed or a block is open, and it ignores the bus otherwise, so the demodulator can stream at all times.

A received cell reaches the head of the FIFO, where the core sees it, at the third ``core_clk`` rising edge after the ``fwd_clk`` rising edge that follows the cell's last beat. The port receives cells once its ``fwd_clk`` gate is open and its write side is out of reset, and the core takes a ``ref_first`` only while it sees the port receiving (section `Measuring`_). This flag crosses into ``core_clk`` through a two-flop synchronizer, so the port receives again:

* after an arming, from the second ``core_clk`` rising edge after the third ``fwd_clk`` rising edge that follows the ``core_clk`` edge after the arming took effect, at most 91 ns after the arming took effect, which is before the write's ``apb_pready`` (92 to 132 ns after it),
* after ``fwd_rst_n`` rises, at most 170 ns later. The cell port's reset synchronizer releases at the second ``fwd_clk`` rising edge, the core sees that at the second ``core_clk`` rising edge after the next ``fwd_clk`` rising edge, the FIFO's write side leaves reset at the second ``fwd_clk`` rising edge after the next ``core_clk`` rising edge, and the gate opens for assembly at the next ``fwd_clk`` rising edge, which the core sees at the second ``core_clk`` rising edge after it.

Each synchronizer can take one more cycle of its clock when its input changes within its first flop's setup and hold window, which adds at most 31 ns to the first figure and 61 ns to the second.

Exciter port
------------

An exciter cell is transferred in a ``core_clk`` cycle in which ``ref_valid`` and ``ref_ready`` are both high. ``ref_first`` marks the first cell of the TxID symbol and is ignored in a cycle without ``ref_valid``. The port accepts one cell per cycle. ``ref_ready`` is a registered output that is high whenever the core is out of reset, armed or not. It is low while ``core_rst_n`` is asserted and for the first cycle after the core reset synchronizer releases, so it rises on the third ``core_clk`` rising edge after ``core_rst_n`` rises. Cells that no block needs are accepted and discarded.

Result stream
-------------

A result word is transferred in a ``core_clk`` cycle in which ``res_valid`` and ``res_ready`` are both high. ``res_valid``, ``res_last`` and ``res_data`` are registered at the pins. ``res_valid`` never waits for ``res_ready``, and once it is high it stays high, with ``res_data`` and ``res_last`` unchanged, until the word is transferred. ``res_valid`` can drop between words of a record. You can hold ``res_ready`` low for as long as you like, and no word is lost (section `Requests that meet`_ gives the effect on later blocks). The only way that a record ends without ``res_last`` is a core reset.

A record is 264 words, sent in order from word 0, with ``res_last`` high on word 263 only.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Word
     - Content
   * - 0
     - [31:16] sequence number, [15:4] 0, [3] overrun, [2] level lock, [1] delay lock, [0] subtraction was on during this block
   * - 1
     - error total bits 31:0
   * - 2
     - error total bits 47:32 in [15:0], zero above
   * - 3
     - reference total bits 31:0
   * - 4
     - reference total bits 47:32 in [15:0], zero above
   * - 5
     - ``d_hat`` after this block's update, sign-extended
   * - 6
     - ``a_hat`` after this block's update, zero-extended
   * - 7
     - ``phi_hat`` after this block's update, zero-extended
   * - 8 + 4g
     - group ``g`` error sum bits 31:0
   * - 9 + 4g
     - group ``g`` error sum bits 47:32, zero-extended
   * - 10 + 4g
     - group ``g`` reference sum bits 31:0
   * - 11 + 4g
     - group ``g`` reference sum bits 47:32, zero-extended

Group ``g`` runs from 0 to 63 and covers block cells ``32g`` to ``32g + 31``. The sums, the totals and the loop state formats are defined in the Spinette-MER specification (sections "MER accumulator" and "Loop state"). The totals equal the sums of the 64 group values.

The sequence number is 1 for the first block after arming and counts every block that opened and was not aborted, so the records of one arming carry consecutive numbers (modulo 2^16). The overrun bit is set when at least one block was skipped for back-pressure since the previous record was committed. The lock flags are those after this block's update. Bit 0 is set exactly when both lock flags were set after the previous record's update, because subtraction is chosen when a block's capture starts.

Records leave in the order in which their blocks ended, and a record is never interleaved with another. At most two records are held (one in each half of the group table). With ``res_ready`` held high a record takes about 580 ``core_clk`` cycles, because each group takes two table reads and a table write of the next block delays a read by one cycle.

APB access
----------

The register file is in the ``core_clk`` domain and every APB access crosses into it, so every access takes wait states. The bridge samples the address, direction and write data in the first access-phase cycle, passes them to the core with a four-phase request and acknowledge handshake, and raises ``apb_pready`` once the acknowledge is seen. ``apb_prdata`` and ``apb_pslverr`` are registered and valid only in the cycle in which ``apb_pready`` is high. A read that ends with ``apb_pslverr`` returns 0.

A normal register access completes with ``apb_pready`` in its sixth access-phase cycle, or in its seventh when its setup phase directly follows the previous access's ``apb_pready``. A register access takes effect in the core a few ``core_clk`` cycles before ``apb_pready`` rises, so a following access always sees its effect. A ``CODE_DATA`` access waits for the code memory and takes a few ``core_clk`` cycles longer.

The bridge ends an access with ``apb_pslverr`` and read data 0 in these cases:

* The core is in reset, as seen through a two-flop synchronizer of the core reset state. The access ends in its second access-phase cycle and has no effect.
* No acknowledge arrives, for example because ``core_clk`` is stopped. The bridge raises the request at the end of the first access-phase cycle and ends the access with ``apb_pslverr`` when 64 ``apb_clk`` cycles pass after it without an acknowledge, in the 66th access-phase cycle. It counts 64 cycles in the same way while it waits for the core to be ready, and while it waits for an earlier handshake to return to idle, from the end of that access or from the bridge's reset release.
* The core refuses the access (section `Registers`_). The access ends in the normal time.

After a timeout the old request stays raised. Every new access then ends with ``apb_pslverr`` in its second access-phase cycle, and has no effect, until the old handshake has returned to idle (acknowledge seen and dropped). The timed-out access itself can still take effect in the core when ``core_clk`` resumes, and its read data is discarded. You should therefore read back a register written by a timed-out access.

Registers
---------

Addresses are byte addresses, and bits 1:0 of ``apb_paddr`` are ignored. Bits that the table does not name read as 0 and are ignored on writes. Every register, except ``ID``, resets to 0 on a core reset.

.. list-table::
   :header-rows: 1
   :widths: 9 16 8 67

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5350_4D01
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ``ARM``, starts (1) or stops (0) measuring
   * - 0x008
     - ``STATUS``
     - RO
     - [0] armed (``CTRL.ARM``), [1] block open, [2] delay lock, [3] level lock, [4] subtraction on for the block started last, cleared by arming, [5] record pending (a half of the group table holds a record not yet sent)
   * - 0x00C
     - ``ERROR``
     - W1C
     - sticky, [0] disarm abort, [1] timeout abort, [2] FIFO overflow abort, [3] reset abort, [4] overrun
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - [0] record, [1] error, [2] lock (release 1.2 on)
   * - 0x014
     - ``IRQ_STATUS``
     - W1C
     - sticky, [0] record sent, [1] error bit set, [2] both loops locked (release 1.2 on)
   * - 0x018
     - ``BLOCK_OFFSET``
     - RW
     - [12:0] offset of the block in the TxID symbol, 0 to 6144
   * - 0x01C
     - ``RECORDS``
     - RO
     - [15:0] records sent since arming, wraps at 2^16
   * - 0x020
     - ``DELAY``
     - RO
     - ``d_hat``, sign-extended
   * - 0x024
     - ``LEVEL``
     - RO
     - [15:0] ``a_hat``
   * - 0x028
     - ``PHASE``
     - RO
     - [23:0] ``phi_hat``
   * - 0x030
     - ``CODE_ADDR``
     - RW
     - [10:0] code word address, incremented after each ``CODE_DATA`` access, wraps at 2,047
   * - 0x034
     - ``CODE_DATA``
     - RW
     - code word at ``CODE_ADDR``, four cells in the layout of the specification's section "Code memory"
   * - 0x040
     - ``ERR_LO``
     - RO
     - error total bits 31:0 of the last record sent
   * - 0x044
     - ``ERR_HI``
     - RO
     - [15:0] error total bits 47:32 of the last record sent
   * - 0x048
     - ``REF_LO``
     - RO
     - reference total bits 31:0 of the last record sent
   * - 0x04C
     - ``REF_HI``
     - RO
     - [15:0] reference total bits 47:32 of the last record sent

The core answers with ``apb_pslverr`` and changes nothing in these cases:

* A read or a write of an unmapped address (every address from 0x000 to 0xFFC not in the table).
* A write to ``BLOCK_OFFSET`` while ``CTRL.ARM`` is set, or with a value above 6144 in bits 12:0.
* A read or a write of ``CODE_DATA`` while ``CTRL.ARM`` is set. ``CODE_ADDR`` is not incremented.

Writes to read-only registers have no effect and return no error. ``CODE_ADDR`` can be written at any time. ``DELAY``, ``LEVEL`` and ``PHASE`` show the loop state, which changes only in the last cycles of a loop update, and the record of that block carries the same values. ``ERR_LO`` to ``REF_HI`` and ``RECORDS`` change in the cycle in which the last word of a record is transferred. To read a consistent set, read ``RECORDS`` before and after the totals and read again if it changed.

A W1C write clears the bits written as 1. ``ERROR`` bits are set by the events of section `Aborts and skipped blocks`_, and ``IRQ_STATUS[1]`` is set whenever any ``ERROR`` bit is set by an event, even if that bit was already set. ``IRQ_STATUS[0]`` is set in the cycle in which the last word of a record is transferred.

``IRQ_STATUS[2]`` and ``IRQ_ENABLE[2]`` exist from release 1.2, and in release 1.1 both read 0 and ignore writes. ``IRQ_STATUS[2]`` is set at the ``core_clk`` edge at which the two lock flags (``STATUS[2]`` and ``STATUS[3]``) become set together, that is by the loop update that completes the pair. A read of ``STATUS`` that sees both flags set therefore also sees ``IRQ_STATUS[2]`` set, unless the host has cleared it. The flags are cleared by arming and by a weak block (section `Measuring`_), so the bit is set again each time the loops lock again, and an arming alone never sets it. It is cleared only by a W1C write of 1 and by a core reset, like bits 0 and 1.

Interrupt
~~~~~~~~~

``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero. It is a registered ``apb_clk`` output fed by a synchronizer, so it follows the register with a latency of up to three ``apb_clk`` cycles. To acknowledge an interrupt, you clear the ``IRQ_STATUS`` bit (and for an error the ``ERROR`` bits), and ``irq`` falls within three ``apb_clk`` cycles of that write taking effect.

Measuring
---------

To measure, you load the code with ``CTRL.ARM`` clear (write ``CODE_ADDR``, then 2,048 ``CODE_DATA`` writes), write ``BLOCK_OFFSET`` and ``IRQ_ENABLE``, and write ``CTRL.ARM`` to 1. The code memory keeps its contents over every reset and over arming.

Arming (``CTRL.ARM`` written from 0 to 1) clears the loop state, both lock flags, the sequence number, ``RECORDS`` and a pending overrun flag. Writing 1 while armed, or 0 while disarmed, does nothing. Once armed, the block waits for the next exciter cell with ``ref_first``, captures the 2,048 exciter cells from cell ``BLOCK_OFFSET`` (the ``ref_first`` cell is cell 0), and opens the received block at the first TxID marker that reaches the core after that ``ref_first``. The received block covers the cells ``BLOCK_OFFSET`` to ``BLOCK_OFFSET + 2047`` counted from the marker cell. After the block, the loops are updated, the record is sent, ``IRQ_STATUS[0]`` is set and ``RECORDS`` counts it. The block then waits for the next ``ref_first`` and measures again, once per frame, until you disarm. The first record of an arming has sequence number 1.

Subtraction is off for the first blocks after arming. Under the conditions of section `Integration rules`_, both lock flags are set in the record of the second block (sequence number 2), and subtraction is on from the third block. Noise alone never locks. The specification's section "Lock range and noise" gives the range for other sub-band counts.

A block whose measured level is below 2.0 (``a_hat`` units, specification section "Updates and gains") is weak. It keeps the loop state and clears both lock flags, so the block that starts after its update is measured without subtraction. When the TxID stops, the second block after it is therefore measured without subtraction, and when it returns, the loops lock again.

Aborts and skipped blocks
~~~~~~~~~~~~~~~~~~~~~~~~~

An open block (``STATUS[1]`` set) is aborted when one of these events occurs:

.. list-table::
   :header-rows: 1
   :widths: 50 15

   * - Event
     - ``ERROR`` bit
   * - ``CTRL.ARM`` written 0
     - 0
   * - no cell popped from the FIFO for 192 ``core_clk`` cycles, counted from the cycle after the block opens (the TxID marker at the head of the FIFO)
     - 1
   * - a received cell dropped because the FIFO (16 cells) is full
     - 2
   * - ``fwd_rst_n`` asserted, as seen in the core domain
     - 3

The abort is taken in the cycle of its event, and every cause present in that cycle sets its own bit. The bits and ``IRQ_STATUS[1]`` are set at the next ``core_clk`` edge. No record is sent for an aborted block, the loop update is skipped, the loop state is kept and the block uses no sequence number. The block then waits for the next ``ref_first`` (or goes idle on a disarm), so the next frame is measured, into the same half of the group table.

Before the received block opens, while only the exciter side is being captured, a disarm, a FIFO overflow or a cell port reset cancels the capture without an error bit, and the next ``ref_first`` starts a new one. The timeout does not run then, so an exciter-only block waits as long as the marker takes. A disarm after the block's last cell was popped lets the loop update and the record complete. An overflow outside an open block sets no error bit.

A block is skipped when the half of the group table that it needs still holds a record that has not been sent. Each ``ref_first`` that finds this sets ``ERROR.OVERRUN`` (and ``IRQ_STATUS[1]``) and the overrun bit of the next record committed, and the block tries again at the next ``ref_first``. The overrun bit stays pending through aborts and leaves with the next record committed.

A ``ref_first`` that arrives while a capture is running, a block is open, or the loops are updating is ignored without an error bit, and that frame is not measured. So is a ``ref_first`` that arrives while the cell port does not receive (section `Cell port`_), so that a block never pairs one frame's exciter cells with another frame's received cells.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one register, memory or handshake.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - ``CODE_DATA`` read or write while ``CTRL.ARM`` is set
     - ``apb_pslverr``, read data 0, the code memory and ``CODE_ADDR`` unchanged. With ``CTRL.ARM`` clear, a code access never meets a code read of a block that will be measured.
   * - ``BLOCK_OFFSET`` write while ``CTRL.ARM`` is set, or above 6144
     - ``apb_pslverr``, the register keeps its value. An offset written after a disarm applies from the next arming, even while the last block's update and record finish.
   * - W1C write and an event on the same bit in one cycle (``ERROR``, ``IRQ_STATUS``)
     - The bit stays set. Bits written 0 are never cleared.
   * - W1C write of 1 to ``IRQ_STATUS[2]`` in the cycle of the loop update that completes the pair (release 1.2 on)
     - The bit stays set, as for every event bit.
   * - ``ARM`` written 0 and then 1 while a loop update runs (release 1.2 on)
     - The update finishes first. If it completes the pair, it sets both flags and ``IRQ_STATUS[2]``. The new arming then clears the flags but not ``IRQ_STATUS[2]``, and the new arming's own lock sets the bit again.
   * - ``ARM`` written 0 after lock (release 1.2 on)
     - The flags stay set, because no block is updated while disarmed, and ``IRQ_STATUS[2]`` is not set again. The next arming clears them.
   * - Read of a status register in the cycle of an event
     - The read returns the value before the event, and the next read sees it.
   * - ``ARM`` written 0 in mid-block
     - Waiting for ``ref_first``: idle, no error. Capture running, block not yet open: capture cancelled, no error. Block open: abort, ``ERROR[0]``, no record. Last cell popped: the update and the record complete.
   * - ``ARM`` written 1 again after a disarm in mid-block
     - A new arming. The first ``ref_first`` that reaches the core after the write has completed starts its first block, which uses half 0 and sequence number 1. A ``ref_first`` in the cycles while the write crosses into the core, or before the cell port receives (section `Cell port`_), can be taken or missed, and the order is free. When the cell port's synchronizers take their extra cycles, a ``ref_first`` up to 30 ns after ``apb_pready`` can also be missed.
   * - Disarm and re-arm during a loop update or while a record is being sent
     - The update finishes and its record is sent, with its own sequence number and flags. The new arming takes effect after that commit, and clears the loop state, the sequence number and ``RECORDS``. A record whose last word is transferred after the arming is counted in ``RECORDS`` and sets ``IRQ_STATUS[0]``. If that record still holds half 0 when the new arming's first ``ref_first`` arrives, that block is skipped with ``ERROR.OVERRUN``.
   * - ``ref_first`` in the cycle of the last word of the record that holds its half
     - The half is free, and the block is measured.
   * - Result back-pressure against the next block
     - Each half keeps its own copy of the record fields, so a pending record is never changed by later blocks. The next block is measured into the other half. When both halves are pending, the following block is skipped, with ``ERROR.OVERRUN`` and the overrun bit of the next record committed. With ``res_ready`` held low, blocks 1 and 2 wait and block 3 is skipped.
   * - Group-table write of the next block against a read for the record being sent
     - The write goes first and the read waits one cycle. The record's words are unchanged, and ``res_valid`` can stay low one cycle longer.
   * - FIFO full when a cell completes
     - The cell is dropped. In an open block the block is aborted with ``ERROR[2]``. While only the exciter side is captured, the capture is cancelled without an error bit. Outside a block nothing is seen.
   * - Timeout and a pop in the same cycle
     - The pop wins and the count restarts.
   * - Last cell of a block and an abort event in the same cycle
     - The abort wins and no record is sent.
   * - APB access while ``core_rst_n`` is asserted
     - ``apb_pslverr`` in the second access-phase cycle, no effect.
   * - APB access pending when ``core_rst_n`` asserts
     - ``apb_pslverr``, unless the core had already answered it, when it completes with that answer within three ``apb_clk`` cycles of the assertion. The request is dropped by the reset and is not repeated after it. Register writes are cleared by the reset anyway. A ``CODE_DATA`` write can have reached the code memory.
   * - APB access with ``core_clk`` stopped
     - ``apb_pslverr`` 64 ``apb_clk`` cycles after the request. Later accesses end with ``apb_pslverr`` at once until the old handshake is idle, and the timed-out access can still take effect when ``core_clk`` resumes.
   * - APB access right after ``apb_rst_n`` rises
     - It is held in wait states until the bridge is out of reset and any handshake left from before the reset has returned to idle, and then completes normally. An access abandoned by the APB reset is completed by the core or not.
   * - APB access right after ``core_rst_n`` rises
     - Until the core's release is seen in the ``apb_clk`` domain (up to three ``apb_clk`` cycles), the access ends with ``apb_pslverr``. After that it completes normally. You should retry a refused access.

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain. Each must stay asserted for at least 200 ns (five ``apb_clk`` cycles) with all three clocks running. The resets can be asserted alone or together, in any order. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect when asserted alone
   * - ``core_rst_n``
     - Clears the register file (every register except ``ID`` reads 0), the measurement (disarmed), the loop state, the group table state and the result stream. ``ref_ready`` and ``res_valid`` fall at once, and a record in progress is cut off without ``res_last``, so the receiver must discard a partial record. An open block ends without a record and without an error bit. The FIFO is cleared on both sides. ``irq`` falls within three ``apb_clk`` cycles. The APB bridge ends a pending access with ``apb_pslverr`` and answers every access with ``apb_pslverr`` until the core is out of reset. The code memory keeps its contents.
   * - ``fwd_rst_n``
     - Clears the cell port and both FIFO pointers, and a cell that was being assembled is lost. The core sees the assertion through a two-flop synchronizer. An open block is aborted in the cycle after the second ``core_clk`` rising edge after the assertion, with ``ERROR[3]``, and a capture whose received block has not opened is cancelled without an error bit. From then until the port receives again, up to 170 ns after ``fwd_rst_n`` rises (section `Cell port`_), a ``ref_first`` is passed over without an error bit. The measurement stays armed and the next frame starts a new block. Apart from these error bits, the registers and the records are unaffected.
   * - ``apb_rst_n``
     - Clears the bridge and ``irq``. The core's registers, the measurement and the result stream are kept. An access in flight is abandoned by the bus, and the core completes it or not. The bridge waits for the old handshake to return to idle before it takes a new access. ``irq`` again follows ``IRQ_STATUS & IRQ_ENABLE`` within five ``apb_clk`` cycles after ``apb_rst_n`` rises.

After a core reset you must write ``BLOCK_OFFSET``, ``IRQ_ENABLE`` and ``CTRL`` again. The code need not be reloaded.

Integration rules
-----------------

The block relies on these properties of its surroundings:

* The demodulator's latency, from an exciter cell with ``ref_first`` at the exciter port to the same frame's TxID marker at the cell port, must be positive and shorter than one frame less one block (2,048 cells). A longer latency makes every other frame skipped, because the capture takes a new block only after the previous received block has closed or been aborted.
* The exciter's next TxID symbol (its ``ref_first`` cell) must start at least 12 us after the demodulator has delivered the last cell of the previous block, so that the loop update and the commit are done. An earlier ``ref_first`` is ignored and that frame is not measured.
* The exciter must deliver the block's cells no slower than the cell port delivers the received cells, because a received cell waits in the 16-cell FIFO until its exciter cell has been captured. A slower exciter overflows the FIFO and aborts the block with ``ERROR[2]``.
* ``ref_ready`` is high whenever the core is out of reset, so the exciter needs no buffer for this port. It must still hold a cell while ``ref_ready`` is low after a core reset.
* The TxID delay must stay within plus or minus 3 samples at ``NUM_SUBBANDS`` = 2, the injection level within -20 to -45 dB, the host at an RMS of at least 4,096 per component and the code at a mean ``|c|^2`` of at most 43, for lock at the second block.
