#!/usr/bin/env python3
import argparse
import collections
import re
import sys

CLOCK_PORTS = ["mc_clk", "fab_clk"]
MASTER = re.compile(r"^(?P<family>[A-Z][A-Z0-9]*?)x(?P<drive>\d*(?:p\d+)?)(?P<variant>[A-Za-z]*)_ASAP7_75t_(?P<vt>R|L|SL|SRAM)$")
INSTANCE = re.compile(r"^(?P<master>[A-Za-z_]\w*)\s+(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*\((?P<pins>.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+|[^\s(){}]+)?\s*\)\s*(?:,|$)")
DECLARATION = re.compile(r"^(input|output|inout|wire)\b")
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L", "rd_out"}
ASSIGN = re.compile(r"^assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s=]+)$")


def clean(name):
    return name.strip().lstrip("\\")


def read_netlist(path):
    masters = {}
    loads = collections.defaultdict(list)
    pins_of = {}
    aliases = collections.defaultdict(list)
    with open(path) as text:
        source = re.sub(r"//[^\n]*|/\*.*?\*/", "", text.read(), flags=re.S)
    body = source.strip()
    if not body.endswith("endmodule") or body.count("endmodule") != 1:
        raise ValueError("expected exactly one flat module")
    statements = body[: -len("endmodule")].split(";")
    if not statements[0].strip().startswith("module"):
        raise ValueError("no module header")

    for statement in statements[1:]:
        statement = " ".join(statement.split())
        if not statement or DECLARATION.match(statement):
            continue
        assign = ASSIGN.match(statement)
        if assign:
            aliases[clean(assign.group(2))].append(clean(assign.group(1)))
            continue
        instance = INSTANCE.match(statement)
        pins = PIN.findall(instance.group("pins")) if instance else []
        if not instance or len(pins) != len(re.findall(r"(?:^|,)\s*\.", instance.group("pins"))):
            raise ValueError(f"unparsed statement: {statement[:120]}")
        name = clean(instance.group("name"))
        masters[name] = instance.group("master")
        pins_of[name] = {pin: clean(net) for pin, net in pins if net}
        for pin, net in pins:
            if pin in OUTPUT_PINS:
                continue
            for bit in net.strip("{}").split(","):
                if bit.strip():
                    loads[clean(bit)].append((name, pin))
    return masters, pins_of, loads, aliases


def read_def_masters(path):
    masters = {}
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return masters
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    masters[match.group(1).replace("\\", "")] = match.group(2)
    raise ValueError("no COMPONENTS section")


def role(master, pin):
    if master.startswith(("BUF", "INV", "CKINV", "HB")) and pin == "A":
        return "repeater"
    if master.startswith("ICG") and pin == "CLK":
        return "gate"
    if master.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC")) and pin == "CLK":
        return "flop"
    if master.startswith("fakeram") and pin == "clk":
        return "memory"
    return None


def drive_of(text):
    whole, _, fraction = text.partition("p")
    return float(f"{whole or 0}.{fraction or 0}")


def faults_of(master):
    parts = MASTER.match(master)
    if not parts:
        return [f"unknown master {master}"]
    faults = []
    if parts.group("vt") == "SL":
        faults.append("SLVT")
    if drive_of(parts.group("drive")) <= 1:
        faults.append("drive x1 or smaller")
    if parts.group("family").startswith(("HB", "DLY", "DEL")):
        faults.append("delay cell")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Traces the clock nets of the final netlist and checks the cells on them.")
    parser.add_argument("netlist")
    parser.add_argument("--def", dest="def_file", help="final DEF, whose masters must match the netlist")
    arguments = parser.parse_args()

    try:
        masters, pins_of, loads, aliases = read_netlist(arguments.netlist)
        placed = read_def_masters(arguments.def_file) if arguments.def_file else None
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 1

    failures = []
    tree = collections.Counter()
    sinks = collections.Counter()
    clocked = set()

    # WALK EACH CLOCK FROM ITS PORT
    for port in CLOCK_PORTS:
        if port not in loads:
            failures.append(f"FAIL port {port} drives nothing")
            continue
        pending = [port]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            pending.extend(aliases.get(net, []))
            for cell, pin in loads.get(net, []):
                master = masters[cell]
                kind = role(master, pin)
                if kind is None:
                    failures.append(f"FAIL {cell} ({master}) has clock {port} on pin {pin}")
                    continue
                if kind in ("flop", "memory", "gate"):
                    sinks[(port, kind)] += 1
                    clocked.add(cell)
                if kind in ("repeater", "gate"):
                    tree[(port, master)] += 1
                    failures.extend(f"FAIL {cell} ({master}) on clock {port}: {fault}" for fault in faults_of(master))
                    output = pins_of[cell].get("GCLK" if kind == "gate" else "Y")
                    if output:
                        pending.append(output)
                if placed is not None and placed.get(cell) != master:
                    failures.append(f"FAIL {cell} ({master}) is {placed.get(cell, 'missing')} in the DEF")

    # EVERY FLOP AND MACRO CLOCKED
    # Spare flops wait with their clock on a tie cell until an ECO uses them.
    spares = 0
    tie_nets = {pins_of[cell].get("L") for cell, master in masters.items() if master.startswith("TIELO")}
    for cell, master in sorted(masters.items()):
        if cell not in clocked and any(role(master, pin) in ("flop", "memory", "gate") for pin in pins_of[cell]):
            if cell.startswith("spare_") and pins_of[cell].get("CLK") in tie_nets:
                spares += 1
                continue
            failures.append(f"FAIL {cell} ({master}) is reached by neither clock")
    print(f"spare flops with their clock tied low: {spares}")

    # REPORT
    print(f"{'clock':8} {'master':24} {'cells':>6}")
    for (port, master), count in sorted(tree.items()):
        print(f"{port:8} {master:24} {count:6}")
    for port in CLOCK_PORTS:
        cells = sum(count for (clock, _), count in tree.items() if clock == port)
        ends = ", ".join(f"{sinks[(port, kind)]} {kind}" for kind in ("flop", "gate", "memory"))
        print(f"{port}: {cells} clock tree cells, sinks {ends}")
    for line in failures:
        print(line)
    print(f"{'FAIL' if failures else 'PASS'} clock nets: {len(failures)} faults")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
