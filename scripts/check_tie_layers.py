#!/usr/bin/env python3
"""Holds the spare groups' tie nets of a routed DEF to their routing layers.

An ECO that takes a spare cuts it from its group's tie net, and the tie
net's wires change with it. Where every tie wire and via lies on the
allowed layers (M1 to M3 by default), such an ECO changes no mask above
them.
"""
import argparse
import re
import sys

from eco_wire_diff import read_nets, shape_layers

TIE_NET = re.compile(r"^spare_\w+_tie$")


def layer_order(name):
    return (name[0], int(name[1:]) if name[1:].isdigit() else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--top", default="M3", help="highest metal allowed (default M3)")
    arguments = parser.parse_args()

    if not re.fullmatch(r"M\d", arguments.top):
        print(f"check-tie-layers: FAIL input: --top {arguments.top} is no metal layer")
        return 1
    top = int(arguments.top[1:])
    allowed = {f"M{level}" for level in range(1, top + 1)} | {f"V{level}" for level in range(1, top)}
    try:
        nets = read_nets(arguments.def_file)
    except OSError as error:
        print(f"check-tie-layers: FAIL input: {error}")
        return 1
    ties = {name: net for (section, name), net in nets.items() if section == "nets" and TIE_NET.match(name)}
    if not ties:
        print(f"check-tie-layers: FAIL input: no spare tie nets in {arguments.def_file}")
        return 1

    unrouted = []
    above = []
    used = set()
    for name, net in sorted(ties.items()):
        if not net["shapes"]:
            unrouted.append(name)
            continue
        layers = set()
        for shape in net["shapes"]:
            layers |= shape_layers(shape)
        used |= layers
        if layers - allowed:
            above.append((name, sorted(layers - allowed, key=layer_order)))

    print(f"check-tie-layers: {len(ties)} spare tie nets, layers used: "
          f"{' '.join(sorted(used, key=layer_order))}")
    for name, layers in above:
        print(f"  {name}: {' '.join(layers)}")
    if unrouted:
        print(f"check-tie-layers: FAIL: {len(unrouted)} tie nets have no wires, first {unrouted[0]}")
        return 1
    if above:
        print(f"check-tie-layers: FAIL: {len(above)} tie nets reach above {arguments.top}")
        return 1
    print(f"check-tie-layers: PASS: every tie net lies on M1 to {arguments.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
