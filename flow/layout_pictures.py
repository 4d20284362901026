import fnmatch
import os
import re
import textwrap
import time

import pya

started = time.time()

# settings
picture = globals().get("picture", "routed")
if picture not in ("floorplan", "routed", "eco"):
    raise RuntimeError("layout_pictures: picture is floorplan, routed or eco, not %s" % picture)
def_file = globals().get("def_file", "build/eco/mahaleb_ccd/final.def" if picture == "eco" else "build/mahaleb_ccd/final.def")
lef_list = globals().get("lef_list", "build/kit/lef.list")
out_file = globals().get("out_file", picture + ".png")
common_file = globals().get("common", "flow/common.tcl")
cells_report = globals().get("cells_report", "build/eco/layout/cells.rpt")
rerouted_file = globals().get("rerouted", "build/eco/layout/rerouted_nets.txt")
added_pattern = globals().get("added_cells", "eco_*")
skipped_pattern = globals().get("skipped_cells", "FILLER*")
eco_margin = float(globals().get("eco_margin", "10"))
width = int(globals().get("width", "2000" if picture == "floorplan" else "2400"))
oversampling = int(globals().get("oversampling", "1"))
metals = globals().get("metals", "M1,M2,M3,M4,M5,M6,M7").split(",")
supplies = globals().get("supplies", "faint")
show_cells = globals().get("cells", "off" if picture == "floorplan" else "faint") != "off"

# floorplan settings
# the keep-out height share is the one setting written as an expression, a plain quotient
settings = {}
with open(common_file) as stream:
    for line in stream:
        match = re.match(r"\s*set (\w+) (\S+|\[expr \{[\d.]+ / [\d.]+\}\])\s*$", line)
        if not match:
            continue
        quotient = re.findall(r"[\d.]+", match.group(2)) if match.group(2).startswith("[") else None
        try:
            settings[match.group(1)] = float(quotient[0]) / float(quotient[1]) if quotient else float(match.group(2))
        except ValueError:
            pass
macro_halo = settings.get("macro_halo", 0.0)
core_margin = settings.get("core_margin", 0.0)

# lef
with open(lef_list) as stream:
    lef_files = [line.strip() for line in stream if line.strip()]
masters = {}
blocks = set()
wire_widths = {}
lef_vias = {}
for path in lef_files:
    if not os.path.exists(path):
        path = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(lef_list))), path)
    layer_name = None
    routing = False
    macro = None
    via = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if via:
                if words[0] == "LAYER":
                    layer_name = words[1]
                elif words[0] == "RECT":
                    lef_vias[via].append((layer_name, [float(value) for value in words[1:5]]))
                elif words[0] == "END" and words[1:2] == [via]:
                    via = None
            elif macro:
                if words[0] == "SIZE":
                    masters[macro] = (float(words[1]), float(words[3]))
                elif words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(macro)
                elif words[0] == "END" and words[1:2] == [macro]:
                    macro = None
            elif words[0] == "LAYER" and len(words) == 2:
                layer_name = words[1]
                routing = False
            elif words[:2] == ["TYPE", "ROUTING"]:
                routing = True
            elif words[0] == "WIDTH" and routing and layer_name not in wire_widths and words[2:3] == [";"]:
                wire_widths[layer_name] = float(words[1])
            elif words[0] == "VIA":
                via = words[1]
                lef_vias[via] = []
            elif words[0] == "MACRO" and len(words) == 2:
                macro = words[1]

# def
def number_pair(words, key):
    index = words.index(key)
    return int(words[index + 1]), int(words[index + 2])

design = ""
units = 1000
die = None
components = []
pins = []
blockages = []
via_shapes = {}
wires = []
supply_wires = []
net_name = None
section = None
statement = []
route_words = ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD")
orients = {"N": pya.Trans.R0, "W": pya.Trans.R90, "S": pya.Trans.R180, "E": pya.Trans.R270,
           "FN": pya.Trans.M90, "FS": pya.Trans.M0, "FW": pya.Trans.M45, "FE": pya.Trans.M135}

with open(def_file) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if section is None:
            head = words[0]
            if head == "DESIGN":
                design = words[1]
            elif head == "UNITS":
                units = int(words[3])
            elif head == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                die = pya.Box(*numbers[:4])
            elif head in ("SPECIALNETS", "NETS") and picture == "floorplan":
                break
            elif head in ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                section = head
                statement = []
            continue
        if words[0] == "END" and words[1:2] == [section]:
            section = None
            continue

        # routing
        if section in ("NETS", "SPECIALNETS"):
            if words[0] == "-":
                net_name = words[1].replace("\\", "")
                continue
            start = 0 if words[0] in route_words else 1 if words[0] == "+" and words[1] in route_words else -1
            if start >= 0:
                (supply_wires if section == "SPECIALNETS" else wires).append((net_name, words[start + 1:]))
            continue

        statement.extend(words)
        if words[-1] != ";":
            continue
        words, statement = statement, []
        places = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "FIRM", "COVER")]
        if section == "COMPONENTS" and places:
            index = places[0]
            components.append((words[1].replace("\\", ""), words[2], int(words[index + 2]), int(words[index + 3]), words[index + 5]))
        elif section == "PINS" and places and "LAYER" in words:
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            index = words.index("(", words.index("LAYER"))
            shape = pya.Box(int(words[index + 1]), int(words[index + 2]), int(words[index + 5]), int(words[index + 6]))
            index = places[0]
            trans = pya.Trans(int(words[index + 2]), int(words[index + 3])) * orients[words[index + 5]]
            pins.append((words[1].replace("\\", ""), shape.transformed(trans), use))
        elif section == "BLOCKAGES":
            kind = words[2] if words[1] == "LAYER" else words[1]
            for index in [i for i, word in enumerate(words) if word == "RECT"]:
                numbers = [int(word) for word in words[index + 1:index + 9] if word.lstrip("-").isdigit()]
                blockages.append((kind, pya.Box(*numbers[:4])))
        elif section == "VIAS":
            rects = []
            if "VIARULE" in words:
                index = words.index("LAYERS")
                lower, upper = words[index + 1], words[index + 3]
                cut_x, cut_y = number_pair(words, "CUTSIZE")
                space_x, space_y = number_pair(words, "CUTSPACING")
                rows, columns = number_pair(words, "ROWCOL") if "ROWCOL" in words else (1, 1)
                index = words.index("ENCLOSURE")
                enclosure = [int(word) for word in words[index + 1:index + 5]]
                half_x = (columns * cut_x + (columns - 1) * space_x) // 2
                half_y = (rows * cut_y + (rows - 1) * space_y) // 2
                rects.append((lower, pya.Box(-half_x - enclosure[0], -half_y - enclosure[1], half_x + enclosure[0], half_y + enclosure[1])))
                rects.append((upper, pya.Box(-half_x - enclosure[2], -half_y - enclosure[3], half_x + enclosure[2], half_y + enclosure[3])))
            for index in [i for i, word in enumerate(words) if word == "RECT"]:
                numbers = [int(word) for word in words[index + 2:index + 10] if word.lstrip("-").isdigit()]
                rects.append((words[index + 1], pya.Box(*numbers[:4])))
            via_shapes[words[1]] = rects

for name, rects in lef_vias.items():
    via_shapes.setdefault(name, [(layer_name, pya.Box(*[round(value * units) for value in box])) for layer_name, box in rects])
half_widths = {name: round(value * units) // 2 for name, value in wire_widths.items()}
print("layout_pictures: read %s in %.1f s, %d components, %d pins, %d routing lines" % (def_file, time.time() - started, len(components), len(pins), len(wires) + len(supply_wires)))

# routing to boxes
# a wire reaches half its width past its end points unless the point gives its own extension, and a
# via in the middle of a path carries the path on to the via's other metal
def route_boxes(words, half_width=None):
    layer_name = words[0]
    index = 1
    if words[index].isdigit():
        half_width = int(words[index]) // 2
        index += 1
    if half_width is None:
        half_width = half_widths.get(layer_name, 0)
    boxes = []
    last = None
    while index < len(words):
        word = words[index]
        if word == "(":
            x = last[0] if words[index + 1] == "*" else int(words[index + 1])
            y = last[1] if words[index + 2] == "*" else int(words[index + 2])
            extension = half_width
            index += 3
            if words[index] != ")":
                extension = int(words[index])
                index += 1
            index += 1
            if last is not None and last[2] == layer_name:
                grow_x, grow_y = (extension, half_width) if y == last[1] else (half_width, extension)
                boxes.append((layer_name, pya.Box(min(x, last[0]) - grow_x, min(y, last[1]) - grow_y, max(x, last[0]) + grow_x, max(y, last[1]) + grow_y)))
            last = (x, y, layer_name)
        elif word == "RECT":
            boxes.append((layer_name, pya.Box(*[int(value) for value in words[index + 2:index + 6]]).moved(last[0], last[1])))
            index += 7
        elif word in ("MASK", "SHAPE", "STYLE", "TAPERRULE"):
            index += 2
        elif word in ("+", "TAPER", "VIRTUAL"):
            index += 1
        elif word == ";":
            break
        else:
            via_layers = []
            for via_layer, box in via_shapes.get(word, []):
                boxes.append((via_layer, box.moved(last[0], last[1])))
                via_layers.append(via_layer)
            others = [metal for metal in via_layers if metal != layer_name and metal in half_widths]
            if others and layer_name in via_layers:
                layer_name = others[0]
                half_width = half_widths[layer_name]
            last = (last[0], last[1], layer_name)
            index += 1
    return boxes

# layout
layout = pya.Layout()
layout.dbu = 1.0 / units
body = layout.create_cell("body")
top = layout.create_cell(design or "picture")
top.insert(pya.CellInstArray(body.cell_index(), pya.Trans()))
layers = {}
die_width = die.width() / units
die_height = die.height() / units
text_size = die_height / 50

def um(value):
    return round(value * units)

def add(key, shape, cell=body):
    if key not in layers:
        layers[key] = layout.layer(pya.LayerInfo(len(layers) + 1, 0, key))
    cell.shapes(layers[key]).insert(shape)

def add_outline(key, box, line_width):
    corners = [box.p1, pya.DPoint(box.right, box.bottom), box.p2, pya.DPoint(box.left, box.top), box.p1]
    add(key, pya.DPath(corners, line_width).to_itype(layout.dbu), top)

# the font's letters run about 0.8 of the text size wide and its lines 1.5 apart, which sizes the
# ground behind a label
def add_text(key, string, x, y, size=text_size, rotation=0, halign=pya.HAlign.HAlignCenter, ground=False):
    text = pya.Text(string, pya.Trans(rotation, False, um(x), um(y)))
    text.size = um(size)
    text.halign = halign
    text.valign = pya.VAlign.VAlignCenter
    add(key, text, top)
    if ground:
        lines = string.split("\n")
        half_x = max(len(line) for line in lines) * size * 0.4 + size * 0.3
        half_y = len(lines) * size * 0.75 + size * 0.2
        add("label ground", pya.DBox(x - half_x, y - half_y, x + half_x, y + half_y).to_itype(layout.dbu), top)

# macro groups
groups = {
    "new-pass tile buffer": r"^u_tb_new[./]",
    "reference tile buffer": r"^u_tb_ref[./]",
    "chip store": r"^u_correlator[./]u_chip_store[./]",
    "warp grid": r"^u_warp_grid[./]",
    "line store": r"^u_coherence[./]",
}
group_colors = [0x7fb3e6, 0x9fd39b, 0xf2c26b, 0xe89aa8, 0xb9a3de, 0xc8c8c8]
group_boxes = {group: [] for group in list(groups) + ["other macros"]}
cell_boxes = {}
cell_count = 0
for name, master, x, y, orient in components:
    if master not in masters:
        continue
    size_x, size_y = masters[master][::-1] if orient in ("E", "W", "FE", "FW") else masters[master]
    box = pya.Box(x, y, x + um(size_x), y + um(size_y))
    if master in blocks:
        group = next((group for group, pattern in groups.items() if re.search(pattern, name)), "other macros")
        group_boxes[group].append(box)
        continue
    cell_boxes[name] = box
    if show_cells and not fnmatch.fnmatch(master, skipped_pattern):
        add("cells", box)
        cell_count += 1
group_boxes = {group: boxes for group, boxes in group_boxes.items() if boxes}
for group, boxes in group_boxes.items():
    for box in boxes:
        if picture == "floorplan":
            add("macro " + group, box)
            add("halo", box.enlarged(um(macro_halo), um(macro_halo)))
        else:
            add("macros", box)

# eco cells and nets
added = []
rerouted = set()
if picture == "eco":
    # the ECO's own cells: added cells, or the spares it put to use (third column of its spare report)
    with open(cells_report) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["added"] and fnmatch.fnmatch(words[1], added_pattern):
                added.append(words[1])
            elif len(words) >= 3 and words[2].startswith("spare_"):
                added.append(words[2])
    with open(rerouted_file) as stream:
        rerouted = {line.strip().replace("\\", "") for line in stream if line.strip()}
    found = [name for name in added if name in cell_boxes]
    if not found:
        raise RuntimeError("layout_pictures: none of the %d added cells %s stands in %s" % (len(added), added_pattern, def_file))
    eco_box = pya.Box()
    for name in found:
        add("added cells", cell_boxes[name])
        eco_box += cell_boxes[name]
    eco_area = eco_box.enlarged(um(eco_margin), um(eco_margin)).to_dtype(layout.dbu)
    print("layout_pictures: %d of %d added cells placed, eco area %s um" % (len(found), len(added), eco_area))

# wires
wire_count = 0
nets_drawn = set()
for name, words in wires:
    for layer_name, box in route_boxes(words):
        if layer_name not in metals:
            continue
        if picture == "routed":
            add(layer_name, box)
        elif name in rerouted:
            add("rerouted nets", box)
            nets_drawn.add(name)
        else:
            add("wires", box)
        wire_count += 1
if supplies != "off":
    for name, words in supply_wires:
        for layer_name, box in route_boxes(words, 0):
            if layer_name in half_widths:
                add("supply", box)
wires = supply_wires = None
print("layout_pictures: %d wire and via shapes, %d cells, %d macros" % (wire_count, cell_count, sum(len(boxes) for boxes in group_boxes.values())))

# outline and keep-out
# the keep-out is what the blockages that reach the die's northeast corner cover, or else the shares in
# the settings
die_um = die.to_dtype(layout.dbu)
add_outline("outline", die_um, 0.25)
keepout = pya.Box()
keepout_layers = []
for kind, box in blockages:
    if box.right == die.right and box.top == die.top:
        keepout += box
        if kind != "PLACEMENT":
            keepout_layers.append(kind)
if keepout.empty():
    keepout = pya.Box(die.left + um(die_width * (1 - settings.get("keepout_width_share", 0.25))),
                      die.bottom + um(die_height * (1 - settings.get("keepout_height_share", 1 / 3))), die.right, die.top)
keepout_um = keepout.to_dtype(layout.dbu)
print("layout_pictures: keep-out %.3f %.3f %.3f %.3f um, %.3f by %.3f um, blocked %s" % (keepout_um.left, keepout_um.bottom, keepout_um.right, keepout_um.top, keepout_um.width(), keepout_um.height(), " ".join(keepout_layers)))

# pins
edges = {"west": [], "east": [], "south": [], "north": []}
for name, box, use in pins:
    if use in ("POWER", "GROUND"):
        continue
    centre = box.center()
    distances = {"west": centre.x - die.left, "east": die.right - centre.x, "south": centre.y - die.bottom, "north": die.top - centre.y}
    edges[min(distances, key=distances.get)].append((name, centre))
pin_counts = {edge: len(members) for edge, members in edges.items()}
print("layout_pictures: pins " + ", ".join("%s %d" % item for item in pin_counts.items()))

# pin labels
# a port goes by its first word, or its first two where the first is a single letter as in s_new_, and
# prefixes whose pins overlap along the edge share one label
edge_labels = {}
for edge, members in edges.items():
    bases = {}
    places = {}
    for name, centre in members:
        base = re.sub(r"\[\d+\]$", "", name)
        parts = base.split("_")
        prefix = "_".join(parts[:2 if len(parts) > 2 and len(parts[0]) == 1 else 1]) + "_" if len(parts) > 1 else base
        bases.setdefault(prefix, set()).add(base)
        places.setdefault(prefix, []).append(centre.y if edge in ("west", "east") else centre.x)
    spans = []
    for prefix, along in places.items():
        shown = prefix + "*" if len(bases[prefix]) > 1 else next(iter(bases[prefix]))
        spans.append([min(along), max(along), [shown + (" (%d)" % len(along) if len(along) > 1 else "")]])
    merged = []
    for span in sorted(spans):
        if merged and span[0] <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], span[1])
            merged[-1][2] += span[2]
        else:
            merged.append(span)
    edge_labels[edge] = merged

# floorplan
if picture == "floorplan":
    add_outline("core", die_um.enlarged(-core_margin, -core_margin), 0.15)
    add("keep-out", keepout, top)
    mark = 3.0
    tick = 0.12
    for edge, members in edges.items():
        for name, centre in members:
            x, y = centre.x / units, centre.y / units
            marks = {"west": (-mark, y - tick, 0, y + tick), "east": (die_width, y - tick, die_width + mark, y + tick),
                     "south": (x - tick, -mark, x + tick, 0), "north": (x - tick, die_height, x + tick, die_height + mark)}
            add("pins " + edge, pya.DBox(*marks[edge]).to_itype(layout.dbu), top)
    label_size = text_size * 0.8
    offset = mark + 1.2 * label_size
    for edge, spans in edge_labels.items():
        for low, high, names in spans:
            middle = (low + high) / 2 / units
            string = edge + ": " + ", ".join(names)
            if edge == "west":
                add_text("labels", string, -offset, middle, label_size, 1)
            elif edge == "east":
                add_text("labels", string, die_width + offset, middle, label_size, 3)
            elif edge == "south":
                add_text("labels", string, middle, -offset, label_size)
            else:
                add_text("labels", string, middle, die_height + offset, label_size)

    for group, boxes in group_boxes.items():
        extent = pya.Box()
        for box in boxes:
            extent += box
        centre = extent.center().to_dtype(layout.dbu)
        size = text_size * (1.1 if extent.width() / units > 60 else 0.75)
        string = textwrap.fill(group, max(5, int(min(extent.width() / units, 40) / (0.8 * size)))) + "\n%d macros" % len(boxes)
        add_text("labels", string, centre.x, centre.y, size, ground=True)
    spare_clusters = {}
    middle_clusters = set()
    for name, box in cell_boxes.items():
        match = re.match(r"spare_c(\d+)_", name)
        if match:
            spare_clusters.setdefault(match.group(1), pya.Box())
            spare_clusters[match.group(1)] += box
    # a middle cluster of the pool holds a fourth x8 buffer
    middle_clusters = {cluster for cluster in spare_clusters if "spare_c%s_buf8_3" % cluster in cell_boxes}
    for cluster, box in spare_clusters.items():
        add("spare clusters, middle" if cluster in middle_clusters else "spare clusters", box.enlarged(um(0.6), um(0.6)), top)
    blocked = "\nno wiring on %s to %s" % (keepout_layers[0], keepout_layers[-1]) if keepout_layers else ""
    add_text("labels", "keep-out\n%.3f by %.3f um\nfrom x %.3f\nand y %.3f\nno cells or rows%s" % (keepout_um.width(), keepout_um.height(), keepout_um.left, keepout_um.bottom, blocked),
             keepout_um.center().x, keepout_um.center().y, text_size * 0.75, ground=True)
    view_box = pya.DBox(-16, -14, die_width + 105, die_height + (14 if pin_counts["north"] else 8))

# routed
if picture == "routed":
    view_box = pya.DBox(-4, -12, die_width + 66, die_height + 8)

# eco inset
if picture == "eco":
    scale = min(die_height / eco_area.height(), 0.9 * die_width / eco_area.width())
    inset = pya.DBox(die_width + 14, die_height - scale * eco_area.height(), die_width + 14 + scale * eco_area.width(), die_height)
    clipped = layout.clip(body.cell_index(), eco_area.to_itype(layout.dbu))
    shift = pya.DVector(inset.left - scale * eco_area.left, inset.bottom - scale * eco_area.bottom)
    top.insert(pya.CellInstArray(clipped, pya.ICplxTrans(scale, 0, False, shift / layout.dbu)))
    add_outline("frame", eco_area, 0.4)
    add_outline("frame", inset, 0.4)
    add("leader", pya.DPath([pya.DPoint(eco_area.right, eco_area.top), pya.DPoint(inset.left, inset.top)], 0.2).to_itype(layout.dbu), top)
    add("leader", pya.DPath([pya.DPoint(eco_area.right, eco_area.bottom), pya.DPoint(inset.left, inset.bottom)], 0.2).to_itype(layout.dbu), top)
    add_text("labels", "ECO area, %.1f by %.1f um from x %.1f, y %.1f, magnified %.1f times" % (eco_area.width(), eco_area.height(), eco_area.left, eco_area.bottom, scale),
             inset.right, die_height + 1.2 * text_size, text_size * 0.9, 0, pya.HAlign.HAlignRight)
    inset_bar = 5.0
    add("frame", pya.DBox(inset.right - scale * inset_bar, -7.3, inset.right, -6.7).to_itype(layout.dbu), top)
    add_text("labels", "%g um in the inset" % inset_bar, inset.right - scale * inset_bar - 1, -7, text_size * 0.8, 0, pya.HAlign.HAlignRight)
    view_box = pya.DBox(-4, -12, inset.right + 4, die_height + 8)

# legend
swatch = text_size * 1.6

def legend_entry(key, string, x, y):
    if key:
        add(key, pya.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2).to_itype(layout.dbu), top)
    add_text("labels", string, x + swatch * 1.4 if key else x, y, text_size * 0.9, 0, pya.HAlign.HAlignLeft)

if picture == "floorplan":
    entries = [(None, "%s floorplan" % design), (None, "die %.3f by %.3f um" % (die_width, die_height)), ("core", "core, %.2f um inside the die" % core_margin)]
    entries += [("macro " + group, "%s, %d" % (group, len(boxes))) for group, boxes in group_boxes.items()]
    entries += [("halo", "macro halo, %.1f um" % macro_halo), ("keep-out", "keep-out")]
    if middle_clusters:
        entries += [("spare clusters, middle", "spare clusters, middle, %d" % len(middle_clusters)),
                    ("spare clusters", "spare clusters, outer, %d" % (len(spare_clusters) - len(middle_clusters)))]
    elif spare_clusters:
        entries += [("spare clusters", "spare clusters, %d" % len(spare_clusters))]
    entries += [("pins " + edge, "%s pins, %d" % (edge, count)) for edge, count in pin_counts.items()]
elif picture == "routed":
    add_text("labels", "%s routed" % design, 0, die_height + 1.2 * text_size, text_size * 0.9, 0, pya.HAlign.HAlignLeft)
    entries = [(layer_name, layer_name) for layer_name in metals] + [("macros", "macros")]
    entries += [("cells", "standard cells")] if show_cells else []
    entries += [("supply", "supplies")] if supplies != "off" else []
if picture in ("floorplan", "routed"):
    for row, (key, string) in enumerate(entries):
        legend_entry(key, string, die_width + 12, die_height - text_size - row * swatch * 1.5)
else:
    kind = "used spares" if found and found[0].startswith("spare_") else "added cells"
    entries = [("added cells", "%s, %d" % (kind, len(found))), ("rerouted nets", "rerouted nets, %d" % len(nets_drawn)), ("wires", "base layout")]
    for column, (key, string) in enumerate(entries):
        legend_entry(key, string, column * 70, -7)
    add_text("labels", "%s after the ECO" % design, 0, die_height + 1.2 * text_size, text_size * 0.9, 0, pya.HAlign.HAlignLeft)

# scale bar
bar = 20.0
bar_right = die_width if picture == "eco" else view_box.right - 4
add("frame", pya.DBox(bar_right - bar, -9.3, bar_right, -8.7).to_itype(layout.dbu), top)
add_text("labels", "%g um" % bar, bar_right - bar - 1, -9, text_size * 0.8, 0, pya.HAlign.HAlignRight)

# styles, bottom first
styles = {
    "supply": (0xf0f0f0, 0xf0f0f0, 0, 0),
    "cells": (0xe2e2e2 if picture == "routed" else 0xececec, 0xe2e2e2 if picture == "routed" else 0xececec, 0, 0),
    "macros": (0xdcdcea if picture == "eco" else 0xb8b8d0, 0x9898b4 if picture == "eco" else 0x404060, 0, 1),
    **{"macro " + group: (color, 0x303030, 0, 1) for group, color in zip(group_boxes, group_colors)},
    "M1": (0x8c8c8c, 0x8c8c8c, 0, 0),
    "M2": (0x2b6cd4, 0x2b6cd4, 0, 0),
    "M3": (0x2e9e44, 0x2e9e44, 0, 0),
    "M4": (0xe08a00, 0xe08a00, 0, 0),
    "M5": (0xd62828, 0xd62828, 0, 0),
    "M6": (0x8e44c4, 0x8e44c4, 0, 0),
    "M7": (0x00a5b5, 0x00a5b5, 0, 0),
    "M8": (0x7a5230, 0x7a5230, 0, 0),
    "M9": (0x555555, 0x555555, 0, 0),
    "wires": (0xcccccc, 0xcccccc, 0, 0),
    "rerouted nets": (0x0a6cff, 0x0a6cff, 0, 1),
    "added cells": (0xff1493, 0x80004a, 0, 1),
    "spare clusters": (0xe0218a, 0x70004a, 0, 1),
    "spare clusters, middle": (0xffb000, 0x805000, 0, 1),
    "core": (0x6a6a6a, 0x6a6a6a, 1, 1),
    "keep-out": (0xd0d0d0, 0x606060, 5, 2),
    "halo": (0x505050, 0x505050, 1, 1),
    "pins west": (0x1a9e3a, 0x1a9e3a, 0, 0),
    "pins east": (0xd9480f, 0xd9480f, 0, 0),
    "pins south": (0x1c5fd6, 0x1c5fd6, 0, 0),
    "pins north": (0x8e2cc9, 0x8e2cc9, 0, 0),
    "outline": (0x000000, 0x000000, 0, 0),
    "frame": (0x202020, 0x202020, 0, 0),
    "leader": (0x606060, 0x606060, 0, 0),
    "label ground": (0xffffff, 0xffffff, 0, 0),
    "labels": (0x101010, 0x101010, 0, 2),
}

# view
# font 2 is a stroke font that scales with the text size, the default font keeps its pixel size
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-lazy-rendering", "false")
view.set_config("apply-text-trans", "true")
view.set_config("text-font", "2")
view.show_layout(layout, False)
view.clear_layers()
for key in [key for key in styles if key in layers] + [key for key in layers if key not in styles]:
    fill, frame, pattern, line_width = styles.get(key, (0x808080, 0x808080, 0, 0))
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % layout.get_info(layers[key]).layer
    node.name = key
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = line_width
    view.insert_layer(view.end_layers(), node)
view.max_hier()

height = round(width * view_box.height() / view_box.width())
view.save_image_with_options(out_file, width, height, 0, oversampling, 0, view_box, False)
print("layout_pictures: wrote %s, %d by %d px, in %.1f s" % (out_file, width, height, time.time() - started))
