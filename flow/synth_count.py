# Synthesis cell count

import sys

from openroad import Design, Tech

odb_path, out_path = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(odb_path)
block = design.getBlock()
if block is None:
    sys.exit(f"synth_count: no block in {odb_path}")

# Count standard cells and macros apart
dbu = block.getDbUnitsPerMicron()
cells = macros = flops = gates = 0
cell_area = macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu / dbu
    if master.isBlock():
        macros += 1
        macro_area += area
        continue
    cells += 1
    cell_area += area
    if master.isSequential():
        flops += 1
    if "dlclkp" in master.getName():
        gates += 1

lines = [
    f"cells {cells}",
    f"cell_area_um2 {cell_area:.1f}",
    f"flops {flops}",
    f"clock_gates {gates}",
    f"macros {macros}",
    f"macro_area_um2 {macro_area:.1f}",
    f"netlist {odb_path}",
]
with open(out_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
for line in lines:
    print(f"synth_count: {line}")
