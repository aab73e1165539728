#!/usr/bin/env python3
"""Spare cell map of a placed or routed DEF: counts by cell type, by group
with the unit region and clock domain around it, the distances from the
registers and the SRAM input logic to their nearest spares, and a picture of
the groups over the placement."""
import argparse
import math
import re
import sys
from collections import Counter, defaultdict

import numpy

from picture_canvas import write_png
from unit_picture import (INSERTED, MARGIN, UNITS, PictureError, classify, draw, infer_units, read_def,
                          read_lefs, unescape, unit_by_name)

SPARE = re.compile(r"^spare_(\w+?)_(flop|inv1|inv2|nand2|nor2|aoi21|oai21|aoi22|oai22|xor2|buf2|buf4|tiehi|tielo|tie_in)(?:_\d+)?$")

# THE CHANGE OF RELEASE 1.3.1
# Its three new registers, each with the registers whose place it took and
# its clock domain.
RELEASE_CHANGE = [
    ("ctrl_flush", re.compile(r"^u_regs\.ctrl_enable\$"), "fab_clk"),
    ("transfer_flush", re.compile(r"^u_regs\.transfer_"), "fab_clk"),
    ("incoming_flush", re.compile(r"^u_regs\.incoming_"), "mc_clk"),
]
GROUP_COLOUR = numpy.array([0, 0, 0], dtype=numpy.uint8)
FLOP_GROUP_COLOUR = numpy.array([224, 0, 27], dtype=numpy.uint8)
USED_COLOUR = numpy.array([255, 255, 255], dtype=numpy.uint8)
CLOCK_PORTS = ("mc_clk", "fab_clk")


def centre(component, masters, micron):
    name, master, x, y, orient = component
    width, height = masters[master]["size"]
    return (x / micron + width / 2, y / micron + height / 2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, default=25.0, help="largest distance to a spare, um")
    parser.add_argument("--width", type=int, default=480)
    parser.add_argument("--output", required=True, help="picture")
    arguments = parser.parse_args()

    try:
        masters = read_lefs(arguments.lef)
        design = read_def(arguments.def_file)
        kinds = classify(design["components"])
        units, _ = infer_units(design, masters, kinds)
        image, _ = draw(design, masters, kinds, units, arguments.width)
    except (OSError, ValueError, PictureError) as error:
        print(f"spare_map: FAIL {error}")
        return 1
    micron = design["units"]

    # CONNECTIVITY
    driver_of = {}
    pins_of = defaultdict(dict)
    master_of = {}
    for component in design["components"]:
        master_of[component[0]] = component[1]
    for net, record in design["nets"].items():
        for instance, pin in record["pins"]:
            if instance == "PIN":
                continue
            pins_of[instance][pin] = net
            if masters[master_of[instance]]["pins"][pin]["direction"] == "OUTPUT":
                driver_of[net] = instance
    port_nets = {pin["net"]: pin["name"] for pin in design["pins"]}

    def clock_of(instance):
        net = pins_of[instance].get("CLK")
        for _ in range(64):
            if net is None:
                return None
            if net in port_nets:
                return port_nets[net]
            cell = driver_of.get(net)
            if cell is None:
                return None
            pins = pins_of[cell]
            net = pins.get("CLK", pins.get("A"))
        return None

    # The input logic of an SRAM is the first cell behind its pin that is
    # neither a buffer, a delay cell nor an inverter that repair inserted.
    def input_logic(instance):
        for _ in range(64):
            inserted = INSERTED.match(unescape(instance)) and master_of[instance].startswith("INV")
            if not master_of[instance].startswith(("BUF", "HB")) and not inserted:
                return instance
            net = pins_of[instance].get("A")
            if net not in driver_of:
                return instance
            instance = driver_of[net]
        return instance

    # SPARES, REGISTERS AND SRAM INPUT LOGIC
    groups = defaultdict(list)
    spares = {}
    registers = []
    sram_drivers = set()
    for component in design["components"]:
        name, master = unescape(component[0]), component[1]
        match = SPARE.match(name)
        if match:
            groups[match.group(1)].append(component)
            spares[component[0]] = (match.group(2), master)
        elif master.startswith("SDFH"):
            registers.append(component)
        if masters[master]["class"] == "BLOCK":
            for pin, net in pins_of[component[0]].items():
                if masters[master]["pins"][pin]["direction"] == "INPUT" and net in driver_of:
                    sram_drivers.add(input_logic(driver_of[net]))
    if not spares:
        print("spare_map: FAIL no spare cells in the DEF")
        return 1
    at = {component[0]: centre(component, masters, micron) for component in design["components"]}

    # A spare is in use once one of its inputs has left the group's tie net.
    # A spare flop's clock, scan enable and scan input are wired in the base,
    # so only its D tells.
    def in_use(instance):
        kind = spares[instance][0]
        if kind in ("tie_in", "tiehi", "tielo"):
            return False
        if kind == "flop" and "SI" in pins_of[instance] and not pins_of[instance]["SI"].endswith("_tie"):
            return not pins_of[instance].get("D", "").endswith("_tie")
        for pin, net in pins_of[instance].items():
            if masters[master_of[instance]]["pins"][pin]["direction"] == "INPUT" and not net.endswith("_tie"):
                return True
        return bool([net for pin, net in pins_of[instance].items()
                     if masters[master_of[instance]]["pins"][pin]["direction"] == "OUTPUT"])

    used = {instance for instance in spares if in_use(instance)}


    def points(kinds, free_only):
        return [at[i] for i, (kind, _) in spares.items()
                if (kind in kinds) and not (free_only and i in used)]

    gate_kinds = {"inv1", "inv2", "nand2", "nor2", "aoi21", "oai21", "aoi22", "oai22", "xor2", "buf2", "buf4"}

    def farthest(targets, sources):
        worst, where = 0.0, None
        for point in targets:
            nearest = min(math.hypot(point[0] - s[0], point[1] - s[1]) for s in sources)
            if nearest > worst:
                worst, where = nearest, point
        return worst, where

    register_points = [at[component[0]] for component in registers]
    driver_points = [at[name] for name in sram_drivers]
    checks = [("registers", "spare flop", register_points, {"flop"}),
              ("registers", "spare gate", register_points, gate_kinds),
              ("SRAM input logic", "spare gate", driver_points, gate_kinds)]

    # A spare flop's domain is its clock's. A flop whose clock still waits on
    # a tie cell takes the domain of most registers within reach of its group.
    register_clock = {component[0]: clock_of(component[0]) for component in registers}

    def group_domain(members):
        x = sum(at[m[0]][0] for m in members) / len(members)
        y = sum(at[m[0]][1] for m in members) / len(members)
        votes = Counter(register_clock[c[0]] for c in registers
                        if math.hypot(at[c[0]][0] - x, at[c[0]][1] - y) <= arguments.reach)
        return votes.most_common(1)[0][0] if votes else None

    flop_domain = {}
    for group, members in groups.items():
        waiting = None
        for member in members:
            if spares[member[0]][0] != "flop":
                continue
            clock = clock_of(member[0])
            if clock is None:
                waiting = waiting or group_domain(members)
                clock = waiting
            flop_domain[member[0]] = clock

    # REPORT
    print("SPARE CELLS BY TYPE")
    print(f"{'master':24} {'placed':>7} {'in use':>7} {'free':>7}")
    by_master = Counter(master for _, master in spares.values())
    used_by_master = Counter(spares[i][1] for i in used)
    for master in sorted(by_master):
        print(f"{master:24} {by_master[master]:7} {used_by_master[master]:7} {by_master[master] - used_by_master[master]:7}")
    gates = sum(1 for kind, _ in spares.values() if kind not in ("tie_in", "tiehi", "tielo"))
    print(f"{'all but ties':24} {gates:7} {len(used):7} {gates - len(used):7}")
    print()

    print("GROUPS BY UNIT REGION AND CLOCK DOMAIN")
    print(f"{'group':8} {'x um':>7} {'y um':>7} {'cells':>6} {'flops':>6} {'in use':>7} {'unit region':26} {'clock':8}")
    region_count = Counter()
    for group in sorted(groups):
        members = groups[group]
        x = sum(at[m[0]][0] for m in members) / len(members)
        y = sum(at[m[0]][1] for m in members) / len(members)
        near = [component for component in registers
                if math.hypot(at[component[0]][0] - x, at[component[0]][1] - y) <= arguments.reach]
        unit_votes = Counter()
        clock_votes = Counter()
        for component in near:
            unit = unit_by_name(unescape(component[0]))
            unit_votes["top level" if unit is None else UNITS[unit][1]] += 1
            clock_votes[clock_of(component[0]) or "none"] += 1
        # The region names every unit with a quarter or more of the
        # registers within reach, the largest first.
        total = sum(unit_votes.values())
        region = "+".join(unit for unit, count in unit_votes.most_common() if count >= total / 4) or "none"
        clock = clock_votes.most_common(1)[0][0] if clock_votes else "none"
        clock = next((flop_domain[m[0]] for m in members if m[0] in flop_domain), clock)
        region_count[(region, clock)] += 1
        flops = sum(1 for m in members if spares[m[0]][0] == "flop")
        in_use = sum(1 for m in members if m[0] in used)
        print(f"{group:8} {x:7.1f} {y:7.1f} {len(members):6} {flops:6} {in_use:7} {region:26} {clock:8}")
    print()
    print(f"{'unit region':26} {'clock':8} {'groups':>6}")
    for (region, clock), count in sorted(region_count.items()):
        print(f"{region:26} {clock:8} {count:6}")
    print()

    # The reach holds for the spares as placed. Once a change has taken
    # some, the distance to the nearest free one is given beside it.
    print("DISTANCE TO THE NEAREST SPARE")
    failed = False
    for what, spare, targets, kinds in checks:
        distance, where = farthest(targets, points(kinds, False))
        verdict = "PASS" if distance <= arguments.reach else "FAIL"
        failed |= verdict == "FAIL"
        place = f" at ({where[0]:.1f}, {where[1]:.1f})" if where else ""
        print(f"{verdict} {what} to the nearest {spare}: {distance:.1f} um at most{place} (reach {arguments.reach:.0f} um)")
    for what, spare, targets, kinds in checks:
        free = points(kinds, True)
        if not free:
            print(f"free: no {spare} left")
            continue
        distance, where = farthest(targets, free)
        print(f"free: {what} to the nearest free {spare}: {distance:.1f} um at most")
    print()

    # SPARE FLOPS BY CLOCK DOMAIN
    # A new register takes a spare flop of its own domain. On a base layout
    # the change of release 1.3.1 is played again: each of its registers
    # takes the free flop of its domain nearest the registers it joined, and
    # every register must then still have a free flop of its domain within
    # reach. A layout that already carries a change is judged as it stands.
    def domain_flops(clock, taken):
        return [at[i] for i, d in flop_domain.items() if d == clock and i not in used and i not in taken]

    def domain_check(label, taken):
        verdicts = []
        for clock in CLOCK_PORTS:
            targets = [at[c[0]] for c in registers if register_clock[c[0]] == clock]
            sources = domain_flops(clock, taken)
            if not targets:
                continue
            if not sources:
                print(f"FAIL {label}: no free {clock} spare flop for {len(targets)} {clock} registers")
                verdicts.append(False)
                continue
            distance, where = farthest(targets, sources)
            verdict = distance <= arguments.reach
            verdicts.append(verdict)
            print(f"{'PASS' if verdict else 'FAIL'} {label}: {clock} registers to the nearest free {clock} spare flop: "
                  f"{distance:.1f} um at most at ({where[0]:.1f}, {where[1]:.1f}), {len(sources)} such flops "
                  f"(reach {arguments.reach:.0f} um)")
        return all(verdicts)

    print("SPARE FLOPS BY CLOCK DOMAIN")
    print(f"{'clock':8} {'registers':>9} {'spare flops':>11} {'in use':>7}")
    for clock in CLOCK_PORTS:
        count = sum(1 for c in registers if register_clock[c[0]] == clock)
        flops = [i for i, d in flop_domain.items() if d == clock]
        print(f"{clock:8} {count:9} {len(flops):11} {sum(1 for i in flops if i in used):7}")
    failed |= not domain_check("as placed", set())
    if used:
        print(f"the layout carries a change with {len(used)} spares in use; no change is played again")
    else:
        taken = set()
        for register, pattern, clock in RELEASE_CHANGE:
            joined = [at[c[0]] for c in registers if pattern.match(unescape(c[0]))]
            if not joined:
                print(f"FAIL change of release 1.3.1: no register matches {pattern.pattern}")
                failed = True
                continue
            x = sum(p[0] for p in joined) / len(joined)
            y = sum(p[1] for p in joined) / len(joined)
            free = [(math.hypot(at[i][0] - x, at[i][1] - y), i) for i, d in flop_domain.items()
                    if d == clock and i not in taken]
            if not free:
                print(f"FAIL change of release 1.3.1: no free {clock} spare flop for {register}")
                failed = True
                continue
            distance, flop = min(free)
            taken.add(flop)
            print(f"change of release 1.3.1: {register} ({clock}, beside {len(joined)} registers at "
                  f"({x:.1f}, {y:.1f})) takes {unescape(flop)}, {distance:.1f} um away")
        failed |= not domain_check("after the change of release 1.3.1", taken)

    # PICTURE
    die_x0, die_y0, die_x1, _ = design["die"]
    scale = (arguments.width - 2 * MARGIN) / ((die_x1 - die_x0) / micron)
    height = image.shape[0]
    for group, members in groups.items():
        for member in members:
            x, y = at[member[0]]
            column = MARGIN + round((x - die_x0 / micron) * scale)
            row = height - MARGIN - round((y - die_y0 / micron) * scale)
            kind = spares[member[0]][0]
            colour = USED_COLOUR if member[0] in used else (FLOP_GROUP_COLOUR if kind == "flop" else GROUP_COLOUR)
            image[max(row - 2, 0):row + 3, max(column - 2, 0):column + 3] = colour
    write_png(arguments.output, image, {
        "Title": "chatham_itc spare cells",
        "Comment": "Generated by make spare-map (flow/spare_map.py) from the final DEF; do not edit.",
    })
    print(f"spare_map: wrote {arguments.output}, {len(groups)} groups of {len(spares)} cells, {len(used)} in use")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
