# Spinette-MER

Spinette-MER is a TxID-aware MER measurement engine for an ATSC 3.0 exciter monitor ASIC. It compares the cells that the feedback demodulator returns with the cells that the exciter sent, regenerates the site's TxID code at its measured level, phase and delay, removes it, and reports the error and reference power of each 2,048-cell block and of each 32-cell group. It is one flat sky130hd block, `spinette_mer`, clocked at 82.944 MHz, with ten SRAM macros.

![Placed layout, run fa2](runs/place_fa2.png)

The design is **not signed off**. It has been taken through placement only. Figures below come from commit ad04f34 (flow run fa2) and the bench runs on commit 0b6f28e and later, as each row says.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 1 cell per `core_clk` cycle | 1.0 (`bench_cells_per_cycle`) | `test=workload`, signoff bench |
| Lock time | 2 TxID frames, -20 to -45 dB | 2 frames in every lock run | `test=lock_20`, `test=lock_45`, model lock check |
| Setup at ss, `core_clk` | slack >= 0 (placement goal: -0.60 ns) | -2.37 ns after placement repair, before the FIFO-head and loop-engine fixes | run fa2 |
| Setup at ss, `fwd_clk` | slack >= 0 | -0.53 ns, ideal clocks | run fa2 |
| Hold at ss and ff | slack >= 0 | +0.164 ns, ideal clocks | run fa2 |
| Latency FIFO to group accumulators | 14 cycles | 8 cycles (simulation) | RTL smoke test |
| Placed cells | about 37,000 | 49,630, of which 10,999 are scan tie cells | run fa2 |
| Utilization | 45% (44% to 46%) | 45.56% | run fa2, floorplan check |
| Clock trees, port window, idle power, IR drop, DRC, LVS | see the requirements | not run yet | |

## What is closed and open

Closed: specification (`doc/spec.rst`), interface (`doc/interface.rst`), review table (`doc/design_review.rst`), bit-exact reference model and its cases, full RTL at `NUM_SUBBANDS` = 2, the self-checking testbench (twelve runs, all passing), the mutant bars, constraints for `func` and `shift`, and the flow through placement on the designed floorplan.

Open: placed timing at ss is not within 5% of the period yet, the cell port is not yet held beside its west pins, scan chains are not stitched, and clock trees, routing, GDS and the whole sign-off run have not been made. Every open item stands in `signoff/pending` or `tb/pending`, and `runs/` keeps the run records.

## Test command

```
bash .ci/run
```

It runs `make ci`: the sign-off checks `lock`, `design`, `bench` and `mutants`, the model's self-test, the flow through placement and its timing repair, `signoff run --early` on the placed database, and the floorplan check, which is also shown to reject a bad input.

## Tools

The project needs OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator 5, Python 3 with NumPy, KLayout for the layout picture, the sky130A PDK with its SRAM macros, and the installed `signoff` command, which is the project's sign-off. Only a `signoff` verdict of SIGNOFF PASS counts as signed off.
