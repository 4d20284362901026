#!/usr/bin/env python3
# usage: tests/cases/gds_base_layer_changed.py GOOD.gds BAD.gds TOP poly|m8|move
# adds one shape on poly or M8 at the middle of the die, or moves one standard cell a site to the right,
# which scripts/compare_gds_layers.py must refuse since a metal-only ECO keeps these as they are
import sys

import klayout.db as db

source, target, top_name, change = sys.argv[1:5]

# ASAP7 gate (poly) and M8 drawing
LAYERS = {"poly": (7, 0), "m8": (80, 0)}
SITE_UM = 0.054

layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds_base_layer_changed: no cell {top_name} in {source}")

if change in LAYERS:
    center = top.dbbox().center()
    box = db.DBox(center.x, center.y, center.x + 0.018, center.y + 0.216)
    top.shapes(layout.layer(*LAYERS[change])).insert(box)
    print(f"gds_base_layer_changed: {change} box {box}")
elif change == "move":
    for instance in top.each_inst():
        name = instance.property(1)
        cell_name = instance.cell.name
        if name and not cell_name.startswith(("VIA", "FILLER", "TAPCELL", "DECAP")):
            before = instance.dcplx_trans
            instance.transform(db.DTrans(SITE_UM, 0))
            print(f"gds_base_layer_changed: {name} ({cell_name}) moved from {before} to {instance.dcplx_trans}")
            break
    else:
        sys.exit(f"gds_base_layer_changed: no named standard cell in {top_name}")
else:
    sys.exit(f"gds_base_layer_changed: change is poly, m8 or move, not {change}")

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
