# Spinette-MER

Spinette-MER is a TxID-aware MER measurement engine for an ATSC 3.0 exciter monitor ASIC. It compares the cells that the feedback demodulator returns with the cells that the exciter sent, regenerates the site's TxID code at its measured level, phase and delay, removes it, and reports the error and reference power of each 2,048-cell block and of each 32-cell group. It is one flat sky130hd block, `spinette_mer`, clocked at 82.944 MHz, with ten SRAM macros.

![Routed layout of release 1.2](runs/layout_release-1.2.png)

The picture shows the routed block of release 1.2 without fillers, taps and the supply grid (`make picture FLOW_VARIANT=lock_irq`). The ten macros are grey, with the soft blockages over their channels in beige. The cell port (red) sits in its fence on the west edge. The logic is coloured by unit: the TxID regenerator in blue, the tracking loops in green, the MER accumulator in purple, the result stream in pink, the aligner in orange, the reference capture in brown and the register file, APB bridge and measurement control in cyan. Repair and scan buffers are grey, antenna diodes olive, and the clock buffers and the clock wires above the leaves black, with the `core_clk` trunk rising from the south-centre pins. At this scale it looks like release 1.1's picture, because the ECO adds eleven cells.

## Release 1.2

Release 1.2 is release 1.1 plus the lock interrupt (`IRQ_STATUS[2]` and `IRQ_ENABLE[2]`, Spinette-MER interface, section "Registers"), made as a functional ECO on release 1.1's routed database. The frozen design stays as it is: `rtl/`, `tb/` and `flow/` are release 1.1's, the RTL and bench changes are patches in `eco/lock_irq/`, and `eco/lock_irq/eco.tcl` adds two scan flops and nine gates to the routed database and routes only the nets that the change needs (Spinette-MER specification, section "Lock interrupt ECO"). Its sign-off configuration is `signoff/spinette_mer_lock_irq.toml`, a variant of `spinette_mer` bound by the same locked limits, with a `[frozen]` table and its own goals.

Release 1.2 rests on these runs (record "Release 1.2" in `runs/`):

- Run release-17, `make signoff` from a clean checkout of commit 98c4e54 with an empty `build/`, built release 1.1's database again and printed `SIGNOFF PASS spinette_mer: 30 passed`, with every figure within the recorded ones. That commit's RTL, bench, constraints and flow equal the release commit's. The make stopped during the idle-power check, and the idle-power and utilization checks and the hand-off views were run again with the same targets on the same build and passed.
- Run eco-5, `make signoff-eco` at commit c3e9d80 on that base, made the ECO and ended with `SIGNOFF OPEN spinette_mer-lock_irq: 30 passed; open: record`, because the ECO had no recorded figures yet. Every own check passed, and so did the ECO's hand-off views and their read-back.
- `signoff run --record` on the same build wrote the ECO's figures to `runs/signoff.csv`, and commit 862cada adds them and empties `signoff/pending`. From a checkout of 862cada beside the locked limits, `signoff run signoff/spinette_mer_lock_irq.toml --release` on the same build printed

```
SIGNOFF PASS spinette_mer-lock_irq: 31 passed; not applicable: rebuilt, levels, faults
```

Run release-18 then repeated the whole of it as one command: `make signoff` from a clean checkout with an empty `build/`, made at commit c3e9d80 and brought to 862cada before its ECO part began (that step adds only the recorded figures and empties `signoff/pending`). It printed

```
SIGNOFF PASS spinette_mer: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF PASS spinette_mer-lock_irq: 31 passed; not applicable: rebuilt, levels, faults
```

Every own check, hand-off view and read-back of both parts passed, and the make ended with `signoff: base and ECO parts PASS` after 2 h 44 min. Its base DEF equals release 1.1's byte for byte, and its ECO DEF equals run eco-5's. Release 1.2 is therefore **signed off**, with 862cada as its release commit.

The ECO adds 11 cells and moves none, and routes 35 nets again: the 28 whose pins change, 4 whose wires crossed a new cell and 3 that blocked the route. Every other wire of release 1.1 stays as it was, because the route runs in a scratch session that holds all other nets as fixed special wires. Its timing, clock tree, IR drop and slew equal release 1.1's, and the `res_ready` input needs 0.25 ns more setup time in the Liberty model, because its path to the interrupt level passes the new gate.

## Release 1.1

Release 1.1 is commit 70a12f0, **signed off** by run release-16: `make signoff` from a clean checkout of that commit with an empty `build/`, on eight threads, went from synthesis to a routed GDS with the routed-database ECO and then through `signoff run` in both modes, the own checks and the hand-off views. It ended with `SIGNOFF PASS spinette_mer: 29 passed`, and `signoff run --release` on the same build, from a checkout beside the locked limits, ended with `SIGNOFF PASS spinette_mer: 30 passed` (record "Release 1.1" in `runs/`, which also gives the picture of that release).

## Targets and results

Release 1.2's figures come from run eco-5, the sign-off of the ECO (`make signoff-eco`) and its own checks. Release 1.1's come from run release-16 and are kept in its record.

| Target | Limit | Release 1.2 (run eco-5) | Release 1.1 (run release-16) | Source |
|---|---|---|---|---|
| Throughput | 1 cell per `core_clk` cycle | 1.0 | 1.0 | `signoff` bench, `test=workload` |
| Lock time | 2 TxID frames, -20 to -45 dB | 2 frames | 2 frames | `signoff` goals, lock runs, model lock check |
| Setup at ss with OCV | slack >= 0 | +0.203 ns; shift +5.412 ns | +0.203 ns; shift +5.412 ns | `signoff` slack |
| Hold at ss and ff | slack >= 0 | +0.449 ns at ss, +0.089 ns at ff | +0.449 ns at ss, +0.089 ns at ff | `signoff` slack |
| Cell port window, both corners | every lane inside | all nine inside: worst setup 0.606 ns and hold 1.464 ns at ss, 1.272 and 1.706 ns at ff | the same | `verify/port_lanes.py` |
| Cell port spread | 0.4 ns | 0.147 ns at ss, 0.049 ns at ff | the same | `verify/port_lanes.py` |
| `fwd_clk` insertion to capture flops | 3.0 ns | 2.227 ns at ss, 0.844 ns at ff | the same | `verify/clock_tree.py` |
| `core_clk` skew | 0.6 ns | 0.592 ns at ss, 0.220 ns at ff | the same | `verify/clock_tree.py` |
| `core_clk` insertion | 3.5 ns | 3.361 ns at ss, 1.244 ns at ff | the same | `verify/clock_tree.py` |
| Port registers and clock slew | 3% of period, 150 ps | port-register skew 0.248 ns; clock slew 135.1 ps at tt | the same | `signoff` clocks |
| Idle power against full load | 15% | 8.16% (3.85 against 47.21 mW at tt, standard cells) | 8.14% (3.84 against 47.19 mW) | `verify/idle_power.py` |
| Latency FIFO to group accumulators | 14 cycles | 8 cycles | 8 cycles | `verify/latency.sh` |
| Static IR drop | 3% per rail | 0.213% on VDD, 0.215% on VSS, fed at the 346 met5 strap ends on the west and east edges | the same | `signoff` ir |
| Power at tt, workload | | 83.49 mW | 83.48 mW | `signoff` power |
| Slew and capacitance | Liberty and 0.75 ns | within: worst slew at ss 0.738 ns, no pin over its capacitance limit | the same | `signoff` electrical |
| DRC | clean | clean (decks and router) | clean | `signoff` drc, routing |
| LVS | clean | clean | clean | `signoff` lvs |
| Antennas | clean | clean, 2,890 diodes | clean, 2,890 diodes | `signoff` antenna |
| ECO bounds | at most 12 cells added, none moved, at most 40 nets routed again | 11 added, 0 moved, 35 nets | | `signoff` frozen, goals |
| Placed cells | about 37,000 synthesized | 47,899 placed (release 1.1's 47,888 and the ECO's 11); the patched RTL synthesizes to 36,510 | 36,566 synthesized, 47,888 placed | `signoff` size, frozen |
| Utilization | 45% starting (44% to 46%) | 44.92% at the floorplan, 46.36% routed, with taps | 44.92%, 45.94% placed, 46.36% routed | `verify/utilization.py` |
| Outline | about 1.3:1 | die 3,089.36 x 2,382.72 um (7,361,080 um2, goal at most 7,426,700), core 3,069.12 x 2,360.96 um | the same | floorplan, `signoff` goals |
| Scan | chains shift through | 6 chains (1,653, 1,654, 1,653, 1,656, 592, 102) shift correctly, and every flop is in the written order | 6 chains (1,653, 1,654, 1,653, 1,654, 592, 102) | `verify/scan_shift.sh` |
| Four-state simulation | no unknown control output | none | none | `verify/four_state.sh` |

Bold figures miss their limit. Paths that touch an SRAM rest on its typical-only timing view and are estimates.

## What is closed and open

Closed: release 1.1 (SIGNOFF PASS from `make signoff` and from `signoff run --release`, run release-16; earlier sign-offs runs release-14 and release-15), specification (`doc/spec.rst`), interface (`doc/interface.rst`), review table (`doc/design_review.rst`), integration guide (`doc/integration.rst`), bit-exact reference model and its cases, full RTL at `NUM_SUBBANDS` = 2, the self-checking testbench (twelve runs, 99.85% of lines and 99.71% of branches), the mutant bars (28 of 30 caught, survivors argued in `runs/mutants.rst`), gate-level simulation, equivalence and the register comparison, crossings, constraints for `func` and `shift`, hold at every corner, setup at every corner in both modes, IR drop with the supply fed at the strap ends and the supply grid, LVS, DRC, routing, antennas, slew and capacitance, the sign-off clock checks, the planned `core_clk` tree within its skew and insertion targets on routed wires, the cell-port window, and the flow from synthesis to GDS with the cell port and its FIFO read multiplexers fenced at its pins, one delay cell per cell-port lane, six stitched scan chains, antenna repair, a two-pass routed-database ECO and filler cells.

Closed for release 1.2: the lock interrupt patches and their bench (every test passes on the patched copy, and `test=lock_irq` fails on release 1.1's RTL), the ECO script and its review rows ECO-1 to ECO-5, the ECO's sign-off configuration with its recorded figures, every own check and the hand-off views of the ECO database with their read-back.

Open: `signoff/pending` is empty. No `make signoff` has started from a checkout of 862cada itself: run release-18 started at c3e9d80, whose ECO part differs from 862cada only in the recorded figures and the pending row, and was moved to 862cada before that part.

Weaknesses that stay:

- The `core_clk` skew at ss is 0.592 ns against 0.6 ns. The tree is balanced on the global routes, and nothing balances it again on the routed wires, where the read registers of the first reference bank came out earliest, at 2.769 ns. The latest sink is at 3.361 ns.
- Hold at ff is +0.089 ns, inside the flow's 0.10 ns repair margin but above the limit.
- The tree's balance on the global routes runs after the last timing repair before routing, and it left -0.10 ns at global routing. The routed wires gave +0.198 ns before the ECO, so the ECO's setup step had nothing to do.
- The hand-off Liberty model is written without the 5% derate, so it is optimistic by up to 0.351 ns against flat timing at ss (setup of `res_ready`, read-back of run release-16).
- 2,890 antenna diodes remain, most of them on the reference and code bank nets that run 0.5 to 1.5 mm to the outer macros of the north and south rows. Neither a repeater nor a jumper on those nets was tried.
- The `rtl` check rests 333 of its 22,926 compare points on 20,000 random cycles rather than on proof.
- Paths that touch an SRAM rest on its typical-only timing view, and power and IR drop on its Liberty power plus 5 mW.
- The GDS has no metal fill, and density is not checked.
- The ECO's route releases a held net that blocks it for at most three rounds, and run eco-5 needed all three, one net each. A fourth would stop the script.
- The ECO routes again every net whose li1 or met1 wires cross a new cell's outline, whether or not it would short to a pin. Four of run eco-5's 35 nets came in that way.
- The top-level `lock_irq` test cannot aim a write at the exact cycle of the lock event, so a clear that wins over the event is caught only by the register file's module bench.
- The base's own scan check compares chain lengths only. The order check runs on the ECO alone.

Release 1.0 (commit e33c215, run release-6) went out as SIGNOFF OPEN. Its record is "Release 1.0" in `runs/`.

## Build and test

```
bash .ci/run          # CI: bench, coverage and mutants, model self-test, flow through placement, early sign-off, floorplan check
make signoff          # signoff-base, then signoff-eco, and fails if either part fails
make signoff-base     # every stage from a clean build to GDS, supply feed points, signoff run in both modes, own checks, hand-off views
make signoff-eco      # the lock interrupt ECO on a built base: its variant from clean, bench, ECO, signoff run, own checks, hand-off views
make picture          # layout picture of the routed database
make views-handoff    # netlists, LEF, SPEF and Liberty per corner, SDCs, GDS and pin order of the routed database
make views-readback   # reads every view back and compares the Liberty model with flat timing
make port-report      # per-lane cell-port report
```

The base part takes one and a half to two hours on eight threads (1 h 25 min from synthesis to the sign-off verdict in run release-17, 2 h 0 min for the whole of run release-16), and the ECO part about 1 h 20 min (run eco-5, the ECO itself on four threads). The ECO part writes its results to the variant `lock_irq`, its sign-off to `build/signoff/lock_irq` and its own checks to `build/verify/lock_irq`. For the ECO's views, add `FLOW_VARIANT=lock_irq` to `make views-handoff` and `make views-readback`, which then use `build/flow/handoff-lock_irq` and `build/verify/lock_irq/views_readback`.

## Tools

The project needs OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator 5, Icarus Verilog, Python 3 with NumPy, KLayout, the sky130A PDK with its SRAM macros, and the installed `signoff` command, which is the project's sign-off. Only a `signoff` verdict of SIGNOFF PASS counts as signed off.
