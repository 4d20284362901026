#!/usr/bin/env python3
import argparse
import re
import sys


def read_widths(tech_lef):
    widths = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if words[:1] == ['LAYER'] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ['WIDTH'] and layer is not None:
            widths[layer] = float(words[1])
            layer = None
        elif words[:1] == ['END']:
            layer = None
    return widths


def split_def(path):
    """Text before NETS, the net statements, and the text after END NETS."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r'^NETS (\d+) ;\n', text, re.M)
    end = re.search(r'^END NETS\n', text, re.M)
    if not start or not end:
        sys.exit(f'{path}: no NETS section')
    body = text[start.end():end.start()]
    statements = re.findall(r'^    - .*?;\n(?=    - |\Z)', body, re.M | re.S)
    if sum(len(statement) for statement in statements) != len(body):
        sys.exit(f'{path}: NETS section not read whole')
    if len(statements) != int(start.group(1)):
        sys.exit(f'{path}: {len(statements)} nets read, {start.group(1)} declared')
    return text[:start.start()], statements, text[end.end():]


def net_name(statement):
    return statement.split(None, 2)[1]


def unescape(name):
    return name.replace('\\', '')


def special_wiring(statement, widths, dbu):
    """A routed net as special wiring: every segment keeps its drawn extent, so its ends are extended by
    half the width, which regular wiring adds implicitly."""
    head, _, routing = statement.partition('+ ROUTED ')
    if not routing:
        return statement
    routing = routing.rstrip().rstrip(';').rstrip()
    paths = re.split(r'\s+NEW\s+', routing)
    wires = []
    rectangles = []
    for path in paths:
        tokens = path.replace('(', ' ( ').replace(')', ' ) ').split()
        layer = tokens[0]
        rest = tokens[1:]
        points = []
        via = None
        rect = None
        index = 0
        while index < len(rest):
            if rest[index] == '(':
                close = rest.index(')', index)
                values = rest[index + 1:close]
                index = close + 1
                if rect is not None and rect == []:
                    rect.extend(int(value) for value in values)
                    continue
                if len(values) != 2:
                    sys.exit(f'{net_name(statement)}: point {values} not read')
                previous = points[-1] if points else None
                x = previous[0] if values[0] == '*' else int(values[0])
                y = previous[1] if values[1] == '*' else int(values[1])
                points.append((x, y))
            elif rest[index] == 'RECT':
                rect = []
                index += 1
            else:
                if via is not None:
                    sys.exit(f'{net_name(statement)}: routing word {rest[index]} not read')
                via = rest[index]
                index += 1
        width = int(round(widths[layer] * dbu))
        half = width // 2
        if rect is not None:
            x, y = points[0]
            rectangles.append(f'+ RECT {layer} ( {x + rect[0]} {y + rect[1]} ) ( {x + rect[2]} {y + rect[3]} )')
            continue
        if len(points) == 2:
            (x1, y1), (x2, y2) = points
            if y1 == y2:
                low, high = sorted((x1, x2))
                wires.append(f'{layer} {width} ( {low - half} {y1} ) ( {high + half} {y1} )')
            elif x1 == x2:
                low, high = sorted((y1, y2))
                wires.append(f'{layer} {width} ( {x1} {low - half} ) ( {x1} {high + half} )')
            else:
                sys.exit(f'{net_name(statement)}: diagonal segment')
            if via is not None:
                wires.append(f'{layer} 0 ( {x2} {y2} ) {via}')
        elif len(points) == 1 and via is not None:
            wires.append(f'{layer} 0 ( {points[0][0]} {points[0][1]} ) {via}')
        else:
            sys.exit(f'{net_name(statement)}: path {path} not read')
    lines = [head.rstrip()]
    if wires:
        lines.append('      + ROUTED ' + wires[0])
        lines.extend('      NEW ' + wire for wire in wires[1:])
    lines.extend('      ' + rectangle for rectangle in rectangles)
    return '\n'.join(lines) + ' ;\n'


def read_sizes(lef_list):
    sizes = {}
    for path in open(lef_list):
        macro = None
        for line in open(path.strip()):
            words = line.split()
            if words[:1] == ['MACRO']:
                macro = words[1]
            elif words[:1] == ['SIZE'] and macro is not None:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def new_cell_boxes(before, prefix, sizes, dbu):
    boxes = []
    pattern = re.compile(r'^    - (' + re.escape(prefix) + r'\S+) (\S+) .*?\+ PLACED \( (-?\d+) (-?\d+) \) (\S+)', re.M)
    for name, master, x, y, orient in pattern.findall(before):
        width, height = sizes[master]
        x, y = int(x), int(y)
        boxes.append((x, y, x + int(round(width * dbu)), y + int(round(height * dbu))))
    return boxes


def shapes_over(special, layers, boxes):
    """Whether a net's special wiring has a wire or patch on the given layers over any of the boxes."""
    for layer, x1, y1, x2, y2 in re.findall(r'(?:ROUTED|NEW) (M\d) \d+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', special):
        if layer not in layers:
            continue
        width = 18
        low_x, high_x = sorted((int(x1), int(x2)))
        low_y, high_y = sorted((int(y1), int(y2)))
        for bx1, by1, bx2, by2 in boxes:
            if low_x - width < bx2 and high_x + width > bx1 and low_y - width < by2 and high_y + width > by1:
                return True
    for layer, x1, y1, x2, y2 in re.findall(r'\+ RECT (M\d) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', special):
        if layer not in layers:
            continue
        for bx1, by1, bx2, by2 in boxes:
            if int(x1) < bx2 and int(x2) > bx1 and int(y1) < by2 and int(y2) > by1:
                return True
    return False


def hold(arguments):
    widths = read_widths(arguments.tech_lef)
    changed = {line.strip() for line in open(arguments.changed) if line.strip()}
    before, statements, after = split_def(arguments.input)
    dbu = int(re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', before, re.M).group(1))
    boxes = new_cell_boxes(before, arguments.new_cells, read_sizes(arguments.lef_list), dbu)
    layers = set(arguments.release_layers.split(','))
    routed = []
    held = []
    released = []
    for statement in statements:
        name = unescape(net_name(statement))
        if name in changed:
            routed.append(statement)
            continue
        special = special_wiring(statement, widths, dbu)

        # a wire over a new cell's pins on the lowest layers blocks their access, so it is routed again
        if 'USE CLOCK' not in statement and shapes_over(special, layers, boxes):
            released.append(name)
            routed.append(statement.split('+ ROUTED ')[0].rstrip() + ' ;\n')
            continue
        held.append(special)
    found = {unescape(net_name(statement)) for statement in routed}
    if found != changed | set(released):
        sys.exit(f'changed nets missing from the DEF: {sorted(changed - found)[:10]}')
    with open(arguments.rerouted, 'w') as handle:
        handle.write(''.join(name + '\n' for name in sorted(found)))
    print(f'{len(boxes)} new cells, {len(released)} nets over them released')
    special = re.search(r'^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS\n', after + before, re.M | re.S)
    if special is None:
        sys.exit(f'{arguments.input}: no SPECIALNETS section')
    text = before + after
    count = int(special.group(1)) + len(held)
    text = text.replace(special.group(0), f'SPECIALNETS {count} ;\n{special.group(2)}{"".join(held)}END SPECIALNETS\n')
    end_design = text.rindex('END DESIGN')
    text = text[:end_design] + f'NETS {len(routed)} ;\n{"".join(routed)}END NETS\n' + text[end_design:]
    with open(arguments.output, 'w') as handle:
        handle.write(text)
    print(f'{len(held)} nets held as special wiring, {len(routed)} left to the router')


def splice(arguments):
    changed = {line.strip() for line in open(arguments.rerouted) if line.strip()}
    before, statements, after = split_def(arguments.input)
    _, routed_statements, _ = split_def(arguments.routed)
    routed = {unescape(net_name(statement)): statement for statement in routed_statements}
    if set(routed) != changed:
        sys.exit(f'routed nets differ from the changed nets: {sorted(set(routed) ^ changed)[:10]}')
    # a net left with one pin, such as a tie net whose spares were all put to use, has nothing to route
    unrouted = [name for name, statement in routed.items()
                if '+ ROUTED' not in statement and len(re.findall(r'\( \S+ \S+ \)', statement.split('+', 1)[0])) > 1]
    if unrouted:
        sys.exit(f'nets without wires after routing: {unrouted[:10]}')
    out = []
    for statement in statements:
        name = unescape(net_name(statement))
        out.append(routed[name] if name in changed else statement)

    # vias that the router defined
    with open(arguments.routed) as handle:
        routed_text = handle.read()
    vias_in = re.search(r'^VIAS (\d+) ;\n(.*?)^END VIAS\n', before, re.M | re.S)
    vias_routed = re.search(r'^VIAS (\d+) ;\n(.*?)^END VIAS\n', routed_text, re.M | re.S)
    if vias_routed:
        known = set(re.findall(r'^    - (\S+)', vias_in.group(2), re.M)) if vias_in else set()
        extra = [entry for entry in re.findall(r'^    - .*?;\n', vias_routed.group(2), re.M | re.S)
                 if entry.split()[1] not in known]
        if extra:
            if vias_in is None:
                sys.exit('router vias but no VIAS section to take them')
            count = int(vias_in.group(1)) + len(extra)
            before = before.replace(vias_in.group(0), f'VIAS {count} ;\n{vias_in.group(2)}{"".join(extra)}END VIAS\n')
    with open(arguments.output, 'w') as handle:
        handle.write(before + f'NETS {len(out)} ;\n' + ''.join(out) + 'END NETS\n' + after)
    print(f'{len(changed)} nets spliced')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('step', choices=('hold', 'splice'))
    parser.add_argument('--input', required=True)
    parser.add_argument('--changed')
    parser.add_argument('--rerouted', required=True)
    parser.add_argument('--lef-list')
    parser.add_argument('--new-cells', default='eco_tie_c')
    parser.add_argument('--release-layers', default='M1,M2')
    parser.add_argument('--output', required=True)
    parser.add_argument('--tech-lef')
    parser.add_argument('--routed')
    arguments = parser.parse_args()
    {'hold': hold, 'splice': splice}[arguments.step](arguments)


if __name__ == '__main__':
    main()
