# Spinette-MER

Spinette-MER is a TxID-aware MER measurement engine for an ATSC 3.0 exciter monitor ASIC. It compares the cells that the feedback demodulator returns with the cells that the exciter sent, regenerates the site's TxID code at its measured level, phase and delay, removes it, and reports the error and reference power of each 2,048-cell block and of each 32-cell group. It is one flat sky130hd block, `spinette_mer`, clocked at 82.944 MHz, with ten SRAM macros.

![Routed layout of release 1.3](runs/layout_release-1.3.png)

The picture shows the routed block of release 1.3 without fillers, taps and the supply grid (`make picture`). The ten macros are grey, with the soft blockages over their channels in beige. The cell port (red) sits in its fence on the west edge. The logic is coloured by unit: the TxID regenerator in blue, the tracking loops in green, the MER accumulator in purple, the result stream in pink, the aligner in orange, the reference capture in brown and the register file, APB bridge and measurement control in cyan. Repair and scan buffers are grey, antenna diodes olive, and the clock buffers and the clock wires above the leaves black, with the `core_clk` trunk rising from the south-centre pins.

## Release 1.3

Release 1.3 mends four faults of release 1.2 and is laid out again from its RTL, which now holds the lock interrupt (`IRQ_STATUS[2]`, `IRQ_ENABLE[2]`):

- A capture starts only while the cell port receives, so a block can no longer pair one frame's exciter cells with the next frame's received cells after a `fwd_rst_n` assertion or an arming.
- A weak block clears both lock flags, so a TxID that stops is no longer subtracted until the next arming.
- A `fwd_rst_n` assertion reaches `core_clk` registers only through a synchronizer, and the APB bridge keeps an acknowledged answer through a core reset.
- The routed-database ECO stage repairs on the extracted wires with the flow's hold margin.

Each of the first three has a test that fails on release 1.2's RTL and passes on release 1.3's. The fourth has none, and the runs did not exercise it, because no path missed when the stage ran (review rows R13-1 to R13-4, record "Release 1.3"). The first layout of release 1.3 (run release-19) missed the cell port's lane spread, so each lane now has one buffer beside its pin. The second (run release-20) missed the `core_clk` skew at ss by 0.043 ns, because one leaf came out of detailed routing early, so the routed-database ECO now pads every `core_clk` leaf that arrives more than 0.55 ns ahead of the latest sink.

Release 1.3 is signed off by run release-21, `make signoff` from a clean checkout of commit 7255fd4 with an empty `build/` on eight threads. Its sign-off printed

```
SIGNOFF PASS spinette_mer: 30 passed; not applicable: frozen, rebuilt, levels, faults
```

with the record within the bars of the figures in `runs/signoff.csv`, and every own check, hand-off view and read-back passed. `signoff run --release` on the same build at commit f48829b, which empties `signoff/pending`, from a checkout beside the locked limits, printed the same line. Both runs include `test=lock_irq` in the sign-off's extra bench. `test=level_step`, which holds the level lock window to half of the old level, joined the extra bench after these runs. No `make signoff` or `--release` run has included it yet, while the bench, coverage and mutant checks of `.ci/run` at commit c6218f0 have.

Release 1.2 made the lock interrupt as an ECO on release 1.1's routed database. Its scripts, patches and sign-off configuration stay in `eco/lock_irq/`, outside the build and CI, and run from a checkout of commit 862cada, release 1.2's release commit (`make signoff`, whose ECO part is `make signoff-eco`). Release 1.2 was signed off by runs eco-5 and release-18, and release 1.1 by run release-16 (records "Release 1.2" and "Release 1.1" in `runs/`).

## Targets and results

The figures of release 1.3 come from run release-21 at commit 7255fd4. Release 1.2's come from run eco-5 and are kept in its record.

| Target | Limit | Release 1.3 (run release-21) | Release 1.2 (run eco-5) | Source |
|---|---|---|---|---|
| Throughput | 1 cell per `core_clk` cycle | 1.0 | 1.0 | `signoff` bench, `test=workload` |
| Lock time | 2 TxID frames, -20 to -45 dB | 2 frames | 2 frames | `signoff` goals, lock runs, model lock check |
| Setup at ss with OCV | slack >= 0 | +0.005 ns; shift +4.888 ns | +0.203 ns; shift +5.412 ns | `signoff` slack |
| Hold at ss and ff | slack >= 0 | +0.390 ns at ss, +0.068 ns at ff | +0.449 ns at ss, +0.089 ns at ff | `signoff` slack |
| Cell port window, both corners | every lane inside | all nine inside: worst setup 1.082 ns and hold 0.958 ns at ss, 1.453 and 1.525 ns at ff | worst setup 0.606 ns and hold 1.464 ns at ss, 1.272 and 1.706 ns at ff | `verify/port_lanes.py` |
| Cell port spread | 0.4 ns | 0.115 ns at ss, 0.042 ns at ff | 0.147 ns at ss, 0.049 ns at ff | `verify/port_lanes.py` |
| `fwd_clk` insertion to capture flops | 3.0 ns | 2.228 ns at ss, 0.845 ns at ff | 2.227 ns at ss, 0.844 ns at ff | `verify/port_lanes.py`, `verify/clock_tree.py` |
| `core_clk` skew | 0.6 ns | 0.522 ns at ss, 0.185 ns at ff | 0.592 ns at ss, 0.220 ns at ff | `verify/clock_tree.py` |
| `core_clk` insertion | 3.5 ns | 3.420 ns at ss, 1.253 ns at ff | 3.361 ns at ss, 1.244 ns at ff | `verify/clock_tree.py` |
| Port registers and clock slew | 3% of period, 150 ps | port-register skew 0.196 ns; clock slew 135.2 ps at tt | port-register skew 0.248 ns; clock slew 135.1 ps at tt | `signoff` clocks |
| Idle power against full load | 15% | 7.71% (3.54 against 46.00 mW at tt, standard cells) | 8.16% (3.85 against 47.21 mW) | `verify/idle_power.py` |
| Latency FIFO to group accumulators | 14 cycles | 8 cycles | 8 cycles | `verify/latency.sh` |
| Static IR drop | 3% per rail | 0.212% on VDD, 0.215% on VSS, fed at the 346 met5 strap ends on the west and east edges | 0.213% on VDD, 0.215% on VSS | `signoff` ir |
| Power at tt, workload | | 83.01 mW | 83.49 mW | `signoff` power |
| Slew and capacitance | Liberty and 0.75 ns | within: worst slew at ss 0.737 ns, no pin over its capacitance limit | within, worst slew at ss 0.738 ns | `signoff` electrical |
| DRC | clean | clean (decks and router) | clean | `signoff` drc, routing |
| LVS | clean | clean | clean | `signoff` lvs |
| Antennas | clean | clean, 3,190 diodes | clean, 2,890 diodes | `signoff` antenna |
| Placed cells | about 37,000 placed | **48,324 placed** (36,642 synthesized) | **47,899 placed** (36,510 synthesized) | `signoff` size, placement |
| Utilization | 45% starting (44% to 46%) | 44.91% at the floorplan, 45.92% placed, 46.33% routed, with taps | 44.92% at the floorplan, 46.36% routed | `verify/utilization.py` |
| Outline | about 1.3:1 | die 3,088.90 x 2,382.72 um (7,359,984 um2, goal at most 7,426,700), core 3,068.66 x 2,360.96 um | die 3,089.36 x 2,382.72 um | floorplan, `signoff` goals |
| Scan | chains shift through | 6 chains (1,654 four times, 592, 102) shift correctly | 6 chains shift correctly | `verify/scan_shift.sh` |
| Four-state simulation | no unknown control output | none | none | `verify/four_state.sh` |

Bold figures miss their limit. Paths that touch an SRAM rest on its typical-only timing view and are estimates. The placed count misses the requirements' figure because of the physical steps that the specification's section "Size" counts.

## What is closed and open

Closed: the specification (`doc/spec.rst`), interface (`doc/interface.rst`), review table (`doc/design_review.rst`, rows R13-1 to R13-4 for release 1.3), integration guide (`doc/integration.rst`), bit-exact reference model and its cases, full RTL at `NUM_SUBBANDS` = 2 with the lock interrupt, the self-checking testbench (twelve runs and an extra bench of six, 99.85% of lines and 99.71% of branches), the mutant bars (27 of 30 and 17 of 20 caught, survivors argued in `runs/mutants.rst`, with the level lock window test that a change outside the draw needed), with bench, coverage and mutant figures from `.ci/run` at commit c6218f0, gate-level simulation, equivalence and the register comparison, crossings (also in CI on the placed database), constraints for `func` and `shift`, setup and hold at every corner in both modes, IR drop, LVS, DRC, routing, antennas, slew and capacitance, the sign-off clock checks, the `core_clk` skew and insertion, the cell-port window and spread, idle power, latency, scan shift, four-state simulation, the hand-off views and their read-back, and the flow from synthesis to GDS.

Open: nothing is pending in `signoff/pending`. The placed count misses the requirements' figure of about 37,000 by 31%, for the reasons that the specification's section "Size" gives. Releases 1.2 and 1.1 stay signed off.

Weaknesses that stay:

- Setup at ss holds by 0.005 ns, on the enable of the regenerator's pipeline clock gate from the result stream's `table_half`, and hold at ff by 0.068 ns, on the `ref_data[7]` input, inside the flow's 0.10 ns repair margin. The routed-database ECO stage left both as they were, because it repairs only where a path misses, and its repair on the extracted wires with the flow's margin has not been seen to act (record "Release 1.3").
- The `core_clk` skew at ss is 0.522 ns after five leaf pads in the routed-database ECO. The step has acted on one layout only, and a leaf whose own sinks spread over more than 0.55 ns cannot be brought within the goal by a pad.
- The hand-off Liberty model is written without the 5% derate, so it is optimistic by up to 0.38 ns against flat timing at ss.
- 3,190 antenna diodes remain, most of them on the reference and code bank nets to the outer macros of the north and south rows.
- The `rtl` check rests 333 of its compare points on random cycles rather than on proof.
- Paths that touch an SRAM rest on its typical-only timing view, and power and IR drop on its Liberty power plus 5 mW.
- The GDS has no metal fill, and density is not checked.
- A `ref_first` up to 30 ns after the arming write's `apb_pready` can be missed when the cell port's synchronizers take their extra cycles (Spinette-MER interface, "Requests that meet").
- The bench's six extra runs (`lock_irq`, `reset_wait`, `arm_race`, `txid_stop`, `level_step`, `reset_answer`) count for coverage and mutants but not in the sign-off's `bench` check, whose twelve runs are full. All runs together took about 55 s in run release-21 against the 40 s that the sign-off aims at, and `level_step` alone takes about 1 s in `tb/run.sh`.
- The `reset_fwd` sweep and `arm_race` sample each delay at one clock phase, so they do not reach the worst-case bounds that the interface states.
- The base's own scan check compares chain lengths and shift data only, not the written order.

## Build and test

```
bash .ci/run          # CI: bench, coverage and mutants, model self-test, flow through placement, early sign-off, crossings, floorplan check
make signoff          # every stage from a clean build to GDS, supply feed points, signoff run in both modes, own checks, hand-off views and read-back
make picture          # layout picture of the routed database
make views-handoff    # netlists, LEF, SPEF and Liberty per corner, SDCs, GDS and pin order of the routed database
make views-readback   # reads every view back and compares the Liberty model with flat timing
make port-report      # per-lane cell-port report
make crossings-place  # sign-off crossing check on the placed database
```

`make signoff` took 1 h 55 min in run release-21 on eight threads: 1 h 6 min from synthesis to GDS, and 49 min for the sign-off run, own checks, views and read-back. The lock interrupt ECO of release 1.2 (`eco/lock_irq/`) is not part of these targets. It runs from a checkout of commit 862cada, where `make signoff` holds it as its ECO part.

## Tools

The project needs OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator 5, Icarus Verilog, Python 3 with NumPy, KLayout, the sky130A PDK with its SRAM macros, and the installed `signoff` command, which is the project's sign-off. Only a `signoff` verdict of SIGNOFF PASS counts as signed off, and the block's own checks of the targets that the command does not measure must pass too.
