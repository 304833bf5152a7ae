# Floorplan and scan check

import os
import re
import sys

from openroad import Design, Tech

UTILIZATION_RANGE = (44.0, 46.0)
SIGNAL_LAYERS = ("met1", "met4")
SUPPLY_LAYERS = {"met1", "met4", "met5"}
ROW_CHANNEL = 59.0
MACRO_KEEP_OUT = 4.0

ORIENTATION = {
    ("ref", 0): "MX", ("ref", 1): "MX", ("ref", 2): "MX", ("ref", 3): "MX",
    ("code", 0): "R180", ("code", 1): "R180", ("code", 2): "MX", ("code", 3): "MX",
    ("group", 0): "R0", ("group", 1): "MX",
}

# Side that each pin group must face: write data, read data and port 0 controls
PIN_GROUPS = {
    ("ref", None): {"din0": "north", "dout1": "south", "csb0": "west"},
    ("code", 0): {"din0": "north", "csb0": "east"},
    ("code", 1): {"din0": "north", "csb0": "east"},
    ("code", 2): {"din0": "north", "csb0": "west"},
    ("code", 3): {"din0": "north", "csb0": "west"},
    ("group", 0): {"din0": "south", "csb0": "west"},
    ("group", 1): {"din0": "north", "csb0": "west"},
}

PORT_SIDES = {
    "west": ["fwd_clk", "fwd_rst_n", "cell_data*", "cell_frame"],
    "north": ["ref_*"],
    "east": ["res_*"],
    "south": ["apb_*", "irq", "scan_*", "core_clk", "core_rst_n"],
}

MACRO_NAME = re.compile(r"u_(ref|code|group)_mem\W*(\d+)\W.*u_macro")
misses = []


def log(message):
    print(f"check_floorplan: {message}", flush=True)


def miss(message):
    misses.append(message)
    print(f"check_floorplan: MISS {message}", flush=True)


def give_up(message):
    print(f"check_floorplan: ERROR {message}", flush=True)
    print("check_floorplan: FAIL")
    sys.exit(2)


def read_settings(path, settings):
    if not os.path.isfile(path):
        give_up(f"cannot read settings {path}")
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            include = re.match(r"^-?include\s+(\S+)$", line)
            if include and "$" not in include.group(1):
                read_settings(os.path.join(os.path.dirname(path), include.group(1)), settings)
                continue
            assignment = re.match(r"^(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*)$", line)
            if not assignment:
                continue
            value = assignment.group(2).strip()
            if "$(lastword $(MAKEFILE_LIST))" in value:
                value = os.path.dirname(os.path.dirname(os.path.abspath(path)))
            settings[assignment.group(1)] = value
    return settings


def expand(value, settings):
    for _ in range(5):
        value = re.sub(r"\$\((\w+)\)", lambda match: settings.get(match.group(1), ""), value)
    return value


def side_of(box, point):
    distances = {
        "west": point[0] - box[0],
        "east": box[2] - point[0],
        "south": point[1] - box[1],
        "north": box[3] - point[1],
    }
    return min(distances, key=distances.get)


def matches(name, patterns):
    return any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)


# Read the settings
if len(sys.argv) != 4:
    give_up("usage: check_floorplan.py DATABASE SETTINGS FLOORPLAN_DATABASE")
database_path, settings_path, floorplan_path = sys.argv[1], sys.argv[2], sys.argv[3]
settings = read_settings(settings_path, {})
log(f"read {len(settings)} settings from {settings_path}")

# Check the routing layers
for name, expected in (("MIN_ROUTING_LAYER", SIGNAL_LAYERS[0]), ("MAX_ROUTING_LAYER", SIGNAL_LAYERS[1])):
    value = settings.get(name)
    if value != expected:
        miss(f"{name} is {value}, must be {expected}")
    else:
        log(f"{name} {value}")

# Check the grid layers in the PDN script
pdn_path = expand(settings.get("PDN_TCL", ""), settings)
if not os.path.isfile(pdn_path):
    give_up(f"cannot read the PDN script {pdn_path!r}")
with open(pdn_path) as handle:
    grid_layers = set(re.findall(r"-layer\s+\{?(\w+)\}?", handle.read()))
if not grid_layers or not grid_layers <= SUPPLY_LAYERS or not {"met4", "met5"} <= grid_layers:
    miss(f"grid layers {sorted(grid_layers)}, must be met4 and met5 over met1 rails")
else:
    log(f"grid layers {sorted(grid_layers)}")
if "scan" not in settings.get("POST_FLOORPLAN_TCL", ""):
    miss("POST_FLOORPLAN_TCL does not insert scan flops")

# Read the cells that the floorplan received
def cell_areas(check_block):
    cells = 0.0
    for inst in check_block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or "decap" in master.getName() or "fill" in master.getName():
            continue
        cells += master.getWidth() * master.getHeight() / floorplan_dbu / floorplan_dbu
    return cells


if not os.path.isfile(floorplan_path):
    give_up(f"cannot read {floorplan_path}")
floorplan_tech = Tech()
floorplan_design = Design(floorplan_tech)
floorplan_design.readDb(floorplan_path)
floorplan_block = floorplan_design.getBlock()
if floorplan_block is None:
    give_up(f"no block in {floorplan_path}")
floorplan_dbu = floorplan_block.getDbUnitsPerMicron()
floorplan_cells = cell_areas(floorplan_block)

# Load the database
if not os.path.isfile(database_path):
    give_up(f"cannot read {database_path}")
tech = Tech()
if database_path.endswith(".def"):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd", "lef")
    views = expand(settings.get("SRAM_VIEWS_DIR", ""), settings)
    for lef in [os.path.join(platform, "sky130_fd_sc_hd.tlef"), os.path.join(platform, "sky130_fd_sc_hd_merged.lef")] + [
        os.path.join(views, f"{macro}.lef") for macro in settings.get("SRAM_MACROS", "").split()
    ]:
        if not os.path.isfile(lef):
            give_up(f"cannot read {lef}")
        tech.readLef(lef)
design = Design(tech)
if database_path.endswith(".def"):
    design.readDef(database_path)
else:
    design.readDb(database_path)
block = design.getBlock()
if block is None:
    give_up(f"no block in {database_path}")
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_box = (core.xMin() / dbu, core.yMin() / dbu, core.xMax() / dbu, core.yMax() / dbu)
die = block.getDieArea()
die_box = (die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu)
log(f"read {database_path}: core {core_box[2] - core_box[0]:.2f} x {core_box[3] - core_box[1]:.2f} um")

# Find the macros
macros = {}
cell_area = 0.0
macro_area = 0.0
plain_flops = []
scan_flops = []
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu / dbu
    if master.isBlock():
        macro_area += area
        match = MACRO_NAME.search(inst.getName())
        if match is None:
            miss(f"macro {inst.getName()} belongs to no memory")
            continue
        macros[(match.group(1), int(match.group(2)))] = inst
        continue
    if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or "decap" in master.getName() or "fill" in master.getName():
        continue
    cell_area += area
    if re.match(r"^sky130_fd_sc_hd__e?df", master.getName()):
        plain_flops.append(inst.getName())
    elif re.match(r"^sky130_fd_sc_hd__s(e)?df", master.getName()):
        scan_flops.append(inst)
if sorted(macros) != sorted(ORIENTATION):
    miss(f"macros found {sorted(macros)}, expected {sorted(ORIENTATION)}")

# Check utilization
# The band holds the starting utilization, the cells that the floorplan receives. Placement
# repair then adds buffers, so the placed figure is reported beside it.
floorplan_core = floorplan_block.getCoreArea()
if (floorplan_core.xMin(), floorplan_core.yMin(), floorplan_core.xMax(), floorplan_core.yMax()) != (core.xMin(), core.yMin(), core.xMax(), core.yMax()):
    miss(f"{floorplan_path} has another core than {database_path}")
core_area = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1])
utilization = 100 * (floorplan_cells + macro_area) / core_area
placed_utilization = 100 * (cell_area + macro_area) / core_area
if not UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1]:
    miss(f"starting utilization {utilization:.2f}% is outside {UTILIZATION_RANGE[0]}% to {UTILIZATION_RANGE[1]}%")
else:
    log(f"starting utilization {utilization:.2f}%")
log(f"placed utilization {placed_utilization:.2f}%")
aspect = (core_box[2] - core_box[0]) / (core_box[3] - core_box[1])
if not 1.2 <= aspect <= 1.4:
    miss(f"core aspect {aspect:.3f}, must be about 1.3")
else:
    log(f"core aspect {aspect:.3f}")

# Check each macro's orientation, place and pin groups
boxes = {}
for key, inst in sorted(macros.items()):
    name = inst.getName()
    orient = str(inst.getOrient())
    box = inst.getBBox()
    boxes[key] = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
    if key in ORIENTATION and orient != ORIENTATION[key]:
        miss(f"{name} is {orient}, must be {ORIENTATION[key]}")
    if str(inst.getPlacementStatus()) not in ("FIRM", "LOCKED", "COVER"):
        miss(f"{name} is {inst.getPlacementStatus()}, must be fixed in place")
    inside = core_box[0] <= boxes[key][0] and boxes[key][2] <= core_box[2] and core_box[1] <= boxes[key][1] and boxes[key][3] <= core_box[3]
    if not inside:
        miss(f"{name} lies outside the core")
    groups = PIN_GROUPS.get((key[0], None), PIN_GROUPS.get(key, {}))
    for group, wanted in groups.items():
        points = []
        for iterm in inst.getITerms():
            if re.fullmatch(rf"{group}(\[\d+\])?", iterm.getMTerm().getName()):
                pin_box = iterm.getBBox()
                points.append(((pin_box.xMin() + pin_box.xMax()) / 2 / dbu, (pin_box.yMin() + pin_box.yMax()) / 2 / dbu))
        if not points:
            miss(f"{name} has no {group} pins")
            continue
        centre = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
        side = side_of(boxes[key], centre)
        if side != wanted:
            miss(f"{name} {group} pins face {side}, must face {wanted}")
log(f"{len(macros)} macros checked for orientation and pin sides")

# Check the channels in the macro rows
for kind in ("ref", "code"):
    row = sorted((boxes[key] for key in boxes if key[0] == kind), key=lambda box: box[0])
    for first, second in zip(row, row[1:]):
        if second[0] - first[2] < ROW_CHANNEL:
            miss(f"{kind} row channel of {second[0] - first[2]:.1f} um, must be 60 um or more")
if ("ref", 0) in boxes:
    north_channel = core_box[3] - max(box[3] for key, box in boxes.items() if key[0] == "ref")
    if north_channel < 55.0:
        miss(f"north channel of {north_channel:.1f} um, must be about 60 um")
    else:
        log(f"north channel {north_channel:.1f} um")

# Check keep-outs and blockages
soft = [blockage for blockage in block.getBlockages() if blockage.isSoft()]
if len(soft) < 8:
    miss(f"{len(soft)} soft blockages, the channel mouths need 9")
else:
    log(f"{len(soft)} soft blockages")
for key, box in boxes.items():
    for row in block.getRows():
        row_box = row.getBBox()
        overlap_x = min(row_box.xMax() / dbu, box[2] + MACRO_KEEP_OUT) - max(row_box.xMin() / dbu, box[0] - MACRO_KEEP_OUT)
        overlap_y = min(row_box.yMax() / dbu, box[3] + MACRO_KEEP_OUT) - max(row_box.yMin() / dbu, box[1] - MACRO_KEEP_OUT)
        if overlap_x > 0.01 and overlap_y > 0.01:
            miss(f"row {row.getName()} runs within {MACRO_KEEP_OUT} um of {macros[key].getName()}")
            break

# Check the pin sides and layers
pins = 0
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    wanted = [side for side, patterns in PORT_SIDES.items() if matches(name, patterns)]
    if len(wanted) != 1:
        miss(f"port {name} has no planned side")
        continue
    bpins = list(bterm.getBPins())
    if not bpins:
        miss(f"port {name} has no pin")
        continue
    for bpin in bpins:
        for pin_box in bpin.getBoxes():
            layer = pin_box.getTechLayer().getName()
            if layer not in ("met1", "met2", "met3", "met4"):
                miss(f"port {name} pin on {layer}, above met4")
            centre = ((pin_box.xMin() + pin_box.xMax()) / 2 / dbu, (pin_box.yMin() + pin_box.yMax()) / 2 / dbu)
            side = side_of(die_box, centre)
            if side != wanted[0]:
                miss(f"port {name} is on the {side} edge, must be on the {wanted[0]}")
            if wanted[0] == "south" and ("code", 1) in boxes and ("code", 2) in boxes:
                if not boxes[("code", 1)][2] <= centre[0] <= boxes[("code", 2)][0]:
                    miss(f"port {name} lies outside the south centre gap")
            if wanted[0] == "west":
                third = (die_box[3] - die_box[1]) / 3
                if not die_box[1] + third <= centre[1] <= die_box[3] - third:
                    miss(f"port {name} lies outside the middle of the west edge")
    pins += 1
log(f"{pins} ports checked for side and layer")

# Check the scan flops and, once stitched, the chains
if plain_flops:
    miss(f"{len(plain_flops)} flops without scan, first {plain_flops[0]}")
if not scan_flops:
    miss("no scan flops")
else:
    log(f"{len(scan_flops)} scan flops")
chain_heads = [block.findBTerm(f"scan_in[{index}]") for index in range(6)]
BUFFER = re.compile(r"__(buf|clkbuf|dlygate|dlymetal)")


def scan_reach(net):
    # Follow a chain link through the buffers that repair inserted
    nets = [net]
    scan_loads = []
    ports = []
    while nets:
        current = nets.pop()
        ports += [bterm.getName() for bterm in current.getBTerms()]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SCD" or (pin == "D" and "dlxtn" in inst.getMaster().getName()):
                scan_loads.append(inst)
            elif BUFFER.search(inst.getMaster().getName()):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        nets.append(output.getNet())
    return scan_loads, ports


stitched = any(head is not None and head.getNet() is not None and scan_reach(head.getNet())[0] for head in chain_heads)
if not stitched:
    log("chains not stitched yet")
else:
    on_chain = set()
    for index, head in enumerate(chain_heads):
        net = head.getNet() if head is not None else None
        length = 0
        ends = False
        while net is not None:
            scan_loads, ports = scan_reach(net)
            if f"scan_out[{index}]" in ports:
                ends = True
            if len(scan_loads) > 1:
                miss(f"chain {index} forks after {length} cells")
            if not scan_loads:
                break
            inst = scan_loads[0]
            if inst.getName() in on_chain:
                miss(f"chain {index} loops at {inst.getName()}")
                break
            on_chain.add(inst.getName())
            length += 1
            output = inst.findITerm("Q")
            net = output.getNet() if output is not None else None
        if not ends:
            miss(f"chain {index} does not reach scan_out[{index}]")
        log(f"chain {index}: {length} cells")
    missing = [inst.getName() for inst in scan_flops if inst.getName() not in on_chain]
    if missing:
        miss(f"{len(missing)} scan flops on no chain, first {missing[0]}")

if misses:
    print(f"check_floorplan: FAIL, {len(misses)} misses")
    sys.exit(1)
print("check_floorplan: PASS")
