#!/usr/bin/env python3
# Layout picture of a routed database without fill: blocks with their macros, macros, cells, signal wires and pins

import argparse
import atexit
import os
import shutil
import subprocess
import tempfile

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("picture")
parser.add_argument("--lef", action="append", default=[], help="view of a block in the database")
parser.add_argument("--block-database", action="append", default=[],
                    help="database of a block, whose macros are drawn inside every placement of it")
parser.add_argument("--width", type=int, default=1000)
args = parser.parse_args()

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
scratch = tempfile.mkdtemp()
atexit.register(shutil.rmtree, scratch, True)


def openroad(script):
    path = os.path.join(scratch, "script.tcl")
    with open(path, "w") as handle:
        handle.write(script + "exit\n")
    subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", path],
                   check=True, stdout=subprocess.DEVNULL)


# DEF without fill
# Fill, decaps and taps are deleted in the copy that openroad holds in
# memory, so the picture shows the placed logic. The database is not written.
deffile = os.path.join(scratch, "layout.def")
openroad(f"""read_db {args.database}
foreach inst [[ord::get_db_block] getInsts] {{
  set master [$inst getMaster]
  if {{[$master getType] in {{CORE_SPACER CORE_WELLTAP}} || [string match -nocase *DECAP* [$master getName]]}} {{
    odb::dbInst_destroy $inst
  }}
}}
write_def {deffile}
""")

# macros inside the blocks
block_macros = {}
for number, database in enumerate(args.block_database):
    listing = os.path.join(scratch, f"macros_{number}.txt")
    openroad(f"""read_db {database}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open {listing} w]
puts $out [$block getName]
foreach inst [$block getInsts] {{
  if {{[[$inst getMaster] isBlock]}} {{
    set box [$inst getBBox]
    puts $out [format "%.4f %.4f %.4f %.4f" [expr {{[$box xMin] / double($dbu)}}] \\
      [expr {{[$box yMin] / double($dbu)}}] [expr {{[$box xMax] / double($dbu)}}] \\
      [expr {{[$box yMax] / double($dbu)}}]]
  }}
}}
close $out
""")
    with open(listing) as handle:
        name = handle.readline().strip()
        block_macros[name] = [[float(value) for value in line.split()] for line in handle if line.strip()]

# read
lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lefs += sorted(os.path.join(platform, name) for name in os.listdir(platform)
               if name.endswith(".lef") and name != "asap7_tech_1x_201209.lef")
lefs += args.lef

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.special_routing_suffix = ".SPECIAL"
config.produce_inst_names = True
options.lefdef_config = config

layout = db.Layout()
layout.read(deffile, options)
top = layout.top_cell()
layer = layout.find_layer


# picture layers
picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top.name)
drawn = {name: picture.layer(number, 0) for number, name in enumerate(
    ["die", "notch", "cell", "low_wire", "high_wire", "block", "block_macro", "macro", "pin", "label"], 1)}


def draw(name, region):
    canvas.shapes(drawn[name]).insert(region)


outline = db.Region(top.shapes(layer("OUTLINE")))
draw("die", outline)
if layer("PLACEMENT_BLK") is not None:
    draw("notch", db.Region(top.shapes(layer("PLACEMENT_BLK"))))

# instances
# A block is drawn as its outline with its own macros and pins on it. Vias
# are instances too and are left to the wires.
cells = db.Region()
macros = db.Region()
blocks = db.Region()
block_macro_boxes = db.Region()
pins = db.Region()
pin_layers = [index for index in layout.layer_indexes() if layout.get_info(index).name.endswith(".PIN")]
block_names = set(block_macros) | {os.path.splitext(os.path.basename(lef))[0] for lef in args.lef}
inset = db.Vector(int(round(4 / layout.dbu)), int(round(4 / layout.dbu)))
for inst in top.each_inst():
    name = inst.cell.name
    if name.upper().startswith("VIA"):
        continue
    box = inst.bbox_per_layer(layer("OUTLINE"))
    if box.empty():
        box = inst.bbox()
    if name in block_names:
        blocks.insert(box)
        corner = box.p1 + inset
        label = str(inst.property(1) or name)
        canvas.shapes(drawn["label"]).insert(db.Text(label, corner.x, corner.y))
        for x1, y1, x2, y2 in block_macros.get(name, []):
            local = db.DBox(x1, y1, x2, y2).to_itype(layout.dbu)
            block_macro_boxes.insert(local.transformed(inst.cplx_trans))
        for index in pin_layers:
            pins.insert(db.Region(inst.cell.shapes(index)).transformed(inst.cplx_trans))
    elif name.startswith("fake"):
        macros.insert(box)
    else:
        cells.insert(box)
draw("cell", cells.merged())
draw("block", blocks)
draw("block_macro", block_macro_boxes)
draw("macro", macros)

# top wires and pins
# Signal routing only, the power grid is drawn by none of these layers.
# Supply pins are long straps that would cover the blocks, so only pins
# under 2 um on a side are kept. Those are a fraction of a micron wide and
# are grown so that the pin edges show.
for names, target in ((("M2", "M3", "M4"), "low_wire"), (("M5", "M6", "M7"), "high_wire")):
    wires = db.Region()
    for name in names:
        if layer(name) is not None:
            wires.insert(top.shapes(layer(name)))
    draw(target, wires.merged())
for index in pin_layers:
    pins.insert(db.Region(top.shapes(index)))
small = int(round(2 / layout.dbu))
grow = int(round(1.2 / layout.dbu))
signal_pins = db.Region([box for box in (polygon.bbox() for polygon in pins.each())
                         if box.width() < small and box.height() < small])
draw("pin", signal_pins.sized(grow).merged())

# styles
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "0")
view.set_config("text-font", "0")
view.show_layout(picture, False)
view.clear_layers()
styles = {
    "die": ("#f4f1ea", "#404040", 0),
    "notch": ("#8c8c8c", "#6e6e6e", 4),
    "cell": ("#a39d8f", "#a39d8f", 0),
    "low_wire": ("#7fa7c9", "#7fa7c9", 0),
    "high_wire": ("#d28a5c", "#d28a5c", 0),
    "block": ("#2f5d50", "#16302a", 0),
    "block_macro": ("#78a58f", "#16302a", 0),
    "macro": ("#8c5a9e", "#3b2044", 0),
    "pin": ("#d62020", "#d62020", 0),
    "label": ("#ffffff", "#ffffff", 0),
}
for name, (fill, frame, pattern) in styles.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{list(drawn).index(name) + 1}/0@1"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = pattern
    node.width = 1
    view.insert_layer(view.end_layers(), node)

view.max_hier()
frame = outline.bbox().enlarged(int(round(4 / layout.dbu)), int(round(4 / layout.dbu)))
height = int(round(args.width * frame.height() / frame.width()))
view.zoom_box(db.DBox(frame.to_dtype(layout.dbu)))
view.save_image_with_options(args.picture, args.width, height, 0, 2, 0,
                             frame.to_dtype(layout.dbu), False)
