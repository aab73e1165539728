#!/usr/bin/env python3
import argparse
import pathlib
import re
import shlex
import subprocess
import sys
import tempfile

CORNERS = ("slow", "fast")
CLOCKS = {"mc_clk", "fab_clk"}
SUPPLIES = {"VDD", "VSS"}
METALS = [f"M{index}" for index in range(1, 10)]

# Clock periods in ns, from constraints/func.sdc, func_1100.sdc and shift.sdc
PERIODS = {
    "func": {"mc_clk": 1.0, "fab_clk": 2.5},
    "func_1100": {"mc_clk": 0.909, "fab_clk": 2.5},
    "shift": {"mc_clk": 10.0, "fab_clk": 10.0},
}

# Timing models by speed grade, named by the prefix before the corner
GRADES = {"": "func", "1100_": "func_1100"}
MODELS = [f"chatham_itc_{prefix}{corner}" for prefix in GRADES for corner in CORNERS]

# The kit has no layout of the SRAM macros, so their cells in the GDS are empty.
EMPTY_CELLS = {"fakeram_256x64", "fakeram7_64x28"}

NETLISTS = {
    "chatham_itc_synth.v": "synthesized netlist",
    "chatham_itc.v": "final netlist without physical cells",
    "chatham_itc_pg.v": "final netlist with supplies and physical cells",
}

VIEWS = ["chatham_itc.def", "chatham_itc.gds", "chatham_itc.odb", "chatham_itc.lef", *NETLISTS] \
    + [f"{model}.lib" for model in MODELS] \
    + [f"chatham_itc_{corner}.spef" for corner in CORNERS] \
    + [f"chatham_itc_{mode}{kind}.sdc" for mode in PERIODS for kind in ("", "_resolved")] \
    + ["spare_map.txt", "spare_map.png"]

LEF_SCRIPT = """
read_lef {tech}
read_lef {abstract}
set library [[ord::get_db] findLib {library}]
if {{$library eq "NULL"}} {{ error "no library {library}" }}
foreach master [$library getMasters] {{
  puts "macro\\t[$master getName]\\t[$master getType]\\t[ord::dbu_to_microns [$master getWidth]]\\t[ord::dbu_to_microns [$master getHeight]]"
  foreach term [$master getMTerms] {{
    set layers {{}}
    foreach pin [$term getMPins] {{
      foreach box [$pin getGeometry] {{ lappend layers [[$box getTechLayer] getName] }}
    }}
    puts "pin\\t[$term getName]\\t[$term getSigType]\\t[lsort -unique $layers]"
  }}
  foreach box [$master getObstructions] {{
    puts "obs\\t[[$box getTechLayer] getName]"
  }}
}}
puts done
"""

LIB_SCRIPT = """
read_liberty {lib}
set cell [get_lib_cells {library}/chatham_itc]
puts "cell\\t[get_full_name $cell]"
foreach port [get_lib_pins -of_objects $cell -filter "is_clock==1"] {{
  puts "clock\\t[get_name $port]"
}}
# Clock tree arcs have no from pin.
foreach arc_set [$cell timing_arc_sets] {{
  set from [$arc_set from]
  set from [expr {{$from eq "NULL" ? "-" : [get_name $from]}}]
  puts "arc\\t$from -> [get_name [$arc_set to]]\\t[$arc_set role]"
}}
puts done
"""

GDS_SCRIPT = """
import sys
import klayout.db as kdb

layout = kdb.Layout()
layout.read(sys.argv[1])
print("tops\\t" + " ".join(cell.name for cell in layout.top_cells()))
for cell in layout.top_cells():
    box = cell.bbox()
    print(f"box\\t{cell.name}\\t{box.left * layout.dbu:.4f}\\t{box.bottom * layout.dbu:.4f}"
          f"\\t{box.right * layout.dbu:.4f}\\t{box.top * layout.dbu:.4f}")
print(f"cells\\t{layout.cells()}\\t{len(layout.layer_indexes())}")
for cell in layout.each_cell():
    if cell.bbox().empty():
        print(f"empty\\t{cell.name}")
print("done")
"""

ODB_SCRIPT = """
read_db {odb}
set block [ord::get_db_block]
set die [$block getDieArea]
puts "block\\t[$block getName]\\t[ord::dbu_to_microns [$die dx]]\\t[ord::dbu_to_microns [$die dy]]"
puts "counts\\t[llength [$block getInsts]]\\t[llength [$block getNets]]\\t[llength [$block getBTerms]]"
set wired 0
foreach net [$block getNets] {{
  if {{[$net getWire] ne "NULL"}} {{ incr wired }}
}}
puts "wired\\t$wired"
puts done
"""

NETLIST_SCRIPT = """
foreach lef {{{lefs}}} {{ read_lef $lef }}
read_verilog {netlist}
link_design chatham_itc
set block [ord::get_db_block]

# Physical cells have no signal pin.
set used {{}}
foreach inst [$block getInsts] {{ dict incr used [$inst getMaster] }}
set physical 0
dict for {{master count}} $used {{
  set signals 0
  foreach term [$master getMTerms] {{ incr signals [expr {{[$term getSigType] ni {{POWER GROUND}}}}] }}
  if {{!$signals}} {{ incr physical $count }}
}}
puts "block\\t[$block getName]\\t[llength [$block getInsts]]\\t$physical"
foreach term [$block getBTerms] {{ puts "port\\t[$term getName]" }}
puts done
"""

LINK_SCRIPT = """
# The kit's SIMPLE libraries hold timing groups on output pins, which the
# timer skips with one warning each.
suppress_msg 1212
foreach library {{{libraries}}} {{ read_liberty $library }}
read_verilog {netlist}
link_design chatham_itc
"""

SPEF_SCRIPT = LINK_SCRIPT + """
proc load_count {{name}} {{
  set driver [get_pins -quiet $name]
  if {{[llength $driver]}} {{
    set net [get_nets -quiet -of_objects $driver]
  }} elseif {{[llength [get_ports -quiet $name]]}} {{
    set net [get_nets -quiet $name]
  }} else {{
    error "no pin or port $name"
  }}
  set loads 0
  if {{[llength $net] && $net ne "NULL"}} {{
    foreach pin [get_pins -quiet -of_objects $net] {{
      incr loads [expr {{[get_property $pin direction] in {{input inout bidirect}}}}]
    }}
    foreach port [get_ports -quiet -of_objects $net] {{
      incr loads [expr {{[get_property $port direction] in {{output inout bidirect}}}}]
    }}
  }}
  return $loads
}}

read_spef {spef}
puts "nets\\t[llength [get_nets *]]"
with_output_to_variable text {{report_parasitic_annotation -report_unannotated}}
set kind ""
foreach line [split $text \\n] {{
  if {{[regexp {{^Found (\\d+) (partially )?unannotated drivers\\.$}} $line -> count partial]}} {{
    set kind [expr {{$partial eq "" ? "none" : "partial"}}]
    puts "count\\t$kind\\t$count"
  }} elseif {{[regexp {{^ (\\S+)$}} $line -> name] && $kind ne ""}} {{
    puts "driver\\t$kind\\t$name\\t[load_count $name]"
  }} elseif {{$line ne ""}} {{
    error "unparsed annotation line: $line"
  }}
}}
puts done
"""

SDC_SCRIPT = LINK_SCRIPT + """
read_sdc {sdc}
set_cmd_units -time ns
foreach clock [all_clocks] {{
  puts "clock\\t[get_name $clock]\\t[get_property $clock period]\\t[lmap pin [get_property $clock sources] {{get_full_name $pin}}]"
}}
puts done
"""


class Unparsed(Exception):
    pass


def run_tool(command, script, label, timeout, strict=False, suffix=".tcl", extra=()):
    """Rows of the tab-separated lines that the script prints; strict also fails on warnings."""
    if not command.strip():
        raise Unparsed(f"{label}: no command given")
    with tempfile.NamedTemporaryFile("w", suffix=suffix, delete=False) as handle:
        handle.write(script)
    try:
        result = subprocess.run(shlex.split(command) + [handle.name, *extra], capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Unparsed(f"{label}: ran past {timeout} s") from None
    except OSError as error:
        raise Unparsed(f"{label}: cannot run {command}: {error}") from None
    finally:
        pathlib.Path(handle.name).unlink()
    lines = result.stdout.splitlines()
    messages = r"\[ERROR|Error\b"
    if strict:
        messages += r"|\[WARNING|\[CRITICAL|Warning\b"
    errors = [line.strip() for line in lines + result.stderr.splitlines() if re.match(rf"^\s*({messages})", line)]
    if result.returncode or errors or "done" not in lines:
        last = [line.strip() for line in result.stderr.splitlines() if line.strip()][-1:]
        raise Unparsed(f"{label}: exit {result.returncode}, {' / '.join(errors[:3] or last) or 'no closing line'}")
    return [line.split("\t") for line in lines if "\t" in line]


def only(rows, key):
    found = [row[1:] for row in rows if row[0] == key]
    if len(found) != 1:
        raise Unparsed(f"{len(found)} {key} lines in the read-back")
    return found[0]


def read_def_facts(path):
    facts = {"pins": {}, "counts": {}}
    units = die = None
    pin = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("DESIGN "):
                facts["design"] = line.split()[1]
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif re.match(r"^(COMPONENTS|SPECIALNETS|NETS) \d+ ;", line):
                facts["counts"][line.split()[0]] = int(line.split()[1])
                if line.startswith("NETS"):
                    break
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                in_pins = False
            elif in_pins:
                if line.lstrip().startswith("- "):
                    pin = line.split()[1].replace("\\", "")
                    facts["pins"][pin] = "SIGNAL"
                use = re.search(r"\+ USE (\w+)", line)
                if use and pin:
                    facts["pins"][pin] = use.group(1)
    if die is None or units is None or not facts["pins"] or len(facts["counts"]) != 3 or "design" not in facts:
        raise Unparsed(f"{path}: no DESIGN, DIEAREA, PINS, COMPONENTS, SPECIALNETS or NETS")
    facts["die"] = (die[0] / units, die[1] / units)
    facts["signals"] = {name for name, use in facts["pins"].items() if use == "SIGNAL"}
    facts["supplies"] = {name for name, use in facts["pins"].items() if use in ("POWER", "GROUND")}
    return facts


def need_def(layout):
    if layout is None:
        raise Unparsed("no DEF to compare with")
    return layout


def differ(found, expected):
    missing = sorted(expected - found)[:5]
    extra = sorted(found - expected)[:5]
    return f"missing {missing}, extra {extra}"


def check_def(arguments, path, context, faults):
    layout = read_def_facts(path)
    context["def"] = layout
    counts = layout["counts"]
    return (f"design {layout['design']}, die {layout['die'][0]} x {layout['die'][1]} um, "
            f"{len(layout['signals'])} signal and {len(layout['supplies'])} supply pins, "
            f"{counts['COMPONENTS']} components, {counts['NETS']} nets and {counts['SPECIALNETS']} special nets")


def check_gds(arguments, path, context, faults):
    layout = need_def(context["def"])
    rows = run_tool(shlex.quote(sys.executable), GDS_SCRIPT, "GDS read-back", arguments.timeout, suffix=".py",
                    extra=[str(path)])
    tops = only(rows, "tops")[0].split()
    if tops != ["chatham_itc"]:
        faults.append(f"top cells {tops}, expected chatham_itc alone")
    boxes = {row[1]: [float(value) for value in row[2:]] for row in rows if row[0] == "box"}
    box = boxes.get("chatham_itc")
    width, height = layout["die"]
    if box is None:
        faults.append("no cell chatham_itc")
        size = "no cell chatham_itc"
    elif any(abs(value) > 0.001 for value in (box[0], box[1], box[2] - width, box[3] - height)):
        faults.append(f"chatham_itc spans ({box[0]}, {box[1]}) to ({box[2]}, {box[3]}) um, "
                      f"the DEF die (0, 0) to ({width}, {height}) um")
        size = "outline off the DEF die"
    else:
        size = f"{box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um as the DEF die"
    cells, layers = only(rows, "cells")
    empty = {row[1] for row in rows if row[0] == "empty"}
    if empty - EMPTY_CELLS:
        faults.append(f"{len(empty - EMPTY_CELLS)} empty cells besides the SRAM macros, such as {sorted(empty - EMPTY_CELLS)[:3]}")
    return f"top cell {' '.join(tops)}, {size}, {cells} cells ({len(empty)} empty: {' '.join(sorted(empty))}), {layers} layers"


def check_odb(arguments, path, context, faults):
    layout = need_def(context["def"])
    rows = run_tool(arguments.router, ODB_SCRIPT.format(odb=path), "routed database read-back", arguments.timeout,
                    strict=True)
    block = only(rows, "block")
    instances, nets, ports = (int(value) for value in only(rows, "counts"))
    wired = int(only(rows, "wired")[0])
    counts = layout["counts"]
    if block[0] != "chatham_itc":
        faults.append(f"block {block[0]}, expected chatham_itc")
    size = (float(block[1]), float(block[2]))
    if abs(size[0] - layout["die"][0]) > 0.001 or abs(size[1] - layout["die"][1]) > 0.001:
        faults.append(f"die {size[0]} x {size[1]} um, DEF die {layout['die'][0]} x {layout['die'][1]} um")
    expected = (counts["COMPONENTS"], counts["NETS"] + counts["SPECIALNETS"], len(layout["pins"]))
    if (instances, nets, ports) != expected:
        faults.append(f"{instances} instances, {nets} nets and {ports} ports, the DEF has {expected[0]}, {expected[1]} and {expected[2]}")
    if not wired:
        faults.append("no net is routed")
    return f"block {block[0]}, {size[0]} x {size[1]} um, {instances} instances, {nets} nets ({wired} routed), {ports} ports"


def check_lef(arguments, path, context, faults):
    layout = need_def(context["def"])
    width, height = layout["die"]
    script = LEF_SCRIPT.format(tech=arguments.tech_lef, abstract=path, library="chatham_itc")
    rows = run_tool(arguments.openroad, script, "LEF read-back", arguments.timeout)
    macros = [row for row in rows if row[0] == "macro"]
    if len(macros) != 1 or macros[0][1] != "chatham_itc" or macros[0][2] != "BLOCK":
        raise Unparsed(f"expected one BLOCK chatham_itc, found {[row[1:3] for row in macros]}")
    lef_size = (float(macros[0][3]), float(macros[0][4]))
    if abs(lef_size[0] - width) > 0.001 or abs(lef_size[1] - height) > 0.001:
        faults.append(f"size {lef_size[0]} x {lef_size[1]} um, DEF die {width} x {height} um")
    pins = {row[1]: (row[2], row[3].split()) for row in rows if row[0] == "pin"}
    if set(pins) != set(layout["pins"]):
        faults.append(f"pins differ from the DEF ({differ(set(pins), set(layout['pins']))})")
    bare = sorted(name for name, (_, layers) in pins.items() if not layers)
    if bare:
        faults.append(f"{len(bare)} pins without a shape, such as {bare[:3]}")
    for name, kind in (("VDD", "POWER"), ("VSS", "GROUND")):
        if name not in pins or pins[name][0] != kind or "M9" not in pins[name][1]:
            faults.append(f"{name} is no {kind} pin on M9")
    blocked = {row[1] for row in rows if row[0] == "obs"}
    unblocked = [metal for metal in METALS if metal not in blocked]
    if unblocked:
        faults.append(f"no obstruction on {' '.join(unblocked)}")
    signal_layers = sorted({layer for kind, layers in pins.values() if kind == "SIGNAL" for layer in layers})
    context["lef_signals"] = {name for name, (kind, _) in pins.items() if kind == "SIGNAL"}
    return (f"BLOCK chatham_itc {lef_size[0]} x {lef_size[1]} um, {len(pins)} pins "
            f"(signals on {' '.join(signal_layers)}), obstructions on {' '.join(sorted(blocked & set(METALS)))}")


def check_netlist(arguments, path, context, faults):
    layout = need_def(context["def"])
    script = NETLIST_SCRIPT.format(lefs=" ".join(arguments.lef), netlist=path)
    rows = run_tool(arguments.openroad, script, "netlist read-back", arguments.timeout)
    block, instances, physical = only(rows, "block")
    instances, physical = int(instances), int(physical)
    ports = {row[1] for row in rows if row[0] == "port"}
    expected = set(layout["signals"])
    if path.name == "chatham_itc_pg.v":
        expected |= SUPPLIES
    if block != "chatham_itc":
        faults.append(f"top {block}, expected chatham_itc")
    if ports != expected:
        faults.append(f"ports differ from the DEF ({differ(ports, expected)})")
    context.setdefault("instances", {})[path.name] = instances
    if path.name == "chatham_itc.v" and physical:
        faults.append(f"{physical} physical cells")
    if path.name == "chatham_itc_pg.v":
        final = context["instances"].get("chatham_itc.v")
        if final is None:
            faults.append("no final netlist to compare with")
        elif instances <= final:
            faults.append(f"{instances} instances, not more than the {final} of chatham_itc.v")
    supplies = " with VDD and VSS" if SUPPLIES <= ports else ""
    return f"{NETLISTS[path.name]}, {instances} instances ({physical} physical), {len(ports)} ports{supplies}"


def read_libraries(path, corner):
    name = f"{corner.upper()}_LIB_FILES"
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith(f"{name}:"):
            libraries = line.split(":", 1)[1].split()
            if libraries:
                return libraries
    raise Unparsed(f"no {name} in {path}")


def check_spef(arguments, path, context, faults):
    corner = path.stem.split("_")[-1]
    with open(path) as handle:
        head = handle.read(4096)
    design = re.search(r'^\*DESIGN\s+"([^"]*)"', head, re.MULTILINE)
    if not design:
        raise Unparsed("no *DESIGN line")
    if design.group(1) != "chatham_itc":
        faults.append(f"design {design.group(1)}, expected chatham_itc")
    script = SPEF_SCRIPT.format(libraries=" ".join(read_libraries(arguments.libraries, corner)),
                                netlist=arguments.dir / "chatham_itc.v", spef=path)
    rows = run_tool(arguments.sta, script, f"{corner} SPEF read-back", arguments.timeout, strict=True)
    nets = int(only(rows, "nets")[0])
    counts = {row[1]: int(row[2]) for row in rows if row[0] == "count"}
    drivers = [row[1:] for row in rows if row[0] == "driver"]
    if set(counts) != {"none", "partial"} or len(drivers) != sum(counts.values()):
        raise Unparsed(f"annotation report incomplete: {counts}, {len(drivers)} drivers listed")
    loaded = [name for kind, name, loads in drivers if int(loads)]
    if loaded:
        faults.append(f"{len(loaded)} nets with a driver and a load are not fully annotated, "
                      f"such as the one of {', '.join(loaded[:3])}")
    return (f"{corner} corner on the final netlist, {nets} nets, {counts['none']} drivers without parasitics "
            f"and {counts['partial']} with them in part, {len(loaded)} of these with a load")


def check_sdc(arguments, path, context, faults):
    resolved = path.stem.endswith("_resolved")
    mode = path.stem.removeprefix("chatham_itc_").removesuffix("_resolved")
    text = path.read_text()
    facts = []
    sourced = [line.strip() for line in text.splitlines()
               if re.search(r"\bsource\b", line) and not line.lstrip().startswith("#")]
    if resolved:
        if sourced:
            faults.append("sources a file")
        referenced = len(re.findall(r"-reference_pin\b", text))
        if not referenced:
            faults.append("no port delay from a reference pin")
        facts.append(f"{referenced} port delays from a reference pin")
    else:
        # The copy is read from the hand-off folder, where only sdc.tcl can be found.
        others = [line for line in sourced if line != "source /opt/signoff/sdc.tcl"]
        if others:
            faults.append(f"sources more than /opt/signoff/sdc.tcl: {others[0]}")
        facts.append("no source but sdc.tcl")
    corners = CORNERS if resolved else CORNERS[:1]
    for corner in corners:
        script = SDC_SCRIPT.format(libraries=" ".join(read_libraries(arguments.libraries, corner)),
                                   netlist=arguments.dir / "chatham_itc.v", sdc=path)
        rows = run_tool(arguments.sta, script, f"{mode} SDC at the {corner} corner", arguments.timeout, strict=True)
        clocks = {row[1]: (float(row[2]), row[3]) for row in rows if row[0] == "clock"}
        if set(clocks) != CLOCKS:
            faults.append(f"{corner}: clocks {sorted(clocks)}, expected {sorted(CLOCKS)}")
        for name, period in PERIODS[mode].items():
            if name in clocks and (abs(clocks[name][0] - period) > 1e-6 or clocks[name][1] != name):
                faults.append(f"{corner}: {name} of {clocks[name][0]} ns on {clocks[name][1]}, expected {period} ns on {name}")
    periods = ", ".join(f"{name} {clocks[name][0]:g} ns" for name in sorted(clocks))
    return f"{mode} mode, {periods}, loads on the final netlist at the {' and '.join(corners)} corner" \
        + ("s" if len(corners) > 1 else "") + "".join(f", {fact}" for fact in facts)


def liberty_groups(text, head):
    """Bodies of the groups whose header matches head, with braces matched."""
    for found in re.finditer(head, text):
        start = text.index("{", found.end() - 1) + 1
        depth, index = 1, start
        while depth:
            brace = re.compile(r"[{}]").search(text, index)
            if brace is None:
                raise Unparsed(f"unclosed group {found.group(0)}")
            depth += 1 if brace.group(0) == "{" else -1
            index = brace.end()
        yield found, text[start:index - 1]


def first_value(body, table):
    found = re.search(rf"\b{table}\s*\([^)]*\)\s*\{{\s*values\s*\(\s*\"\s*(-?[\d.]+)", body)
    if not found:
        raise Unparsed(f"no {table} table")
    return float(found.group(1))


def pin_timing(text, pin):
    groups = list(liberty_groups(text, rf'\bpin\s*\(\s*"{re.escape(pin)}"\s*\)\s*\{{'))
    if len(groups) != 1:
        raise Unparsed(f"{len(groups)} groups of pin {pin}")
    timings = []
    for _, body in liberty_groups(groups[0][1], r"\btiming\s*\(\s*\)\s*\{"):
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        # Clock tree arcs have no related pin.
        if kind and not related and kind.group(1) in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        if not related or not kind:
            raise Unparsed(f"timing group of {pin} without related_pin or timing_type")
        timings.append((related.group(1), kind.group(1), "sdf_cond" in body, body))
    return timings


def check_lib(arguments, path, context, faults):
    corner = path.stem.split("_")[-1]
    library = path.stem
    mode = GRADES[library.removeprefix("chatham_itc_").removesuffix(corner)]
    text = path.read_text()
    rows = run_tool(arguments.sta, LIB_SCRIPT.format(lib=path, library=library), f"{corner} Liberty read-back",
                    arguments.timeout)
    if [row[1] for row in rows if row[0] == "cell"] != [f"{library}/chatham_itc"]:
        faults.append(f"no cell chatham_itc in library {library}")
    clocks = {row[1] for row in rows if row[0] == "clock"}
    if clocks != CLOCKS:
        faults.append(f"clock pins {sorted(clocks)}, expected {sorted(CLOCKS)}")
    roles = {}
    for row in rows:
        if row[0] == "arc":
            roles[row[2]] = roles.get(row[2], 0) + 1

    lib_pins = set(re.findall(r'^\s*pin\s*\(\s*"([^"]+)"\s*\)', text, re.MULTILINE))
    lef_signals = context.get("lef_signals")
    if lef_signals is None:
        faults.append("no abstract to compare the pins with")
    elif lib_pins != lef_signals:
        faults.append(f"{len(lib_pins ^ lef_signals)} pins differ between the model and the LEF")

    figures = {}
    try:
        for related, kind, early, body in pin_timing(text, "rsp_valid"):
            if related == "mc_clk" and kind == "rising_edge":
                side = "early" if early else "late"
                figures[f"clock_to_output_{side}"] = max(first_value(body, "cell_rise"), first_value(body, "cell_fall"))
        for related, kind, _, body in pin_timing(text, "req_valid"):
            if related == "mc_clk" and kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                figures[check] = max(first_value(body, "rise_constraint"), first_value(body, "fall_constraint"))
        for related, kind, _, body in pin_timing(text, "mc_clk"):
            if related == "mc_clk" and kind == "minimum_period":
                figures["minimum_period"] = max(first_value(body, "rise_constraint"), first_value(body, "fall_constraint"))
    except Unparsed as error:
        faults.append(str(error))
    for name in ("clock_to_output_early", "clock_to_output_late", "setup", "hold"):
        if name not in figures:
            faults.append(f"no {name.replace('_', ' ')} figure for rsp_valid or req_valid at mc_clk")
    if "minimum_period" not in figures:
        faults.append("no minimum period of mc_clk")
    context.setdefault("figures", {})[library] = figures

    # The minimum period is shown beside the grade's period and not compared,
    # because timing is sign-off's to judge and the figure rests on the
    # typical-only SRAM views.
    period = PERIODS[mode]["mc_clk"] * 1000
    arcs = ", ".join(f"{count} {role}" for role, count in sorted(roles.items()))
    shown = "; ".join(f"{name.replace('_', ' ')} {value:.1f} ps" for name, value in sorted(figures.items()))
    return f"{library} for the {mode} mode ({period:g} ps), clock pins {' '.join(sorted(clocks))}, arcs: {arcs}; at mc_clk: {shown}"


# The spare map's report names every distance it measured and its verdict,
# and the picture is a PNG.
SPARE_DISTANCES = ("registers to the nearest spare flop", "registers to the nearest spare gate",
                   "SRAM input logic to the nearest spare gate")


def check_spare_map(arguments, path, context, faults):
    if path.suffix == ".png":
        if not path.read_bytes().startswith(b"\x89PNG\r\n\x1a\n"):
            raise Unparsed("not a PNG picture")
        return "PNG picture"
    text = path.read_text()
    found = []
    for what in SPARE_DISTANCES:
        match = re.search(rf"^(PASS|FAIL) {what}: ([0-9.]+) um", text, re.M)
        if not match:
            raise Unparsed(f"no line for {what}")
        if match.group(1) != "PASS":
            faults.append(f"{what} {match.group(2)} um")
        found.append(f"{what.split(' to ')[0]} {match.group(2)} um")
    total = re.search(r"^all but ties\s+(\d+)\s+(\d+)\s+(\d+)", text, re.M)
    if not total:
        raise Unparsed("no count of the spare cells")
    return f"{total.group(1)} spares, {total.group(3)} free; " + ", ".join(found)


CHECKS = {
    "chatham_itc.def": check_def,
    "chatham_itc.gds": check_gds,
    "chatham_itc.odb": check_odb,
    "chatham_itc.lef": check_lef,
    **{name: check_netlist for name in NETLISTS},
    **{f"{model}.lib": check_lib for model in MODELS},
    **{f"chatham_itc_{corner}.spef": check_spef for corner in CORNERS},
    **{f"chatham_itc_{mode}{kind}.sdc": check_sdc for mode in PERIODS for kind in ("", "_resolved")},
    "spare_map.txt": check_spare_map,
    "spare_map.png": check_spare_map,
}


def main():
    parser = argparse.ArgumentParser(description="Reads every hand-off view back and checks pins, clocks, corners and parasitics.")
    parser.add_argument("--dir", required=True, type=pathlib.Path, help="folder of the views")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="the platform's LEFs, for the netlists")
    parser.add_argument("--libraries", required=True, help="the flow's printed SLOW_LIB_FILES and FAST_LIB_FILES")
    parser.add_argument("--router", required=True, help="command that reads the routed database, script appended")
    parser.add_argument("--openroad", default="openroad -no_init -no_splash -exit")
    parser.add_argument("--sta", default="sta -no_init -no_splash -exit")
    parser.add_argument("--timeout", type=int, default=300)
    arguments = parser.parse_args()
    context = {"def": None}
    faults = []

    for name in VIEWS:
        path = arguments.dir / name
        if not path.is_file() or not path.stat().st_size:
            print(f"{name}: MISSING")
            faults.append(f"{name}: missing or empty")
            continue
        found = []
        try:
            facts = CHECKS[name](arguments, path, context, found)
        except (OSError, ValueError, Unparsed) as error:
            print(f"{name}: NOT READ")
            faults.append(f"{name}: {error}")
            continue
        print(f"{name}: {facts}")
        faults.extend(f"{name}: {fault}" for fault in found)

    # A fast model that carries the slow corner's clock-to-output would hide
    # hold misses at the top, so its latest output must come before the slow
    # model's earliest.
    figures = context.get("figures", {})
    for prefix in GRADES:
        slow, fast = figures.get(f"chatham_itc_{prefix}slow", {}), figures.get(f"chatham_itc_{prefix}fast", {})
        if "clock_to_output_late" in fast and "clock_to_output_early" in slow:
            if fast["clock_to_output_late"] >= slow["clock_to_output_early"]:
                faults.append(f"chatham_itc_{prefix}fast.lib: clock-to-output of rsp_valid ({fast['clock_to_output_late']:.1f} ps) "
                              f"is not below the slow one ({slow['clock_to_output_early']:.1f} ps)")
        if "setup" in fast and "setup" in slow and fast["setup"] >= slow["setup"]:
            faults.append(f"chatham_itc_{prefix}fast.lib: setup of req_valid ({fast['setup']:.1f} ps) "
                          f"is not below the slow one ({slow['setup']:.1f} ps)")

    for fault in faults:
        print(f"check-views: {fault}")
    print(f"check-views: {len(VIEWS)} views, {len(faults)} faults, {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
