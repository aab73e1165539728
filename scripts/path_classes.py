#!/usr/bin/env python3
import argparse
import re
import sys

LINE = re.compile(r"^class (\S+) \{(.+) -> (.+)\} (\d+) (\d+) (-?[\d.]+) (\S+) (\S+)$")


PORT = re.compile(r"^port (in|out) (\S+) (?:(-?[\d.]+) (\S+) (\S+)|none)$")


def read_classes(path):
    classes = []
    ports = []
    done = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            if line == "done":
                done = True
                continue
            if re.fullmatch(r"none (mc_clk|fab_clk)", line) and not done:
                continue
            port = PORT.match(line)
            if port and not done:
                direction, base, slack, start_pin, end_pin = port.groups()
                ports.append((direction, base, None if slack is None else float(slack), start_pin, end_pin))
                continue
            match = LINE.match(line)
            if not match or done:
                raise ValueError(f"{path}:{number}: unparsed line: {line}")
            clock, start, end, count, failing, slack, start_pin, end_pin = match.groups()
            classes.append((clock, start, end, int(count), int(failing), float(slack), start_pin, end_pin))
    if not done:
        raise ValueError(f"{path}: no closing line, so the timing run did not finish")
    if not ports:
        raise ValueError(f"{path}: no port line")
    return classes, ports


def main():
    parser = argparse.ArgumentParser(description="Worst setup slack of each path class")
    parser.add_argument("results")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--window", type=float, required=True, help="slack below which endpoints were read, ps")
    arguments = parser.parse_args()
    try:
        classes, ports = read_classes(arguments.results)
    except (OSError, ValueError) as error:
        print(f"path-classes: FAIL: {error}")
        return 1

    print(f"Setup slack by path class at the slow corner, endpoints below {arguments.window:.0f} ps")
    print(f"layout {arguments.layout}")
    print(f"parasitics {arguments.parasitics}")
    print(f"constraints {arguments.constraints}")
    print(f"{'clock':8s} {'start':28s} {'end':28s} {'ends':>6s} {'failing':>7s} {'worst':>8s}  worst path")
    for clock, start, end, count, failing, slack, start_pin, end_pin in sorted(classes, key=lambda row: row[5]):
        print(f"{clock:8s} {start:28s} {end:28s} {count:6d} {failing:7d} {slack:8.1f}  {start_pin} -> {end_pin}")
    print()
    print("Worst setup path from each input and to each output, whatever its class")
    print(f"{'port':4s} {'name':20s} {'worst':>8s}  worst path")
    for direction, base, slack, start_pin, end_pin in sorted(ports, key=lambda row: (row[2] is None, row[2] or 0.0)):
        if slack is None:
            print(f"{direction:4s} {base:20s} {'none':>8s}  no timed path")
        else:
            print(f"{direction:4s} {base:20s} {slack:8.1f}  {start_pin} -> {end_pin}")
    failing = sum(row[4] for row in classes)
    worst = f", worst {min(row[5] for row in classes):.1f} ps" if classes else ""
    print(f"path-classes: {len(classes)} classes, {failing} failing endpoints{worst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
