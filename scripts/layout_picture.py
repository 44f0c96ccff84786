#!/usr/bin/env python3
# Layout picture of a placed database for the README: the database is written
# as DEF by openroad, then drawn by KLayout with the platform's and the
# design's LEF views.
# usage: layout_picture.py DATABASE PICTURE [LEF ...]

import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

database, picture, extra_lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")

# DEF from the database
scratch = tempfile.mkdtemp()
deffile = os.path.join(scratch, "layout.def")
script = os.path.join(scratch, "write_def.tcl")
with open(script, "w") as handle:
    handle.write(f"read_db {database}\nwrite_def {deffile}\nexit\n")
subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], check=True,
               stdout=subprocess.DEVNULL)

# views
lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lefs += sorted(os.path.join(platform, name) for name in os.listdir(platform)
               if name.endswith(".lef") and name != "asap7_tech_1x_201209.lef")
lefs += extra_lefs

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1
options.lefdef_config = config

view = lay.LayoutView()
view.load_layout(deffile, options, True)
view.max_hier()

# the top's mesh hides everything under it
hidden = ("M7", "M8", "M9", "V6", "V7", "V8")
layer = view.begin_layers()
while not layer.at_end():
    if layer.current().source_name.startswith(hidden) or layer.current().name.startswith(hidden):
        layer.current().visible = False
    layer.next()
view.zoom_fit()
view.save_image(picture, 900, 460)
