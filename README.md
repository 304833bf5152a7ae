# Spinette-MER

Spinette-MER is a TxID-aware MER measurement engine for an ATSC 3.0 exciter monitor ASIC. It compares the cells that the feedback demodulator returns with the cells that the exciter sent, regenerates the site's TxID code at its measured level, phase and delay, removes it, and reports the error and reference power of each 2,048-cell block and of each 32-cell group. It is one flat sky130hd block, `spinette_mer`, clocked at 82.944 MHz, with ten SRAM macros.

![Routed layout of release 1.1](runs/layout_release-1.1.png)

The picture shows the routed block of release 1.1 without fillers, taps and the supply grid (`make picture`). The ten macros are grey, with the soft blockages over their channels in beige. The cell port (red) sits in its fence on the west edge. The logic is coloured by unit: the TxID regenerator in blue, the tracking loops in green, the MER accumulator in purple, the result stream in pink, the aligner in orange, the reference capture in brown and the register file, APB bridge and measurement control in cyan. Repair and scan buffers are grey, antenna diodes olive, and the clock buffers and the clock wires above the leaves black, with the `core_clk` trunk rising from the south-centre pins.

## Release 1.1

Release 1.1 is commit 70a12f0, **signed off** by run release-16: `make signoff` from a clean checkout of that commit with an empty `build/`, on eight threads, went from synthesis to a routed GDS with the routed-database ECO and then through `signoff run` in both modes, the own checks and the hand-off views. It ended with

```
SIGNOFF PASS spinette_mer: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
```

The lock check had nothing to compare there, because that checkout had no copy of the locked limits to compare with. `signoff run signoff/spinette_mer.toml --release` on the same build, from a second checkout of the same commit that has that copy, applied the release bars and ended with

```
SIGNOFF PASS spinette_mer: 30 passed; not applicable: frozen, rebuilt, levels, faults
```

Every own check passed, and `make views-readback` read every hand-off view back (record "Release 1.1" in `runs/`). Against release 1.0 (run release-6, not signed off), release 1.1 closes the `core_clk` targets, the DRC, antenna, slew and clock-slew misses, and feeds the IR-drop check at the strap ends that the chip's grid reaches. Later commits add the work toward release 1.2 below, the documents and the run records. They move the block's modes, macros, crossings and scan settings into `signoff/spinette_mer.common.toml`, which both configurations include, and give some own-check scripts options whose defaults keep their behaviour. They change no RTL, bench, constraint or flow step of release 1.1.

## Targets and results

| Target | Limit | Measured (run release-16) | Source |
|---|---|---|---|
| Throughput | 1 cell per `core_clk` cycle | 1.0 | `signoff` bench, `test=workload` |
| Lock time | 2 TxID frames, -20 to -45 dB | 2 frames | `signoff` goals, lock runs, model lock check |
| Setup at ss with OCV | slack >= 0 | +0.203 ns; shift +5.35 ns | `signoff` slack |
| Hold at ss and ff | slack >= 0 | +0.405 ns at ss, +0.089 ns at ff | `signoff` slack |
| Cell port window, both corners | every lane inside | all nine inside at both corners: worst setup 0.606 ns and hold 1.464 ns at ss, 1.272 and 1.706 ns at ff | `verify/port_lanes.py` |
| Cell port spread | 0.4 ns | 0.147 ns at ss, 0.049 ns at ff | `verify/port_lanes.py` |
| `fwd_clk` insertion to capture flops | 3.0 ns | 2.227 ns at ss, 0.844 ns at ff | `verify/clock_tree.py` |
| `core_clk` skew | 0.6 ns | 0.592 ns at ss, 0.220 ns at ff | `verify/clock_tree.py` |
| `core_clk` insertion | 3.5 ns | 3.361 ns at ss, 1.244 ns at ff | `verify/clock_tree.py` |
| Port registers and clock slew | 3% of period, 150 ps | port-register skew 0.248 ns; clock slew 135.1 ps at tt | `signoff` clocks |
| Idle power against full load | 15% | 8.14% (3.84 against 47.19 mW at tt, standard cells) | `verify/idle_power.py` |
| Latency FIFO to group accumulators | 14 cycles | 8 cycles | `verify/latency.sh` |
| Static IR drop | 3% per rail | 0.213% on VDD, 0.215% on VSS, fed at the 346 met5 strap ends on the west and east edges | `signoff` ir |
| Power at tt, workload | | 83.48 mW | `signoff` power |
| Slew and capacitance | Liberty and 0.75 ns | within: no pin over 0.75 ns or its capacitance limit | `signoff` electrical |
| DRC | clean | clean (decks and router) | `signoff` drc, routing |
| LVS | clean | clean | `signoff` lvs |
| Antennas | clean | clean | `signoff` antenna |
| Placed cells | about 37,000 synthesized | 36,566 synthesized, 47,888 placed (breakdown in the specification, section "Size") | `signoff` size |
| Utilization | 45% starting (44% to 46%) | 44.92% at the floorplan, 45.94% placed, 46.36% routed, with taps | `verify/utilization.py` |
| Outline | about 1.3:1 | die 3,089.36 x 2,382.72 um (7,361,080 um2, goal at most 7,426,700), core 3,069.12 x 2,360.96 um | floorplan, `signoff` goals |
| Scan | chains shift through | 6 chains (1,653, 1,654, 1,653, 1,654, 592, 102) shift correctly | `verify/scan_shift.sh` |
| Four-state simulation | no unknown control output | none | `verify/four_state.sh` |

Bold figures miss their limit. Paths that touch an SRAM rest on its typical-only timing view and are estimates.

## What is closed and open

Closed: release 1.1 (SIGNOFF PASS from `make signoff` and from `signoff run --release`, run release-16; earlier sign-offs runs release-14 and release-15), specification (`doc/spec.rst`), interface (`doc/interface.rst`), review table (`doc/design_review.rst`), integration guide (`doc/integration.rst`), bit-exact reference model and its cases, full RTL at `NUM_SUBBANDS` = 2, the self-checking testbench (twelve runs, 99.85% of lines and 99.71% of branches), the mutant bars (28 of 30 caught, survivors argued in `runs/mutants.rst`), gate-level simulation, equivalence and the register comparison, crossings, constraints for `func` and `shift`, hold at every corner, setup at every corner in both modes, IR drop with the supply fed at the strap ends and the supply grid, LVS, DRC, routing, antennas, slew and capacitance, the sign-off clock checks, the planned `core_clk` tree within its skew and insertion targets on routed wires, the cell-port window, and the flow from synthesis to GDS with the cell port and its FIFO read multiplexers fenced at its pins, one delay cell per cell-port lane, six stitched scan chains, antenna repair, a two-pass routed-database ECO and filler cells.

Open: nothing of release 1.1 is in `signoff/pending`. Its two rows belong to the configuration of release 1.2 below.

Weaknesses that stay:

- The `core_clk` skew at ss is 0.592 ns against 0.6 ns. The tree is balanced on the global routes, and nothing balances it again on the routed wires, where the read registers of the first reference bank came out earliest, at 2.769 ns. The latest sink is at 3.361 ns.
- Hold at ff is +0.089 ns, inside the flow's 0.10 ns repair margin but above the limit.
- The tree's balance on the global routes runs after the last timing repair before routing, and it left -0.10 ns at global routing. The routed wires gave +0.198 ns before the ECO, so the ECO's setup step had nothing to do.
- The hand-off Liberty model is written without the 5% derate, so it is optimistic by up to 0.351 ns against flat timing at ss (setup of `res_ready`, read-back of run release-16).
- 2,890 antenna diodes remain, most of them on the reference and code bank nets that run 0.5 to 1.5 mm to the outer macros of the north and south rows. Neither a repeater nor a jumper on those nets was tried.
- The `rtl` check rests 333 of its 22,926 compare points on 20,000 random cycles rather than on proof.
- Paths that touch an SRAM rest on its typical-only timing view, and power and IR drop on its Liberty power plus 5 mW.
- The GDS has no metal fill, and density is not checked.

Release 1.0 (commit e33c215, run release-6) went out as SIGNOFF OPEN. Its record is "Release 1.0" in `runs/`.

## Release 1.2, in progress

Release 1.2 adds a lock interrupt (`IRQ_STATUS[2]`, `IRQ_ENABLE[2]`, Spinette-MER interface, section "Registers") as a functional ECO on release 1.1's routed database, and it is **not signed off**. The frozen design stays as it is, so `make signoff` still builds release 1.1 first and then makes the ECO on that routed database. The RTL and bench changes are patches in `eco/lock_irq/`, and `make eco-copy`, `eco-synth`, `eco-bench`, `eco-lock-irq` and `eco-checks` apply them to a copy, synthesize it, run every bench test on it, make the ECO on the routed database and run the own checks on the result. Its sign-off configuration is `signoff/spinette_mer_lock_irq.toml`. On the second ECO database (run eco-2, record "Lock interrupt ECO") every bench test and own check passed, and `signoff run` of that configuration passed 29 checks, the lock, the freeze, equivalence, timing, DRC and LVS among them. It failed two:

- `goals`: 54 nets routed again, against the goal of at most 40 set from the design's 27 changed nets.
- `record`: no recorded figures for the ECO yet.

The ECO leaves 5 ps of `core_clk` skew margin at ss (0.595 ns against 0.6 ns) and 3 ps of slew margin (0.747 ns against 0.75 ns). No `make signoff` with the ECO has been run from a clean checkout yet, and `signoff run --release` has not been run on the ECO.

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

The base part takes about two hours on eight threads (2 h 0 min in run release-16, 1 h 40 min in run release-14, when `make signoff` ran the base alone). The ECO part writes its results to the variant `lock_irq`, its sign-off to `build/signoff/lock_irq` and its own checks to `build/verify/lock_irq`. For the ECO's views, add `FLOW_VARIANT=lock_irq` to `make views-handoff` and `make views-readback`, which then use `build/flow/handoff-lock_irq` and `build/verify/lock_irq/views_readback`.

## Tools

The project needs OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator 5, Icarus Verilog, Python 3 with NumPy, KLayout, the sky130A PDK with its SRAM macros, and the installed `signoff` command, which is the project's sign-off. Only a `signoff` verdict of SIGNOFF PASS counts as signed off.
