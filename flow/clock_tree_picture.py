#!/usr/bin/env python3
import argparse
import math
import re
import sys
import time
from collections import Counter

import numpy

from picture_canvas import Canvas, Frame, PictureError
from unit_picture import PHYSICAL_ONLY, read_def, read_lefs, unescape
import unit_picture

# MACROS
DATA_MACRO = "fakeram_256x64"
TAG_MACRO = "fakeram7_64x28"

# COLOURS
BACKGROUND = "#FFFFFF"
DIE = "#262626"
CELL = "#E9E9E9"
CELL_EDGE = "#C9C9C9"
DATA_FILL = "#D6D6D6"
TAG_FILL = "#FFFFFF"
TAG_HATCH = "#C4C4C4"
MACRO_EDGE = "#4D4D4D"
MAIN_TOP = "#0B2A66"
MAIN_TRUNK = "#2E66C4"
MAIN_LOWER = "#7FA6DE"
MAIN_LEAF = "#C3D6F0"
FABRIC_TRUNK = "#2D8A3E"
FABRIC_LEAF = "#A9D8B2"
TEXT = "#1A1A1A"
BANK_COLOURS = {
    ("tag", 0): "#E4261C",
    ("tag", 1): "#F08A00",
    ("data", 0): "#C2187A",
    ("data", 1): "#00A0A8",
}

DRIVER_NAME = re.compile(r"sram_clock_driver_(tag|data)_bank_(\d+)")
MACRO_BANK = re.compile(r"(tag|data)_bank\W*(\d+)")


# ROUTED WIRES
# Only the wires of the named nets are kept, as (layer, x0, y0, x1, y1).
# Patches (RECT) and vias are left out.
def read_routes(path, wanted):
    routes = {}
    with open(path) as lines:
        for line in lines:
            if line.startswith("NETS"):
                break
        else:
            raise PictureError("DEF has no NETS")
        name = None
        statement = []
        for line in lines:
            if line.startswith("END NETS"):
                return routes
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
            if name in wanted:
                statement.append(text)
            if text.endswith(";"):
                if statement:
                    routes[name] = wire_segments(" ".join(statement))
                name = None
                statement = []
    raise PictureError("DEF ends inside NETS")


def wire_segments(statement):
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    segments = []
    routing = False
    layer = None
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "+":
            routing = words[index + 1] in ("ROUTED", "FIXED", "COVER")
            if routing:
                layer, last = words[index + 2], None
                index += 3
                continue
            index += 2
            continue
        if not routing:
            index += 1
            continue
        if word == "NEW":
            layer, last = words[index + 1], None
            index += 2
        elif word == "RECT":
            index += 7
        elif word == "VIRTUAL":
            last = (int(words[index + 2]), int(words[index + 3]))
            index += 5
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word == "(":
            close = words.index(")", index)
            x, y = words[index + 1], words[index + 2]
            here = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            if last is not None and here != last:
                segments.append((layer, last[0], last[1], here[0], here[1]))
            last = here
            index = close + 1
        else:
            index += 1
    return segments


# CLOCK NETWORK
# Walks down from a port through cells with one input and through clock
# gates (CLK to GCLK). Each net is a trunk when it drives another tree cell,
# and a leaf otherwise.
def clock_network(design, masters, port):
    master_of = {name: master for name, master, *_ in design["components"]}
    net_of = {}
    for net, record in design["nets"].items():
        for instance, pin in record["pins"]:
            if instance != "PIN":
                net_of[(instance, pin)] = net
    starts = [pin["net"] for pin in design["pins"] if pin["name"] == port]
    if not starts:
        raise PictureError(f"DEF has no port {port}")

    nets = {}
    buffers = set()
    gates = set()
    queue = [starts[0]]
    while queue:
        net = queue.pop()
        if net in nets:
            continue
        driver = None
        following = []
        for instance, pin in design["nets"][net]["pins"]:
            if instance == "PIN":
                continue
            master = masters[master_of[instance]]
            lef_pin = master["pins"].get(pin)
            if lef_pin is None:
                raise PictureError(f"{master_of[instance]} has no pin {pin}")
            if lef_pin["direction"] == "OUTPUT":
                driver = instance
                continue
            inputs = [name for name, other in master["pins"].items()
                      if other["direction"] == "INPUT" and other["use"] not in ("POWER", "GROUND")]
            if "GCLK" in master["pins"]:
                if pin == "CLK":
                    gates.add(instance)
                    following.append(net_of.get((instance, "GCLK")))
            elif master["class"] != "BLOCK" and len(inputs) == 1:
                buffers.add(instance)
                following += [net_of.get((instance, name)) for name, other in master["pins"].items()
                              if other["direction"] == "OUTPUT"]
        following = [name for name in following if name is not None]
        nets[net] = {"driver": driver, "kind": "trunk" if following else "leaf"}
        queue += following
    return nets, buffers, gates


# SRAM BANK DRIVERS
# A bank driver is found by its instance name, whatever buffer the flow
# sized it to. It must drive a net of the tree whose leaf buffers each
# drive the clock pin of a macro in its own bank.
def bank_drivers(design, masters, tree):
    master_of = {name: master for name, master, *_ in design["components"]}
    driven = {record["driver"]: net for net, record in tree.items() if record["driver"]}
    banks = {}
    for name, master, *_ in design["components"]:
        match = DRIVER_NAME.fullmatch(unescape(name))
        if not match:
            continue
        bank = (match.group(1), int(match.group(2)))
        if bank in banks:
            raise PictureError(f"two drivers for {bank[0]} bank {bank[1]}: "
                               f"{unescape(banks[bank]['driver'])} and {unescape(name)}")
        net = driven.get(name)
        if net is None:
            raise PictureError(f"bank driver {unescape(name)} drives no net of the tree")

        buffers, macro_nets, macros = [], [], []
        for instance, pin in design["nets"][net]["pins"]:
            if instance in ("PIN", name) or instance not in driven:
                continue
            reached = [other for other, _ in design["nets"][driven[instance]]["pins"]
                       if other != "PIN" and masters[master_of[other]]["class"] == "BLOCK"]
            if reached:
                buffers.append(instance)
                macro_nets.append(driven[instance])
                macros += reached
        if not macros:
            raise PictureError(f"bank driver {unescape(name)} reaches no macro")
        for macro in macros:
            owner = MACRO_BANK.search(unescape(macro))
            if not owner or (owner.group(1), int(owner.group(2))) != bank:
                raise PictureError(f"bank driver {unescape(name)} reaches {unescape(macro)}, "
                                   f"which is not in {bank[0]} bank {bank[1]}")
        banks[bank] = {"driver": name, "net": net, "buffers": buffers, "macro_nets": macro_nets, "macros": macros,
                       "size": cell_size(master),
                       "buffer_sizes": Counter(cell_size(master_of[buffer]) for buffer in buffers)}
    if not banks:
        raise PictureError("no SRAM bank driver (sram_clock_driver_<tag|data>_bank_<n>) in the DEF")
    return banks


# BUFx16f_ASAP7_75t_R is drawn as BUFx16f
def cell_size(master):
    return master.split("_")[0]


def buffer_mix(sizes):
    order = sorted(sizes, key=lambda size: (int(re.sub(r"\D", "", size) or 0), size))
    return ", ".join(f"{sizes[size]} {size}" for size in order)


# DRAWING
MICRON = 1000        # DEF units
TOP_LEVELS = 6       # depth of the upper tree, in cells from the port
MIDDLE_LEVELS = 8


def cell_box(component, masters):
    name, master, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width * MICRON, y + height * MICRON


def hatch(canvas, left, top, right, bottom, colour, pitch=5.0):
    offset = left - (bottom - top)
    while offset < right:
        x0, y0 = offset, bottom
        x1, y1 = offset + (bottom - top), top
        if x0 < left:
            y0 -= left - x0
            x0 = left
        if x1 > right:
            y1 += x1 - right
            x1 = right
        if x1 > x0:
            canvas.line(x0, y0, x1, y1, colour, 0.8)
        offset += pitch


def marker(canvas, centre_x, centre_y, size, fill, edge=TEXT):
    half = size / 2
    canvas.box(centre_x - half - 1, centre_y - half - 1, centre_x + half + 1, centre_y + half + 1, edge)
    canvas.box(centre_x - half, centre_y - half, centre_x + half, centre_y + half, fill)


# Net depth counts the buffers and gates between the port and the net.
def net_depths(design, tree):
    nets = tree[0]
    driven = {record["driver"]: net for net, record in nets.items() if record["driver"]}
    root = [net for net, record in nets.items() if record["driver"] is None]
    depths = {net: 0 for net in root}
    queue = list(root)
    while queue:
        net = queue.pop(0)
        for instance, pin in design["nets"][net]["pins"]:
            following = driven.get(instance)
            if following and following != net and following not in depths:
                depths[following] = depths[net] + 1
                queue.append(following)
    return depths


# Each net gets a drawing rank, a colour and a width, and keeps its driver.
def wire_styles(design, tree, main):
    nets = tree[0]
    depths = net_depths(design, tree)
    styles = {}
    for net, record in nets.items():
        if record["kind"] == "leaf":
            style = (0, MAIN_LEAF if main else FABRIC_LEAF, 0.7)
        elif not main:
            style = (2, FABRIC_TRUNK, 1.4)
        elif depths.get(net, 0) < TOP_LEVELS:
            style = (3, MAIN_TOP, 2.6)
        elif depths.get(net, 0) < MIDDLE_LEVELS:
            style = (2, MAIN_TRUNK, 1.5)
        else:
            style = (1, MAIN_LOWER, 0.9)
        styles[net] = style + (record["driver"],)
    return styles


def draw_layout(canvas, frame, scene, zoom=False):
    design, masters, banks, routes, styles, cells = scene
    components = {component[0]: component for component in design["components"]}
    die = design["die"]
    canvas.box(*frame.box(*die), "#FCFCFC")
    for component in cells:
        left, top, right, bottom = frame.box(*cell_box(component, masters))
        if zoom:
            canvas.box(left, top, right, bottom, CELL_EDGE)
            canvas.box(left + 1, top + 1, right - 1, bottom - 1, CELL)
        else:
            canvas.box(left, top, right, bottom, CELL)

    for component in design["components"]:
        if masters[component[1]]["class"] != "BLOCK":
            continue
        left, top, right, bottom = frame.box(*cell_box(component, masters))
        if component[1] == DATA_MACRO:
            canvas.box(left, top, right, bottom, DATA_FILL)
        elif component[1] == TAG_MACRO:
            canvas.box(left, top, right, bottom, TAG_FILL)
            hatch(canvas, left, top, right, bottom, TAG_HATCH)
        else:
            raise PictureError(f"macro {unescape(component[0])} is neither a data nor a tag SRAM ({component[1]})")
        canvas.frame(left, top, right, bottom, MACRO_EDGE)
    canvas.frame(*frame.box(*die), DIE, 1.5)

    # Wires by rank, the upper tree last; the banks go on top
    bank_nets = {}
    for bank, record in banks.items():
        for net in [record["net"]] + record["macro_nets"]:
            bank_nets[net] = BANK_COLOURS.get(bank, "#000000")
    growth = 1.6 if zoom else 1.0
    for rank in range(4):
        for net, (net_rank, colour, width, driver) in styles.items():
            if net_rank != rank or net in bank_nets:
                continue
            for layer, x0, y0, x1, y1 in routes.get(net, ()):
                canvas.line(frame.x(x0), frame.y(y0), frame.x(x1), frame.y(y1), colour, width * growth)
        for net, (net_rank, colour, width, driver) in styles.items():
            if net_rank != rank or net in bank_nets or rank == 0 or driver is None:
                continue
            left, top, right, bottom = frame.box(*cell_box(components[driver], masters))
            size = (width + 1.5) * growth
            if zoom:
                canvas.box(left, top, right, bottom, colour)
            else:
                centre_x, centre_y = (left + right) / 2, (top + bottom) / 2
                canvas.box(centre_x - size / 2, centre_y - size / 2, centre_x + size / 2, centre_y + size / 2, colour)
    for net, colour in bank_nets.items():
        for layer, x0, y0, x1, y1 in routes.get(net, ()):
            canvas.line(frame.x(x0), frame.y(y0), frame.x(x1), frame.y(y1), colour, 2.2 * growth)
    for bank, record in banks.items():
        colour = BANK_COLOURS.get(bank, "#000000")
        for instance in record["buffers"] + [record["driver"]]:
            left, top, right, bottom = frame.box(*cell_box(components[instance], masters))
            if zoom:
                canvas.box(left - 1, top - 1, right + 1, bottom + 1, TEXT)
                canvas.box(left, top, right, bottom, colour)
            else:
                size = 6 if instance == record["driver"] else 4
                marker(canvas, (left + right) / 2, (top + bottom) / 2, size, colour)


def legend_key(canvas, x, y, kind, colour, text):
    if kind == "line":
        canvas.box(x, y - 5.2, x + 22, y - 2.8, colour)
    elif kind == "wide":
        canvas.box(x, y - 5.5, x + 22, y - 2.5, colour)
    elif kind == "thin":
        canvas.box(x, y - 4.9, x + 22, y - 3.1, colour)
    elif kind == "marker":
        canvas.box(x, y - 4.6, x + 22, y - 3.4, colour)
        marker(canvas, x + 11, y - 4, 6, colour)
    elif kind in ("data", "tag"):
        canvas.box(x, y - 10, x + 22, y + 2, DATA_FILL if kind == "data" else TAG_FILL)
        if kind == "tag":
            hatch(canvas, x, y - 10, x + 22, y + 2, TAG_HATCH)
        canvas.frame(x, y - 10, x + 22, y + 2, MACRO_EDGE)
    canvas.text(x + 30, y, text, 8, TEXT)


# CALLOUTS
# A callout is a framed label of one line per bank, with a leader to the
# cells it names. Each is placed greedily where it and its leader cover the
# least ink, off the other callouts, their leaders and the cells named.
# On the main picture the leaders run diagonally so that they cannot be
# taken for routed wires.
LINE_PITCH = 11


def callout_size(canvas, lines):
    width = max(canvas.text_width(text, 7) for _, text in lines) + 18
    return width, LINE_PITCH * len(lines) + 3


def overlaps(first, second, pad=2):
    return (first[0] < second[2] + pad and second[0] < first[2] + pad
            and first[1] < second[3] + pad and second[1] < first[3] + pad)


def leader(anchor, box):
    centre_x, centre_y = (anchor[0] + anchor[2]) / 2, (anchor[1] + anchor[3]) / 2
    end_x = min(max(centre_x, box[0]), box[2])
    end_y = min(max(centre_y, box[1]), box[3])
    start_x = min(max(end_x, anchor[0]), anchor[2])
    start_y = min(max(end_y, anchor[1]), anchor[3])
    return (start_x, start_y), (end_x, end_y)


def crosses(first, second):
    def side(a, b, c):
        return (b[0] - a[0]) * (c[1] - a[1]) - (b[1] - a[1]) * (c[0] - a[0])
    return (side(*first, second[0]) * side(*first, second[1]) < 0
            and side(*second, first[0]) * side(*second, first[1]) < 0)


def candidate_boxes(anchor, width, height, bounds, distances, slide):
    for distance in distances:
        reach = distance * 0.7
        for step_x in (1, -1):
            for step_y in (-1, 1):
                left = anchor[2] + reach if step_x > 0 else anchor[0] - reach - width
                top = anchor[3] + reach if step_y > 0 else anchor[1] - reach - height
                yield left, top
        if not slide:
            continue
        for top in (anchor[1] - distance - height, anchor[3] + distance):
            for left in numpy.arange(bounds[0], bounds[2] - width, 6.0):
                yield left, top
        for left in (anchor[0] - distance - width, anchor[2] + distance):
            for top in numpy.arange(bounds[1], bounds[3] - height, 6.0):
                yield left, top


def place_callouts(canvas, callouts, bounds, distances, slide=False):
    shape = (canvas.height, canvas.scale, canvas.width, canvas.scale)
    darkness = (255.0 - canvas.pixels.mean(axis=2)).reshape(shape).mean(axis=(1, 3)) / 255.0
    table = numpy.pad(darkness.cumsum(axis=0).cumsum(axis=1), ((1, 0), (1, 0)))

    def ink(box):
        left, right = (min(max(int(round(value)), 0), canvas.width) for value in (box[0], box[2]))
        top, bottom = (min(max(int(round(value)), 0), canvas.height) for value in (box[1], box[3]))
        return table[bottom, right] - table[top, right] - table[bottom, left] + table[top, left]

    obstacles = [callout["anchor"] for callout in callouts]
    placed = []
    leaders = []
    for callout in callouts:
        width, height = callout_size(canvas, callout["lines"])
        anchor = callout["anchor"]
        best = None
        for left, top in candidate_boxes(anchor, width, height, bounds, distances, slide):
            box = (left, top, left + width, top + height)
            start, end = leader(anchor, box)
            length = math.dist(start, end)
            points = [(start[0] + (end[0] - start[0]) * share, start[1] + (end[1] - start[1]) * share)
                      for share in numpy.linspace(0, 1, int(length / 2) + 2)]
            cost = ink(box) + 4.0 * length + sum(ink((x - 1.5, y - 1.5, x + 1.5, y + 1.5)) for x, y in points)
            if box[0] < bounds[0] or box[1] < bounds[1] or box[2] > bounds[2] or box[3] > bounds[3]:
                cost += 1.0e6
            if any(overlaps(box, other) for other in obstacles + placed):
                cost += 1.0e6
            if any(crosses((start, end), other) for other in leaders):
                cost += 1.0e5
            for other in [item for item in obstacles if item != anchor] + placed:
                if any(other[0] <= x <= other[2] and other[1] <= y <= other[3] for x, y in points):
                    cost += 1.0e5
            for other_start, other_end in leaders:
                if any(box[0] - 1 <= x <= box[2] + 1 and box[1] - 1 <= y <= box[3] + 1
                       for x, y in (other_start, other_end, ((other_start[0] + other_end[0]) / 2,
                                                               (other_start[1] + other_end[1]) / 2))):
                    cost += 1.0e5
            if best is None or cost < best[0]:
                best = (cost, box, (start, end))
        callout["box"] = best[1]
        placed.append(best[1])
        leaders.append(best[2])


def draw_callout(canvas, callout):
    left, top, right, bottom = callout["box"]
    start, end = leader(callout["anchor"], callout["box"])
    canvas.line(*start, *end, BACKGROUND, 2.8)
    canvas.line(*start, *end, TEXT, 1.0)
    canvas.box(left, top, right, bottom, BACKGROUND, 0.9)
    canvas.frame(left, top, right, bottom, MACRO_EDGE, 0.8)
    for index, (colour, text) in enumerate(callout["lines"]):
        baseline = top + 2 + LINE_PITCH * index + 9
        canvas.box(left + 3, baseline - 7, left + 10, baseline, TEXT)
        canvas.box(left + 4, baseline - 6, left + 9, baseline - 1, colour)
        canvas.text(left + 14, baseline, text, 7, TEXT)


def driver_label(bank, record):
    return f"{bank[0]} bank {bank[1]}, {record['size']}"


def draw(design, masters, main, fabric, banks, routes, options):
    die = design["die"]
    margin = 14
    title_height = 34
    column_width = 300
    frame = Frame(die, margin, title_height, options.scale / MICRON)
    width = int(margin + frame.width + 20 + column_width)
    caption_top = title_height + frame.height + 12
    height = int(caption_top + 34)
    canvas = Canvas(width, height, BACKGROUND)
    canvas.text(margin, 22, "chatham_itc mc_clk clock tree, routed", 12, TEXT)

    styles = wire_styles(design, main, True)
    if fabric is not None:
        styles.update(wire_styles(design, fabric, False))
    cells = [component for component in design["components"]
             if masters[component[1]]["class"] != "BLOCK" and not PHYSICAL_ONLY.match(unescape(component[0]))]
    scene = (design, masters, banks, routes, styles, cells)
    draw_layout(canvas, frame, scene)

    # Driver spread and inset window
    components = {component[0]: component for component in design["components"]}
    order = sorted(banks, key=lambda bank: (bank[0] != "tag", bank[1]))
    boxes = [cell_box(components[banks[bank]["driver"]], masters) for bank in order]
    centres = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in boxes]
    spread = max(math.dist(first, second) for first in centres for second in centres) / MICRON
    centre_x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
    centre_y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
    inset_width, inset_height = column_width - 10, 250
    per_unit = 36 / MICRON
    window = (centre_x - inset_width / per_unit / 2, centre_y - inset_height / per_unit / 2,
              centre_x + inset_width / per_unit / 2, centre_y + inset_height / per_unit / 2)
    inset_fits = all(box[0] > window[0] and box[2] < window[2] and box[1] > window[1] and box[3] < window[3]
                     for box in boxes)

    # Legend
    column = frame.left + frame.width + 20
    y = title_height + 14
    keys = [
        ("wide", MAIN_TOP, f"mc_clk, up to {TOP_LEVELS - 1} cells from the port"),
        ("line", MAIN_TRUNK, f"mc_clk, {TOP_LEVELS} to {MIDDLE_LEVELS - 1} cells from the port"),
        ("thin", MAIN_LOWER, "mc_clk, nets to the leaf buffers"),
        ("thin", MAIN_LEAF, "mc_clk, leaf nets to registers"),
    ]
    if fabric is not None:
        keys += [("line", FABRIC_TRUNK, "fab_clk, buffered nets"), ("thin", FABRIC_LEAF, "fab_clk, leaf nets")]
    keys += [("data", None, f"data SRAM, {DATA_MACRO}"), ("tag", None, f"tag SRAM, {TAG_MACRO}")]
    for kind, colour, text in keys:
        legend_key(canvas, column, y, kind, colour, text)
        y += 19
    for bank in order:
        record = banks[bank]
        legend_key(canvas, column, y, "marker", BANK_COLOURS.get(bank, "#000000"),
                   f"{bank[0]} bank {bank[1]}, {len(record['macros'])} SRAMs, {record['size']} driver")
        canvas.text(column + 30, y + 11, f"SRAM buffers {buffer_mix(record['buffer_sizes'])}", 7, "#444444")
        y += 30
    notes = ["Squares: tree buffers, each in the colour", "of the net that it drives. Boxed: SRAM",
             "buffers and bank drivers."]
    if not inset_fits:
        notes += [f"The bank drivers lie up to {spread:.0f} um apart", "and are labelled where they are placed."]
    for index, note in enumerate(notes):
        canvas.text(column, y + 4 + 12 * index, note, 7, "#444444")
    y += 12 * len(notes)

    # Clock ports, each label turned outward if it would cover the other port
    ports = [(pin, colour) for port, colour in (("mc_clk", MAIN_TOP), ("fab_clk", FABRIC_TRUNK if fabric else None))
             for pin in design["pins"] if pin["name"] == port and colour is not None]
    taken = [(frame.x(pin["x"]) - 4, frame.y(pin["y"]) - 4, frame.x(pin["x"]) + 4, frame.y(pin["y"]) + 4)
             for pin, _ in ports]
    for pin, colour in ports:
        port = pin["name"]
        pin_x, pin_y = frame.x(pin["x"]), frame.y(pin["y"])
        inward_x = 1 if pin["x"] - die[0] < die[2] - pin["x"] else -1
        inward_y = -1 if pin["y"] - die[1] < die[3] - pin["y"] else 1
        marker(canvas, pin_x, pin_y, 6, colour)
        label_width = canvas.text_width(port, 7)
        label_y = pin_y + (14 if inward_y > 0 else -6)
        for side in (inward_x, -inward_x):
            label_x = pin_x + 6 * side - (label_width if side < 0 else 0)
            label = (label_x - 2, label_y - 9, label_x + label_width + 2, label_y + 2)
            if not any(overlaps(label, other, 0) for other in taken):
                break
        taken.append(label)
        canvas.box(*label, BACKGROUND, 0.85)
        canvas.text(label_x, label_y, port, 7, colour)

    if inset_fits:
        # Inset around the bank drivers
        inset = Canvas(int(inset_width), int(inset_height), BACKGROUND)
        draw_layout(inset, Frame(window, 0, 0, per_unit), scene, zoom=True)
        inset_left = column
        inset_top = min(max(frame.y(centre_y) - inset_height / 2, y + 30), caption_top - inset_height - 6)
        canvas.paste(inset, inset_left, inset_top)
        canvas.frame(inset_left - 1, inset_top - 1, inset_left + inset_width + 1, inset_top + inset_height + 1, TEXT)
        mark = frame.box(*window)
        canvas.frame(mark[0] - 1, mark[1] - 1, mark[2] + 1, mark[3] + 1, TEXT)
        canvas.line(mark[2] + 1, mark[1] - 1, inset_left - 1, inset_top - 1, TEXT, 0.6)
        canvas.line(mark[2] + 1, mark[3] + 1, inset_left - 1, inset_top + inset_height + 1, TEXT, 0.6)
        canvas.text(inset_left, inset_top - 5, f"SRAM bank drivers, {(window[2] - window[0]) / MICRON:.0f} x "
                    f"{(window[3] - window[1]) / MICRON:.1f} um", 8, TEXT)
        inset_frame = Frame(window, inset_left, inset_top, per_unit)
        callouts = [{"anchor": inset_frame.box(*box), "lines": [(BANK_COLOURS.get(bank, "#000000"),
                                                                  driver_label(bank, banks[bank]))]}
                    for bank, box in zip(order, boxes)]
        place_callouts(canvas, callouts, (inset_left + 2, inset_top + 2, inset_left + inset_width - 2,
                                          inset_top + inset_height - 2), (8, 16, 28, 44), slide=True)
    else:
        # Drivers marked in place; drivers closer than a marker share one
        groups = []
        for bank, (point_x, point_y) in zip(order, centres):
            point = (frame.x(point_x), frame.y(point_y))
            for group in groups:
                if math.dist(group["points"][0], point) < 14:
                    group["banks"].append(bank)
                    group["points"].append(point)
                    break
            else:
                groups.append({"banks": [bank], "points": [point]})
        callouts = []
        for group in groups:
            group_x = sum(point[0] for point in group["points"]) / len(group["points"])
            group_y = sum(point[1] for point in group["points"]) / len(group["points"])
            callouts.append({"anchor": (group_x - 7, group_y - 7, group_x + 7, group_y + 7),
                             "lines": [(BANK_COLOURS.get(bank, "#000000"), driver_label(bank, banks[bank]))
                                       for bank in group["banks"]]})
        place_callouts(canvas, callouts, (4, title_height - 4, column - 8, caption_top - 2), (14, 26, 40, 60, 84))
        for callout in callouts:
            left, top, right, bottom = callout["anchor"]
            canvas.box(left, top, right, bottom, BACKGROUND)
            canvas.box(left + 1, top + 1, right - 1, bottom - 1, TEXT)
            stripe = (right - left - 4) / len(callout["lines"])
            for index, (colour, _) in enumerate(callout["lines"]):
                canvas.box(left + 2 + index * stripe, top + 2, left + 2 + (index + 1) * stripe, bottom - 2, colour)
    for callout in callouts:
        draw_callout(canvas, callout)

    canvas.text(margin, caption_top + 12, f"Routed wires from {options.label}", 7, "#444444")
    canvas.text(margin, caption_top + 25, "Standard cells faint grey. Drawn by make clock-tree-picture.", 7, "#444444")
    return canvas


# A DEF inside the layout folder is named from the folder's last two parts
# (g3build/layout/final/chatham_itc.def), any other by its whole path.
def main():
    parser = argparse.ArgumentParser(description="Draws the routed mc_clk tree with the SRAM bank drivers.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    parser.add_argument("--no-fabric", action="store_true", help="leave the fab_clk tree out")
    parser.add_argument("--label", default="this build", help="run and stage named in the caption")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    start = time.time()
    try:
        masters = read_lefs(options.lef)
        design = read_def(options.def_file)
        if design["units"] != MICRON:
            raise PictureError(f"DEF units are {design['units']}, not {MICRON} per um")
        main_tree = clock_network(design, masters, "mc_clk")
        fabric_tree = None if options.no_fabric else clock_network(design, masters, "fab_clk")
        banks = bank_drivers(design, masters, main_tree[0])
        wanted = set(main_tree[0]) | (set(fabric_tree[0]) if fabric_tree else set())
        routes = read_routes(options.def_file, wanted)
        unrouted = sorted(net for net in wanted if not routes.get(net))
        if unrouted:
            raise PictureError(f"{len(unrouted)} clock nets without routed wires, such as {unrouted[0]}")
        canvas = draw(design, masters, main_tree, fabric_tree, banks, routes, options)
        canvas.save(options.output, {
            "Title": "chatham_itc mc_clk clock tree",
            "Comment": f"Generated by make clock-tree-picture (flow/clock_tree_picture.py) from {options.label}",
        })
    except (OSError, ValueError, KeyError, PictureError, unit_picture.PictureError) as error:
        print(f"clock_tree_picture: {error}", file=sys.stderr)
        return 1

    for label, tree in (("mc_clk", main_tree), ("fab_clk", fabric_tree)):
        if tree is None:
            continue
        kinds = Counter(record["kind"] for record in tree[0].values())
        print(f"{label}: {len(tree[0])} nets ({kinds['trunk']} trunk, {kinds['leaf']} leaf), "
              f"{len(tree[1])} buffers, {len(tree[2])} clock gates")
    for bank, record in sorted(banks.items()):
        print(f"{bank[0]} bank {bank[1]}: driver {unescape(record['driver'])} ({record['size']}), "
              f"buffers {buffer_mix(record['buffer_sizes'])}, {len(record['macros'])} macros")
    print(f"wrote {options.output}, {canvas.width} x {canvas.height} px, in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
