#!/usr/bin/env python3
"""Holds the placed layout and the flow settings to the floorplan and scan targets."""

import argparse
import re
import sys

UTILIZATION_TOLERANCE = 1.0
ASPECT_TOLERANCE = 0.005
HALO_MIN_UM = 1.0
CHANNEL_UM = (8.0, 14.0)

DATA_MACRO = "fakeram_256x64"
TAG_MACRO = "fakeram7_64x28"

EDGES = [
    (re.compile(r"^(req_|rsp_)"), "west"),
    (re.compile(r"^(miss_|fill_)"), "east"),
    (re.compile(r"^(ahb_|mc_clk$|fab_clk$|mc_rst_n$|fab_rst_n$|scan_|test_mode$)"), "south"),
]
SUPPLIES = {"VDD", "VSS"}
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
POWER_ONLY_LAYERS = {"M8", "M9"}
CLOCKS = ("mc_clk", "fab_clk")
RESETS = ("mc_rst_n", "fab_rst_n")
CHAINS = 16

# Orientation: which edge the pins face, and whether the address pins
# (at the top of an unturned macro) are up
PIN_EDGE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}
ADDRESS_UP = {"N": True, "FN": True, "S": False, "FS": False}


class CheckError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# LEF
def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        properties = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif properties:
                    properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO":
                    macro = {"size": None, "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = None
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    for name, macro in macros.items():
        if macro["size"] is None:
            raise CheckError(f"LEF macro {name} has no size")
    return macros


# DEF
def statements(text, section):
    match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise CheckError(f"DEF has no {section} section")
    body = match.group(1).strip()
    if not body:
        return []
    parts = re.split(r";\s*\n", body)
    result = []
    for part in parts:
        part = " ".join(part.split())
        if not part:
            continue
        if not part.startswith("- "):
            raise CheckError(f"DEF {section}: cannot read '{part[:80]}'")
        result.append(part[2:].rstrip(" ;"))
    return result


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    layout = {}

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    layout["die"] = [round(int(value) / scale, 4) for value in die.groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = match.groups()
        x, y = int(x) / scale, int(y) / scale
        rows.append((x, y, x + int(count_x) * int(step_x) / scale, y + int(count_y) * max(int(step_y), 1) / scale))
    if not rows:
        raise CheckError(f"{path}: no rows")
    layout["rows"] = rows

    components = {}
    component_pattern = re.compile(
        r"^(\S+) (\S+)(?: \+ SOURCE \w+)?(?: \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+))?(?: \+ SOURCE \w+)?(?: \+ WEIGHT \d+)?$")
    for statement in statements(text, "COMPONENTS"):
        match = component_pattern.match(statement)
        if not match:
            raise CheckError(f"{path} COMPONENTS: cannot read '{statement[:100]}'")
        name, master, status, x, y, orient = match.groups()
        location = (int(x) / scale, int(y) / scale) if status else None
        components[name] = {"master": master, "status": status, "at": location, "orient": orient}
    layout["components"] = components

    pins = {}
    for statement in statements(text, "PINS"):
        words = statement.split()
        name = words[0]
        pin = {"net": None, "direction": None, "layers": [], "shapes": [], "at": None, "special": False}
        index = 1
        while index < len(words):
            word = words[index]
            if word == "+":
                index += 1
                continue
            if word == "NET":
                pin["net"] = words[index + 1]
                index += 2
            elif word == "DIRECTION" or word == "USE":
                pin[word.lower()] = words[index + 1]
                index += 2
            elif word == "SPECIAL":
                pin["special"] = True
                index += 1
            elif word == "PORT":
                index += 1
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
                index += 2
                if words[index] == "MASK":
                    index += 2
                corners = [int(words[index + k]) / scale for k in (1, 2, 5, 6)]
                pin["shapes"].append(corners)
                index += 8
            elif word in ("PLACED", "FIXED", "FIRM", "COVER"):
                x, y = int(words[index + 2]) / scale, int(words[index + 3]) / scale
                if words[index + 5] != "N":
                    raise CheckError(f"{path} PINS: {name} is turned {words[index + 5]}")
                pin["at"] = (x, y)
                pin["boxes"] = [(round(x + a, 4), round(y + b, 4), round(x + c, 4), round(y + d, 4))
                                for a, b, c, d in pin["shapes"]]
                index += 6
            else:
                raise CheckError(f"{path} PINS: cannot read '{word}' in '{statement[:100]}'")
        pins[name] = pin
    layout["pins"] = pins

    blockages = []
    for statement in statements(text, "BLOCKAGES"):
        match = re.match(r"^(PLACEMENT|LAYER (\S+))(.*?) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$", statement)
        if not match:
            raise CheckError(f"{path} BLOCKAGES: cannot read '{statement[:100]}'")
        kind, layer, options = match.group(1), match.group(2), match.group(3)
        box = tuple(int(value) / scale for value in match.groups()[3:])
        blockages.append({"placement": kind == "PLACEMENT", "layer": layer,
                          "soft": "SOFT" in options, "partial": "PARTIAL" in options, "box": box})
    layout["blockages"] = blockages

    special = {}
    for statement in statements(text, "SPECIALNETS"):
        name = statement.split()[0]
        layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
        use = re.search(r"\+ USE (\w+)", statement)
        special[name] = {"layers": layers, "use": use.group(1) if use else None}
    layout["special"] = special

    nets = {}
    for statement in statements(text, "NETS"):
        name = statement.split()[0]
        head = statement.split(" + ")[0]
        connections = re.findall(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)", head)
        layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (\w+)", statement))
        nets[name] = {"connections": connections, "layers": layers}
    layout["nets"] = nets
    return layout


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def component_box(component, lef):
    x, y = component["at"]
    width, height = lef[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# CHECKS
class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def read_scan_map(path):
    pairs = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 2:
                raise CheckError(f"{path}: cannot read '{line}'")
            pairs[words[0]] = words[1]
    return pairs


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def outline_targets(settings):
    # utilization in percent and height over width, from the outline's file
    try:
        return 100.0 * float(settings["OUTLINE_UTILIZATION"]), float(settings["OUTLINE_ASPECT"])
    except KeyError as error:
        raise CheckError(f"the outline configuration sets no {error.args[0]}")


def check_utilization(report, floorplan, lef, scan_map, target):
    # Cell area as synthesized: scan flops count as their plain twins, taps
    # and ties are the floorplan's own.
    plain_of = {scan: plain for plain, scan in scan_map.items()}
    cells = 0.0
    macros = 0.0
    for name, component in floorplan["components"].items():
        master = component["master"]
        if master not in lef:
            raise CheckError(f"no LEF for {master}")
        if master.startswith(("TAPCELL", "TIEHI", "TIELO")) or name.startswith("scan_en_buffer"):
            continue
        width, height = lef[plain_of.get(master, master)]["size"]
        if master in (DATA_MACRO, TAG_MACRO):
            macros += width * height
        else:
            cells += width * height
    rows = floorplan["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    utilization = 100.0 * (cells + macros) / area(core)
    report.result("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                  f"{utilization:.2f} % of the core ({cells:.0f} um2 of cells and {macros:.0f} um2 of macros "
                  f"over {area(core):.0f} um2), target {target:.1f} %")
    return core


def check_outline(report, layout, target):
    x0, y0, x1, y1 = layout["die"]
    aspect = (y1 - y0) / (x1 - x0)
    report.result("outline", abs(aspect - target) <= ASPECT_TOLERANCE * target,
                  f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, height {aspect:.4f} times the width")


def macro_list(layout, lef):
    result = []
    for name, component in layout["components"].items():
        if component["master"] in (DATA_MACRO, TAG_MACRO):
            if component["at"] is None:
                raise CheckError(f"macro {name} is not placed")
            result.append((name, component, component_box(component, lef)))
    return result


def check_keepouts(report, layout, lef):
    macros = macro_list(layout, lef)
    hard = [b["box"] for b in layout["blockages"] if b["placement"] and not b["soft"] and not b["partial"]]
    soft = [b["box"] for b in layout["blockages"] if b["placement"] and b["soft"]]
    bare = []
    for name, _, box in macros:
        halo = (box[0] - HALO_MIN_UM, box[1] - HALO_MIN_UM, box[2] + HALO_MIN_UM, box[3] + HALO_MIN_UM)
        if not any(b[0] <= halo[0] and b[1] <= halo[1] and b[2] >= halo[2] and b[3] >= halo[3] for b in hard):
            bare.append(unescape(name))
    report.result("macro halos", not bare and len(macros) == 24,
                  f"{len(macros) - len(bare)} of {len(macros)} macros inside a hard placement blockage "
                  f"of at least {HALO_MIN_UM} um" + (f", missing: {' '.join(bare[:4])}" if bare else ""))

    # Soft keep-outs over the pin channels between facing data macros
    data = [(box, component) for _, component, box in macros if component["master"] == DATA_MACRO]
    channels = []
    for box, component in data:
        if PIN_EDGE.get(component["orient"]) != "east":
            continue
        for other, other_component in data:
            if PIN_EDGE.get(other_component["orient"]) == "west" and other[1] == box[1] \
                    and CHANNEL_UM[0] <= other[0] - box[2] <= CHANNEL_UM[1]:
                channels.append((box[2], box[1], other[0], box[3]))
    covered = [c for c in channels if any(overlap(c, s) for s in soft)]
    report.result("pin channel keep-outs", len(channels) == 8 and len(covered) == 8,
                  f"{len(covered)} of {len(channels)} pin channels under a soft blockage, 8 expected")

    intruders = []
    for name, component in layout["components"].items():
        if component["master"] in (DATA_MACRO, TAG_MACRO) or component["at"] is None:
            continue
        box = component_box(component, lef)
        if any(overlap(box, b) for b in hard):
            intruders.append(unescape(name))
    report.result("cells outside keep-outs", not intruders,
                  f"{len(intruders)} cells inside hard blockages" + (f": {' '.join(intruders[:4])}" if intruders else ""))


def check_macros(report, layout, lef):
    macros = macro_list(layout, lef)
    die = layout["die"]
    middle = (die[1] + die[3]) / 2
    wrong = []
    data_x = {0: [], 1: []}
    for name, component, box in macros:
        orient = component["orient"]
        bank = 0 if box[3] <= middle else 1
        if orient not in PIN_EDGE or ADDRESS_UP[orient] != (bank == 0):
            wrong.append(f"{unescape(name)} {orient}")
            continue
        if component["master"] == DATA_MACRO:
            data_x[bank].append(round(box[0], 3))
        # Pins face a data macro's pin edge across a channel
        partners = []
        for other_name, other, other_box in macros:
            if other["master"] != DATA_MACRO or other_name == name:
                continue
            if PIN_EDGE.get(other["orient"]) == PIN_EDGE[orient]:
                continue
            gap = other_box[0] - box[2] if PIN_EDGE[orient] == "east" else box[0] - other_box[2]
            if CHANNEL_UM[0] <= gap <= CHANNEL_UM[1] and other_box[1] < box[3] + 50 and other_box[3] > box[1] - 50:
                partners.append(other_name)
        if not partners:
            wrong.append(f"{unescape(name)} {orient} faces no channel")
    report.result("macro orientation", not wrong and len(macros) == 24,
                  f"{len(macros) - len(wrong)} of {len(macros)} macros face a pin channel with address pins "
                  f"toward the middle" + (f", wrong: {'; '.join(wrong[:4])}" if wrong else ""))
    aligned = sorted(data_x[0]) == sorted(data_x[1]) and len(data_x[0]) == 8
    report.result("slice alignment", aligned,
                  f"bank 0 data columns {sorted(set(data_x[0]))}, bank 1 {sorted(set(data_x[1]))}")


def check_pins(report, layout):
    x0, y0, x1, y1 = layout["die"]
    misplaced = []
    orders = {}
    counts = {"west": 0, "east": 0, "south": 0}
    for name, pin in layout["pins"].items():
        plain = unescape(name)
        if pin["net"] in SUPPLIES or plain in SUPPLIES:
            continue
        edge = next((side for pattern, side in EDGES if pattern.match(plain)), None)
        if edge is None:
            misplaced.append(f"{plain} (no edge assigned)")
            continue
        if pin["at"] is None:
            misplaced.append(f"{plain} (unplaced)")
            continue
        box = pin["boxes"][0]
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        actual = {x0: "west"}.get(box[0]) or {x1: "east"}.get(box[2]) \
            or {y0: "south"}.get(box[1]) or {y1: "north"}.get(box[3])
        if actual != edge:
            misplaced.append(f"{plain} on {actual}")
            continue
        counts[edge] += 1
        bus = re.match(r"^(\w+)\[(\d+)\]$", plain)
        if bus:
            position = y if edge in ("west", "east") else x
            orders.setdefault(bus.group(1), []).append((int(bus.group(2)), position))
    report.result("pin edges", not misplaced,
                  f"west {counts['west']}, east {counts['east']}, south {counts['south']}"
                  + (f", misplaced: {', '.join(misplaced[:5])}" if misplaced else ""))
    scrambled = []
    for bus, bits in orders.items():
        positions = [position for _, position in sorted(bits)]
        if positions != sorted(positions) and positions != sorted(positions, reverse=True):
            scrambled.append(bus)
    report.result("bus order", not scrambled,
                  f"{len(orders)} buses in bit order along their edge" + (f", out of order: {' '.join(scrambled)}" if scrambled else ""))


def check_layers(report, layout, settings):
    top = settings.get("MAX_ROUTING_LAYER")
    bottom = settings.get("MIN_ROUTING_LAYER")
    report.result("routing layer settings", top == "M7" and bottom in SIGNAL_LAYERS,
                  f"MIN_ROUTING_LAYER {bottom}, MAX_ROUTING_LAYER {top}")
    high_signals = [unescape(name) for name, pin in layout["pins"].items()
                    if pin["net"] not in SUPPLIES and set(pin["layers"]) - SIGNAL_LAYERS]
    high_signals += [unescape(name) for name, net in layout["nets"].items() if net["layers"] - SIGNAL_LAYERS]
    report.result("signals on M1 to M7", not high_signals,
                  f"{len(high_signals)} signal pins or wires above M7" + (f": {' '.join(high_signals[:4])}" if high_signals else ""))
    foreign = [name for name, net in layout["special"].items()
               if name not in SUPPLIES and net["layers"] & POWER_ONLY_LAYERS]
    grid = {name: sorted(net["layers"] & POWER_ONLY_LAYERS) for name, net in layout["special"].items() if name in SUPPLIES}
    supply_pins = {unescape(name): pin["layers"] for name, pin in layout["pins"].items() if pin["net"] in SUPPLIES}
    pins_on_m9 = bool(supply_pins) and all(layers and set(layers) == {"M9"} for layers in supply_pins.values())
    passed = not foreign and all(grid.get(net) == ["M8", "M9"] for net in SUPPLIES) and pins_on_m9
    report.result("M8 and M9 power only", passed,
                  f"grid layers {grid}, {len(supply_pins)} supply pins, all on M9: {pins_on_m9}"
                  + (f", other nets there: {' '.join(foreign)}" if foreign else ""))


def check_scan(report, layout, lef, scan_map):
    components = layout["components"]
    scan_masters = set(scan_map.values()) | {c["master"] for c in components.values() if c["master"].startswith("SDFH")}
    plain = [name for name, c in components.items()
             if c["master"] in scan_map or re.match(r"^(DFF|DHL|DLL|SDFL|ASYNC)", c["master"])]
    flops = {name for name, c in components.items() if c["master"] in scan_masters}
    spare_flops = {name for name in flops if name.startswith("spare_")}
    report.result("scan flops only", not plain and flops,
                  f"{len(flops)} scan flops, {len(plain)} other storage cells"
                  + (f": {' '.join(unescape(n) for n in plain[:4])}" if plain else ""))

    # Connectivity
    pin_net = {}
    for net_name, net in layout["nets"].items():
        for instance, pin in net["connections"]:
            pin_net[(instance, pin)] = net_name
    port_net = {name: pin["net"] for name, pin in layout["pins"].items()}
    port_direction = {pin["net"]: pin["direction"] for name, pin in layout["pins"].items()}
    port_of_net = {pin["net"]: unescape(name) for name, pin in layout["pins"].items()}

    # Buffers and inverters, whatever their names
    def single_input(master):
        directions = list(lef[master]["pins"].values())
        return directions.count("INPUT") == 1 and directions.count("OUTPUT") == 1

    def driver(net_name):
        if net_name in port_of_net and port_direction.get(net_name) == "INPUT":
            return ("port", port_of_net[net_name])
        for instance, pin in layout["nets"].get(net_name, {"connections": []})["connections"]:
            if instance == "PIN":
                continue
            master = components[instance]["master"]
            if lef[master]["pins"].get(pin) == "OUTPUT":
                return ("cell", instance)
        return None

    def trace(net_name, through_gates):
        for _ in range(64):
            source = driver(net_name)
            if source is None or source[0] == "port":
                return source
            instance = source[1]
            master = components[instance]["master"]
            if master in scan_masters:
                return ("flop", instance)
            pins = lef[master]["pins"]
            if through_gates and "GCLK" in pins:
                net_name = pin_net.get((instance, "CLK"))
                continue
            inputs = [p for p, d in pins.items() if d == "INPUT"]
            if len(inputs) != 1:
                return None
            net_name = pin_net.get((instance, inputs[0]))
            if net_name is None:
                return None
        return None

    # Spare flops are clocked and stitched like every other flop, and only
    # their D waits on a tie cell until an ECO uses them. The checks below
    # hold them to their clock, chain and scan enable.
    untied = []
    for flop in sorted(spare_flops):
        source = driver(pin_net.get((flop, "D")))
        if source is None or source[0] != "cell" or not components[source[1]]["master"].startswith("TIELO"):
            untied.append(unescape(flop))
    report.result("spare flops", bool(spare_flops) and not untied,
                  f"{len(spare_flops) - len(untied)} of {len(spare_flops)} spare flops with D tied low"
                  + (f", not: {' '.join(untied[:4])}" if untied else ""))

    domain = {}
    untraced = []
    for flop in flops:
        source = trace(pin_net.get((flop, "CLK")), True)
        if source and source[0] == "port" and source[1] in CLOCKS:
            domain[flop] = source[1]
        else:
            untraced.append(unescape(flop))
    report.result("flop clocks", not untraced,
                  f"{len(domain)} flops traced to mc_clk or fab_clk" + (f", untraced: {' '.join(untraced[:4])}" if untraced else ""))

    # Chains from scan_in[i] through SI and QN to scan_out[i], across any
    # buffers and inverters that repair put on the way
    loads_of = {}
    for (instance, pin), net_name in pin_net.items():
        loads_of.setdefault(net_name, []).append((instance, pin))

    def reached(net_name):
        flops_reached, ports_reached, stack, visited = [], [], [net_name], set()
        while stack:
            net_name = stack.pop()
            if net_name in visited or net_name is None:
                continue
            visited.add(net_name)
            if net_name in port_of_net and port_direction.get(net_name) == "OUTPUT":
                ports_reached.append(net_name)
            for instance, pin in loads_of.get(net_name, []):
                if instance == "PIN":
                    continue
                master = components[instance]["master"]
                if master in scan_masters and pin == "SI":
                    flops_reached.append(instance)
                elif single_input(master) and lef[master]["pins"].get(pin) == "INPUT":
                    outputs = [p for p, d in lef[master]["pins"].items() if d == "OUTPUT"]
                    stack.extend(pin_net.get((instance, p)) for p in outputs)
        return flops_reached, ports_reached

    seen = set()
    problems = []
    lengths = []
    for chain in range(CHAINS):
        start = port_net.get(f"scan_in\\[{chain}\\]") or port_net.get(f"scan_in[{chain}]")
        end = port_net.get(f"scan_out\\[{chain}\\]") or port_net.get(f"scan_out[{chain}]")
        if start is None or end is None:
            problems.append(f"chain {chain} has no scan ports")
            continue
        net_name = start
        order = []
        while True:
            loads, ports = reached(net_name)
            if end in ports and not loads:
                break
            if len(loads) != 1:
                problems.append(f"chain {chain} forks or breaks after {len(order)} flops")
                break
            flop = loads[0]
            if flop in seen:
                problems.append(f"chain {chain} loops at {unescape(flop)}")
                break
            seen.add(flop)
            order.append(flop)
            net_name = pin_net.get((flop, "QN"))
        lengths.append(len(order))
        clocks = {domain.get(flop) for flop in order}
        wanted = "fab_clk" if chain == CHAINS - 1 else "mc_clk"
        if order and clocks != {wanted}:
            problems.append(f"chain {chain} clocks {sorted(c or '?' for c in clocks)}, {wanted} expected")
        if order:
            last = order[-1]
            source = trace(pin_net.get((last, "D")), False)
            first_stage = "first_stage" in last or (source and (
                (source[0] == "port" and source[1] in RESETS)
                or (source[0] == "flop" and domain.get(source[1]) != domain.get(last))))
            if first_stage:
                problems.append(f"chain {chain} ends on synchronizer stage {unescape(last)}")
    # Scan enable reaches every flop through a buffer tree
    enable = port_net.get("scan_en")
    stack, visited, enabled, widest = [enable], set(), set(), 0
    while stack:
        net_name = stack.pop()
        if net_name is None or net_name in visited:
            continue
        visited.add(net_name)
        loads = [(i, p) for i, p in loads_of.get(net_name, []) if i != "PIN"]
        if net_name != enable:
            widest = max(widest, len(loads))
        for instance, pin in loads:
            master = components[instance]["master"]
            if master in scan_masters and pin == "SE":
                enabled.add(instance)
            elif single_input(master) and lef[master]["pins"].get(pin) == "INPUT":
                stack.extend(pin_net.get((instance, p)) for p, d in lef[master]["pins"].items() if d == "OUTPUT")
    direct = [i for i, p in loads_of.get(enable, []) if p == "SE" and i in flops]
    report.result("scan enable tree", enabled == flops and len(direct) == 0 and widest <= 32,
                  f"{len(enabled)} of {len(flops)} enables reached from scan_en, {len(direct)} on the port net, "
                  f"widest buffered net {widest} loads")

    missing = flops - seen
    if missing:
        problems.append(f"{len(missing)} flops in no chain")
    report.result("scan chains", not problems and len(lengths) == CHAINS,
                  f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops"
                  + (f"; {'; '.join(problems[:5])}" if problems else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--config", required=True, help="flow configuration (make syntax)")
    parser.add_argument("--outline", required=True, help="outline configuration (make syntax)")
    parser.add_argument("--scan-map", required=True, help="plain flop and scan twin pairs")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    arguments = parser.parse_args()

    report = Report()
    try:
        lef = read_lef(arguments.lef)
        scan_map = read_scan_map(arguments.scan_map)
        settings = read_config(arguments.config)
        utilization_target, aspect_target = outline_targets(read_config(arguments.outline))
        floorplan = read_def(arguments.floorplan)
        placed = read_def(arguments.placed)
        unknown = {c["master"] for layout in (floorplan, placed) for c in layout["components"].values()} - set(lef)
        if unknown:
            raise CheckError(f"no LEF for {' '.join(sorted(unknown)[:5])}")
        check_utilization(report, floorplan, lef, scan_map, utilization_target)
        check_outline(report, placed, aspect_target)
        check_keepouts(report, placed, lef)
        check_macros(report, placed, lef)
        check_pins(report, placed)
        check_layers(report, placed, settings)
        check_scan(report, placed, lef, scan_map)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL input: {error}")
        return 1
    if report.failures:
        print(f"check_floorplan: {report.failures} checks failed")
        return 1
    print("check_floorplan: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
