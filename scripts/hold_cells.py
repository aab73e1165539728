#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter, deque

TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:])")
MACROS = {"fakeram7_64x28": "tag", "fakeram_256x64": "data"}
PIN_CLASSES = {"addr_in": "address", "wd_in": "write data", "ce_in": "enable", "we_in": "enable", "clk": "clock"}


class Cell:
    def __init__(self):
        self.directions = {}
        self.functions = {}
        self.register = False

    def single(self, inverting):
        # one input passed on to one output, inverted or not
        inputs = [pin for pin, direction in self.directions.items() if direction == "input"]
        outputs = [pin for pin, direction in self.directions.items() if direction == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return False
        function = self.functions.get(outputs[0], "").replace(" ", "")
        return function == inputs[0] or (inverting and function in (f"!{inputs[0]}", f"(!{inputs[0]})"))


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as text:
            for line in text:
                if "(" not in line and ":" not in line:
                    continue
                match = re.match(r"\s*(cell|pin|bus|ff|latch)\s*\(\s*\"?([^)\"]*)\"?\s*\)", line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = cells.setdefault(name, Cell())
                        pin = None
                    elif kind in ("pin", "bus") and cell is not None:
                        pin = name
                    elif cell is not None:
                        cell.register = cell.register or kind == "ff"
                    continue
                match = re.match(r"\s*(direction|function)\s*:\s*\"?([^;\"]*)\"?\s*;", line)
                if match and cell is not None and pin is not None:
                    if match.group(1) == "direction":
                        cell.directions[pin] = match.group(2).strip()
                    else:
                        cell.functions[pin] = match.group(2).strip()
    if not cells:
        raise ValueError("no cells in the Liberty files")
    return cells


class Netlist:
    def __init__(self):
        self.ports = {}
        self.ranges = {}
        self.instances = {}


def tokens(text):
    # (token, line) pairs
    text = re.sub(r"/\*.*?\*/", lambda comment: "\n" * comment.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    line = 1
    found = []
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                line += text.count("\n", position, len(text) - len(text[position:].lstrip()))
                raise ValueError(f"line {line}: unreadable text {text[position:position + 40].strip()!r}")
            return found
        line += text.count("\n", position, match.start(1))
        found.append((match.group(1), line))
        position = match.end()


class Parser:
    def __init__(self, items):
        self.items = items
        self.index = 0

    def peek(self):
        return self.items[self.index][0] if self.index < len(self.items) else None

    def where(self):
        return f"line {self.items[min(self.index, len(self.items) - 1)][1]}" if self.items else "empty file"

    def take(self, expected=None):
        item = self.peek()
        if item is None or (expected is not None and item != expected):
            raise ValueError(f"{self.where()}: expected {expected or 'more text'}, found {item or 'the end'!r}")
        self.index += 1
        return item

    def name(self):
        item = self.take()
        if not re.match(r"\\|[A-Za-z_]", item):
            self.index -= 1
            raise ValueError(f"{self.where()}: expected a name, found {item!r}")
        return item.lstrip("\\")

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def bits(self, netlist):
        # a connection, as a list of bit nets from the most significant
        if self.peek() == "{":
            self.take("{")
            found = self.bits(netlist)
            while self.peek() == ",":
                self.take(",")
                found += self.bits(netlist)
            self.take("}")
            return found
        if re.match(r"\d+'", self.peek() or ""):
            value = self.take()
            return [None] * int(value.split("'")[0])
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
        elif name in netlist.ranges:
            high, low = netlist.ranges[name]
        else:
            return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def read_netlist(path):
    with open(path) as text:
        parser = Parser(tokens(text.read()))
    netlist = Netlist()
    parser.take("module")
    parser.name()
    parser.take("(")
    while parser.peek() != ")":
        parser.take()
    parser.take(")")
    parser.take(";")
    while parser.peek() != "endmodule":
        keyword = parser.peek()
        if keyword in ("input", "output", "inout", "wire"):
            parser.take()
            span = parser.range()
            while True:
                name = parser.name()
                if span:
                    netlist.ranges[name] = span
                if keyword != "wire":
                    bits = [f"{name}[{bit}]" for bit in range(min(span), max(span) + 1)] if span else [name]
                    for bit in bits:
                        netlist.ports[bit] = keyword
                if parser.peek() != ",":
                    break
                parser.take(",")
            parser.take(";")
            continue
        master = parser.name()
        name = parser.name()
        pins = {}
        parser.take("(")
        while parser.peek() == ".":
            parser.take(".")
            pin = parser.name()
            parser.take("(")
            pins[pin] = parser.bits(netlist) if parser.peek() != ")" else []
            parser.take(")")
            if parser.peek() == ",":
                parser.take(",")
        parser.take(")")
        parser.take(";")
        netlist.instances[name] = (master, pins)
    return netlist


class Graph:
    def __init__(self, netlist, cells):
        self.cells = cells
        self.masters = {}
        self.drivers = {}
        self.loads = {}
        self.outputs = {}
        self.inputs = {}
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)
            elif direction == "output":
                self.loads.setdefault(port, []).append(("port", port))
        for name, (master, pins) in netlist.instances.items():
            if master not in cells:
                raise ValueError(f"{name}: no Liberty cell {master}")
            self.masters[name] = master
            for pin, bits in pins.items():
                direction = cells[master].directions.get(pin)
                if direction is None:
                    raise ValueError(f"{name}: {master} has no pin {pin}")
                for offset, net in enumerate(bits):
                    if net is None:
                        continue
                    bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                    if direction == "output":
                        self.drivers[net] = (name, bit)
                        self.outputs.setdefault(name, []).append((bit, net))
                    else:
                        self.loads.setdefault(net, []).append((name, bit))
                        self.inputs.setdefault(name, {})[bit] = net

    def passes(self, name, hold_masters, inverting):
        master = self.masters[name]
        return master in hold_masters or self.cells[master].single(inverting)

    def endpoints(self, name, hold_masters, inverting):
        # sinks reached from an instance's outputs through the cells that pass
        found = set()
        queue = deque(net for _, net in self.outputs.get(name, []))
        seen = set(queue)
        while queue:
            for load in self.loads.get(queue.popleft(), []):
                if load[0] != "port" and self.passes(load[0], hold_masters, inverting):
                    for _, net in self.outputs.get(load[0], []):
                        if net not in seen:
                            seen.add(net)
                            queue.append(net)
                else:
                    found.add(load)
        return found

    def source(self, net, hold_masters, inverting):
        # the driver behind the cells that pass
        for _ in range(1000):
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "port" or not self.passes(driver[0], hold_masters, inverting):
                return driver
            net = next(iter(self.inputs.get(driver[0], {}).values()), None)
        raise ValueError(f"buffer loop at {net}")


# CLASSES OF ENDS
# A cell that reaches several classes counts once, in the first of this list.
ORDER = ["SRAM", "port registers", "registers", "logic", "output ports", "unloaded"]
REGISTER_PINS = {"D": "data input", "SI": "scan input"}


def port_registers(graph, registers, hold_masters):
    # The kit's flops have an inverted output only, so inverters are followed
    # on both sides as well as buffers and hold cells.
    found = set()
    for name in registers:
        net = graph.inputs.get(name, {}).get("D")
        driver = graph.source(net, hold_masters, True) if net else None
        if driver and driver[0] == "port":
            found.add(name)
        elif any(end[0] == "port" for end in graph.endpoints(name, hold_masters, True)):
            found.add(name)
    return found


def classify(graph, hold_masters, registers, ports, inverting):
    counts = Counter()
    several = 0
    for name, master in graph.masters.items():
        if master not in hold_masters:
            continue
        ends = {}
        for end in graph.endpoints(name, hold_masters, inverting):
            if end[0] == "port":
                ends.setdefault("output ports", set()).add("")
                continue
            inst, pin = end
            macro = MACROS.get(graph.masters[inst])
            if macro:
                pin_class = PIN_CLASSES.get(pin.split("[")[0])
                if pin_class is None:
                    raise ValueError(f"{inst}: unknown SRAM pin {pin}")
                ends.setdefault("SRAM", set()).add(f"{macro} {pin_class}")
            elif inst in registers:
                kind = "port registers" if inst in ports else "registers"
                ends.setdefault(kind, set()).add(REGISTER_PINS.get(pin, "other pins"))
            else:
                ends.setdefault("logic", set()).add("")
        if not ends:
            ends["unloaded"] = {""}
        several += len(ends) > 1
        kind = min(ends, key=ORDER.index)
        parts = ends[kind]
        counts[kind] += 1
        counts[(kind, parts.pop() if len(parts) == 1 else "several")] += 1
    return counts, several


def main():
    parser = argparse.ArgumentParser(description="Counts the hold delay cells of a netlist by where they end.")
    parser.add_argument("netlist")
    parser.add_argument("--hold-cells", required=True, help="list of the delay cells that hold repair uses")
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    try:
        with open(args.hold_cells) as text:
            hold_masters = {line.strip() for line in text if line.strip() and not line.startswith("#")}
        cells = read_liberty(args.liberty)
        graph = Graph(read_netlist(args.netlist), cells)
        registers = {name for name, master in graph.masters.items() if cells[master].register}
        ports = port_registers(graph, registers, hold_masters)
        counts, several = classify(graph, hold_masters, registers, ports, False)
        inverted, _ = classify(graph, hold_masters, registers, ports, True)
    except (OSError, ValueError, EOFError) as error:
        print(f"hold-cells: {error}")
        return 1
    names = Counter(re.sub(r"\d+$", "", name) for name, master in graph.masters.items() if master in hold_masters)
    masters = Counter(master for master in graph.masters.values() if master in hold_masters)
    total = sum(names.values())
    if not total or not registers:
        print(f"hold-cells: {total} hold cells and {len(registers)} registers in {args.netlist}")
        return 1

    rows = [("SRAM inputs", "SRAM")]
    rows += [(f"  {macro} {pin_class}", ("SRAM", f"{macro} {pin_class}"))
             for macro in ("tag", "data") for pin_class in ("address", "write data", "enable", "clock")]
    rows += [("  several pin classes", ("SRAM", "several"))]
    rows += [("port registers", "port registers")]
    rows += [(f"  {pin}", ("port registers", pin)) for pin in ("data input", "scan input", "other pins", "several")]
    rows += [("others", None)]
    rows += [(f"  registers, {pin}", ("registers", pin)) for pin in ("data input", "scan input", "other pins", "several")]
    rows += [("  logic", "logic"), ("  output ports", "output ports"), ("  unloaded", "unloaded")]

    def figure(table, key):
        if key is None:
            return sum(table[kind] for kind in ORDER[2:])
        return table[key]

    lines = ["Hold delay cells of the final layout by where they end", "",
             f"netlist      {args.netlist}",
             f"hold cells   instances of the cells in {args.hold_cells}",
             "masters      " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())),
             "names        " + ", ".join(f"{kind}* {count}" for kind, count in names.most_common()),
             f"registers    {len(registers)}, of which {len(ports)} port registers", "",
             "Each cell is followed through buffers and hold cells to the pins that it",
             "reaches. The last column also follows inverters.", "",
             f"{'end':32s}{'cells':>7s}{'past inverters':>16s}", "-" * 55]
    for title, key in rows:
        # rare ends are listed only when they occur
        rare = key == "unloaded" or isinstance(key, tuple) and key[1].endswith(("several", "other pins", "clock"))
        if rare and not (counts[key] or inverted[key]):
            continue
        lines.append(f"{title:32s}{figure(counts, key):7d}{figure(inverted, key):16d}")
    lines += [f"{'total':32s}{total:7d}{total:16d}", ""]
    lines.append(f"Cells that reach more than one class: {several}. Each counts once, in the first of")
    lines.append("SRAM inputs, port registers, other registers, logic and output ports.")
    print("\n".join(lines))
    for table in (counts, inverted):
        if sum(table[kind] for kind in ORDER) != total:
            print("hold-cells: the classes do not add up to the total")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
