#!/usr/bin/env python3
"""Maps a metal-only change, described by its change.toml, onto the spare
cells of a routed base layout and writes the edit list for
flow/eco_edit.tcl."""
import argparse
import math
import re
import sys
import tomllib

from check_floorplan import read_def, unescape
from hold_cells import read_liberty, read_netlist, Graph


class MapError(Exception):
    pass


SPARE = re.compile(r"^spare_\w+?_(flop|inv1|inv2|nand2|nor2|aoi21|oai21|aoi22|oai22|xor2|buf2|buf4)_\d+$")
KINDS = {
    "inv": ("inv1", "inv2"), "inv1": ("inv1",), "inv2": ("inv2",), "nand2": ("nand2",), "nor2": ("nor2",),
    "aoi21": ("aoi21",), "oai21": ("oai21",), "aoi22": ("aoi22",), "oai22": ("oai22",), "xor2": ("xor2",),
    "buf": ("buf2", "buf4"), "buf2": ("buf2",), "buf4": ("buf4",),
}
NAME = re.compile(r"^[a-z][a-z0-9_]*$")


# BOOLEAN FUNCTIONS
def compile_liberty(text):
    python = text.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    return compile(python.strip(), text, "eval")


def compile_reference(text, where):
    # A reference is a Python expression over the change's inputs, with no
    # name of Python's own in reach.
    try:
        code = compile(text, where, "eval")
    except SyntaxError as error:
        raise MapError(f"{where}: cannot read '{text}' ({error.msg})")
    return code


def reference_value(code, values):
    return bool(eval(code, {"__builtins__": {}}, values))


class Evaluator:
    def __init__(self, graph, cells):
        self.graph = graph
        self.code = {}
        for name, master in graph.masters.items():
            cell = cells[master]
            if cell.register or master.startswith("fakeram"):
                continue
            for pin, function in cell.functions.items():
                if cell.directions.get(pin) == "output":
                    self.code[(name, pin)] = compile_liberty(function)

    def combinational(self, net):
        driver = self.graph.drivers.get(net)
        return driver is not None and driver in self.code

    def sources(self, net, found=None, seen=None):
        # ports, register outputs and macro outputs behind a net
        found = set() if found is None else found
        seen = set() if seen is None else seen
        if net in seen:
            return found
        seen.add(net)
        if not self.combinational(net):
            found.add(net)
            return found
        name, _ = self.graph.drivers[net]
        for input_net in self.graph.inputs.get(name, {}).values():
            self.sources(input_net, found, seen)
        return found

    def cone(self, net, depth=30):
        # every combinational net behind a net
        found, stack = set(), [(net, 0)]
        while stack:
            net, level = stack.pop()
            if net in found or not self.combinational(net) or level > depth:
                continue
            found.add(net)
            name, _ = self.graph.drivers[net]
            stack.extend((input_net, level + 1) for input_net in self.graph.inputs.get(name, {}).values())
        return found

    def value(self, net, values, memo):
        if net in memo:
            return memo[net]
        if not self.combinational(net):
            result = values[net]
        else:
            name, pin = self.graph.drivers[net]
            pins = {p: self.value(n, values, memo) for p, n in self.graph.inputs.get(name, {}).items()}
            result = bool(eval(self.code[(name, pin)], {}, pins))
        memo[net] = result
        return result


# THE BASE LAYOUT
class Base:
    def __init__(self, netlist_path, def_path, liberty_paths):
        self.cells = read_liberty(liberty_paths)
        self.netlist = read_netlist(netlist_path)
        self.graph = Graph(self.netlist, self.cells)
        self.evaluator = Evaluator(self.graph, self.cells)
        layout = read_def(def_path)
        self.at = {}
        for name, component in layout["components"].items():
            if component["at"]:
                self.at[unescape(name)] = component["at"]

    def register(self, prefix):
        found = [name for name, master in self.graph.masters.items()
                 if name.startswith(prefix) and self.cells[master].register]
        if len(found) != 1:
            raise MapError(f"{len(found)} registers named {prefix}*")
        return found[0]

    def pin_net(self, instance, pin):
        net = self.graph.inputs.get(instance, {}).get(pin)
        if net is None:
            for output_pin, output_net in self.graph.outputs.get(instance, []):
                if output_pin == pin:
                    net = output_net
        if net is None:
            raise MapError(f"{instance} has no net on {pin}")
        return net

    def driver_at(self, net):
        driver = self.graph.drivers.get(net)
        return self.at.get(driver[0]) if driver and driver[0] != "port" else None

    @staticmethod
    def distance(a, b):
        if a is None or b is None:
            return 1e9
        return math.hypot(a[0] - b[0], a[1] - b[1])

    def clock(self, instance):
        """The clock port behind an instance's clock pin, and the clock gates
        on the way from the port."""
        net = self.pin_net(instance, "CLK")
        gates = []
        inversions = 0
        for _ in range(256):
            driver = self.graph.drivers.get(net)
            if driver is None:
                return None, gates
            name, pin = driver
            if name == "port":
                if inversions % 2:
                    raise MapError(f"the clock of {instance} is inverted on its way from {pin}")
                return pin, gates[::-1]
            master = self.graph.masters[name]
            inputs = self.graph.inputs.get(name, {})
            if master.startswith("ICG"):
                gates.append(name)
                net = inputs.get("CLK")
            elif len(inputs) == 1 and master.startswith(("BUF", "INV", "HB")):
                inversions += master.startswith("INV")
                net = next(iter(inputs.values()))
            else:
                raise MapError(f"the clock of {instance} passes {name} ({master})")
        raise MapError(f"the clock of {instance} runs through more than 256 cells")

    def find(self, label, anchors, variables, code):
        """The net behind the anchors' inputs whose function of the variables
        equals the reference, nearest to the first anchor."""
        source_nets = {net for _, net in variables.values()}
        candidates = set()
        for instance, pin in anchors:
            candidates |= self.evaluator.cone(self.pin_net(instance, pin))
        names = sorted(variables)
        table = []
        for bits in range(1 << len(names)):
            assignment = {name: bool(bits >> index & 1) for index, name in enumerate(names)}
            values = {}
            for name, (kind, net) in variables.items():
                values[net] = (not assignment[name]) if kind == "state" else assignment[name]
            table.append((values, reference_value(code, assignment)))
        matches = []
        for net in sorted(candidates):
            if not self.evaluator.sources(net) <= source_nets:
                continue
            if all(self.evaluator.value(net, values, {}) == expected for values, expected in table):
                matches.append(net)
        if not matches:
            raise MapError(f"no net of the base computes {label}")
        anchor_at = self.at.get(anchors[0][0])
        return min(matches, key=lambda net: (self.distance(self.driver_at(net), anchor_at), net))


# SPARES
class Spares:
    def __init__(self, base):
        self.base = base
        self.kind = {}
        self.domain = {}
        for name, master in base.graph.masters.items():
            match = SPARE.match(name)
            if match and name in base.at:
                self.kind[name] = match.group(1)
        if not self.kind:
            raise MapError("the base holds no spare cells")
        self.used = set()
        for name, kind in self.kind.items():
            if not self.free(name):
                self.used.add(name)
            elif kind == "flop":
                port, gates = base.clock(name)
                # A spare flop on a gated leaf or still on its tie serves no
                # register of a domain.
                self.domain[name] = port if port and not gates else None

    def tied(self, net):
        driver = self.base.graph.drivers.get(net)
        return driver is not None and driver[0] != "port" and self.base.graph.masters[driver[0]].startswith("TIE")

    def free(self, name):
        graph = self.base.graph
        if self.kind[name] == "flop":
            return self.tied(graph.inputs.get(name, {}).get("D"))
        loaded = any(graph.loads.get(net) for _, net in graph.outputs.get(name, []))
        return not loaded and all(self.tied(net) for net in graph.inputs.get(name, {}).values())

    def take(self, kinds, target, domain=None):
        free = [name for name, kind in self.kind.items()
                if kind in kinds and name not in self.used and (domain is None or self.domain.get(name) == domain)]
        if not free:
            return None
        choice = min(free, key=lambda name: (self.base.distance(self.base.at[name], target), name))
        self.used.add(choice)
        return choice


# THE CHANGE
CHANGE_KEYS = {"inputs", "signals", "register", "gate", "rewire"}
SIGNAL_KEYS = {"near", "function", "pin"}
REGISTER_KEYS = {"name", "clock", "near", "d", "enable", "text"}
GATE_KEYS = {"name", "kind", "pins", "near", "text"}
REWIRE_KEYS = {"register", "pin", "signal"}


def read_change(path):
    try:
        with open(path, "rb") as handle:
            change = tomllib.load(handle)
    except FileNotFoundError:
        raise MapError(f"no change description {path}")
    except tomllib.TOMLDecodeError as error:
        raise MapError(f"{path}: {error}")

    def keys(table, allowed, where):
        unknown = set(table) - allowed
        if unknown:
            raise MapError(f"{path}: {where} has unknown keys {', '.join(sorted(unknown))}")

    keys(change, CHANGE_KEYS, "the change")
    for name, signal in change.get("signals", {}).items():
        keys(signal, SIGNAL_KEYS, f"signal {name}")
    for register in change.get("register", []):
        keys(register, REGISTER_KEYS, f"register {register.get('name')}")
        for key in ("name", "clock", "d"):
            if key not in register:
                raise MapError(f"{path}: register {register.get('name')} has no {key}")
    for gate in change.get("gate", []):
        keys(gate, GATE_KEYS, f"gate {gate.get('name')}")
        for key in ("name", "kind", "pins"):
            if key not in gate:
                raise MapError(f"{path}: gate {gate.get('name')} has no {key}")
        if gate.get("kind") == "flop":
            raise MapError(f"{path}: gate {gate.get('name')} is a flop. A spare flop keeps its clock, scan input "
                           "and scan enable, so a new register is given as a [[register]] and takes a free "
                           "spare flop of its own clock domain")
        if gate.get("kind") not in KINDS:
            raise MapError(f"{path}: gate {gate.get('name')} is of no spare kind ({gate.get('kind')})")
    for rewire in change.get("rewire", []):
        keys(rewire, REWIRE_KEYS, "a rewire")
    if not change.get("register") and not change.get("gate"):
        raise MapError(f"{path}: the change takes no spare cell")
    return change


def read_inputs(base, change):
    variables = {}
    for name, text in change.get("inputs", {}).items():
        words = text.split()
        if len(words) != 2 or words[0] not in ("state", "port"):
            raise MapError(f"input {name}: '{text}' is neither 'state REGISTER' nor 'port NAME'")
        if words[0] == "state":
            # a register's state is the inverse of its QN
            variables[name] = ("state", base.pin_net(base.register(words[1]), "QN"))
        else:
            if base.graph.drivers.get(words[1]) != ("port", words[1]):
                raise MapError(f"input {name}: the base has no input port {words[1]}")
            variables[name] = ("port", words[1])
    return variables


def pin_of(base, text, where):
    words = text.split()
    if len(words) != 2:
        raise MapError(f"{where}: '{text}' is not 'REGISTER PIN'")
    return base.register(words[0]), words[1]


def base_signals(base, change):
    variables = read_inputs(base, change)
    found = {}
    for name, signal in change.get("signals", {}).items():
        if "pin" in signal:
            found[name] = base.pin_net(*pin_of(base, signal["pin"], f"signal {name}"))
            continue
        if "function" not in signal or not signal.get("near"):
            raise MapError(f"signal {name} needs a function and the register pins it is near, or a pin")
        code = compile_reference(signal["function"], f"signal {name}")
        unknown = [word for word in code.co_names if word not in variables]
        if unknown:
            raise MapError(f"signal {name}: {', '.join(unknown)} is no input of the change")
        used = {word: variables[word] for word in code.co_names}
        anchors = [pin_of(base, text, f"signal {name}") for text in signal["near"]]
        found[name] = base.find(name, anchors, used, code)
    return found


# MAPPING
def centre(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def plan(base, change, reach):
    signals = base_signals(base, change)
    spares = Spares(base)
    nets = {name: (net, base.driver_at(net)) for name, net in signals.items()}
    edits = []
    flops = []
    gates = list(change.get("gate", []))
    gate_enables = set()

    def define(name, net, at):
        if not NAME.match(name):
            raise MapError(f"{name} is not a lower-case name")
        if name in nets:
            raise MapError(f"{name} is defined twice")
        nets[name] = (net, at)

    # New registers first, each on a free spare flop of its own clock
    # domain, so that the gates can go near them. A register behind a clock
    # gate takes the gate's enable as a mux in front of D.
    for register in change.get("register", []):
        name = register["name"]
        clock_register = base.register(register["clock"])
        domain, clock_gates = base.clock(clock_register)
        if domain is None:
            raise MapError(f"register {name}: the clock of {clock_register} comes from no port")
        if len(clock_gates) > 1:
            raise MapError(f"register {name}: {clock_register} is clocked through {len(clock_gates)} clock gates")
        near = [base.register(prefix) for prefix in register.get("near", [register["clock"]])]
        aim = centre([base.at[instance] for instance in near])
        flop = spares.take(("flop",), aim, domain)
        if flop is None:
            raise MapError(f"register {name}: no free spare flop of {domain} is left")
        distance = base.distance(base.at[flop], aim)
        if distance > reach:
            raise MapError(f"register {name}: the nearest free spare flop of {domain}, {flop}, "
                           f"lies {distance:.1f} um from {', '.join(near)}, beyond the reach of {reach:g} um")
        define(f"{name}_qn", base.pin_net(flop, "QN"), base.at[flop])
        enable = register.get("enable")
        if clock_gates:
            if enable:
                raise MapError(f"register {name}: {clock_register} is clock-gated, so it takes its enable "
                               f"from {clock_gates[0]} and gives none")
            enable = f"{name}_enable"
            gate_enables.add(enable)
            define(enable, base.pin_net(clock_gates[0], "ENA"), base.driver_at(base.pin_net(clock_gates[0], "ENA")))
        d = register["d"]
        if enable:
            # D = enable ? d : !QN, as NAND2 and OAI21
            gates.append({"name": f"{name}_load_n", "kind": "nand2", "pins": {"A": enable, "B": d},
                          "text": f"!({enable} & {d})"})
            gates.append({"name": f"{name}_next", "kind": "oai21",
                          "pins": {"A1": enable, "A2": f"{name}_qn", "B": f"{name}_load_n"},
                          "text": f"{enable} ? {d} : {name}"})
            d = f"{name}_next"
        flops.append((name, flop, domain, clock_gates, d, register.get("text", f"{name} register"), distance))

    # GATE PLACES
    # A gate takes the free spare of its kind nearest to the cells that it
    # joins: the drivers of its inputs and the loads of its output. A base
    # net counts by its pin nearest to the others, since its branch will
    # start there. The places are found three times over, each time with
    # the places of the last round for the gates further down the list. A
    # gate on a path with little slack is given the registers it must stay
    # near instead.
    gate_names = {gate["name"] for gate in gates}
    for gate in gates:
        define(gate["name"], f"eco_{gate['name']}", None)
        for source in gate.get("pins", {}).values():
            if source not in nets:
                raise MapError(f"gate {gate['name']}: no signal {source}")
    loads = {}
    for gate in gates:
        for source in gate["pins"].values():
            loads.setdefault(source, []).append(gate["name"])
    fixed_loads = {}
    for name, flop, *_, d, text, distance in flops:
        fixed_loads.setdefault(d, []).append(base.at[flop])
    for rewire in change.get("rewire", []):
        fixed_loads.setdefault(rewire["signal"], []).append(base.at[base.register(rewire["register"])])
    base_nets = set(signals) | gate_enables

    def net_points(net):
        instances = [base.graph.drivers.get(net, ("port",))[0]] + [load[0] for load in base.graph.loads.get(net, [])]
        return [base.at[instance] for instance in instances if instance in base.at]

    place = {}

    def target(gate):
        if gate.get("near"):
            return centre([base.at[base.register(prefix)] for prefix in gate["near"]])
        fixed, floating = [], []
        for source in gate["pins"].values():
            if source in gate_names:
                fixed += [place[source]] if source in place else []
            elif source in base_nets:
                floating.append(nets[source][0])
            else:
                fixed.append(nets[source][1])
        fixed += [place[load] for load in loads.get(gate["name"], []) if load in place]
        fixed += fixed_loads.get(gate["name"], [])
        drivers = [base.driver_at(net) for net in floating if base.driver_at(net)]
        if not fixed and not drivers:
            raise MapError(f"gate {gate['name']}: no placed pin to go near")
        reference = centre(fixed or drivers)
        points = fixed + [min(net_points(net), key=lambda point: base.distance(point, reference))
                          for net in floating if net_points(net)]
        return centre(points)

    for _ in range(3):
        spares.used -= {spare for spare, *_ in edits}
        edits = []
        for gate in gates:
            name, kind = gate["name"], gate["kind"]
            aim = target(gate)
            spare = spares.take(KINDS[kind], aim)
            if spare is None:
                raise MapError(f"gate {name}: no free {kind} spare is left")
            place[name] = base.at[spare]
            edits.append((spare, gate, aim))

    gate_edits = []
    for spare, gate, aim in edits:
        master = base.graph.masters[spare]
        directions = base.cells[master].directions
        inputs = {pin for pin, direction in directions.items() if direction == "input"}
        outputs = [pin for pin, direction in directions.items() if direction == "output"]
        if set(gate["pins"]) != inputs:
            raise MapError(f"gate {gate['name']}: {master} has inputs {' '.join(sorted(inputs))}, "
                           f"the change gives {' '.join(sorted(gate['pins']))}")
        connections = {pin: nets[source][0] for pin, source in gate["pins"].items()}
        connections[outputs[0]] = f"eco_{gate['name']}"
        gate_edits.append((spare, master, gate.get("text", gate["name"]), connections,
                           base.distance(base.at[spare], aim)))

    flop_edits = []
    for name, flop, domain, clock_gates, d, text, distance in flops:
        gated = f", gated by {clock_gates[0]}" if clock_gates else ""
        flop_edits.append((flop, base.graph.masters[flop], f"{text} ({domain}{gated})", {"D": nets[d][0]}, distance))
    edits = flop_edits + gate_edits

    rewires = []
    for rewire in change.get("rewire", []):
        register = base.register(rewire["register"])
        if register in spares.kind or rewire["pin"] in ("CLK", "SE", "SI"):
            raise MapError(f"rewire of {register}/{rewire['pin']}: a rewire moves a data input of a base "
                           "register, and never a clock or scan pin or a spare")
        if rewire["signal"] not in nets:
            raise MapError(f"rewire of {register}: no signal {rewire['signal']}")
        rewires.append((register, rewire["pin"], base.pin_net(register, rewire["pin"]), nets[rewire["signal"]][0]))
    return signals, flops, edits, rewires, spares


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--change", required=True, help="change.toml of the change folder")
    parser.add_argument("--netlist", required=True, help="final netlist of the base")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the base")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell in the netlist")
    parser.add_argument("--reach", type=float, default=25.0, help="farthest spare flop from its registers, um")
    parser.add_argument("--edits", required=True, help="edit list written for flow/eco_edit.tcl")
    arguments = parser.parse_args()

    try:
        change = read_change(arguments.change)
        base = Base(arguments.netlist, arguments.def_path, arguments.liberty)
        signals, flops, edits, rewires, spares = plan(base, change, arguments.reach)
    except (MapError, ValueError, OSError, KeyError) as error:
        print(f"eco_map: FAIL {error}")
        return 1

    lines = [
        f"# Generated by scripts/eco_map.py from {arguments.change} and the base layout's",
        "# final netlist and DEF: one line a spare, with the function it takes and",
        "# the nets on its pins, then the register inputs that move.",
        "",
        "# BASE SIGNALS",
    ]
    for name in sorted(signals):
        lines.append(f"# {name:<20} {signals[name]}")
    lines += ["", "# SPARE FLOPS", "# Each keeps its clock, scan input and scan enable; D moves, QN gains loads."]
    for name, flop, domain, clock_gates, d, text, distance in flops:
        lines.append(f"# {name:<20} {flop:<20} {domain:<8} QN {base.pin_net(flop, 'QN')}")
    lines += ["", "# SPARE CELLS"]
    for spare, master, function, connections, distance in edits:
        pins = " ".join(f"{pin} {net}" for pin, net in connections.items())
        lines.append(f"spare_cell {spare:<22} {tcl_word(function)} {tcl_word(pins)}")
    lines += ["", "# REGISTER INPUTS"]
    for register, pin, old, new in rewires:
        lines.append(f"rewire {tcl_word(register)} {pin} {old} {new}")
    with open(arguments.edits, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for spare, master, function, connections, distance in edits:
        print(f"eco_map: {spare:<22} {master:<22} {distance:5.1f} um  {function}")
    taken = [spare for spare, *_ in edits]
    by_kind = {}
    for spare in taken:
        by_kind[spares.kind[spare]] = by_kind.get(spares.kind[spare], 0) + 1
    kinds = ", ".join(f"{count} {kind}" for kind, count in sorted(by_kind.items()))
    print(f"eco_map: {len(taken)} spares used ({kinds}), {len(spares.kind) - len(spares.used)} left")
    return 0


if __name__ == "__main__":
    sys.exit(main())
