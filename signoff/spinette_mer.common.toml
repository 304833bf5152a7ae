# Shared by every configuration of the block

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros
# Run-time views without the 0.04 ns pin slew limit and with antenna gate area ('make views')
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib" }

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { typical = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib" }

[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "the SRAM views ask for 0.04 ns at address and mask pins, which no cell of the kit drives; the SDC holds them to 0.75 ns"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.acknowledge", "u_apb_bridge.core_ready", "u_apb_bridge.request", "u_cell_port.capture_open", "u_cell_port.fwd_running", "u_cell_port.overflow_toggle", "u_cell_port.read_gray", "u_cell_port.write_gray", "u_ctrl_regs.irq_level", "u_measure_ctrl.capture_enable"]
reason = "FIFO Gray pointers and overflow toggle, the cell port's running and receiving flags, APB request and acknowledge toggles, core status into the bridge, interrupt level and the fwd_clk gate enable, each through a two-flop sync_bits"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "fwd_rst_n", "apb_rst_n"]
reason = "each reset input is released through its own reset_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_cell_port.fwd_running_seen", "u_core_reset_sync.second_q"]
reason = "the core reset state reaches apb_clk only through a sync_bits, and the FIFO read side's running flag resets the write side only through a reset_sync, a cycle after the read side has held the FIFO head off; no reset reaches a core_clk register from another domain"

[[crossing]]
scheme = "qualified"
from = ["u_cell_port.fifo_entry"]
to = ["u_cell_port.cell_word"]
reason = "FIFO words are read only from entries that the synchronized write pointer shows as written"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_write", "u_apb_bridge.hold_wdata", "u_apb_bridge.hold_address"]
reason = "the access is held in apb_clk from before the request toggle and taken in core_clk after the toggle is synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.ack_rdata", "u_apb_bridge.ack_error"]
reason = "read data and error are held in core_clk from before the acknowledge toggle and taken in apb_clk after the toggle is synchronized"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "fwd_rst_n", "apb_rst_n"]
reason = "in shift scan_mode bypasses the reset synchronizers, and the tester holds every reset inactive for the whole shift"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement; the RTL declares the scan ports and ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "low-transparent lockup latch where the fwd_clk chain steps from rising-edge to falling-edge flops"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at word-aligned addresses, so the byte address bits are not decoded"
