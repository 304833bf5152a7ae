Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan, and a second reading of the plan added four more cases (DR-14 to DR-17). Each row gives the failing case, its severity, the fix that the specification now carries, and the testbench run or flow run that covers it. Bench runs are named as ``signoff`` reports them (``test=NAME``), and every one of them passed in run release-14 (commit 3d3e63b). A run that is listed but still fails is in ``tb/pending``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Armed after the exciter's TxID symbol has passed but before the demodulator returns it, the capture waits for the next frame while the received side opens a block one frame early. The FIFO overflows and later cells pair with the wrong reference. Frames with several preamble symbols open false blocks the same way, and ``x[k]`` could be read before it is written.
     - serious
     - The TxID symbol has its own frame-lane code. A received block opens only at the first TxID marker after the capture has taken its ``ref_first`` cell, other cells are discarded at full rate, ``x[k]`` is read only after the write count has passed ``k``, and overflow aborts the block.
     - ``test=pairing`` (random arming phase, one to three preamble symbols per frame), ``test=abort``
   * - DR-2
     - After reset the code is loaded with nothing armed, but the code macros sit behind the closed datapath gate, so nothing is written and the loops never lock.
     - serious
     - The code memory has its own clock gate, opened by a code access or an armed measurement. A code access while armed returns ``apb_pslverr``.
     - ``test=code_load``
   * - DR-3
     - ``fwd_rst_n`` pulses alone with the write pointer at 13 and the read pointer at 11, and the read side pops stale entries. ``core_rst_n`` alone replays consumed cells.
     - serious
     - Each FIFO side's reset is synchronized into the other domain. Either clears both pointers, neither side moves until both are released, and an open block is aborted.
     - ``test=reset_fwd``, ``test=reset_core``, ``test=reset_min``
   * - DR-4
     - The host disarms in mid-block, or the demodulator stops ``fwd_clk``. The datapath gate never closes or the aligner freezes, and the next arm pairs a stale cell with the wrong reference.
     - serious
     - Disarm, or no popped cell for 192 ``core_clk`` cycles, aborts the block: the FIFO is flushed, the sums dropped, the loop update skipped and an error bit set. The ``fwd_clk`` gate follows "armed or block open".
     - ``test=abort``, ``test=workload`` (idle window after disarm)
   * - DR-5
     - ``core_clk`` stops or ``core_rst_n`` is held during an APB access, so ``apb_pready`` never rises. A core reset between acknowledge and completion repeats an arm write.
     - serious
     - The bridge ends the access with ``apb_pslverr`` when the core is in reset or after 64 ``apb_clk`` cycles without acknowledge, and a request pending at a core reset is dropped.
     - ``test=apb_errors``, ``test=reset_core``
   * - DR-6
     - In shift mode a falling-edge flop at a chain head captures a 20 ns input delay after a long route, at half the period.
     - serious
     - ``scan_in`` never meets a falling-edge flop first, and every rising-to-falling step in a chain has a ``sky130_fd_sc_hd__dlxtn`` lockup latch.
     - Shift-mode timing (setup +5.35 ns and hold +0.089 ns at the worst corner, run release-14) and the scan shift simulation through all six chains (passes, run release-14)
   * - DR-7
     - At 95 um spacing the reference row leaves the outer macros' side pins 1.3 um from the core edge, and the code row with its centre gap does not fit.
     - serious
     - Channels of at least 60 um at the row ends and between macros, the code row turned R180 and MX so port 0 faces inward, and the outline taken as the larger of 45% utilization and what the rows need.
     - The floorplan check in CI (passes on every run, with 44.92% starting utilization in run release-14) and the placed utilization
   * - DR-8
     - Turned by 90 degrees, the group-table macros' met4 ring sides run parallel to the met5 straps and stay unconnected.
     - serious
     - No macro is turned by 90 degrees. The group-table pair is R0 over MX.
     - The unconnected-supply check after the floorplan, and the grid and IR-drop checks (every supply pin on its net, 0.031% on VDD and 0.035% on VSS, run release-14)
   * - DR-9
     - A ripple carry takes 0.69 to 0.81 ns a bit at ss, so a 16-bit subtract already misses the period and a 34-bit sum takes about 25 ns.
     - serious
     - Every add or subtract wider than 12 bits in one stage is a parallel-prefix adder in the RTL.
     - Sign-off setup at ss with extracted parasitics, OCV and uncertainty: +0.203 ns (run release-14)
   * - DR-10
     - Capture flops allowed 0.3 ns from the mean clock arrival can differ by 0.6 ns between two lanes, beyond the 0.4 ns spread, and the window left out OCV.
     - serious
     - All 18 capture flops on one leaf clock net beside the pins, native falling-edge flops, capture clocks within 0.15 ns and data paths within 0.2 ns, and the window derived with OCV.
     - The per-lane port report at ss and ff: every lane inside its window, worst setup 0.606 ns and hold 1.464 ns at ss, spread 0.147 ns at ss and 0.049 ns at ff, capture clocks within 0.156 ns, and the port registers' clock within the sign-off skew check (run release-14)
   * - DR-11
     - The first block correlates at delay 0, and a true delay of 8 samples shrinks each sub-band sum to 0.64, so the first level estimate is up to 36% low and lock at the second block fails.
     - moderate
     - The delay is updated first, and the level is formed from sub-band sums derotated by the measured delay and divided by its in-band loss.
     - ``test=lock_20``, ``test=lock_45``, and the model's lock check over the delay range
   * - DR-12
     - ``res_ready`` held low for more than one block period lets block n+2 overwrite the group-table half still being sent for block n.
     - moderate
     - That block is skipped and the overrun bit and flag are set, with the interrupt.
     - ``test=backpressure``
   * - DR-13
     - A table of 64 groups for two blocks holds half a block each and overwrites the block being read.
     - moderate
     - The group table holds 128 groups, 64 for each of two blocks, error and reference sums in separate macros as low and high words.
     - Every bench run that compares records with the model
   * - DR-14
     - Block n waits in half 0 while ``res_ready`` is low for over a frame. Block n+1 uses the free half 1 and restarts the block totals, which were kept once, in registers. Record n then carries block n+1's totals, with no error bit.
     - serious
     - Each group-table half has its own copy of the block totals, loop state, flags and sequence number, written at block end and released with the half.
     - ``test=backpressure``
   * - DR-15
     - ``ref_ready`` sits behind the datapath gate, so it stays low after reset until arming, and the exciter queues old cells. The first ``ref_first`` accepted after arming belongs to an old frame, and the block compares different frames.
     - moderate
     - ``ref_ready`` is a register on the free-running branch, high whenever the core is out of reset, and cells that no block needs are discarded.
     - ``test=workload``, ``test=reset_core``
   * - DR-16
     - An access times out with ``core_clk`` stopped, the host starts a read, and the clock resumes. The core executes the old write and its acknowledge answers the new read with wrong data, one acknowledge behind from then on.
     - serious
     - After a timeout every new access ends with ``apb_pslverr`` until the old handshake is idle. The timed-out access may still take effect, which the specification states.
     - ``test=apb_errors``
   * - DR-17
     - With four sub-bands, a delay of 7.9 samples at -45 dB and noise at -40 dB wraps the delay estimate in about one first block in six. The regenerated code is then 16 samples off and the loops cannot recover.
     - serious
     - The guaranteed delay range has a noise margin (3 samples at the chosen two sub-bands, 6 at four), checked with noise at -45 dB, and a block whose sub-band sum is below a minimum level restarts acquisition.
     - The model's lock check, ``test=lock_20``, ``test=lock_45``

Lock interrupt ECO
------------------

The design of release 1.2's lock interrupt (document "Lock interrupt ECO of release 1.2", kept with the ECO's scripts) was read by a reviewer who had no part in it and had only the specification, the interface, the RTL patch and the ECO scripts. The reviewer proved with Yosys ``sat``, over one step from any state of the patched loop engine, that the netlist's set term ``D(delay_lock) & D(level_lock) & ~(delay_lock & level_lock)`` equals the RTL's ``lock_set``, and worked the clock gate, arming, W1C, reset and scan cases through without a fault. The rows below are what the reviewer could show.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO-1
     - The design says that the gate feeding ``access_rdata[2]`` already qualifies the new read term with the read request and the upper address bits. That gate holds the register between accesses, so the claim needs a state where its hold input is low. If it were not, a write of ``IRQ_ENABLE`` would leave ``access_rdata[2]`` at 1 in the next cycle, and a read of an unmapped address could return bit 2 set.
     - moderate
     - The script evaluates the gate's other inputs, ``A1`` and the hold input ``B1_N``, over every state of their cones (23 register outputs in release 1.1) with the kit's Liberty functions. It stops unless ``A2`` passes only in a read with ``access_address[9:5]`` at 0, passes on every read of words 4 and 5, and is 0 on those two words before the change. Release 1.1 meets all three, so the new term cannot reach ``access_rdata[2]`` in an idle cycle or a write.
     - The script's check, which stops on a copy of the database whose hold gate takes ``access_request`` on ``B1`` (``A2`` then passes in a write of ``IRQ_ENABLE``). Sign-off ``equiv`` and ``rtl`` on the ECO database (both passed in run eco-1). ``test=lock_irq``, which holds both bit 2s set while it reads every address from 0x000 to 0xFFC, then the aliases of ``IRQ_ENABLE`` and ``IRQ_STATUS``, the holes and every register right after a write of ``IRQ_ENABLE`` (passes on the patched RTL in ``make eco-bench``).
   * - ECO-2
     - The script checks cell types and not pin roles. An enable multiplexer with its inputs swapped, or a read multiplexer in another order, passes its checks and gives a wrong ``IRQ_ENABLE[2]`` or reads it into ``RECORDS``.
     - minor
     - The script checks the pin of every tap. The register's own output must be on the hold input of bit 0's next state (``A0`` of the enable multiplexer, an AND input of the status ``a21o``), the ``access_wdata[0]`` tree on their data inputs, ``IRQ_ENABLE[1]`` and ``IRQ_STATUS[1]`` on ``A0`` and ``A1`` of bit 1's read ``mux4``, and the next status and enable of one bit on each input pair of the level's ``a22o``. The decodes are evaluated over their cones. The clear's two address terms must give the ``IRQ_STATUS`` write, the enable select the ``IRQ_ENABLE`` write, ``S0`` and ``S1`` of the read ``mux4`` address bits 0 and 1, and the ``nand2`` page words 4 to 7. Any other structure stops the script with the cell and pin.
     - The script's checks, each of which stops on a copy of the database with its pin swapped or moved. Sign-off ``equiv`` on the ECO database (passed in run eco-1).
   * - ECO-3
     - The scan link search takes the cheapest link among scan flops within 100 um without checking the chain's clock. It could put the two ``core_clk`` registers on the ``apb_clk`` chain, and the scan shift simulation, which drives one clock on every pin, would still pass.
     - minor
     - The script reads the base chain order before the search and takes a link only when the order lists it on a ``core_clk`` chain and the clock pins of both flops trace back to the ``core_clk`` port. It stops when the order does not list the two flops of the link at neighbouring positions, so the pair always takes the two positions behind the first flop.
     - ``make eco-checks`` scan order check (``--order``), which confirms chain 3 positions 34 and 35 in run eco-1. The script stops on an order with every ``core_clk`` chain relabelled, and on one that lists ``irq_status[1]`` away from ``irq_enable[0]``.
   * - ECO-4
     - Antenna repair runs with release 1.1's fillers in place and locked, so a violation at a distant gate has no free site for a diode, and the last round is not checked again.
     - minor
     - Fixed. The scratch routing session removes every filler before the antenna repair, with all other cells locked, and checks again after each round. The script stops on a violation left after three repairs, and checks antennas over the whole design once the wires are copied back, before the refill.
     - Sign-off ``antenna`` (passed in runs eco-1 to eco-5). In run eco-4 the scratch session's check found one net over the ratio, the repair added ``ANTENNA_2891`` on ``delay_lock`` and the check after it found none. Runs eco-3 and eco-5 needed no diode.
   * - ECO-5
     - The retry after DRT-1231 takes the wires off any net that the router names, which could be a clock net, and the clock nets held as special wires are not compared after the route.
     - minor
     - Fixed by the new routing. No retry is left, since a held net needs no pin access and DRT-1231 no longer occurs. Every net but the changed ones is held as special wires in the scratch session, and the routing session writes wires only for the nets that it routes, after comparing them shape by shape with the scratch route. A held net that blocks the route is released only if it is not a clock net, and the script stops otherwise. It stops as well if a clock net's wires cross a new cell, after a trial at commit fe74cde routed the code gate's branch again because the lock detection sat under its met1 wire.
     - Sign-off ``frozen`` ``clock_tree`` and the ``nets_rerouted`` figure (runs eco-3 to eco-5), ``make eco-checks`` clock trees (runs eco-4 and eco-5, 0.592 ns of skew at ss as in release 1.1). The comparison of the copied wires was seen to tell two different nets apart on run eco-3's databases. The stop on a clock net has not been seen to fire.

Capture start, resets and lock after release 1.2
------------------------------------------------

These cases were worked through release 1.2's RTL and flow, and each was reproduced in the bench or in the sign-off crossing check. Release 1.3 carries the fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13-1
     - Armed and waiting, with the cell bus streaming and a demodulator latency of four cells, ``fwd_rst_n`` is asserted and frame 0's ``ref_first`` is taken 1 us later. Its TxID marker reaches the port while the port is in reset, and the block opens at frame 1's marker, so record 1 pairs frame 0's exciter cells with frame 1's received cells (a MER near -3 dB) with no error bit. The same happens when ``ref_first`` comes 131 to 137 ns before the arming write's ``apb_pready`` and its marker 8 ns later, while the port's gate is still opening.
     - serious
     - The port's receive flag (gate open, write side out of reset) crosses into ``core_clk``, and a capture starts only while it is set. A capture whose port stops receiving is cancelled without an error bit.
     - ``test=reset_wait``, ``test=arm_race``, ``test=reset_fwd`` (sweep of ``ref_first`` after the reset's release)
   * - R13-2
     - After lock at -20 dB the TxID stops. Weak blocks keep both lock flags, so the code is subtracted at its old level in every later record, which reads about 19.9 dB for a 35 dB exciter, until the host arms again.
     - serious
     - A weak block clears both lock flags, so subtraction stops from the next capture. The lock interrupt is set again when the loops lock again.
     - ``test=txid_stop``, ``test=lock_irq``
   * - R13-3
     - ``fwd_rst_n`` falls within the setup and hold window of the ``core_clk`` edge at which the TxID marker reaches the head of the FIFO. The core-side reset synchronizer cleared the head and read pointer at once, so the sequencer and aligner could take a mixed next state, and an overflow pulse could fire as both toggle flops cleared. An acknowledged APB answer's error flag was cleared by a core reset while ``apb_clk`` took it.
     - serious
     - The fwd reset reaches the core only as the running flag through a two-flop synchronizer. The read side holds the head off from the cycle that it sees the flag fall, resets the write side through a reset synchronizer, and clears its pointer on the clock. The bridge's answer registers have no reset.
     - Sign-off ``crossings`` with the reset crossing listed only for the core reset state and the read side's running flag (``make crossings-place`` in CI), which fails on release 1.2's netlist; ``test=reset_answer``
   * - R13-4
     - The routed-database ECO stage repaired hold with a 0.05 ns margin on placement estimates, where the flow's margin is 0.10 ns and the stage had already read the extracted wires.
     - minor
     - The stage repairs on the extracted parasitics with ``HOLD_SLACK_MARGIN``.
     - Not exercised. In runs release-19 to release-21 the stage's sizing left no miss, so its repair did not run (record "Release 1.3").
