#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree

import klayout.db as db

PURPOSES = {"drawing", "pin", "label", "net", "blockage"}
TILE_UM = 20.0
NAME_PROPERTY = 1
SHOWN = 20
GDS_HEADER = b"\x00\x06\x00\x02"


def fail(reason):
    print(f"compare_gds_layers: FAIL: {reason}")
    sys.exit(1)


def read_layer_map(path):
    layers = {}
    try:
        if path.endswith(".lyp"):
            for entry in xml.etree.ElementTree.parse(path).getroot().iter("properties"):
                # the kit's names open with the layer and datatype, as in "19   / 0     M1 drawing"
                name = re.sub(r"^\d+\s*/\s*\d+\s+", "", (entry.findtext("name") or "").strip())
                source = re.fullmatch(r"(?:\S+\s+)?(\d+)/(\d+)(@\d+)?", (entry.findtext("source") or "").strip())
                if name and source:
                    words = name.split()
                    group = " ".join(words[:-1]) if len(words) > 1 and words[-1].lower() in PURPOSES else name
                    layers[(int(source.group(1)), int(source.group(2)))] = (group, name)
        else:
            with open(path) as file:
                for number, line in enumerate(file, 1):
                    words = line.split()
                    if not words or words[0].startswith("#"):
                        continue
                    if len(words) != 4 or not (words[2].isdigit() and words[3].isdigit()):
                        fail(f"{path}:{number}: '{line.strip()}' is no layer map line")
                    layers[(int(words[2]), int(words[3]))] = (words[0], f"{words[0]} {words[1]}")
    except (OSError, xml.etree.ElementTree.ParseError) as error:
        fail(f"cannot read layer map {path}: {error}")
    if not layers:
        fail(f"layer map {path} names no layers")
    return layers


def allowed_layers(text, layer_map):
    names = []
    for token in filter(None, (part.strip() for part in text.split(","))):
        span = re.fullmatch(r"([A-Za-z]+)(\d+)-(?:\1)?(\d+)", token)
        if span:
            first, last = int(span.group(2)), int(span.group(3))
            if last < first:
                fail(f"layer range {token} is empty")
            names += [f"{span.group(1)}{number}" for number in range(first, last + 1)]
        else:
            names.append(token)
    groups = {group for group, name in layer_map.values()}
    unknown = [name for name in names if name not in groups]
    if unknown:
        fail(f"the layer map has no layer {', '.join(unknown)}")
    if not names:
        fail("no allowed layers given")
    return {pair for pair, (group, name) in layer_map.items() if group in names}


def read_layout(path, top_name):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path, "rb") as file:
        if file.read(4) != GDS_HEADER:
            fail(f"{path} is no GDS file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    return layout, top


def flat_counts(layout, top):
    placements = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if placements[index]:
            for instance in layout.cell(index).each_inst():
                placements[instance.cell_index] += placements[index] * instance.size()
    counts = collections.Counter()
    for index, number in placements.items():
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            counts[layer] += number * cell.shapes(layer).size()
    return counts


def text_digest(layout, top, layer):
    iterator = layout.begin_shapes(top, layer)
    iterator.shape_flags = db.Shapes.STexts
    total = 0
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        total = (total + hash((text.string, text.x, text.y))) & 0xFFFFFFFFFFFFFFFF
        iterator.next()
    return total


class XorSum(db.TileOutputReceiver):
    def __init__(self):
        self.area = 0
        self.polygons = 0
        self.box = db.Box()

    def put(self, ix, iy, tile, result, dbu, clip):
        self.area += result.area()
        self.polygons += result.count()
        self.box += result.bbox()


def xor_layers(base, base_top, eco, eco_top, pairs, threads):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = base.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    frame = base_top.dbbox() + eco_top.dbbox()
    if not frame.empty():
        processor.frame = frame
    sums = {}
    script = []
    for number, pair in enumerate(pairs):
        processor.input(f"a{number}", base, base_top.cell_index(), base.layer(*pair))
        processor.input(f"b{number}", eco, eco_top.cell_index(), eco.layer(*pair))
        sums[pair] = XorSum()
        processor.output(f"x{number}", sums[pair])
        # each tile keeps its own part of the XOR alone, so that shapes across a tile edge are counted once
        script.append(f"_output(x{number}, _tile ? ((a{number} ^ b{number}) & _tile) : (a{number} ^ b{number}))")
    processor.queue("; ".join(script))
    processor.execute("layer xor")
    return sums


def routing_cells(layout, allowed):
    allowed_indexes = {layout.layer(*pair) for pair in allowed}
    cells = set()
    for cell in layout.each_cell():
        used = [layer for layer in layout.layer_indexes() if not cell.bbox(layer).empty()]
        if used and set(used) <= allowed_indexes:
            cells.add(cell.name)
    return cells


def top_instances(layout, top, routing):
    names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    placed = collections.Counter()
    labels = collections.defaultdict(list)
    skipped = 0
    for instance in top.each_inst():
        cell_name = names[instance.cell_index]
        if cell_name in routing:
            skipped += 1
            continue
        key = (cell_name, str(instance.dcplx_trans))
        if instance.is_regular_array():
            key += (str(instance.da), str(instance.db), instance.na, instance.nb)
        placed[key] += 1
        label = instance.property(NAME_PROPERTY)
        if label is not None:
            labels[key].append(str(label))
    return placed, labels, skipped


def unmatched(placed, labels, other_placed, other_labels):
    entries = {}
    unnamed = collections.Counter()
    for key, number in (placed - other_placed).items():
        names = collections.Counter(labels.get(key, [])) - collections.Counter(other_labels.get(key, []))
        names = sorted(names.elements())
        for index in range(number):
            if index < len(names):
                entries[names[index]] = key
            else:
                unnamed[key[0]] += 1
                entries[f"{key[0]} #{unnamed[key[0]]}"] = key
    return entries


def compare_instances(base, base_top, eco, eco_top, allowed):
    # vias and other cells drawn on allowed layers alone come and go with every rerouted net, so their
    # instances are left to the layer XOR
    routing = routing_cells(base, allowed) & routing_cells(eco, allowed)
    base_placed, base_labels, base_skipped = top_instances(base, base_top, routing)
    eco_placed, eco_labels, eco_skipped = top_instances(eco, eco_top, routing)
    print(f"top instances: {sum(base_placed.values())} in base, {sum(eco_placed.values())} in ECO, besides "
          f"{base_skipped} and {eco_skipped} of {len(routing)} cells drawn on allowed layers alone, "
          f"which the layer XOR covers")

    removed = unmatched(base_placed, base_labels, eco_placed, eco_labels)
    added = unmatched(eco_placed, eco_labels, base_placed, base_labels)
    # a name on both sides is one instance, and instances without a name are paired by cell
    lines = []
    for name in sorted(removed.keys() & added.keys()):
        before, after = removed[name], added[name]
        kind = "moved" if before[0] == after[0] else "replaced" if before[1:] == after[1:] else "replaced and moved"
        lines.append(f"  {kind}: {name} {' '.join(map(str, before))} -> {' '.join(map(str, after))}")
    for name in sorted(removed.keys() - added.keys()):
        lines.append(f"  removed: {name} {' '.join(map(str, removed[name]))}")
    for name in sorted(added.keys() - removed.keys()):
        lines.append(f"  added: {name} {' '.join(map(str, added[name]))}")
    if lines:
        print(f"instance changes: {len(lines)}")
        print("\n".join(lines[:SHOWN]))
        if len(lines) > SHOWN:
            print(f"  ... and {len(lines) - SHOWN} more")
    return len(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--allowed", required=True)
    parser.add_argument("--layer-map")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    layer_map_path = arguments.layer_map
    if layer_map_path is None:
        if "FLOW_HOME" not in os.environ:
            fail("FLOW_HOME is not set and no --layer-map given")
        layer_map_path = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp")
    layer_map = read_layer_map(layer_map_path)
    allowed = allowed_layers(arguments.allowed, layer_map)

    base, base_top = read_layout(arguments.base, arguments.top)
    eco, eco_top = read_layout(arguments.eco, arguments.top)
    if abs(base.dbu - eco.dbu) > 1e-12:
        fail(f"database units differ ({base.dbu} and {eco.dbu} um)")

    # layers of both
    pairs = set()
    for layout in (base, eco):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            pairs.add((info.layer, info.datatype))
    pairs = sorted(pairs)
    for pair in pairs:
        base.layer(*pair)
        eco.layer(*pair)

    base_counts = flat_counts(base, base_top)
    eco_counts = flat_counts(eco, eco_top)
    sums = xor_layers(base, base_top, eco, eco_top, pairs, arguments.threads)

    # layer table
    rows = [("layer", "gds", "base shapes", "ECO shapes", "XOR um2", "changed", "allowed")]
    refused = []
    for pair in pairs:
        base_index = base.layer(*pair)
        eco_index = eco.layer(*pair)
        before = base_counts[base_index]
        after = eco_counts[eco_index]
        texts_differ = text_digest(base, base_top.cell_index(), base_index) != \
            text_digest(eco, eco_top.cell_index(), eco_index)
        changed = sums[pair].polygons > 0 or before != after or texts_differ
        name = layer_map.get(pair, ("", "unmapped"))[1]
        rows.append((name, f"{pair[0]}/{pair[1]}", str(before), str(after),
                     f"{sums[pair].area * base.dbu ** 2:.4f}", "yes" if changed else "no",
                     "yes" if pair in allowed else "no"))
        if changed and pair not in allowed:
            where = sums[pair].box.to_dtype(base.dbu)
            if not where.empty():
                detail = f" near {where}"
            else:
                detail = " in its texts" if texts_differ else " in its shape count"
            refused.append(f"{name} ({pair[0]}/{pair[1]}){detail}")
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        print("  ".join(value.ljust(width) if column < 2 else value.rjust(width)
                        for column, (value, width) in enumerate(zip(row, widths))))

    instance_changes = compare_instances(base, base_top, eco, eco_top, allowed)

    reasons = []
    if refused:
        reasons.append("base layers changed: " + ", ".join(refused))
    if instance_changes:
        reasons.append(f"{instance_changes} top instances added, removed or moved")
    if reasons:
        fail(" and ".join(reasons))
    print("compare_gds_layers: PASS")


if __name__ == "__main__":
    main()
