# Layout picture
#
# klayout -zz -r flow/layout_picture.py -rd shapes=SHAPES.txt -rd png=OUT.png

import klayout.db as db
import klayout.lay as lay

# Colour of each kind, drawn in this order
CONTROL = ["u_ctrl_regs", "u_apb_bridge", "u_measure_ctrl", "u_apb_reset_sync", "u_core_reset_sync",
           "u_code_gate", "u_datapath_gate"]
STYLES = [
    ("die", None, "#000000"),
    ("macro", "#d0d0d0", "#606060"),
    ("blockage", "#f4e8c8", "#f4e8c8"),
    ("other", "#a0a0a0", None),
    ("diode", "#c8c020", None),
    ("u_cell_port", "#d62728", None),
    ("u_aligner", "#ff7f0e", None),
    ("u_ref_capture", "#8c564b", None),
    ("u_txid_regen", "#1f77b4", None),
    ("u_track_loops", "#2ca02c", None),
    ("u_mer_accum", "#9467bd", None),
    ("u_result_stream", "#e377c2", None),
    ("control", "#17becf", None),
    ("clock", "#000000", None),
    ("trunk", "#000000", "#000000"),
    ("fence", None, "#d62728"),
]

# Read the shapes into one layer per kind
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("spinette_mer")
layers = {kind: layout.layer(number, 0) for number, (kind, _, _) in enumerate(STYLES, 1)}
counts = {}
with open(shapes) as lines:
    for line in lines:
        kind, *corners = line.split()
        if kind in CONTROL:
            kind = "control"
        if kind not in layers:
            raise SystemExit(f"layout_picture: no style for {kind}")
        x1, y1, x2, y2 = (float(value) for value in corners)
        top.shapes(layers[kind]).insert(db.DBox(x1, y1, x2, y2))
        counts[kind] = counts.get(kind, 0) + 1
print("layout_picture: " + ", ".join(f"{kind} {count}" for kind, count in counts.items()))

# Draw solid cells, and outlines for the die and the fence
view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for number, (kind, fill, frame) in reversed(list(enumerate(STYLES, 1))):
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.name = kind
    props.dither_pattern = 0 if fill else 1
    props.fill_color = int((fill or "#ffffff")[1:], 16)
    props.frame_color = int((frame or fill)[1:], 16)
    props.width = 2 if kind in ("fence", "die") else 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1000, 780)
print(f"layout_picture: wrote {png}")
