# Spinette-MER

Spinette-MER is a TxID-aware MER measurement engine for an ATSC 3.0 exciter monitor ASIC. It compares the cells that the feedback demodulator returns with the cells that the exciter sent, regenerates the site's TxID code at its measured level, phase and delay, removes it, and reports the error and reference power of each 2,048-cell block and of each 32-cell group. It is one flat sky130hd block, `spinette_mer`, clocked at 82.944 MHz, with ten SRAM macros.

![Routed layout of run release-12](runs/route_release12.png)

Spinette-MER is **signed off**: run release-12, `make signoff` from a clean checkout of commit 58e2df5, went from synthesis to a routed GDS with the routed-database ECO, then through `signoff run` in both modes, the own checks and the hand-off views, and gave SIGNOFF PASS with 29 checks passing, every own check passing and `signoff/pending` empty. The figures below are release-12's, and `signoff run --record` on its build wrote a `runs/signoff.csv` equal to the committed one. Later commits change only this README and the run records. Run release-11, the same from commit 22a1bc3, which has the same flow and an older record, gave the same verdict and the same figures, as did the sign-off of run release-10c (record "Routed clock tree and ECO" in `runs/`).

## Targets and results

| Target | Limit | Measured (run release-12) | Source |
|---|---|---|---|
| Throughput | 1 cell per `core_clk` cycle | 1.0 | `signoff` bench, `test=workload` |
| Lock time | 2 TxID frames, -20 to -45 dB | 2 frames | `signoff` goals, lock runs, model lock check |
| Setup at ss with OCV | slack >= 0 | +0.002 ns (root-gate enable of the regenerator); shift +4.52 ns | `signoff` slack |
| Hold at ss and ff | slack >= 0 | +0.370 ns at ss, +0.036 ns at ff | `signoff` slack |
| Cell port window, both corners | every lane inside | all nine inside at both corners: worst setup 0.394 ns and hold 1.644 ns at ss, 1.176 and 1.766 ns at ff | `verify/port_lanes.py` |
| Cell port spread | 0.4 ns | 0.203 ns at ss, 0.073 ns at ff | `verify/port_lanes.py` |
| `fwd_clk` insertion to capture flops | 3.0 ns | 2.249 ns at ss, 0.851 ns at ff | `verify/clock_tree.py` |
| `core_clk` skew | 0.6 ns | 0.487 ns at ss, 0.177 ns at ff | `verify/clock_tree.py` |
| `core_clk` insertion | 3.5 ns | 3.361 ns at ss, 1.234 ns at ff | `verify/clock_tree.py` |
| Port registers and clock slew | 3% of period, 150 ps | port-register skew 0.221 ns; clock slew 131.3 ps at tt | `signoff` clocks |
| Idle power against full load | 15% | 7.83% (3.64 against 46.45 mW at tt, standard cells) | `verify/idle_power.py` |
| Latency FIFO to group accumulators | 14 cycles | 8 cycles | `verify/latency.sh` |
| Static IR drop | 3% per rail | 0.031% on VDD, 0.035% on VSS | `signoff` ir |
| Power at tt, workload | | 83.06 mW | `signoff` power |
| Slew and capacitance | Liberty and 0.75 ns | within: no pin over 0.75 ns or its capacitance limit | `signoff` electrical |
| DRC | clean | clean (decks and router) | `signoff` drc, routing |
| LVS | clean | clean | `signoff` lvs |
| Antennas | clean | clean | `signoff` antenna |
| Placed cells | about 37,000 synthesized | 36,566 synthesized, 53,657 placed (breakdown in the specification, section "Size") | `signoff` size |
| Utilization | 45% starting (44% to 46%) | 44.92% at the floorplan, 46.63% placed, 47.18% routed, with taps | `verify/utilization.py` |
| Outline | about 1.3:1 | die 3,089.36 x 2,382.72 um (7,361,080 um2, goal at most 7,426,700), core 3,069.12 x 2,360.96 um | floorplan, `signoff` goals |
| Scan | chains shift through | 6 chains (1,653, 1,654, 1,653, 1,654, 592, 102) shift correctly | `verify/scan_shift.sh` |
| Four-state simulation | no unknown control output | none | `verify/four_state.sh` |

Bold figures miss their limit. Paths that touch an SRAM rest on its typical-only timing view and are estimates.

## What is closed and open

Closed: sign-off (SIGNOFF PASS, run release-12), specification (`doc/spec.rst`), interface (`doc/interface.rst`), review table (`doc/design_review.rst`), integration guide (`doc/integration.rst`), bit-exact reference model and its cases, full RTL at `NUM_SUBBANDS` = 2, the self-checking testbench (twelve runs, 99.85% of lines and 99.71% of branches), the mutant bars (28 of 30 caught, survivors argued in `runs/mutants.rst`), gate-level simulation, equivalence and the register comparison, crossings, constraints for `func` and `shift`, hold at every corner, setup at every corner in both modes, IR drop and the supply grid, LVS, DRC, routing, antennas, slew and capacitance, the sign-off clock checks, the planned `core_clk` tree within its skew and insertion targets on routed wires, the cell-port window, and the flow from synthesis to GDS with the cell port fenced at its pins, one delay cell per cell-port lane, six stitched scan chains, antenna repair, a two-pass routed-database ECO and filler cells.

Open: nothing is in `signoff/pending`. Setup at ss, the last open row, was met by the ECO's setup step on extracted wires with the flow's don't-use list read (+0.002 ns at sign-off in runs release-10c, release-11 and release-12, from -0.006 ns in release-9).

Weaknesses that stay, each listed in the record "Routed clock tree and ECO":

- The setup margin is 2 ps at ss, on the enable of the regenerator's root clock gate, whose launch carries 0.70 ns of the tree balance's delay cells with no timing repair after the balance on the global routes.
- The ECO's first pass sizes for setup before its new buffers are routed, and setup reads -0.015 ns after that pass; the second pass, on routed wires, brings it back.
- Paths that touch an SRAM rest on its typical-only timing view.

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
