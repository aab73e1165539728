#!/usr/bin/env python3
import argparse
import re
import sys
import time
from collections import Counter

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

BANK_NAME = re.compile(r"(tag|data)_bank[\W_]*(\d+)")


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
# A bank driver is a BUFx24 named after its bank that drives the macro
# buffers of the bank, each of which drives one macro clock pin.
def bank_drivers(design, masters, tree):
    master_of = {name: master for name, master, *_ in design["components"]}
    driven = {record["driver"]: net for net, record in tree.items() if record["driver"]}
    banks = {}
    for name, master, *_ in design["components"]:
        match = BANK_NAME.search(unescape(name))
        if not (match and master.startswith("BUFx24")):
            continue
        bank = (match.group(1), int(match.group(2)))
        if bank in banks:
            raise PictureError(f"two drivers for {bank[0]} bank {bank[1]}")
        net = driven.get(name)
        if net is None:
            raise PictureError(f"bank driver {unescape(name)} drives no net of the tree")
        buffers = [instance for instance, pin in design["nets"][net]["pins"]
                   if instance != "PIN" and instance != name]
        macro_nets = [driven[buffer] for buffer in buffers if buffer in driven]
        macros = [instance for macro_net in macro_nets for instance, pin in design["nets"][macro_net]["pins"]
                  if instance != "PIN" and masters[master_of[instance]]["class"] == "BLOCK"]
        if not macros:
            raise PictureError(f"bank driver {unescape(name)} reaches no macro")
        banks[bank] = {"driver": name, "net": net, "buffers": buffers, "macro_nets": macro_nets, "macros": macros}
    if not banks:
        raise PictureError("no SRAM bank driver (BUFx24 named after a tag or data bank) in the DEF")
    return banks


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
    order = sorted(banks, key=lambda bank: (bank[0] != "tag", bank[1]))
    for bank in order:
        keys.append(("marker", BANK_COLOURS.get(bank, "#000000"),
                     f"{bank[0]} bank {bank[1]}, {len(banks[bank]['macros'])} SRAMs"))
    for kind, colour, text in keys:
        legend_key(canvas, column, y, kind, colour, text)
        y += 19
    canvas.text(column, y + 4, "Squares: tree buffers, each in the colour", 7, "#444444")
    canvas.text(column, y + 16, "of the net that it drives. Boxed: SRAM", 7, "#444444")
    canvas.text(column, y + 28, "buffers and bank drivers (x12 and x24).", 7, "#444444")

    # Inset around the bank drivers
    components = {component[0]: component for component in design["components"]}
    boxes = [cell_box(components[record["driver"]], masters) for record in banks.values()]
    centre_x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
    centre_y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
    inset_width, inset_height = column_width - 10, 250
    per_unit = 36 / MICRON
    window = (centre_x - inset_width / per_unit / 2, centre_y - inset_height / per_unit / 2,
              centre_x + inset_width / per_unit / 2, centre_y + inset_height / per_unit / 2)
    if not all(box[0] > window[0] and box[2] < window[2] and box[1] > window[1] and box[3] < window[3]
               for box in boxes):
        raise PictureError("the bank drivers lie too far apart for the inset")
    inset = Canvas(int(inset_width), int(inset_height), BACKGROUND)
    draw_layout(inset, Frame(window, 0, 0, per_unit), scene, zoom=True)
    inset_left = column
    inset_top = min(max(frame.y(centre_y) - inset_height / 2, y + 46), caption_top - inset_height - 6)
    canvas.paste(inset, inset_left, inset_top)
    canvas.frame(inset_left - 1, inset_top - 1, inset_left + inset_width + 1, inset_top + inset_height + 1, TEXT)
    mark = frame.box(*window)
    canvas.frame(mark[0] - 1, mark[1] - 1, mark[2] + 1, mark[3] + 1, TEXT)
    canvas.line(mark[2] + 1, mark[1] - 1, inset_left - 1, inset_top - 1, TEXT, 0.6)
    canvas.line(mark[2] + 1, mark[3] + 1, inset_left - 1, inset_top + inset_height + 1, TEXT, 0.6)
    canvas.text(inset_left, inset_top - 5, f"SRAM bank drivers, {(window[2] - window[0]) / MICRON:.0f} x "
                f"{(window[3] - window[1]) / MICRON:.1f} um", 8, TEXT)

    # Driver labels beside the inset cells
    inset_frame = Frame(window, inset_left, inset_top, per_unit)
    for bank in order:
        left, top, right, bottom = inset_frame.box(*cell_box(components[banks[bank]["driver"]], masters))
        label = f"{bank[0]} bank {bank[1]}"
        label_x = right + 4 if right + 4 + canvas.text_width(label, 7) < inset_left + inset_width - 2 \
            else left - 4 - canvas.text_width(label, 7)
        canvas.box(label_x - 1, (top + bottom) / 2 - 5, label_x + canvas.text_width(label, 7) + 1,
                   (top + bottom) / 2 + 5, BACKGROUND, 0.8)
        canvas.text(label_x, (top + bottom) / 2 + 3.5, label, 7, TEXT)

    # Clock ports
    for port, colour in (("mc_clk", MAIN_TOP), ("fab_clk", FABRIC_TRUNK if fabric else None)):
        for pin in design["pins"]:
            if pin["name"] != port or colour is None:
                continue
            pin_x, pin_y = frame.x(pin["x"]), frame.y(pin["y"])
            inward_x = 1 if pin["x"] - die[0] < die[2] - pin["x"] else -1
            inward_y = -1 if pin["y"] - die[1] < die[3] - pin["y"] else 1
            marker(canvas, pin_x, pin_y, 6, colour)
            label_x = pin_x + 6 * inward_x - (canvas.text_width(port, 7) if inward_x < 0 else 0)
            label_y = pin_y + (14 if inward_y > 0 else -6)
            canvas.box(label_x - 2, label_y - 9, label_x + canvas.text_width(port, 7) + 2, label_y + 2, BACKGROUND, 0.85)
            canvas.text(label_x, label_y, port, 7, colour)

    canvas.text(margin, caption_top + 12, f"Routed wires from {options.label}", 7, "#444444")
    canvas.text(margin, caption_top + 25, "Standard cells faint grey. Drawn by make clock-tree-picture.", 7, "#444444")
    return canvas


def main():
    parser = argparse.ArgumentParser(description="Draws the routed mc_clk tree with the SRAM bank drivers.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    parser.add_argument("--no-fabric", action="store_true", help="leave the fab_clk tree out")
    parser.add_argument("--label", help="run named in the caption; the DEF path by default")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()
    options.label = options.label or options.def_file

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
        print(f"{bank[0]} bank {bank[1]}: driver {unescape(record['driver'])}, "
              f"{len(record['buffers'])} buffers, {len(record['macros'])} macros")
    print(f"wrote {options.output}, {canvas.width} x {canvas.height} px, in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
