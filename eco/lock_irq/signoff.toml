# Release 1.2: the lock interrupt, an ECO on the routed database of release 1.1
include = ["signoff/spinette_mer.limits.toml", "signoff/spinette_mer.supply.toml", "signoff/spinette_mer.common.toml"]
name = "spinette_mer-lock_irq"
design = "build/eco/lock_irq/signoff_design.json"

# About 45,000 placed cells: the tools get three times their usual time
patience = 3

# The patched RTL's synthesis, and the ECO's database ('make eco-synth eco-lock-irq')
[files]
synth = "build/flow/results/sky130hd/spinette_mer/lock_irq/1_2_yosys.v"
odb = "build/flow/results/sky130hd/spinette_mer/lock_irq/6_final.odb"
gds = "build/flow/results/sky130hd/spinette_mer/lock_irq/6_final.gds"

# Release 1.1's routed database stays as it is
[frozen]
start = "build/flow/results/sky130hd/spinette_mer/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_ctrl_regs/irq_status\\[2\\]*", "u_ctrl_regs/irq_enable\\[2\\]*"]
reason = "the two new registers hang on an existing core_clk leaf, which adds them to the clock tree's sinks"

# The lock interrupt test, outside the sign-off bench's twelve runs
[[extra_bench]]
top = "spinette_mer_tb"
files = ["build/eco/lock_irq/tb/apb_master.sv", "build/eco/lock_irq/tb/cell_driver.sv", "build/eco/lock_irq/tb/ref_driver.sv", "build/eco/lock_irq/tb/result_monitor.sv", "build/eco/lock_irq/tb/spinette_mer_tb.sv"]
plusargs = ["+test=lock_irq"]

# Bounds of the change, set from its design before the run
[[goal]]
figure = "cells_added"
max = 12

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40
