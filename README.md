# Spinette-MER

Spinette-MER is a TxID-aware MER measurement engine for an ATSC 3.0 exciter monitor ASIC. It compares the cells that the feedback demodulator returns with the cells that the exciter sent, regenerates the site's TxID code at its measured level, phase and delay, removes it, and reports the error and reference power of each 2,048-cell block and of each 32-cell group. It is one flat sky130hd block, `spinette_mer`, clocked at 82.944 MHz, with ten SRAM macros.

![Routed layout before filler cells, run release-2](runs/route_release2.png)

The design is **not signed off**. `make signoff` has run to the end from a clean checkout of commit e341283 (run release-2): synthesis to a routed GDS, `signoff run` in both modes, the own checks and the hand-off views. The verdict was SIGNOFF FAIL. 17 checks passed, and six more (structure, power, drc, lvs, clocks and record) failed only because the open-items list of that commit still held rows for them, which are now removed. The figures below come from that run. The run records "First routed run" and "Release-2" in `runs/` give both full runs and what followed them.

## Targets and results

| Target | Limit | Measured (run release-2) | Source |
|---|---|---|---|
| Throughput | 1 cell per `core_clk` cycle | 1.0 | `signoff` bench, `test=workload` |
| Lock time | 2 TxID frames, -20 to -45 dB | 2 frames | `signoff` goals, lock runs, model lock check |
| Setup at ss with OCV | slack >= 0 | **-0.012 ns** on 1 of 18,104 endpoints; shift +4.22 ns | `signoff` slack |
| Hold at ss and ff | slack >= 0 | **-0.101 ns** at ss on 7 cell-port lanes; +0.029 ns at ff | `signoff` slack |
| Cell port window, both corners | every lane inside | **7 lanes miss hold at ss**, by up to 0.101 ns | `verify/port_lanes.py` |
| Cell port spread | 0.4 ns | 0.248 ns at ss, 0.086 ns at ff | `verify/port_lanes.py` |
| `fwd_clk` insertion to capture flops | 3.0 ns | 2.28 ns at ss | `verify/port_lanes.py` |
| `core_clk` skew | 0.6 ns | **0.94 ns** at ss, 0.42 ns at ff | `verify/clock_tree.py` |
| `core_clk` insertion | 3.5 ns | **6.04 ns** at ss, 2.24 ns at ff | `verify/clock_tree.py` |
| Port registers and clock slew | 2% of period, 150 ps | 0.385 ns, 107 ps | `signoff` clocks |
| Idle power against full load | 15% | 7.76% (4.05 against 52.24 mW at tt, standard cells) | `verify/idle_power.py` |
| Latency FIFO to group accumulators | 14 cycles | 8 cycles | `verify/latency.sh` |
| Static IR drop | 3% per rail | **not computed**: nine lane buffers have unconnected supply pins (0.035% in run release-1) | `signoff` ir, grid |
| Power at tt, workload | | 85.41 mW, of which 65.71 mW in the macros | `signoff` power |
| Slew and capacitance | Liberty and 0.75 ns | **2.946 ns** on the scan_mode selects, **32.62 fF** on SRAM read pins | `signoff` electrical |
| DRC, LVS | clean | clean | `signoff` drc, lvs |
| Antennas | clean | **1 net** at 6,352 against 6,104 | `signoff` antenna |
| Routing | clean | clean, 3.69 m of wire | `signoff` routing |
| Placed cells | about 37,000 | **55,175** placed (36,524 synthesized; the rest mostly antenna diodes and repair buffers) | `signoff` size, placement |
| Utilization | 45% starting (44% to 46%) | 44.54% at the floorplan (aspect 1.300), 45.73% placed, 46.55% routed | `verify/utilization.py` |
| Outline | about 1.3:1 | die 3,102.70 x 2,393.60 um, core 3,082.46 x 2,371.84 um | floorplan |
| Scan | chains shift through | 6 chains (4 x 1,654, 592, 102) shift correctly | `verify/scan_shift.sh` |
| Four-state simulation | no unknown control output | none | `verify/four_state.sh` |

Bold figures miss their limit. Paths that touch an SRAM rest on its typical-only timing view and are estimates.

## What is closed and open

Closed: specification (`doc/spec.rst`), interface (`doc/interface.rst`), review table (`doc/design_review.rst`), bit-exact reference model and its cases, full RTL at `NUM_SUBBANDS` = 2 (frozen at commit 4371bf9), the self-checking testbench (twelve runs, 99.85% of lines and 99.71% of branches), the mutant bars, gate-level simulation, equivalence, crossings, constraints for `func` and `shift`, DRC, LVS and routing, and the flow from synthesis to GDS with the cell port fenced at its pins, six stitched scan chains, antenna repair and filler cells.

Open, each in `signoff/pending` with its figure: the `core_clk` tree (insertion and skew), hold at ss on the cell-port lanes, one setup endpoint, slew on the `scan_mode` selects and SRAM read-pin load, one antenna net, the lane buffers' unconnected supply pins (which stop the IR-drop figure), the RTL comparison of registers that synthesis renames, and the placed cell count.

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
