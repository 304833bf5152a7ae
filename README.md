# Spinette-MER

Spinette-MER is a TxID-aware MER measurement engine for an ATSC 3.0 exciter monitor ASIC. It compares the cells that the feedback demodulator returns with the cells that the exciter sent, regenerates the site's TxID code at its measured level, phase and delay, removes it, and reports the error and reference power of each 2,048-cell block and of each 32-cell group. It is one flat sky130hd block, `spinette_mer`, clocked at 82.944 MHz, with ten SRAM macros.

![Placed layout, run base-1](runs/place_base1.png)

The design is **not signed off**. It has been taken through placement only. Flow figures below come from run base-1 on commit d6e4a57, and bench figures from the sign-off bench run on the same commit.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 1 cell per `core_clk` cycle | 1.0 (`bench_cells_per_cycle`) | `test=workload` |
| Lock time | 2 TxID frames, -20 to -45 dB | 2 frames in every lock run | `test=lock_20`, `test=lock_45`, model lock check |
| Setup at ss, `core_clk` | slack >= 0 (placement goal -0.60 ns) | -0.092 ns, 2 endpoints, ideal clocks | run base-1, after placement repair |
| Setup at ss, `fwd_clk` | slack >= 0 (placement goal -0.90 ns) | -0.085 ns, 4 endpoints, ideal clocks | run base-1 |
| Setup at ss, `apb_clk` | slack >= 0 | +15.73 ns | run base-1 |
| Hold at ss and ff | slack >= 0 | +0.163 ns, ideal clocks | run base-1 |
| Latency FIFO to group accumulators | 14 cycles | 8 cycles | RTL simulation |
| Placed cells | about 37,000 | 50,220, of which 11,112 are tie cells on unstitched scan inputs | run base-1 |
| Synthesized cells | | 36,546 at `NUM_SUBBANDS` = 2 | run base-1 |
| Utilization | 45% (44% to 46%) | 45.56% | run base-1, floorplan check |
| Outline | about 1.3:1 | die 3,102.70 x 2,393.60 um, core 3,082.46 x 2,371.84 um | run base-1 |
| Clock trees, port window and spread, idle power, IR drop, DRC, LVS | see the requirements | not run yet | |

## What is closed and open

Closed: specification (`doc/spec.rst`), interface (`doc/interface.rst`), review table (`doc/design_review.rst`), bit-exact reference model and its cases, full RTL at `NUM_SUBBANDS` = 2, the self-checking testbench (twelve runs, all passing), the mutant bars, constraints for `func` and `shift`, and the flow through placement on the designed floorplan, with placed timing at ss within 5% of each period.

Open: setup at ss still misses by under 0.1 ns on six endpoints at placement, the cell port is not yet held beside its west pins, scan chains are not stitched, and clock trees, routing, GDS and the whole sign-off run have not been made. Every open item stands in `signoff/pending` or `tb/pending`, and `runs/` keeps the run records.

## Test command

```
bash .ci/run
```

It runs `make ci`: the sign-off checks `lock`, `design`, `bench` and `mutants`, the model's self-test, the flow through placement and its timing repair, `signoff run --early` on the placed database, and the floorplan check, which is also shown to reject a bad input.

## Tools

The project needs OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator 5, Python 3 with NumPy, KLayout for the layout picture, the sky130A PDK with its SRAM macros, and the installed `signoff` command, which is the project's sign-off. Only a `signoff` verdict of SIGNOFF PASS counts as signed off.
