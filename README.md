# Spinette-MER

Spinette-MER is a TxID-aware MER measurement engine for an ATSC 3.0 exciter monitor ASIC. It compares the cells that the feedback demodulator returns with the cells that the exciter sent, regenerates the site's TxID code at its measured level, phase and delay, removes it, and reports the error and reference power of each 2,048-cell block and of each 32-cell group. It is one flat sky130hd block, `spinette_mer`, clocked at 82.944 MHz, with ten SRAM macros.

![Routed layout, run release-1](runs/route_release1.png)

The design is **not signed off**. It has been taken from a clean checkout to a routed database and GDS, and `signoff run` has judged it whole in both modes: SIGNOFF FAIL, with 20 checks passing. The figures below come from run release-1: its flow ran on commit 3bd0c04, and the sign-off command and the own checks on commit 17b5d1b, which changes no flow input. The run record "First routed run" in `runs/` gives the run and what followed it.

## Targets and results

| Target | Limit | Measured (run release-1) | Source |
|---|---|---|---|
| Throughput | 1 cell per `core_clk` cycle | 1.0 | `signoff` bench, `test=workload` |
| Lock time | 2 TxID frames, -20 to -45 dB | 2 frames | `signoff` goals, lock runs, model lock check |
| Setup at ss with OCV | slack >= 0 | +0.152 ns, every mode and corner | `signoff` slack |
| Hold at ss and ff | slack >= 0 | **-0.017 ns** at ff on 2 of 18,046 endpoints | `signoff` slack |
| Cell port window, both corners | every lane inside | every lane inside | `verify/port_lanes.py` |
| Cell port spread | 0.4 ns | **1.16 ns** at ss, 0.36 ns at ff | `verify/port_lanes.py` |
| `fwd_clk` insertion to capture flops | 3.0 ns | 2.26 ns at ss | `verify/port_lanes.py` |
| `core_clk` skew | 0.6 ns | **1.10 ns** at ss, 0.47 ns at ff | `verify/clock_tree.py` |
| `core_clk` insertion | 3.5 ns | **6.14 ns** at ss, 2.27 ns at ff | `verify/clock_tree.py` |
| Idle power against full load | 15% | 7.66% (4.00 against 52.26 mW, run dev2, same database) | `verify/idle_power.py` |
| Latency FIFO to group accumulators | 14 cycles | 8 cycles | `verify/latency.sh` |
| Static IR drop | 3% per rail | 0.035% (0.62 mV), fed over the met5 pins | `signoff` ir |
| Power at tt, workload | | 85.37 mW, of which 65.71 mW in the macros | `signoff` power |
| Slew and capacitance | Liberty and 0.75 ns | **2.705 ns** on scan_en leaves, **43.04 fF** on SRAM read pins | `signoff` electrical |
| DRC, LVS | clean | decks pass; metal fill missing from the GDS | `signoff` drc, lvs |
| Antennas, routing | clean | clean | `signoff` antenna, routing |
| Placed cells | about 37,000 | **55,015** placed (36,524 synthesized, 4,112 of the rest antenna diodes) | `signoff` size, placement |
| Utilization | 45% starting (44% to 46%) | 44.54% at the floorplan, 46.50% routed | `verify/utilization.py` |
| Outline | about 1.3:1 | die 3,102.70 x 2,393.60 um, core 3,082.46 x 2,371.84 um | floorplan |
| Scan | chains shift through | 6 chains (4 x 1,654, 592, 102) shift correctly | `verify/scan_shift.sh` |
| Four-state simulation | no unknown control output | none | `verify/four_state.sh` |

Bold figures miss their limit. Paths that touch an SRAM rest on its typical-only timing view and are estimates.

## What is closed and open

Closed: specification (`doc/spec.rst`), interface (`doc/interface.rst`), review table (`doc/design_review.rst`), bit-exact reference model and its cases, full RTL at `NUM_SUBBANDS` = 2 (frozen at commit 4371bf9), the self-checking testbench (twelve runs, 99.85% of lines and 99.71% of branches), the mutant bars, gate-level simulation, equivalence, crossings, constraints for `func` and `shift`, and the flow from synthesis to GDS with the cell port fenced at its pins, six stitched scan chains, antenna repair and filler cells.

Open, each in `signoff/pending` with its figure: the `core_clk` tree (insertion and skew), the cell-port lane spread, hold at ff on two endpoints, slew on the scan enable's leaves, SRAM read-pin load, port-register skew and one clock pin's slew, the metal fill missing from the GDS, and the RTL comparison of the CORDIC's renamed registers. Commits c74b253 and e341283 change the flow for the lanes, the scan enable, hold and metal fill after run release-1; their run is recorded in `runs/` when it has been made.

## Build and test

```
bash .ci/run          # CI: bench, coverage and mutants, model self-test, flow through placement, early sign-off, floorplan check
make signoff          # every stage from a clean build to GDS, signoff run in both modes, own checks, hand-off views
make views-handoff    # netlists, LEF, SPEF and Liberty per corner, SDCs, GDS and pin order of the routed database
make port-report      # per-lane cell-port report
```

`make signoff` takes about three hours on eight threads.

## Tools

The project needs OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator 5, Icarus Verilog, Python 3 with NumPy, KLayout, the sky130A PDK with its SRAM macros, and the installed `signoff` command, which is the project's sign-off. Only a `signoff` verdict of SIGNOFF PASS counts as signed off.
