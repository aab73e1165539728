#!/usr/bin/env python3
import argparse
import re
import sys

CLASSES = [
    ("tag_to_data", "tag to data address, enable"),
    ("data_to_response", "data to response, any end"),
    ("tag_write", "tag write, not from tags"),
    ("data_write", "data write data, enable"),
    ("data_to_response_register", "data to response register"),
    ("tag_to_tag", "tag to any tag input"),
]
HOLD_CLASSES = [
    ("tag_inputs", "into tag macros"),
    ("data_inputs", "into data macros"),
    ("from_macros", "from SRAM macros"),
]
PATH = re.compile(r"^path (\w+) (signoff|\d+(?:\.\d+)?) (-?\d+\.\d+) (\d+) (\S+) (\S+)$")
HOLD = re.compile(r"^hold (\w+) (\d+(?:\.\d+)?) (-?\d+\.\d+) (\d+) (\S+) (\S+)$")


def read_paths(path, labels, pattern=PATH, classes=CLASSES):
    found = {}
    done = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            if line == "done" and not done:
                done = True
                continue
            match = pattern.match(line)
            if done or not match:
                raise ValueError(f"line {number} unparsed: {line}")
            name, label, slack, endpoints, start, end = match.groups()
            if int(endpoints) == 0:
                raise ValueError(f"line {number}: no path in {name} at {label}")
            if (name, label) in found:
                raise ValueError(f"line {number}: {name} at {label} given twice")
            found[(name, label)] = (float(slack), int(endpoints), start, end)
    if not done:
        raise ValueError("the timer stopped before the last class")
    missing = [f"{name} at {label}" for name, _ in classes for label in labels if (name, label) not in found]
    if missing:
        raise ValueError("no result for " + ", ".join(missing))
    return found


def main():
    parser = argparse.ArgumentParser(description="Writes the SRAM margin report from the timer's worst paths.")
    parser.add_argument("--paths", required=True)
    parser.add_argument("--scales", required=True, help="SRAM view scales, as one word each")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--hold-paths", required=True)
    parser.add_argument("--hold-scales", required=True, help="SRAM hold check scales, as one word each")
    parser.add_argument("--fast-parasitics", required=True)
    args = parser.parse_args()

    scales = args.scales.split()
    labels = scales + ["signoff"]
    hold_scales = args.hold_scales.split()
    try:
        found = read_paths(args.paths, labels)
    except (OSError, ValueError) as error:
        print(f"sram-margin: {args.paths}: {error}")
        return 1
    try:
        held = read_paths(args.hold_paths, hold_scales, HOLD, HOLD_CLASSES)
    except (OSError, ValueError) as error:
        print(f"sram-margin: {args.hold_paths}: {error}")
        return 1

    lines = ["SRAM view margin at the slow corner, an estimate on typical SRAM views scaled", ""]
    lines += [f"layout       {args.layout}", f"parasitics   {args.parasitics} (slow), {args.fast_parasitics} (fast)",
              f"constraints  {args.constraints}", ""]
    lines += [
        "Each scaled column multiplies every SRAM delay, output transition, setup and",
        "hold table by its factor, and the macros take the 5% derate of the other cells.",
        "The sign-off column reads the views unscaled with the constraints' derates,",
        "which scale the SRAM clock to output and setup but not the output transition.",
        "The tag write class leaves out the paths that start at a tag macro, which the",
        "last line gives with the tag chip enable. The response register line is part",
        "of the data to response class.",
        "",
        "Worst setup slack at the slow corner (ps)",
    ]
    header = f"{'class':30s}" + "".join(f"{'x' + scale:>9s}" for scale in scales) + f"{'sign-off':>10s}{'endpoints':>11s}"
    lines += [header, "-" * len(header)]
    for name, title in CLASSES:
        row = f"{title:30s}" + "".join(f"{found[(name, scale)][0]:+9.1f}" for scale in scales)
        row += f"{found[(name, 'signoff')][0]:+10.1f}{found[(name, scales[0])][1]:11d}"
        lines.append(row)

    lines += [
        "",
        "Worst hold slack at the fast corner (ps)",
        "",
        "Each column scales the SRAM hold checks by its factor. The SRAM clock to",
        "output stays typical with the constraints' early derate.",
        "",
    ]
    header = f"{'class':30s}" + "".join(f"{'x' + scale:>9s}" for scale in hold_scales) + f"{'endpoints':>11s}"
    lines += [header, "-" * len(header)]
    for name, title in HOLD_CLASSES:
        row = f"{title:30s}" + "".join(f"{held[(name, scale)][0]:+9.1f}" for scale in hold_scales)
        lines.append(row + f"{held[(name, hold_scales[0])][1]:11d}")

    lines += ["", "Worst paths"]
    for name, title in CLASSES:
        paths = {}
        for label in labels:
            paths.setdefault(found[(name, label)][2:], []).append("sign-off" if label == "signoff" else "x" + label)
        for (start, end), where in paths.items():
            lines.append(f"{title} ({', '.join(where)})")
            lines.append(f"    from {start}")
            lines.append(f"    to   {end}")
    for name, title in HOLD_CLASSES:
        paths = {}
        for label in hold_scales:
            paths.setdefault(held[(name, label)][2:], []).append("hold x" + label)
        for (start, end), where in paths.items():
            lines.append(f"{title} ({', '.join(where)})")
            lines.append(f"    from {start}")
            lines.append(f"    to   {end}")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
