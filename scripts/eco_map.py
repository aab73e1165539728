#!/usr/bin/env python3
"""Maps the FLUSH_ON_FAIL change onto the spare cells of a routed base layout.

Writes the edit list that flow/eco_edit.tcl applies: for each spare cell the
function it takes and the nets on its pins, and the register inputs that move
to new nets. Nets of the base are found by their function, so the list
follows the base netlist whatever names repair gave its buffers."""
import argparse
import math
import re
import sys

from check_floorplan import read_def, unescape
from hold_cells import read_liberty, read_netlist, Graph


class MapError(Exception):
    pass


# BOOLEAN FUNCTIONS OF THE BASE
def compile_function(text):
    python = text.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    return compile(python.strip(), text, "eval")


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
                    self.code[(name, pin)] = compile_function(function)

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


# THE BASE NETLIST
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

    def state(self, prefix):
        # a register's state is the inverse of its QN
        return ("state", self.pin_net(self.register(prefix), "QN"))

    def find(self, label, anchors, variables, reference):
        """The net behind the anchors' inputs whose function over the
        variables equals the reference, nearest to the first anchor."""
        nets = {}
        for name, kind in variables.items():
            nets[name] = kind
        source_nets = {kind[1]: name for name, kind in nets.items()}
        candidates = set()
        for instance, pin in anchors:
            candidates |= self.evaluator.cone(self.pin_net(instance, pin))
        table = []
        names = sorted(nets)
        for bits in range(1 << len(names)):
            assignment = {name: bool(bits >> index & 1) for index, name in enumerate(names)}
            values = {}
            for name, (kind, net) in nets.items():
                values[net] = (not assignment[name]) if kind == "state" else assignment[name]
            table.append((values, reference(assignment)))
        matches = []
        for net in sorted(candidates):
            if not self.evaluator.sources(net) <= set(source_nets):
                continue
            if all(self.evaluator.value(net, values, {}) == expected for values, expected in table):
                matches.append(net)
        if not matches:
            raise MapError(f"no net of the base computes {label}")
        anchor_at = self.at.get(anchors[0][0])
        return min(matches, key=lambda net: (self.distance(self.driver_at(net), anchor_at), net))

    def driver_at(self, net):
        driver = self.graph.drivers.get(net)
        return self.at.get(driver[0]) if driver and driver[0] != "port" else None

    @staticmethod
    def distance(a, b):
        if a is None or b is None:
            return 1e9
        return math.hypot(a[0] - b[0], a[1] - b[1])


# THE CHANGE
# Gates in the order they are placed: name, spare kind, pins, output, function.
# Inputs name a base signal (found below), a register pin of the base, or the
# output of an earlier gate.
GATES = [
    ("ctrl_flush", "flop", {"CLK": "clock:u_regs.ctrl_enable$", "D": "flush_load"}, "flush_qn",
     "ctrl_flush register (fab_clk)"),
    ("flush", "inv", {"A": "flush_qn"}, "flush", "ctrl_flush"),
    ("flush_next_n", "aoi22", {"A1": "commit_ctrl_n", "A2": "flush", "B1": "commit_ctrl", "B2": "hwdata_2"},
     "flush_next_n", "!(commit_ctrl ? hwdata[2] : ctrl_flush)"),
    ("fab_reset", "inv", {"A": "fab_rst_n"}, "fab_reset", "!fab_rst_n"),
    ("flush_load", "nor2", {"A": "flush_next_n", "B": "fab_reset"}, "flush_load",
     "ctrl_flush next state, reset by fab_rst_n"),
    ("transfer_flush", "flop", {"CLK": "clock:u_regs.transfer_enable$", "D": "flush"}, "transfer_flush_qn",
     "transfer_flush register (transfer clock)"),
    ("transfer_flush", "inv", {"A": "transfer_flush_qn"}, "transfer_flush", "transfer_flush"),
    ("incoming_flush", "flop", {"CLK": "clock:u_regs.incoming_enable$", "D": "transfer_flush"},
     "incoming_flush_qn", "incoming_flush register (capture clock, mc_clk)"),
    ("fail_flush", "nor2", {"A": "integrity_fail_n", "B": "incoming_flush_qn"}, "fail_flush",
     "event_pulse[4] & incoming_flush"),
    ("sweep_load_n", "aoi21", {"A1": "fail_flush", "A2": "mc_reset_n", "B": "sweep_load_base"},
     "sweep_load_n", "!(sweep_request next state of the base | fail_flush & mc_reset_n)"),
    ("sweep_load", "inv", {"A": "sweep_load_n"}, "sweep_load", "sweep_request next state"),
    ("address_high_low", "nor2", {"A": "address_11_8_any", "B": "address_7_4_any"}, "address_high_low",
     "haddr[11:4] == 0"),
    ("address_word", "nor2", {"A": "address_2", "B": "address_3"}, "address_word", "haddr[3:2] == 0"),
    ("ctrl_address_n", "nand2", {"A": "address_high_low", "B": "address_word"}, "ctrl_address_n",
     "address_kind != KIND_CTRL"),
    ("read_flush", "nor2", {"A": "ctrl_address_n", "B": "flush_next_n"}, "read_flush",
     "CTRL read of flush_next"),
    ("read_plain_n", "nand2", {"A": "fab_rst_n", "B": "load_counter_n"}, "read_plain_n",
     "!(fab_rst_n & !load_counter)"),
    ("read_plain", "inv", {"A": "read_plain_n"}, "read_plain", "fab_rst_n & !load_counter"),
    ("read_bit_n", "aoi21", {"A1": "read_flush", "A2": "read_plain", "B": "read_bit_base"}, "read_bit_n",
     "!(hrdata[2] next state of the base | read_flush & read_plain)"),
    ("read_bit", "inv", {"A": "read_bit_n"}, "read_bit", "hrdata[2] next state"),
]

# Register inputs that move from their base net to a new one.
REWIRES = [
    ("u_regs.sweep_request$", "D", "sweep_load"),
    ("u_regs.ahb_hrdata[2]$", "D", "read_bit"),
]

KINDS = {
    "flop": ("flop",), "inv": ("inv1", "inv2"), "nand2": ("nand2",), "nor2": ("nor2",),
    "aoi21": ("aoi21",), "aoi22": ("aoi22",),
}


def base_signals(base):
    hrdata = [(base.register(f"u_regs.ahb_hrdata[{bit}]$"), "D") for bit in range(3)]
    ctrl = [(base.register("u_regs.ctrl_enable$"), "D")]
    sweep = [(base.register("u_regs.sweep_request$"), "D")]
    address = {f"a{bit}": ("port", f"ahb_haddr[{bit}]") for bit in range(2, 12)}

    commit_variables = {"wp": base.state("u_regs.write_pending$")}
    commit_variables.update({f"k{bit}": base.state(f"u_regs.data_kind[{bit}]$") for bit in range(4)})

    def commit(v):
        return v["wp"] and v["k0"] and not v["k1"] and not v["k2"] and not v["k3"]

    counter_variables = {f"b{bit}": base.state(f"u_regs.bus_state[{bit}]$") for bit in range(3)}
    counter_variables.update({f"s{bit}": base.state(f"u_regs.snapshot_state[{bit}]$") for bit in range(2)})
    counter_variables.update({
        "ack": base.state("u_regs.u_status_to_fab.q[3]$"),
        "ready": base.state("u_regs.u_status_to_fab.q[1]$"),
        "sync": base.state("u_regs.u_mc_reset_to_fab.q$"),
        "rst": ("port", "mc_rst_n"),
        "test": ("port", "test_mode"),
    })

    def load_counter(v):
        in_reset = (not v["rst"]) if v["test"] else (not v["sync"])
        counter_wait = not v["b0"] and not v["b1"] and v["b2"]
        request = v["s0"] and not v["s1"]
        return counter_wait and v["ready"] and not in_reset and request and v["ack"]

    reset_variables = {"q": base.state("u_mc_reset_sync.q$"), "rst": ("port", "mc_rst_n"),
                       "test": ("port", "test_mode")}
    found = {
        "fab_rst_n": base.find("fab_rst_n", ctrl, {"r": ("port", "fab_rst_n")}, lambda v: v["r"]),
        "commit_ctrl": base.find("commit_ctrl", ctrl, commit_variables, commit),
        "commit_ctrl_n": base.find("!commit_ctrl", ctrl, commit_variables, lambda v: not commit(v)),
        "hwdata_2": base.find("hwdata[2]", hrdata, {"d": ("port", "ahb_hwdata[2]")}, lambda v: v["d"]),
        "address_11_8_any": base.find("|haddr[11:8]", hrdata,
                                      {k: address[k] for k in ("a8", "a9", "a10", "a11")},
                                      lambda v: v["a8"] or v["a9"] or v["a10"] or v["a11"]),
        "address_7_4_any": base.find("|haddr[7:4]", hrdata,
                                     {k: address[k] for k in ("a4", "a5", "a6", "a7")},
                                     lambda v: v["a4"] or v["a5"] or v["a6"] or v["a7"]),
        "address_2": base.find("haddr[2]", hrdata, {"a2": address["a2"]}, lambda v: v["a2"]),
        "address_3": base.find("haddr[3]", hrdata, {"a3": address["a3"]}, lambda v: v["a3"]),
        "load_counter_n": base.find("!load_counter", hrdata, counter_variables, lambda v: not load_counter(v)),
        "mc_reset_n": base.find("mc_reset_n", sweep, reset_variables,
                                lambda v: v["rst"] if v["test"] else v["q"]),
    }
    found["integrity_fail_n"] = base.pin_net(base.register("event_pulse[4]$"), "QN")
    found["sweep_load_base"] = base.pin_net(base.register("u_regs.sweep_request$"), "D")
    found["read_bit_base"] = base.pin_net(base.register("u_regs.ahb_hrdata[2]$"), "D")
    return found


# SPARE CHOICE
# Each gate takes the free spare of its kind nearest to the pins that it
# joins: the drivers of its inputs and, for a flop, the register whose clock
# it shares.
def spares_of(base):
    found = {}
    for name, master in base.graph.masters.items():
        match = re.match(r"^spare_\w+?_(flop|inv1|inv2|nand2|nor2|aoi21|oai21|aoi22|oai22|xor2|buf2|buf4|tiehi|tielo)_\d+$",
                         name)
        if match and name in base.at:
            found[name] = (match.group(1), master)
    if not found:
        raise MapError("the base holds no spare cells")
    return found


def plan(base):
    signals = base_signals(base)
    spares = spares_of(base)
    used = set()
    new_nets = {}
    edits = []
    for gate, kind, pins, output, function in GATES:
        points = []
        connections = {}
        for pin, source in pins.items():
            if source.startswith("clock:"):
                register = base.register(source[len("clock:"):])
                net = base.pin_net(register, "CLK")
                points.append(base.at[register])
            elif source in signals:
                net = signals[source]
                points.append(base.driver_at(net))
            elif source in new_nets:
                net, at = new_nets[source]
                points.append(at)
            else:
                net = f"eco_{source}"
                new_nets.setdefault(source, (net, None))
            connections[pin] = net
        points = [point for point in points if point]
        if not points:
            raise MapError(f"{gate}: no placed pin to go near")
        target = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        free = [name for name, (spare_kind, _) in spares.items() if spare_kind in KINDS[kind] and name not in used]
        if not free:
            raise MapError(f"{gate}: no free {kind} spare left")
        choice = min(free, key=lambda name: (base.distance(base.at[name], target), name))
        used.add(choice)
        out_pin = "QN" if kind == "flop" else "Y"
        net = f"eco_{output}"
        connections[out_pin] = net
        new_nets[output] = (net, base.at[choice])
        edits.append((choice, spares[choice][1], function, connections,
                      base.distance(base.at[choice], target)))
    unresolved = [name for name, (net, at) in new_nets.items() if at is None]
    if unresolved:
        raise MapError(f"signals used before a gate drives them: {' '.join(unresolved)}")
    rewires = []
    for prefix, pin, source in REWIRES:
        register = base.register(prefix)
        rewires.append((register, pin, base.pin_net(register, pin), new_nets[source][0]))
    return signals, edits, rewires, spares, used


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist of the base")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the base")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell in the netlist")
    parser.add_argument("--edits", required=True, help="edit list written for flow/eco_edit.tcl")
    arguments = parser.parse_args()

    try:
        base = Base(arguments.netlist, arguments.def_path, arguments.liberty)
        signals, edits, rewires, spares, used = plan(base)
    except (MapError, ValueError, OSError, KeyError) as error:
        print(f"eco_map: FAIL {error}")
        return 1

    lines = [
        "# Generated by scripts/eco_map.py from the base layout's final netlist and DEF.",
        "# FLUSH_ON_FAIL on spare cells: one line a spare, with the function it",
        "# takes and the nets on its pins, then the register inputs that move.",
        "",
        "# BASE SIGNALS",
    ]
    for name in sorted(signals):
        lines.append(f"# {name:<20} {signals[name]}")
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
    print(f"eco_map: {len(edits)} spares used, {len(spares) - len(used)} left")
    return 0


if __name__ == "__main__":
    sys.exit(main())
