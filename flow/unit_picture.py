#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

import numpy

from picture_canvas import write_png

# UNITS
# Instance prefix, legend name and colour
UNITS = [
    ("u_front", "front end", "#FF3B30"),
    ("u_lookup", "lookup", "#56B4E9"),
    ("u_datapath", "datapath", "#E69F00"),
    ("u_walks", "walk table", "#009E73"),
    ("u_clear", "trust clearer", "#F07CFF"),
    ("u_regs", "registers", "#F0E442"),
]
NEUTRAL = len(UNITS)  # top level and flow-inserted cells
NEUTRAL_COLOUR = "#5E5E5E"

# NAME PATTERNS
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAP|PHY_EDGE)_")
INSERTED = re.compile(r"^(clk(buf|inv|load)_|sram_clock_buffer_|scan_en_buffer_"
                      r"|(rebuffer|hold|input|output|load_slew|port_buffer|wire|split)\d)")
ANONYMOUS = re.compile(r"^(_\d+_|remap\d+)$")
SCAN_PINS = {"SI", "SE"}
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")

# DRAWING
BACKGROUND = "#FFFFFF"
DIE = "#262626"
DATA_MACRO = ("fakeram_256x64", "#D4D4D4")
TAG_MACRO = ("fakeram7_64x28", "#FFFFFF")
OUTLINE = "#303030"
PIN_INPUT = "#202020"
PIN_OUTPUT = "#909090"
PIN_CLOCK = "#E0001B"
SUPERSAMPLE = 4
MARGIN = 10
PIN_LENGTH = 7


class PictureError(Exception):
    pass


def rgb(colour):
    return [int(colour[i:i + 2], 16) for i in (1, 3, 5)]


def unescape(name):
    return name.replace("\\", "")


# LEF
def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = None
        macro_name = None
        pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = {"size": None, "class": None, "pins": {}}
                    macro_name = words[1]
                    masters[macro_name] = macro
                elif macro is None:
                    continue
                elif words == ["END", macro_name]:
                    macro = None
                elif words[0] == "PIN":
                    pin = {"direction": None, "use": "SIGNAL"}
                    macro["pins"][words[1]] = pin
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "END" and pin is not None:
                    pin = None
    for name, macro in masters.items():
        if macro["size"] is None:
            raise PictureError(f"LEF macro {name} has no SIZE")
    return masters


# DEF
def statements(lines):
    text = []
    for line in lines:
        if line.startswith("END "):
            if text:
                raise PictureError(f"unterminated statement: {' '.join(text)[:80]}")
            return
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    raise PictureError("DEF ends inside a section")


def read_def(path):
    design = {"units": None, "die": None, "components": [], "pins": [], "nets": {}}
    component = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise PictureError("DIEAREA is not a rectangle")
                design["die"] = numbers
            elif line.startswith("COMPONENTS"):
                for statement in statements(lines):
                    match = component.match(statement)
                    if not match:
                        raise PictureError(f"component without a placement: {statement[:80]}")
                    name, master, x, y, orient = match.groups()
                    design["components"].append((name, master, int(x), int(y), orient))
            elif line.startswith("PINS"):
                for statement in statements(lines):
                    design["pins"].append(read_pin(statement))
            elif line.startswith("NETS"):
                read_nets(lines, design["nets"])
    for key in ("units", "die"):
        if design[key] is None:
            raise PictureError(f"DEF has no {key.upper()}")
    for key in ("components", "pins", "nets"):
        if not design[key]:
            raise PictureError(f"DEF has no {key.upper()}")
    return design


def read_pin(statement):
    name = statement.split()[1]
    net = re.search(r"\+ NET (\S+)", statement)
    direction = re.search(r"\+ DIRECTION (\S+)", statement)
    use = re.search(r"\+ USE (\S+)", statement)
    placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
    if not (direction and placed):
        raise PictureError(f"pin {name} has no direction or placement")
    return {"name": name, "net": net.group(1) if net else name, "direction": direction.group(1),
            "use": use.group(1) if use else "SIGNAL", "x": int(placed.group(1)), "y": int(placed.group(2))}


# Only the connections are kept, and they come before the first "+" of a net.
def read_nets(lines, nets):
    name = None
    head = None
    for line in lines:
        if line.startswith("END NETS"):
            if name is not None:
                raise PictureError(f"net {name} is not terminated")
            return
        text = line.strip()
        if name is None:
            words = text.split(None, 2)
            if len(words) < 2 or words[0] != "-":
                raise PictureError(f"unparsed line in NETS: {text[:80]}")
            name = words[1]
            nets[name] = {"pins": [], "use": None}
            head = ""
            text = words[2] if len(words) > 2 else ""
        if head is not None:
            stop = re.search(r"(^|\s)[+;]", text)
            head += " " + (text[:stop.start()] if stop else text)
            if stop:
                nets[name]["pins"] = CONNECTION.findall(head)
                head = None
        if "+ USE" in text:
            nets[name]["use"] = re.search(r"\+ USE (\S+)", text).group(1)
        if text.endswith(";"):
            name = None
    raise PictureError("DEF ends inside NETS")


# UNIT OF EACH CELL
def unit_by_name(name):
    for index, (prefix, _, _) in enumerate(UNITS):
        if name.startswith(prefix + ".") or name.startswith(prefix + "/"):
            return index
    return None


def classify(components):
    kinds = {}
    for name, master, *_ in components:
        plain = unescape(name)
        if PHYSICAL_ONLY.match(plain):
            kinds[name] = ("physical", None)
        elif INSERTED.match(plain):
            kinds[name] = ("inserted", None)
        elif ANONYMOUS.match(plain):
            kinds[name] = ("anonymous", None)
        else:
            unit = unit_by_name(plain)
            kinds[name] = ("named", NEUTRAL if unit is None else unit)
    return kinds


# Logic that synthesis left without a hierarchical name takes the unit of the
# nearest registers it feeds, and failing that of the registers that feed it.
# Clock and scan connections are not followed, so the clock tree and the scan
# chains do not join the units.
def infer_units(design, masters, kinds):
    master_of = {name: master for name, master, *_ in design["components"]}
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    for net, record in design["nets"].items():
        if record["use"] in ("CLOCK", "POWER", "GROUND"):
            continue
        drivers = []
        sinks = []
        for instance, pin in record["pins"]:
            if instance == "PIN":
                continue
            if instance not in master_of:
                raise PictureError(f"net {net} names an unknown instance {instance}")
            lef_pin = masters[master_of[instance]]["pins"].get(pin)
            if lef_pin is None:
                raise PictureError(f"{master_of[instance]} has no pin {pin}")
            if lef_pin["use"] == "CLOCK" or pin in SCAN_PINS:
                continue
            (drivers if lef_pin["direction"] == "OUTPUT" else sinks).append(instance)
        for driver in drivers:
            for sink in sinks:
                inputs[sink].append(driver)
                outputs[driver].append(sink)

    units = {name: unit for name, (kind, unit) in kinds.items() if kind == "named"}
    passes = {}
    for label, graph in (("fan-in", inputs), ("fan-out", outputs)):
        frontier = list(units)
        while frontier:
            votes = defaultdict(Counter)
            for name in frontier:
                for neighbour in graph[name]:
                    if kinds[neighbour][0] in ("anonymous", "inserted") and neighbour not in units:
                        votes[neighbour][units[name]] += 1
            for name, counter in votes.items():
                units[name] = min(counter, key=lambda unit: (-counter[unit], unit))
                passes[name] = label
            frontier = list(votes)
    return units, passes


# RASTER
def cell_box(master, orient, masters, micron):
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return width * micron, height * micron


def draw(design, masters, kinds, units, width):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    micron = design["units"]
    scale = (width - 2 * MARGIN) * SUPERSAMPLE / (die_x1 - die_x0)
    height = round((die_y1 - die_y0) * scale / SUPERSAMPLE) + 2 * MARGIN
    canvas_width, canvas_height = width * SUPERSAMPLE, height * SUPERSAMPLE
    offset = MARGIN * SUPERSAMPLE

    palette = [rgb(colour) for _, _, colour in UNITS] + [rgb(NEUTRAL_COLOUR)]
    extra = [BACKGROUND, DIE, DATA_MACRO[1], TAG_MACRO[1], OUTLINE, PIN_INPUT, PIN_OUTPUT, PIN_CLOCK]
    index = {colour: len(palette) + position for position, colour in enumerate(extra)}
    palette += [rgb(colour) for colour in extra]
    canvas = numpy.full((canvas_height, canvas_width), index[BACKGROUND], dtype=numpy.uint8)

    def box(x0, y0, x1, y1, colour):
        left = offset + round((x0 - die_x0) * scale)
        right = max(offset + round((x1 - die_x0) * scale), left + 1)
        top = canvas_height - offset - round((y1 - die_y0) * scale)
        bottom = max(canvas_height - offset - round((y0 - die_y0) * scale), top + 1)
        canvas[max(top, 0):bottom, max(left, 0):right] = colour
        return left, top, right, bottom

    def outline(left, top, right, bottom, colour, thickness=SUPERSAMPLE):
        canvas[top:top + thickness, left:right] = colour
        canvas[bottom - thickness:bottom, left:right] = colour
        canvas[top:bottom, left:left + thickness] = colour
        canvas[top:bottom, right - thickness:right] = colour

    die = box(die_x0, die_y0, die_x1, die_y1, index[DIE])

    # Standard cells
    macros = []
    for name, master, x, y, orient in design["components"]:
        if masters[master]["class"] == "BLOCK":
            macros.append((name, master, x, y, orient))
            continue
        kind, unit = kinds[name]
        if kind == "physical":
            continue
        colour = NEUTRAL if kind == "inserted" else units.get(name, NEUTRAL)
        cell_width, cell_height = cell_box(master, orient, masters, micron)
        box(x, y, x + cell_width, y + cell_height, colour)

    # Macros, tag ones hatched
    for name, master, x, y, orient in macros:
        if master not in (DATA_MACRO[0], TAG_MACRO[0]):
            raise PictureError(f"macro {unescape(name)} is neither a data nor a tag SRAM ({master})")
        fill = DATA_MACRO[1] if master == DATA_MACRO[0] else TAG_MACRO[1]
        macro_width, macro_height = cell_box(master, orient, masters, micron)
        left, top, right, bottom = box(x, y, x + macro_width, y + macro_height, index[fill])
        if master == TAG_MACRO[0]:
            rows, columns = numpy.mgrid[top:bottom, left:right]
            hatch = (rows + columns) % (3 * SUPERSAMPLE) < SUPERSAMPLE
            canvas[top:bottom, left:right][hatch] = index[OUTLINE]
        outline(left, top, right, bottom, index[OUTLINE])

    outline(*die, index[OUTLINE])

    # Pins as ticks outside the die edge
    length = PIN_LENGTH * SUPERSAMPLE
    half = SUPERSAMPLE // 2
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["use"] == "CLOCK" or design["nets"].get(pin["net"], {}).get("use") == "CLOCK":
            colour, across = index[PIN_CLOCK], 2 * SUPERSAMPLE
        else:
            colour = index[PIN_OUTPUT] if pin["direction"] == "OUTPUT" else index[PIN_INPUT]
            across = half
        column = offset + round((pin["x"] - die_x0) * scale)
        row = canvas_height - offset - round((pin["y"] - die_y0) * scale)
        edges = {"west": pin["x"] - die_x0, "east": die_x1 - pin["x"],
                 "south": pin["y"] - die_y0, "north": die_y1 - pin["y"]}
        edge = min(edges, key=edges.get)
        if edges[edge] > micron:
            raise PictureError(f"pin {pin['name']} is not on the die edge")
        if edge == "west":
            canvas[row - across:row + across + 1, die[0] - length:die[0]] = colour
        elif edge == "east":
            canvas[row - across:row + across + 1, die[2]:die[2] + length] = colour
        elif edge == "south":
            canvas[die[3]:die[3] + length, column - across:column + across + 1] = colour
        else:
            canvas[die[1] - length:die[1], column - across:column + across + 1] = colour

    # Average each block of subpixels into one pixel
    colours = numpy.array(palette, dtype=numpy.float32)[canvas]
    image = colours.reshape(height, SUPERSAMPLE, width, SUPERSAMPLE, 3).mean(axis=(1, 3))
    return numpy.rint(image).astype(numpy.uint8), len(macros)


def main():
    parser = argparse.ArgumentParser(description="Draws the placed block with its cells coloured by unit.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=480)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        masters = read_lefs(arguments.lef)
        design = read_def(arguments.def_file)
        missing = sorted({master for _, master, *_ in design["components"]} - set(masters))
        if missing:
            raise PictureError(f"no LEF for {', '.join(missing[:5])}")
        kinds = classify(design["components"])
        units, passes = infer_units(design, masters, kinds)
        image, macro_count = draw(design, masters, kinds, units, arguments.width)
    except (OSError, ValueError, PictureError) as error:
        print(f"unit_picture: {error}", file=sys.stderr)
        return 1

    # Summary by unit
    named = Counter(unit for kind, unit in kinds.values() if kind == "named")
    inferred = Counter((units[name], passes[name]) for name, (kind, _) in kinds.items()
                       if kind == "anonymous" and name in passes)
    print(f"{'unit':14} {'colour':8} {'named':>7} {'fan-in':>7} {'fan-out':>7}")
    rows = [(label, colour) for _, label, colour in UNITS] + [("top level", NEUTRAL_COLOUR)]
    for number, (label, colour) in enumerate(rows):
        print(f"{label:14} {colour:8} {named[number]:7} {inferred[(number, 'fan-in')]:7} "
              f"{inferred[(number, 'fan-out')]:7}")
    for number, (prefix, _, _) in enumerate(UNITS):
        if named[number] == 0:
            print(f"unit_picture: no instance starts with {prefix}", file=sys.stderr)
            return 1
    kind_count = Counter(kind for kind, _ in kinds.values())
    unreached = kind_count["anonymous"] - sum(inferred.values())
    print(f"flow-inserted {kind_count['inserted']} (neutral), unreached logic {unreached} (neutral), "
          f"taps, edge cells and fill {kind_count['physical']} (left out), macros {macro_count}")

    write_png(arguments.output, image, {
        "Title": "chatham_itc placement by unit",
        "Comment": "Generated by make readme-picture (flow/unit_picture.py) from the final DEF; do not edit.",
    })
    print(f"wrote {arguments.output}, {image.shape[1]} x {image.shape[0]} px")
    return 0


if __name__ == "__main__":
    sys.exit(main())
