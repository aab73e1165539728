#!/usr/bin/env python3
"""Wire surgery of a metal-only ECO on the DEF of the edited layout.

prune:  a net that lost a pin loses only the wire that led to it alone.
tasks:  the nets to route, each with the pins that the route must join.
splice: the new wires of the routed nets are added to the pruned DEF.
"""
import argparse
import collections
import re
import sys

Rect = collections.namedtuple('Rect', 'layer x1 y1 x2 y2')
POINT = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)')
SPARE_TIE = re.compile(r'^spare_\w+_tie$')


# LEF
def read_lef(paths):
    layers = {}
    vias = {}
    macros = {}
    for path in paths:
        with open(path) as handle:
            lines = handle.read().split('\n')
        index = 0
        while index < len(lines):
            tokens = lines[index].split()
            index += 1
            if not tokens:
                continue
            if tokens[0] == 'LAYER' and len(tokens) == 2:
                name = tokens[1]
                layer = {'width': None, 'type': None}
                while index < len(lines):
                    words = lines[index].split()
                    index += 1
                    if words[:2] == ['END', name]:
                        break
                    if words[:1] == ['TYPE']:
                        layer['type'] = words[1]
                    if words[:1] == ['WIDTH'] and layer['width'] is None:
                        layer['width'] = float(words[1])
                layers[name] = layer
            elif tokens[0] == 'VIA' and len(tokens) >= 2:
                name = tokens[1]
                rects = []
                layer = None
                while index < len(lines):
                    words = lines[index].replace(';', ' ').split()
                    index += 1
                    if words[:2] == ['END', name]:
                        break
                    if words[:1] == ['LAYER']:
                        layer = words[1]
                    elif words[:1] == ['RECT']:
                        rects.append((layer, *map(float, words[1:5])))
                vias[name] = rects
            elif tokens[0] == 'MACRO':
                name = tokens[1]
                macro = {'size': (0.0, 0.0), 'pins': {}}
                pin = None
                layer = None
                while index < len(lines):
                    words = lines[index].replace(';', ' ').split()
                    index += 1
                    if words[:2] == ['END', name]:
                        break
                    if words[:1] == ['SIZE']:
                        macro['size'] = (float(words[1]), float(words[3]))
                    elif words[:1] == ['PIN']:
                        pin = words[1]
                        macro['pins'][pin] = []
                    elif words[:1] == ['OBS']:
                        pin = None
                    elif words[:1] == ['LAYER']:
                        layer = words[1]
                    elif words[:1] == ['RECT'] and pin is not None:
                        macro['pins'][pin].append((layer, *map(float, words[1:5])))
                    elif words[:1] == ['POLYGON'] and pin is not None:
                        values = list(map(float, words[1:]))
                        xs = values[0::2]
                        ys = values[1::2]
                        macro['pins'][pin].append((layer, min(xs), min(ys), max(xs), max(ys)))
                macros[name] = macro
    return layers, vias, macros


# DEF
class Design:
    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.read().split('\n')
        self.units = 1000
        self.vias = {}
        self.components = {}
        self.pins = {}
        self.nets = {}
        section = None
        index = 0
        while index < len(self.lines):
            line = self.lines[index]
            words = line.split()
            if words[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
                self.units = int(words[3])
            elif words and words[0] in ('VIAS', 'COMPONENTS', 'PINS', 'NETS', 'SPECIALNETS'):
                section = words[0]
            elif words and words[0] == 'END':
                section = None
            elif words[:1] == ['-'] and section is not None:
                start = index
                while not self.lines[index].rstrip().endswith(';'):
                    index += 1
                text = ' '.join(self.lines[start:index + 1])
                self._record(section, words[1], text, start, index)
            index += 1

    def _record(self, section, name, text, start, end):
        if section == 'VIAS':
            self.vias[name] = self._def_via(text)
        elif section == 'COMPONENTS':
            match = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', text)
            if match:
                self.components[name] = (text.split()[2], int(match.group(1)), int(match.group(2)), match.group(3))
        elif section == 'PINS':
            net = re.search(r'\+ NET (\S+)', text)
            layer = re.search(r'\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
            place = re.search(r'\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)', text)
            if net and layer and place:
                x, y = int(place.group(1)), int(place.group(2))
                box = [int(layer.group(i)) for i in range(2, 6)]
                self.pins[name] = Rect(layer.group(1), x + box[0], y + box[1], x + box[2], y + box[3])
        elif section == 'NETS':
            self.nets[name] = (start, end)

    def _def_via(self, text):
        rects = []
        for match in re.finditer(r'\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text):
            rects.append((match.group(1), *[int(match.group(i)) for i in range(2, 6)]))
        rule = re.search(r'\+ CUTSIZE (\d+) (\d+) .*\+ LAYERS (\S+) (\S+) (\S+) .*\+ CUTSPACING (\d+) (\d+) '
                         r'.*\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+) .*\+ ROWCOL (\d+) (\d+)', text)
        if rule:
            cut_x, cut_y = int(rule.group(1)), int(rule.group(2))
            space_x, space_y = int(rule.group(6)), int(rule.group(7))
            rows, columns = int(rule.group(12)), int(rule.group(13))
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            bottom_x, bottom_y, top_x, top_y = (int(rule.group(i)) for i in range(8, 12))
            rects.append((rule.group(3), -width // 2 - bottom_x, -height // 2 - bottom_y,
                          width // 2 + bottom_x, height // 2 + bottom_y))
            rects.append((rule.group(5), -width // 2 - top_x, -height // 2 - top_y,
                          width // 2 + top_x, height // 2 + top_y))
        return rects

    def net_text(self, name):
        start, end = self.nets[name]
        return ' '.join(self.lines[start:end + 1])


def split_net(text):
    """Header up to the routing, and the routing's elements."""
    match = re.search(r'\+ ROUTED ', text)
    if not match:
        return text.rstrip().rstrip(';').rstrip(), []
    header = text[:match.start()].rstrip()
    routing = text[match.end():].rstrip().rstrip(';').strip()
    tail = ''
    extra = re.search(r'\s\+ (?!ROUTED)\S+', routing)
    if extra:
        tail = routing[extra.start():]
        routing = routing[:extra.start()]
    elements = [' '.join(part.split()) for part in re.split(r'\bNEW\b', routing) if part.strip()]
    return (header + (' ' + tail.strip() if tail else '')), elements


def net_terminals(header):
    return re.findall(r'\( (\S+) (\S+) \)', header.split('+')[0])


class Geometry:
    def __init__(self, design, layers, vias, macros):
        self.design = design
        self.layers = layers
        self.lef_vias = vias
        self.macros = macros
        self.units = design.units

    def width(self, layer):
        return round(self.layers[layer]['width'] * self.units)

    def via_rects(self, name, x, y):
        if name in self.design.vias:
            source = self.design.vias[name]
            scale = 1
        elif name in self.lef_vias:
            source = self.lef_vias[name]
            scale = self.units
        else:
            raise SystemExit(f'eco_wires: via {name} is defined nowhere')
        rects = []
        for layer, x1, y1, x2, y2 in source:
            if self.layers.get(layer, {}).get('type') == 'ROUTING':
                rects.append(Rect(layer, x + round(x1 * scale), y + round(y1 * scale),
                                  x + round(x2 * scale), y + round(y2 * scale)))
        return rects

    def element(self, text):
        """Metal rectangles of one routing element, and its points."""
        tokens = text.split()
        layer = tokens[0]
        points = []
        last = [None, None]
        for match in POINT.finditer(text):
            x = last[0] if match.group(1) == '*' else int(match.group(1))
            y = last[1] if match.group(2) == '*' else int(match.group(2))
            ext = match.group(3)
            points.append((x, y, None if ext is None else int(ext)))
            last = [x, y]
        rects = []
        rest = POINT.sub(' ', text).split()[1:]
        rect_match = re.search(r'RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)', text)
        if rect_match and points:
            x, y = points[0][:2]
            dx1, dy1, dx2, dy2 = (int(rect_match.group(i)) for i in range(1, 5))
            rects.append(Rect(layer, x + dx1, y + dy1, x + dx2, y + dy2))
        elif len(points) >= 2:
            half = self.width(layer) // 2
            for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
                e1 = half if e1 is None else e1
                e2 = half if e2 is None else e2
                if y1 == y2:
                    low, high = (x1, e1), (x2, e2)
                    if x2 < x1:
                        low, high = high, low
                    rects.append(Rect(layer, low[0] - low[1], y1 - half, high[0] + high[1], y1 + half))
                else:
                    low, high = (y1, e1), (y2, e2)
                    if y2 < y1:
                        low, high = high, low
                    rects.append(Rect(layer, x1 - half, low[0] - low[1], x1 + half, high[0] + high[1]))
        for token in rest:
            if token in self.design.vias or token in self.lef_vias:
                x, y = points[-1][:2]
                rects.extend(self.via_rects(token, x, y))
        return rects, points

    def terminal_rects(self, instance, pin):
        if instance == 'PIN':
            rect = self.design.pins.get(pin)
            return [rect] if rect else []
        master, x, y, orient = self.design.components[instance]
        macro = self.macros[master]
        width, height = (round(value * self.units) for value in macro['size'])
        rects = []
        for layer, x1, y1, x2, y2 in macro['pins'].get(pin, []):
            x1, y1, x2, y2 = (round(value * self.units) for value in (x1, y1, x2, y2))
            if orient == 'N':
                box = (x1, y1, x2, y2)
            elif orient == 'FS':
                box = (x1, height - y2, x2, height - y1)
            elif orient == 'S':
                box = (width - x2, height - y2, width - x1, height - y1)
            elif orient == 'FN':
                box = (width - x2, y1, width - x1, y2)
            else:
                raise SystemExit(f'eco_wires: orientation {orient} of {instance} is not handled')
            rects.append(Rect(layer, x + box[0], y + box[1], x + box[2], y + box[3]))
        return rects


def touches(first, second):
    return (first.layer == second.layer and first.x1 <= second.x2 and second.x1 <= first.x2
            and first.y1 <= second.y2 and second.y1 <= first.y2)


def any_touch(group, other):
    return any(touches(a, b) for a in group for b in other)


# PRUNE
def element_joints(geometry, text):
    """Points at which an element can join another: (layer, x, y) and its
    centre lines, as the wire's own vertices define them."""
    tokens = text.split()
    layer = tokens[0]
    rects, points = geometry.element(text)
    joints = {(layer, x, y) for x, y, _ in points}
    lines = []
    if len(points) >= 2 and 'RECT' not in tokens:
        for (x1, y1, _), (x2, y2, _) in zip(points, points[1:]):
            lines.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    for token in tokens[1:]:
        if token in geometry.design.vias or token in geometry.lef_vias:
            x, y = points[-1][:2]
            for rect in geometry.via_rects(token, x, y):
                joints.add((rect.layer, x, y))
    return joints, lines


def joined(first, second):
    joints_a, lines_a = first
    joints_b, lines_b = second
    if joints_a & joints_b:
        return True
    for joints, lines in ((joints_a, lines_b), (joints_b, lines_a)):
        for layer, x, y in joints:
            for line_layer, x1, y1, x2, y2 in lines:
                if layer == line_layer and x1 <= x <= x2 and y1 <= y <= y2:
                    return True
    return False


def prune_net(geometry, header, elements):
    terminals = [geometry.terminal_rects(instance, pin) for instance, pin in net_terminals(header)]
    shapes = [geometry.element(text)[0] for text in elements]
    joints = [element_joints(geometry, text) for text in elements]
    alive = set(range(len(elements)))
    patches = {index for index in alive if 'RECT' in elements[index].split()}

    # Elements and pins are the nodes; pins always stay.
    neighbours = collections.defaultdict(set)
    # Wires join at vertices, as the router draws them; patches by overlap.
    for first in range(len(elements)):
        for second in range(first + 1, len(elements)):
            if first in patches or second in patches:
                touching = any_touch(shapes[first], shapes[second])
            else:
                touching = joined(joints[first], joints[second])
            if touching:
                neighbours[first].add(second)
                neighbours[second].add(first)
        for number, rects in enumerate(terminals):
            if any(rect.layer == layer and rect.x1 <= x <= rect.x2 and rect.y1 <= y <= rect.y2
                   for layer, x, y in joints[first][0] for rect in rects):
                neighbours[first].add(('pin', number))
                neighbours[('pin', number)].add(first)

    def present(node):
        return isinstance(node, tuple) or node in alive

    vias = {index for index in alive if index not in patches and len(geometry.element(elements[index])[1]) == 1}

    # An element goes when its neighbours stay joined without it: a dead
    # end, a via that only dropped to a lost pin, or a second way into a pin.
    # Patches join nothing.
    def removable(index):
        if index in patches:
            return False
        near = {node for node in neighbours[index] if present(node) and node not in patches}
        if len(near) <= 1:
            return True
        start = next(iter(near))
        seen = {start}
        stack = [start]
        while stack:
            for other in neighbours[stack.pop()] & near:
                if other not in seen:
                    seen.add(other)
                    stack.append(other)
        return len(seen) == len(near)

    changed = True
    while changed:
        changed = False
        for index in sorted(alive):
            if removable(index):
                alive.discard(index)
                changed = True
    for index in patches:
        if not any(present(node) and not isinstance(node, tuple) for node in neighbours[index]):
            alive.discard(index)

    # A via that lost the segment it landed on gets a patch in its place,
    # since the via's own metal is below the minimum area.
    added = []
    for via in sorted(vias & alive):
        for joint in joints[via][0]:
            layer, x, y = joint
            if layer == 'M1' or layer != joint[0]:
                continue
            if any(joined(({joint}, []), joints[other]) for other in alive - vias - patches):
                continue
            for gone in sorted(set(range(len(elements))) - alive - vias - patches):
                if elements[gone].split()[0] != layer or not joined(({joint}, []), joints[gone]):
                    continue
                points = geometry.element(elements[gone])[1]
                far = max(points, key=lambda point: abs(point[0] - x) + abs(point[1] - y))
                reach = min(23, abs(far[0] - x) + abs(far[1] - y))
                half = geometry.width(layer) // 2
                if reach <= 5:
                    continue
                if far[1] == y:
                    box = (5, -half, reach, half) if far[0] > x else (-reach, -half, -5, half)
                else:
                    box = (-half, 5, half, reach) if far[1] > y else (-half, -reach, half, -5)
                added.append(f'{layer} ( {x} {y} ) RECT ( {box[0]} {box[1]} {box[2]} {box[3]} )')
                break
    return ([elements[index] for index in sorted(alive)] + added,
            [elements[index] for index in sorted(set(range(len(elements))) - alive)])


def net_lines(header, elements):
    if not elements:
        return ['    ' + header.strip() + ' ;']
    lines = ['    ' + header.strip(), '      + ROUTED ' + elements[0]]
    lines += ['      NEW ' + element for element in elements[1:]]
    lines[-1] += ' ;'
    return lines


def read_changes(path):
    changes = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words:
                changes.append(tuple(words))
    return changes


def def_name(name):
    return re.sub(r'(?<!\\)([\[\]])', r'\\\1', name)


def rewrite(design, replacements, path):
    """Writes the design with some nets' text replaced."""
    by_start = {design.nets[name][0]: (design.nets[name][1], lines) for name, lines in replacements.items()}
    output = []
    index = 0
    while index < len(design.lines):
        if index in by_start:
            end, lines = by_start[index]
            output.extend(lines)
            index = end + 1
            continue
        output.append(design.lines[index])
        index += 1
    with open(path, 'w') as handle:
        handle.write('\n'.join(output))


def command_prune(args):
    layers, vias, macros = read_lef(args.lef)
    design = Design(args.design)
    geometry = Geometry(design, layers, vias, macros)
    changes = read_changes(args.changes)
    left = sorted({def_name(net) for kind, net, *_ in changes if kind == 'left'})
    replacements = {}
    report = []
    for name in left:
        if name not in design.nets:
            sys.exit(f'eco_wires: net {name} is not in the design')
        header, elements = split_net(design.net_text(name))
        # A spare group's tie strap can run over a pin that left it and shut
        # the pin in, so a tie net is routed afresh.
        if SPARE_TIE.match(name):
            kept, removed = [], elements
        else:
            kept, removed = prune_net(geometry, header, elements)
        replacements[name] = net_lines(header, kept)
        report.append(f'{name} kept {len(kept)} removed {len(removed)}')
    rewrite(design, replacements, args.output)
    print('\n'.join(report))


# TASKS
def centre(rects):
    return (sum((rect.x1 + rect.x2) / 2 for rect in rects) / len(rects),
            sum((rect.y1 + rect.y2) / 2 for rect in rects) / len(rects))


def command_tasks(args):
    layers, vias, macros = read_lef(args.lef)
    design = Design(args.design)
    geometry = Geometry(design, layers, vias, macros)
    changes = read_changes(args.changes)
    joined = collections.defaultdict(list)
    for kind, net, instance, pin in changes:
        if kind == 'joined':
            joined[def_name(net)].append((def_name(instance), pin))
    lines = []
    # A net cut back to no wire at all, such as a tie net, is routed whole
    # when it still joins two pins.
    for name in sorted({def_name(net) for kind, net, *_ in changes if kind == 'left'} - set(joined)):
        header, elements = split_net(design.net_text(name))
        if not elements and len(net_terminals(header)) > 1:
            lines.append(f'route {name}')
    for name in sorted(joined):
        header, elements = split_net(design.net_text(name))
        new = set(joined[name])
        if not elements:
            lines.append(f'route {name}')
            continue
        # A base net keeps its wires and gets a branch from its nearest pin.
        old = [terminal for terminal in net_terminals(header)
               if terminal not in new and terminal[0] != 'PIN']
        target = centre([rect for instance, pin in new for rect in geometry.terminal_rects(instance, pin)])
        best = None
        for instance, pin in old:
            x, y = centre(geometry.terminal_rects(instance, pin))
            distance = abs(x - target[0]) + abs(y - target[1])
            if best is None or distance < best[0]:
                best = (distance, instance, pin)
        if best is None:
            sys.exit(f'eco_wires: {name} has no pin to branch from')
        pins = ' '.join(f'{instance}/{pin}' for instance, pin in sorted(new))
        lines.append(f'branch {name} {best[1]}/{best[2]} {pins}')
    with open(args.output, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))


# SPLICE
def segment_ends(text):
    words = text.split()
    matches = POINT.findall(text)
    if len(matches) != 2 or len(words) != 9 or 'RECT' in words or any(match[2] for match in matches):
        return None
    start = (int(matches[0][0]), int(matches[0][1]))
    end = (start[0] if matches[1][0] == '*' else int(matches[1][0]),
           start[1] if matches[1][1] == '*' else int(matches[1][1]))
    return words[0], start, end


def trim_to_old(element, old):
    """A new segment that runs along an old one on the same track keeps only
    the part outside it, so that it ends on the old wire's vertex. Returns
    None where nothing is left."""
    new = segment_ends(element)
    if new is None:
        return element
    layer, start, end = new
    axis = 0 if start[1] == end[1] else 1
    low, high = sorted((start[axis], end[axis]))
    for text in old:
        other = segment_ends(text)
        if other is None or other[0] != layer or other[1][1 - axis] != start[1 - axis] \
                or other[2][1 - axis] != start[1 - axis]:
            continue
        old_low, old_high = sorted((other[1][axis], other[2][axis]))
        if old_high < low or high < old_low:
            continue
        if old_low <= low and high <= old_high:
            return None
        if low < old_low and high <= old_high:
            high = old_low
        elif old_low <= low and old_high < high:
            low = old_high
    if (low, high) == tuple(sorted((start[axis], end[axis]))):
        return element
    first = list(start)
    second = list(start)
    first[axis] = low
    second[axis] = high
    return f'{layer} ( {first[0]} {first[1]} ) ( {second[0]} {second[1]} )'


def command_splice(args):
    design = Design(args.design)
    routed = Design(args.routed)
    names = set()
    for line in open(args.tasks):
        words = line.split()
        if words:
            names.add(words[1])
    names |= {def_name(net) for kind, net, *_ in read_changes(args.changes)}

    # Every touched net, with its kept wires and the routed ones.
    lines = [line for line in design.lines[:10] if line.split()[:1] in (['VERSION'], ['DIVIDERCHAR'], ['BUSBITCHARS'],
                                                                     ['DESIGN'], ['UNITS'])]
    lines.append(f'NETS {len(names)} ;')
    for name in sorted(names):
        header, elements = split_net(design.net_text(name))
        added = []
        if name in routed.nets:
            _, added = split_net(routed.net_text(name))
            added = [trimmed for trimmed in (trim_to_old(element, elements) for element in added) if trimmed]
        header = re.sub(r'\( PIN eco_anchor_\d+ \)', '', header)
        lines.extend(net_lines(header, elements + added))
        print(f'{name} kept {len(elements)} added {len(added)}')
    lines += ['END NETS', 'END DESIGN', '']
    with open(args.output, 'w') as handle:
        handle.write('\n'.join(lines))

    spliced = Design(args.output)
    # The same wires as data for the database's wire encoder.
    with open(args.tcl, 'w') as handle:
        handle.write('# Generated by scripts/eco_wires.py: the wires of the nets that the ECO touched.\n')
        for name in sorted(names):
            header, elements = split_net(spliced.net_text(name))
            if 'NONDEFAULTRULE' in header or any('TAPER' in element.split() for element in elements):
                sys.exit(f'eco_wires: {name} has a non-default rule, which the splice does not carry')
            handle.write(f'eco_net {{{name}}} {{\n')
            for element in elements:
                handle.write('  {' + tcl_element(element) + '}\n')
            handle.write('}\n')


def tcl_element(text):
    """Layer, points with extensions, via and patch of one element."""
    layer = text.split()[0]
    points = []
    last = [None, None]
    for match in POINT.finditer(text):
        x = last[0] if match.group(1) == '*' else int(match.group(1))
        y = last[1] if match.group(2) == '*' else int(match.group(2))
        points.append(f'{{{x} {y}}}' if match.group(3) is None else f'{{{x} {y} {match.group(3)}}}')
        last = [x, y]
    rest = POINT.sub(' ', text).split()[1:]
    rect = re.search(r'RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)', text)
    patch = ' '.join(rect.groups()) if rect else ''
    vias = [token for token in rest if token not in ('RECT', '(', ')') and not re.match(r'^-?\d+$', token)]
    if len(vias) > 1:
        sys.exit(f'eco_wires: element {text} is not understood')
    return f'{layer} {{{" ".join(points)}}} {{{vias[0] if vias else ""}}} {{{patch}}}'


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    for name in ('prune', 'tasks'):
        command = commands.add_parser(name)
        command.add_argument('--design', required=True)
        command.add_argument('--changes', required=True)
        command.add_argument('--lef', nargs='+', required=True)
        command.add_argument('--output', required=True)
    splice = commands.add_parser('splice')
    splice.add_argument('--design', required=True)
    splice.add_argument('--routed', required=True)
    splice.add_argument('--tasks', required=True)
    splice.add_argument('--changes', required=True)
    splice.add_argument('--tcl', required=True)
    splice.add_argument('--output', required=True)
    args = parser.parse_args()
    {'prune': command_prune, 'tasks': command_tasks, 'splice': command_splice}[args.command](args)


if __name__ == '__main__':
    main()
