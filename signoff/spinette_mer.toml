# Locked limits, the feed points of the supply that make supply-sources finds, and the
# modes, macros, crossings and scan that every configuration of the block shares
include = ["signoff/spinette_mer.limits.toml", "signoff/spinette_mer.supply.toml", "signoff/spinette_mer.common.toml"]
design = "design.json"

# About 45,000 placed cells: the tools get three times their usual time
patience = 3

# Stage of the database that the logic and layout checks read (-D stage=3_6_place_repair_timing for a placed one)
[vars]
stage = "6_final"

# Routed files appear with the first full pass
[files]
synth = "build/flow/results/sky130hd/spinette_mer/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/spinette_mer/base/$stage.odb"
gds = "build/flow/results/sky130hd/spinette_mer/base/6_final.gds"

# Pairing, lock and bridge tests outside the sign-off bench's twelve runs
[[extra_bench]]
top = "spinette_mer_tb"
files = ["tb/apb_master.sv", "tb/cell_driver.sv", "tb/ref_driver.sv", "tb/result_monitor.sv", "tb/spinette_mer_tb.sv"]
plusargs = ["+test=lock_irq", "+test=reset_wait", "+test=arm_race", "+test=txid_stop", "+test=level_step", "+test=reset_answer"]
