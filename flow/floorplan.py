# Spinette-MER floorplan

import argparse
import math
import re
import sys

import odb
from openroad import Design, Tech

UTILIZATION = 0.45
UTILIZATION_RANGE = (0.44, 0.46)
ASPECT_RATIO = 1.3
SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
DIE_MARGIN_X = 22 * SITE_WIDTH
DIE_MARGIN_Y = 4 * ROW_HEIGHT

# Taps stand one site every 28 um along each row (14 um distance, staggered rows)
TAP_FRACTION = SITE_WIDTH / 28.0

NORTH_CHANNEL = 60.0
ROW_CHANNEL = 60.0
CODE_SOUTH_GAP = 30.0
CODE_END_GAP = 30.0
CODE_PAIR_GAP = 60.0
CODE_CENTRE_GAP = 120.0
GROUP_EAST_GAP = 80.0
GROUP_CHANNEL = 90.0

# Macro tops sit 0.8 um above a multiple of 6.9 um, where their pins routed clean
TOP_EDGE_GRID = 6.9
TOP_EDGE_OFFSET = 0.8

REFERENCE_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
CODE_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
GROUP_MASTER = "sky130_sram_1kbyte_1rw1r_32x256_8"

TIE_MASTER = "sky130_fd_sc_hd__conb_1"
SCAN_TWIN = re.compile(r"^(sky130_fd_sc_hd__)(e?df\w+)$")
MACRO_NAME = re.compile(r"u_(ref|code|group)_mem\W*(\d+)\W.*u_macro")


def log(message):
    print(f"floorplan: {message}", flush=True)


def fail(message):
    print(f"floorplan: ERROR: {message}", flush=True)
    sys.exit(1)


def load(path):
    # The database lives only as long as its Tech
    global tech
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    if block is None:
        fail(f"no block in {path}")
    return design, block


def snap(value, grid):
    return round(value / grid) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def find_macros(block):
    banks = {"ref": {}, "code": {}, "group": {}}
    expected_master = {"ref": REFERENCE_MASTER, "code": CODE_MASTER, "group": GROUP_MASTER}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        match = MACRO_NAME.search(inst.getName())
        if match is None:
            fail(f"macro {inst.getName()} ({master.getName()}) belongs to no memory")
        kind, index = match.group(1), int(match.group(2))
        if master.getName() != expected_master[kind]:
            fail(f"{inst.getName()} is a {master.getName()}, expected {expected_master[kind]}")
        if index in banks[kind]:
            fail(f"two macros for u_{kind}_mem[{index}]")
        banks[kind][index] = inst
    for kind, count in (("ref", 4), ("code", 4), ("group", 2)):
        if sorted(banks[kind]) != list(range(count)):
            fail(f"u_{kind}_mem banks found: {sorted(banks[kind])}, expected 0 to {count - 1}")
    return banks


def master_size(block, name):
    master = block.getDataBase().findMaster(name)
    if master is None:
        fail(f"master {name} not loaded")
    dbu = block.getDbUnitsPerMicron()
    return master.getWidth() / dbu, master.getHeight() / dbu


def outline(args):
    design, block = load(args.odb)
    db = block.getDataBase()
    dbu = block.getDbUnitsPerMicron()

    # Sum cell area, counting each flop at its scan twin's size
    cell_area = 0.0
    macro_area = 0.0
    flops = 0
    ties = 0
    scan_masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += area
            continue
        # The floorplan gives each load of a constant its own tie cell
        if master.getName() == TIE_MASTER:
            loads = sum(len(list(iterm.getNet().getITerms())) - 1 for iterm in inst.getITerms() if iterm.getNet() is not None)
            ties += max(loads, 1)
            continue
        twin = SCAN_TWIN.match(master.getName())
        if twin:
            scan_name = twin.group(1) + "s" + twin.group(2)
            if scan_name not in scan_masters:
                scan_masters[scan_name] = db.findMaster(scan_name)
            scan_master = scan_masters[scan_name]
            if scan_master is not None:
                area = scan_master.getWidth() * scan_master.getHeight() / dbu / dbu
                flops += 1
        cell_area += area
    tie_master = db.findMaster(TIE_MASTER)
    cell_area += ties * tie_master.getWidth() * tie_master.getHeight() / dbu / dbu
    find_macros(block)
    log(f"cells {cell_area:.0f} um2 with {flops} flops at scan size and {ties} ties, macros {macro_area:.0f} um2")

    # Size the core from the utilization and the aspect ratio, taps included
    core_area = (cell_area + macro_area * (1 - TAP_FRACTION)) / (UTILIZATION - TAP_FRACTION)
    width = math.sqrt(core_area * ASPECT_RATIO)
    height = core_area / width

    # Widen to what the macro rows need, keeping the area
    reference_width, reference_height = master_size(block, REFERENCE_MASTER)
    group_width, group_height = master_size(block, GROUP_MASTER)
    north_row = 4 * reference_width + 5 * ROW_CHANNEL
    south_row = 4 * reference_width + 2 * CODE_END_GAP + 2 * CODE_PAIR_GAP + CODE_CENTRE_GAP
    column = NORTH_CHANNEL + 2 * reference_height + CODE_SOUTH_GAP + 2 * group_height + GROUP_CHANNEL + 2 * ROW_CHANNEL
    if width < max(north_row, south_row):
        width = max(north_row, south_row)
        height = core_area / width
    height = max(height, column)

    width = snap_up(width, SITE_WIDTH)
    height = snap_up(height, ROW_HEIGHT)
    tap_area = TAP_FRACTION * (width * height - macro_area)
    utilization = (cell_area + tap_area + macro_area) / (width * height)
    log(f"rows need {north_row:.1f} um (north) and {south_row:.1f} um (south), column {column:.1f} um")
    log(f"taps about {tap_area:.0f} um2")
    log(f"core {width:.2f} x {height:.2f} um, aspect {width / height:.3f}, utilization {100 * utilization:.2f}%")
    if not UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1]:
        message = f"utilization {100 * utilization:.2f}% is outside 44% to 46%"
        if not args.allow_utilization:
            fail(message)
        log(f"warning: {message}")

    die_width = width + 2 * DIE_MARGIN_X
    die_height = height + 2 * DIE_MARGIN_Y
    with open(args.out, "w") as handle:
        handle.write(f"# Generated by flow/floorplan.py outline from {args.odb}\n")
        handle.write(f"export DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}\n")
        handle.write(
            f"export CORE_AREA = {DIE_MARGIN_X:.2f} {DIE_MARGIN_Y:.2f} "
            f"{DIE_MARGIN_X + width:.2f} {DIE_MARGIN_Y + height:.2f}\n"
        )
    log(f"wrote {args.out}")


def place_macro(block, inst, x, top, orient):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    width = inst.getMaster().getWidth() / dbu
    height = inst.getMaster().getHeight() / dbu

    # Put the top edge on the routing grid and the left edge on the site grid
    top_absolute = math.floor((top - TOP_EDGE_OFFSET) / TOP_EDGE_GRID + 1e-9) * TOP_EDGE_GRID + TOP_EDGE_OFFSET
    x_absolute = core.xMin() / dbu + snap(x - core.xMin() / dbu, SITE_WIDTH)
    y_absolute = top_absolute - height

    inst.setOrient(orient)
    inst.setLocation(int(round(x_absolute * dbu)), int(round(y_absolute * dbu)))
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    log(
        f"{inst.getName()} {orient} at ({box.xMin() / dbu:.2f}, {box.yMin() / dbu:.2f}) "
        f"to ({box.xMax() / dbu:.2f}, {box.yMax() / dbu:.2f})"
    )
    return x_absolute, y_absolute, x_absolute + width, top_absolute


def soft_blockage(block, x1, y1, x2, y2):
    dbu = block.getDbUnitsPerMicron()
    if x2 - x1 < 1.0 or y2 - y1 < 1.0:
        return
    blockage = odb.dbBlockage_create(block, int(x1 * dbu), int(y1 * dbu), int(x2 * dbu), int(y2 * dbu))
    blockage.setSoft()
    log(f"soft blockage ({x1:.1f}, {y1:.1f}) to ({x2:.1f}, {y2:.1f})")


def place_pins(design, block, names, side, centre, span, layer):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    pitch = max(0.92, math.floor(span / max(len(names), 1) / 0.46) * 0.46)
    start = centre - pitch * (len(names) - 1) / 2
    for index, name in enumerate(names):
        offset = start + index * pitch
        if side == "west":
            x, y, size = die.xMin() / dbu, offset, "2.0 0.3"
        elif side == "east":
            x, y, size = die.xMax() / dbu, offset, "2.0 0.3"
        elif side == "north":
            x, y, size = offset, die.yMax() / dbu, "0.28 2.0"
        else:
            x, y, size = offset, die.yMin() / dbu, "0.28 2.0"
        design.evalTclString(
            f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
            f"-pin_size {{{size}}} -force_to_die_boundary"
        )
    log(f"{len(names)} pins on the {side} edge at {pitch:.2f} um pitch, centred at {centre:.1f} um")


def bus(name, width, downto=True):
    order = range(width - 1, -1, -1) if downto else range(width)
    return [f"{name}[{bit}]" for bit in order]


def place(args):
    design, block = load(args.odb)
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    left, bottom = core.xMin() / dbu, core.yMin() / dbu
    right, top = core.xMax() / dbu, core.yMax() / dbu
    log(f"core ({left:.2f}, {bottom:.2f}) to ({right:.2f}, {top:.2f})")

    banks = find_macros(block)
    reference_width, reference_height = master_size(block, REFERENCE_MASTER)
    group_width, group_height = master_size(block, GROUP_MASTER)

    # North row: reference banks, mirrored so port 0 faces the exciter channel
    gap = (right - left - 4 * reference_width) / 5
    if gap < ROW_CHANNEL - 1e-6:
        fail(f"north row channels {gap:.1f} um, need {ROW_CHANNEL} um")
    north = []
    for index in range(4):
        x = left + gap + index * (reference_width + gap)
        north.append(place_macro(block, banks["ref"][index], x, top - NORTH_CHANNEL, "MX"))

    # South row: code banks in two pairs, port 0 controls facing inward
    centre_gap = right - left - 4 * reference_width - 2 * CODE_END_GAP - 2 * CODE_PAIR_GAP
    if centre_gap < CODE_CENTRE_GAP - 1e-6:
        fail(f"south centre gap {centre_gap:.1f} um, need {CODE_CENTRE_GAP} um")
    south_top = bottom + CODE_SOUTH_GAP + reference_height
    south_top = snap_up(south_top - TOP_EDGE_OFFSET, TOP_EDGE_GRID) + TOP_EDGE_OFFSET
    x_positions = [
        left + CODE_END_GAP,
        left + CODE_END_GAP + reference_width + CODE_PAIR_GAP,
        right - CODE_END_GAP - 2 * reference_width - CODE_PAIR_GAP,
        right - CODE_END_GAP - reference_width,
    ]
    south = []
    for index, x in enumerate(x_positions):
        orient = "R180" if index < 2 else "MX"
        south.append(place_macro(block, banks["code"][index], x, south_top + 1e-3, orient))

    # East pair: group table around one shared channel
    band_bottom = max(box[3] for box in south)
    band_top = min(box[1] for box in north)
    pair_height = 2 * group_height + GROUP_CHANNEL
    if band_top - band_bottom < pair_height + 2 * ROW_CHANNEL:
        fail(f"centre band {band_top - band_bottom:.1f} um cannot hold the group pair")
    middle = (band_top + band_bottom) / 2
    group_x = right - GROUP_EAST_GAP - group_width
    upper = place_macro(block, banks["group"][0], group_x, middle + pair_height / 2, "R0")
    lower = place_macro(block, banks["group"][1], group_x, upper[1] - GROUP_CHANNEL, "MX")

    # Soft blockages over the channels between macros and at the row ends
    row_boxes = sorted(north, key=lambda box: box[0])
    soft_blockage(block, left, row_boxes[0][1], row_boxes[0][0], row_boxes[0][3])
    for first, second in zip(row_boxes, row_boxes[1:]):
        soft_blockage(block, first[2], first[1], second[0], first[3])
    soft_blockage(block, row_boxes[-1][2], row_boxes[-1][1], right, row_boxes[-1][3])
    row_boxes = sorted(south, key=lambda box: box[0])
    soft_blockage(block, left, row_boxes[0][1], row_boxes[0][0], row_boxes[0][3])
    soft_blockage(block, row_boxes[0][2], row_boxes[0][1], row_boxes[1][0], row_boxes[0][3])
    soft_blockage(block, row_boxes[2][2], row_boxes[2][1], row_boxes[3][0], row_boxes[2][3])
    soft_blockage(block, row_boxes[3][2], row_boxes[3][1], right, row_boxes[3][3])

    # Pins by side
    die = block.getDieArea()
    die_left, die_right = die.xMin() / dbu, die.xMax() / dbu
    die_bottom, die_top = die.yMin() / dbu, die.yMax() / dbu
    cell_port = ["fwd_rst_n"] + bus("cell_data", 8)[:4] + ["fwd_clk", "cell_frame"] + bus("cell_data", 8)[4:]
    place_pins(design, block, cell_port, "west", (die_bottom + die_top) / 2, 6 * 11 * 0.68, "met3")
    exciter = ["ref_valid", "ref_ready", "ref_first"] + bus("ref_data", 32)
    place_pins(design, block, exciter, "north", (die_left + die_right) / 2, 35 * 10.12, "met2")
    result = ["res_valid", "res_ready", "res_last"] + bus("res_data", 32)
    place_pins(design, block, result, "east", (lower[1] + upper[3]) / 2, 35 * 10.2, "met3")
    apb_in = ["apb_rst_n", "apb_psel", "apb_penable", "apb_pwrite"] + bus("apb_paddr", 12) + bus("apb_pwdata", 32)
    apb_out = ["apb_pready", "apb_pslverr", "irq"] + bus("apb_prdata", 32)
    scan = ["scan_en", "scan_mode"] + bus("scan_in", 6) + bus("scan_out", 6)
    south_pins = apb_in + ["apb_clk"] + scan + ["core_clk", "core_rst_n"] + apb_out
    gap_left = south[1][2]
    gap_right = south[2][0]
    place_pins(design, block, south_pins, "south", (gap_left + gap_right) / 2, gap_right - gap_left - 20.0, "met2")

    # Every port must have a pin
    missing = [bterm.getName() for bterm in block.getBTerms() if not bterm.getBPins()]
    unplaced = [bterm.getName() for bterm in block.getBTerms() if str(bterm.getFirstPinPlacementStatus()) == "NONE"]
    if missing or unplaced:
        fail(f"ports without a placed pin: {sorted(set(missing + unplaced))}")

    design.writeDb(args.out)
    log(f"wrote {args.out}")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
outline_parser = commands.add_parser("outline")
outline_parser.add_argument("odb")
outline_parser.add_argument("out")
outline_parser.add_argument("--allow-utilization", action="store_true")
place_parser = commands.add_parser("place")
place_parser.add_argument("odb")
place_parser.add_argument("out")
arguments = parser.parse_args()

if arguments.command == "outline":
    outline(arguments)
else:
    place(arguments)
