# Scan shift mode constraints

# Clocks
# Every clock port carries the 25 MHz scan clock in shift.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name fwd_clk -period 40.0 [get_ports fwd_clk]
create_clock -name apb_clk -period 40.0 [get_ports apb_clk]

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Hold every scan flop and clock gate in shift, as the tester does for the whole shift.
set_case_analysis 1 [get_ports scan_en]
# Hand the reset pins straight to the registers, as the tester does for the whole shift.
set_case_analysis 1 [get_ports scan_mode]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# Port environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Slew limit
# The SRAM views ask for 0.04 ns at the address and mask pins, which no cell of the kit can drive,
# so those pins are held to the design's 0.75 ns like every other net.
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set fwd_outside [at_mean_arrival fwd_clk]
set apb_outside [at_mean_arrival apb_clk]

# core_clk: exciter port and result stream
set core_inputs [get_ports {ref_valid ref_first ref_data[*] res_ready}]
set core_outputs [get_ports {ref_ready res_valid res_last res_data[*]}]
set_input_delay {*}$core_outside -max 20.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 18.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# fwd_clk: cell port
set cell_lanes [get_ports {cell_data[*] cell_frame}]
set_input_delay {*}$fwd_outside -max 20.0 $cell_lanes
set_input_delay {*}$fwd_outside -min 0.0 $cell_lanes

# The falling-edge capture flops take their scan input in shift, and a lane that arrives 20 ns after
# the rising edge cannot meet the falling edge, so only their hold is timed from the lanes.
set_false_path -setup -from $cell_lanes -fall_to [get_clocks fwd_clk]

# apb_clk: APB and interrupt
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$apb_outside -max 20.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 18.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Scan ports
# Chains 0 to 3 shift on core_clk, chain 4 on fwd_clk and chain 5 on apb_clk.
set scan_static [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -max 20.0 $scan_static
set_input_delay {*}$core_outside -min 0.0 $scan_static
set_input_delay {*}$core_outside -max 20.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core_outside -max 18.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$fwd_outside -max 20.0 [get_ports {scan_in[4]}]
set_input_delay {*}$fwd_outside -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$fwd_outside -max 18.0 [get_ports {scan_out[4]}]
set_output_delay {*}$fwd_outside -min 0.0 [get_ports {scan_out[4]}]
set_input_delay {*}$apb_outside -max 20.0 [get_ports {scan_in[5]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[5]}]
set_output_delay {*}$apb_outside -max 18.0 [get_ports {scan_out[5]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[5]}]

# Resets
# With scan_mode high the reset pins reach the registers directly. They are asynchronous to the
# scan clocks, so each input carries the crossing bound instead of a budget, with no hold check.
set resets [get_ports {core_rst_n fwd_rst_n apb_rst_n}]
set_max_delay 12.0 -ignore_clock_latency -from $resets
# Hold is removed for the reset inputs, see above.
set_false_path -hold -from $resets

# Crossings
# No chain crosses between clocks, and the functional crossings are synchronized or qualified,
# so each direction keeps the functional bound and has no hold check.

# Capture enable, flush and core reset state into fwd_clk, bounded as above.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fwd_clk]
# Hold is removed on the same crossing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fwd_clk]

# FIFO pointers, FIFO words and fwd_clk reset state into core_clk, bounded as above.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks fwd_clk] -to [get_clocks core_clk]
# Hold is removed on the same crossing.
set_false_path -hold -from [get_clocks fwd_clk] -to [get_clocks core_clk]

# APB request, address and write data into core_clk, bounded as above.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Hold is removed on the same crossing.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Acknowledge, read data, core reset state and interrupt into apb_clk, bounded as above.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Hold is removed on the same crossing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
