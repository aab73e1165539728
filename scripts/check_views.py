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
METALS = [f"M{index}" for index in range(1, 10)]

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


class Unparsed(Exception):
    pass


def run_tool(command, script, label, timeout):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        result = subprocess.run(shlex.split(command) + [handle.name], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Unparsed(f"{label}: ran past {timeout} s") from None
    except OSError as error:
        raise Unparsed(f"{label}: cannot run {command}: {error}") from None
    finally:
        pathlib.Path(handle.name).unlink()
    lines = result.stdout.splitlines()
    errors = [line for line in lines + result.stderr.splitlines() if re.match(r"^\s*(\[ERROR|Error\b)", line)]
    if result.returncode or errors or "done" not in lines:
        raise Unparsed(f"{label}: exit {result.returncode}, {' / '.join(errors[:3]) or 'no closing line'}")
    return [line.split("\t") for line in lines if "\t" in line]


def read_def_facts(path):
    size = None
    units = None
    pins = set()
    in_pins = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                size = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins and line.lstrip().startswith("- "):
                pins.add(line.split()[1].replace("\\", ""))
    if size is None or units is None or not pins:
        raise Unparsed(f"{path}: no DIEAREA or PINS")
    return (size[0] / units, size[1] / units), pins


def check_lef(arguments, views, faults):
    (width, height), def_pins = read_def_facts(views / "chatham_itc.def")
    script = LEF_SCRIPT.format(tech=arguments.tech_lef, abstract=views / "chatham_itc.lef", library="chatham_itc")
    rows = run_tool(arguments.openroad, script, "LEF read-back", arguments.timeout)
    macros = [row for row in rows if row[0] == "macro"]
    if len(macros) != 1 or macros[0][1] != "chatham_itc" or macros[0][2] != "BLOCK":
        faults.append(f"LEF: expected one BLOCK chatham_itc, found {[row[1:3] for row in macros]}")
        return
    lef_size = (float(macros[0][3]), float(macros[0][4]))
    if abs(lef_size[0] - width) > 0.001 or abs(lef_size[1] - height) > 0.001:
        faults.append(f"LEF: size {lef_size[0]} x {lef_size[1]} um, DEF die {width} x {height} um")
    pins = {row[1]: (row[2], row[3].split()) for row in rows if row[0] == "pin"}
    if set(pins) != def_pins:
        missing = sorted(def_pins - set(pins))[:5]
        extra = sorted(set(pins) - def_pins)[:5]
        faults.append(f"LEF: pins differ from the DEF (missing {missing}, extra {extra})")
    bare = sorted(name for name, (_, layers) in pins.items() if not layers)
    if bare:
        faults.append(f"LEF: {len(bare)} pins without a shape, such as {bare[:3]}")
    for name, kind in (("VDD", "POWER"), ("VSS", "GROUND")):
        if name not in pins or pins[name][0] != kind or "M9" not in pins[name][1]:
            faults.append(f"LEF: {name} is no {kind} pin on M9")
    blocked = {row[1] for row in rows if row[0] == "obs"}
    unblocked = [metal for metal in METALS if metal not in blocked]
    if unblocked:
        faults.append(f"LEF: no obstruction on {' '.join(unblocked)}")
    signal_layers = sorted({layer for kind, layers in pins.values() if kind == "SIGNAL" for layer in layers})
    print(f"LEF: chatham_itc {lef_size[0]} x {lef_size[1]} um, {len(pins)} pins "
          f"(signals on {' '.join(signal_layers)}), obstructions on {' '.join(sorted(blocked & set(METALS)))}")
    return {name for name, (kind, _) in pins.items() if kind == "SIGNAL"}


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
        if not related or not kind:
            raise Unparsed(f"timing group of {pin} without related_pin or timing_type")
        timings.append((related.group(1), kind.group(1), "sdf_cond" in body, body))
    return timings


def check_lib(arguments, views, corner, lef_signals, faults):
    path = views / f"chatham_itc_{corner}.lib"
    library = f"chatham_itc_{corner}"
    text = path.read_text()
    rows = run_tool(arguments.sta, LIB_SCRIPT.format(lib=path, library=library), f"{corner} Liberty read-back",
                    arguments.timeout)
    if [row[1] for row in rows if row[0] == "cell"] != [f"{library}/chatham_itc"]:
        faults.append(f"{corner}: no cell chatham_itc in library {library}")
    clocks = {row[1] for row in rows if row[0] == "clock"}
    if clocks != CLOCKS:
        faults.append(f"{corner}: clock pins {sorted(clocks)}, expected {sorted(CLOCKS)}")
    arcs = [row[1:] for row in rows if row[0] == "arc"]
    roles = {}
    for _, role in arcs:
        roles[role] = roles.get(role, 0) + 1

    lib_pins = set(re.findall(r'^\s*pin\s*\(\s*"([^"]+)"\s*\)', text, re.MULTILINE))
    if lef_signals is not None and lib_pins != lef_signals:
        faults.append(f"{corner}: {len(lib_pins ^ lef_signals)} pins differ between the model and the LEF")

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
    except Unparsed as error:
        faults.append(f"{corner}: {error}")
    for name in ("clock_to_output_early", "clock_to_output_late", "setup", "hold"):
        if name not in figures:
            faults.append(f"{corner}: no {name.replace('_', ' ')} figure for rsp_valid or req_valid at mc_clk")

    print(f"{corner}: {library}, clock pins {' '.join(sorted(clocks))}, "
          + ", ".join(f"{count} {role}" for role, count in sorted(roles.items())) + " arcs")
    for name, value in sorted(figures.items()):
        print(f"{corner}: {name.replace('_', ' ')} {value:.1f} ps")
    for arc, role in arcs:
        if re.search(r"\b(rsp_valid|req_valid)\b", arc):
            print(f"{corner}: arc {arc} ({role})")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Reads the hand-off views back and checks pins, clocks and corners.")
    parser.add_argument("--dir", required=True, help="folder of the views")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--openroad", default="openroad -no_init -no_splash -exit")
    parser.add_argument("--sta", default="sta -no_init -no_splash -exit")
    parser.add_argument("--timeout", type=int, default=300)
    arguments = parser.parse_args()
    views = pathlib.Path(arguments.dir)
    faults = []

    try:
        lef_signals = check_lef(arguments, views, faults)
        figures = {corner: check_lib(arguments, views, corner, lef_signals, faults) for corner in CORNERS}
    except (OSError, Unparsed) as error:
        print(f"check-views: {error}")
        print("check-views: FAIL")
        return 1

    # A fast model that carries the slow corner's clock-to-output would hide
    # hold misses at the top, so its latest output must come before the slow
    # model's earliest.
    slow, fast = figures["slow"], figures["fast"]
    if "clock_to_output_late" in fast and "clock_to_output_early" in slow:
        if fast["clock_to_output_late"] >= slow["clock_to_output_early"]:
            faults.append(f"fast clock-to-output of rsp_valid ({fast['clock_to_output_late']:.1f} ps) is not below "
                          f"the slow one ({slow['clock_to_output_early']:.1f} ps)")
    if "setup" in fast and "setup" in slow and fast["setup"] >= slow["setup"]:
        faults.append(f"fast setup of req_valid ({fast['setup']:.1f} ps) is not below the slow one ({slow['setup']:.1f} ps)")

    for fault in faults:
        print(f"check-views: {fault}")
    print(f"check-views: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
