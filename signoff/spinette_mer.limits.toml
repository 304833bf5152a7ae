kind = "block"
kit = "sky130hd"
cells = 74000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 12.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.056
uncertainty_ns = [0.05, 0.36168]

[[timing.clock]]
name = "fwd_clk"
modes = ["func"]
period_ns = 18.084
uncertainty_ns = [0.05, 0.54252]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["cell_data", "cell_frame"]
modes = ["func"]
input_ns = [2.0, 7.042]
against = "pin"
both_edges = true

[[timing.port]]
name = ["ref_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 4.8]

[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0 }

[[goal]]
figure = "bench_cells_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_lock_frames"
max = 2

[[goal]]
figure = "die_area_um2"
max = 7426700
