include = "signoff/spinette_mer.limits.toml"
design = "design.json"

# Routed files appear with the first full pass
[files]
synth = "build/flow/results/sky130hd/spinette_mer/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/spinette_mer/base/6_final.odb"
gds = "build/flow/results/sky130hd/spinette_mer/base/6_final.gds"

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
