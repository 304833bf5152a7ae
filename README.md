# Spinette-MER

Spinette-MER is a TxID-aware MER measurement engine for an ATSC 3.0 exciter monitor ASIC. It compares the cells that the feedback demodulator returns with the cells that the exciter sent, regenerates the site's TxID code at its measured level, phase and delay, removes it, and reports the error and reference power of each 2,048-cell block and of each 32-cell group. It is one flat sky130hd block, `spinette_mer`, clocked at 82.944 MHz, with ten SRAM macros.

![Routed layout of run release-6](runs/route_release6.png)

Release 1.0 is **not signed off**. Its figures come from run release-6, `make signoff` from a clean checkout of commit 988d4d0: synthesis to a routed GDS with the routed-database ECO, `signoff run` in both modes, the own checks and the hand-off views. The verdict of that run was SIGNOFF FAIL, and with the open-items list of the release commit it is SIGNOFF OPEN. Under the release bars (`signoff run --release`) it is SIGNOFF FAIL, because five rows are open (record "Release 1.0" in `runs/`). Later commits change only documents and records. Setup, hold, IR drop, the supply grid, LVS, the cell-port window and the port registers' clock now meet their limits. Metal-3 minimum area (DRC), two antenna nets, 20 slew pins and the clock slew of one tree leaf are open, and so are the `core_clk` targets listed below.

## Targets and results

| Target | Limit | Measured (run release-6) | Source |
|---|---|---|---|
| Throughput | 1 cell per `core_clk` cycle | 1.0 | `signoff` bench, `test=workload` |
| Lock time | 2 TxID frames, -20 to -45 dB | 2 frames | `signoff` goals, lock runs, model lock check |
| Setup at ss with OCV | slack >= 0 | +0.038 ns; shift +4.89 ns | `signoff` slack |
| Hold at ss and ff | slack >= 0 | +0.623 ns at ss, +0.125 ns at ff | `signoff` slack |
| Cell port window, both corners | every lane inside | all nine inside at both corners: worst setup 0.379 ns and hold 1.600 ns at ss, 1.166 and 1.752 ns at ff | `verify/port_lanes.py` |
| Cell port spread | 0.4 ns | 0.271 ns at ss, 0.102 ns at ff | `verify/port_lanes.py` |
| `fwd_clk` insertion to capture flops | 3.0 ns | 2.245 ns at ss, 0.850 ns at ff | `verify/clock_tree.py` |
| `core_clk` skew | 0.6 ns | **1.016 ns** at ss, 0.388 ns at ff (0.450 ns at ss on the tree database) | `verify/clock_tree.py` |
| `core_clk` insertion | 3.5 ns | **3.706 ns** at ss, 1.363 ns at ff (3.465 ns at ss on the tree database) | `verify/clock_tree.py` |
| Port registers and clock slew | 3% of period, 150 ps | port registers pass; **232 ps** at tt on 3 pins of one leaf | `signoff` clocks |
| Idle power against full load | 15% | 7.07% (3.16 against 44.64 mW at tt, standard cells) | `verify/idle_power.py` |
| Latency FIFO to group accumulators | 14 cycles | 8 cycles | `verify/latency.sh` |
| Static IR drop | 3% per rail | 0.031% on VDD, 0.035% on VSS | `signoff` ir |
| Power at tt, workload | | 82.13 mW | `signoff` power |
| Slew and capacitance | Liberty and 0.75 ns | **20 pins** over 0.75 ns at ss, worst 1.008 ns; capacitance within | `signoff` electrical |
| DRC | clean | **1,102** metal-3 minimum-area and 2 metal-1 width faults | `signoff` drc, routing |
| LVS | clean | clean | `signoff` lvs |
| Antennas | clean | **2 nets** | `signoff` antenna |
| Placed cells | about 37,000 synthesized | 36,566 synthesized, 54,401 routed (breakdown in the specification, section "Size") | `signoff` size |
| Utilization | 45% starting (44% to 46%) | 44.92% at the floorplan, 46.63% placed, 47.34% routed, with taps | `verify/utilization.py` |
| Outline | about 1.3:1 | die 3,089.36 x 2,382.72 um (7,360,683 um2, goal at most 7,426,700), core 3,069.12 x 2,360.96 um | floorplan, `signoff` goals |
| Scan | chains shift through | 6 chains (1,653, 1,654, 1,653, 1,654, 592, 102) shift correctly | `verify/scan_shift.sh` |
| Four-state simulation | no unknown control output | none | `verify/four_state.sh` |

Bold figures miss their limit. Paths that touch an SRAM rest on its typical-only timing view and are estimates.

## What is closed and open

Closed: specification (`doc/spec.rst`), interface (`doc/interface.rst`), review table (`doc/design_review.rst`), integration guide (`doc/integration.rst`), bit-exact reference model and its cases, full RTL at `NUM_SUBBANDS` = 2, the self-checking testbench (twelve runs, 99.85% of lines and 99.71% of branches), the mutant bars (28 of 30 caught), gate-level simulation, equivalence and the register comparison, crossings, constraints for `func` and `shift`, setup and hold at every corner in both modes, IR drop and the supply grid, LVS, and the flow from synthesis to GDS with the cell port fenced at its pins, a planned `core_clk` tree, one delay cell per cell-port lane, six stitched scan chains, antenna repair, a routed-database ECO and filler cells.

Open, each in `signoff/pending` with its figure and the attempts made:

- DRC and routing: 1,102 metal-3 minimum-area faults, most likely left by the ECO's second routing pass, since run release-4 without it was clean.
- Two antenna nets, 20 slew pins over 0.75 ns at ss, and 232 ps of clock slew at tt on one leaf of the `core_clk` tree.
- The `core_clk` tree: on the tree database it met skew and insertion at ss (0.450 and 3.465 ns), but on the routed wires of run release-6 it reached 1.016 and 3.706 ns (0.745 and 3.427 ns in run release-4, before the ECO). Why the routed tree grew after the tree stage is not yet diagnosed.

## Build and test

```
bash .ci/run          # CI: bench, coverage and mutants, model self-test, flow through placement, early sign-off, floorplan check
make signoff          # every stage from a clean build to GDS and its ECO, signoff run in both modes, own checks, hand-off views
make views-handoff    # netlists, LEF, SPEF and Liberty per corner, SDCs, GDS and pin order of the routed database
make views-readback   # reads every view back and compares the Liberty model with flat timing
make port-report      # per-lane cell-port report
```

`make signoff` takes about two and a half hours on eight threads.

## Tools

The project needs OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator 5, Icarus Verilog, Python 3 with NumPy, KLayout, the sky130A PDK with its SRAM macros, and the installed `signoff` command, which is the project's sign-off. Only a `signoff` verdict of SIGNOFF PASS counts as signed off.
