#!/usr/bin/env python3
import argparse
import collections
import os
import pathlib
import re
import shlex
import statistics
import subprocess
import sys

NUMBER = r"-?\d+\.\d+"
INFO = re.compile(r"^\[INFO [A-Z]+-\d+\] ")

LATENCY_LINES = [
    ("clock", re.compile(r"^Clock (\S+)$")),
    ("edges", re.compile(r"^(rise|fall) -> (rise|fall)$")),
    ("header", re.compile(r"^\s+min\s+max$")),
    ("source", re.compile(rf"^\s*({NUMBER})\s+({NUMBER}) source latency$")),
    ("late", re.compile(rf"^\s{{8,}}({NUMBER}) network latency (\S+)$")),
    ("early", re.compile(rf"^\s*({NUMBER})\s+network latency (\S+)$")),
    ("rule", re.compile(r"^-+$")),
    ("total", re.compile(rf"^\s*({NUMBER})\s+({NUMBER}) latency$")),
    ("spread", re.compile(rf"^\s*({NUMBER}) skew$")),
]

SKEW_LINES = [
    ("clock", re.compile(r"^Clock (\S+)$")),
    ("source", re.compile(rf"^\s*({NUMBER}) source latency (\S+) [\^v]$")),
    ("target", re.compile(rf"^\s*({NUMBER}) target latency (\S+) [\^v]$")),
    ("uncertainty", re.compile(rf"^\s*({NUMBER}) clock uncertainty$")),
    ("crpr", re.compile(rf"^\s*({NUMBER}) CRPR$")),
    ("rule", re.compile(r"^-+$")),
    ("total", re.compile(rf"^\s*({NUMBER}) (setup|hold) skew$")),
]

Skew = collections.namedtuple("Skew", "total source source_pin target target_pin uncertainty crpr")


class Unparsed(Exception):
    pass


def match_lines(lines, patterns):
    for line in lines:
        if not line.strip() or INFO.match(line):
            continue
        for name, pattern in patterns:
            found = pattern.match(line)
            if found:
                yield name, found.groups()
                break
        else:
            raise Unparsed(line)


def parse_latency(lines, clock):
    section = None
    figures = {}
    for name, groups in match_lines(lines, LATENCY_LINES):
        if name == "clock" and groups[0] != clock:
            raise Unparsed(f"latency report of {groups[0]} where {clock} was asked")
        if name == "edges":
            section = groups
        if name == "total" and section == ("rise", "rise"):
            figures["min"], figures["max"] = map(float, groups)
    if len(figures) != 2:
        raise Unparsed(f"no rise latency of {clock}")
    return figures


def parse_skew(lines, clock, check):
    parts = {}
    for name, groups in match_lines(lines, SKEW_LINES):
        if name == "clock" and groups[0] != clock:
            raise Unparsed(f"skew report of {groups[0]} where {clock} was asked")
        if name in parts and name != "rule":
            raise Unparsed(f"second {name} line in the {check} skew of {clock}")
        parts[name] = groups
    if set(parts) != {name for name, _ in SKEW_LINES}:
        raise Unparsed(f"incomplete {check} skew report of {clock}")
    if parts["total"][1] != check:
        raise Unparsed(f"{parts['total'][1]} skew where {check} was asked")
    skew = Skew(
        float(parts["total"][0]),
        float(parts["source"][0]), parts["source"][1],
        float(parts["target"][0]), parts["target"][1],
        float(parts["uncertainty"][0]), float(parts["crpr"][0]))
    if abs(skew.source + skew.target + skew.uncertainty + skew.crpr - skew.total) > 0.005:
        raise Unparsed(f"{check} skew of {clock} does not add up")
    return skew


def read_results(path):
    lines = pathlib.Path(path).read_text().splitlines()
    results = {"sinks": collections.defaultdict(list), "latency": {}, "skew": {}, "faults": []}
    block = None
    for line in lines:
        fields = line.split("\t")
        key = fields[0]
        if block is not None:
            if key == "|":
                block[1].append(fields[1] if len(fields) > 1 else "")
                continue
            if key != "end":
                raise Unparsed(f"open report block before: {line}")
            kind, clock = block[0]
            if kind == "latency":
                results["latency"][clock] = parse_latency(block[1], clock)
            else:
                _, check, scope = kind.split("_")
                results["skew"][(clock, check, scope)] = parse_skew(block[1], clock, check)
            block = None
        elif key == "begin" and len(fields) == 3:
            if fields[1] not in ("latency", "skew_setup_gates", "skew_hold_gates", "skew_setup_registers", "skew_hold_registers"):
                raise Unparsed(line)
            block = (tuple(fields[1:]), [])
        elif key == "sink" and len(fields) == 6 and fields[2] in ("flop", "macro", "gate"):
            try:
                early, late = float(fields[4]), float(fields[5])
            except ValueError:
                raise Unparsed(line) from None
            results["sinks"][(fields[1], fields[2])].append((early, late, fields[3]))
        elif key == "falling" and len(fields) == 3 and fields[2].isdigit():
            if int(fields[2]):
                results["faults"].append(f"{fields[2]} registers on a falling edge of {fields[1]}, which are not measured")
        elif key == "unclocked" and len(fields) == 2 and fields[1].isdigit():
            if int(fields[1]):
                results["faults"].append(f"{fields[1]} registers that no clock reaches")
        elif key == "spare_flops" and len(fields) == 2 and fields[1].isdigit():
            results["spare_flops"] = int(fields[1])
        elif key == "unannotated" and len(fields) == 3 and fields[1].isdigit() and fields[2].isdigit():
            results["unannotated"] = int(fields[1])
            if int(fields[2]):
                results["faults"].append(f"{fields[2]} clock net drivers without parasitics")
        elif key == "unannotated_clock_driver" and len(fields) == 2:
            continue
        elif key == "unparsed":
            results["faults"].append(f"unparsed arrival: {' '.join(fields[1:])}")
        elif key == "done" and len(fields) == 1:
            results["done"] = True
        else:
            raise Unparsed(line)
    if block is not None or not results.get("done") or "unannotated" not in results:
        raise Unparsed("results end early")
    return results


def run_timer(arguments, corner, spef, libraries, mode, sdc):
    label = f"{mode} {corner}"
    work = pathlib.Path(arguments.work)
    results = work / f"{mode}_{corner}.txt"
    log = work / f"{mode}_{corner}.log"
    results.unlink(missing_ok=True)
    environment = dict(os.environ,
                       SKEW_MODE=mode,
                       SKEW_SDC=sdc,
                       SKEW_RESULTS=str(results),
                       SKEW_LEFS=" ".join(arguments.lef),
                       SKEW_LIBS=" ".join(libraries),
                       SKEW_NETLIST=arguments.netlist,
                       SKEW_SPEF=spef)
    command = shlex.split(arguments.timer) + [arguments.script]
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        return None, [f"{label}: the timer ran past {arguments.timeout} s"]
    except OSError as error:
        return None, [f"{label}: cannot run the timer: {error}"]

    # Any warning or error fails the check, since a clean run has none.
    faults = [f"{label}: {line.strip()}" for line in log.read_text().splitlines()
              if re.match(r"^\s*(\[(ERROR|WARNING|CRITICAL)\b|Error\b)", line)]
    if status:
        return None, faults + [f"{label}: the timer exited with {status} (log {log})"]
    try:
        results = read_results(results)
    except (OSError, Unparsed) as error:
        return None, faults + [f"{label}: cannot read {results}: {error}"]
    return results, faults + [f"{label}: {fault}" for fault in results["faults"]]


def read_libraries(path, corner):
    name = f"{corner.upper()}_LIB_FILES"
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith(f"{name}:"):
            return line.split(":", 1)[1].split()
    return []


def main():
    parser = argparse.ArgumentParser(description="Times the final netlist and checks clock skew and insertion delay per clock.")
    parser.add_argument("--timer", required=True, help="timer command line, to which the script is appended")
    parser.add_argument("--script", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--libraries", required=True, help="the flow's printed SLOW_LIB_FILES and FAST_LIB_FILES")
    parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("NAME", "SPEF"))
    parser.add_argument("--mode", nargs=2, action="append", required=True, metavar=("NAME", "SDC"))
    parser.add_argument("--bound", nargs=3, action="append", required=True, metavar=("CLOCK", "SKEW", "INSERTION"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=300)
    arguments = parser.parse_args()

    bounds = {clock: (float(skew), float(insertion)) for clock, skew, insertion in arguments.bound}
    failures = []
    rows = []
    pairs = []
    gated = []

    for corner, spef in arguments.corner:
        try:
            libraries = read_libraries(arguments.libraries, corner)
        except OSError as error:
            failures.append(f"{corner}: cannot read the library list: {error}")
            continue
        missing = [path for path in libraries + [spef, arguments.netlist] if not os.path.isfile(path)]
        if not libraries:
            failures.append(f"{corner}: no Liberty listed")
            continue
        if missing:
            failures.extend(f"{corner}: missing {path}" for path in missing)
            continue
        for mode, sdc in arguments.mode:
            results, faults = run_timer(arguments, corner, spef, libraries, mode, sdc)
            failures.extend(faults)
            if results is None:
                continue
            unbound = sorted({clock for clock, _ in results["sinks"]} - set(bounds))
            failures.extend(f"{mode} {corner} {clock}: no bound given" for clock in unbound)
            for clock, (skew_bound, insertion_bound) in bounds.items():
                label = f"{mode} {corner} {clock}"
                flops = results["sinks"].get((clock, "flop"), [])
                macros = results["sinks"].get((clock, "macro"), [])
                gates = results["sinks"].get((clock, "gate"), [])
                sinks = flops + macros
                if not sinks:
                    failures.append(f"{label}: no sinks")
                    continue

                # INSERTION AND GLOBAL SKEW
                late = [arrival for _, arrival, _ in sinks]
                early = [arrival for arrival, _, _ in sinks]
                latency = results["latency"].get(clock)
                if latency is None:
                    failures.append(f"{label}: no latency report")
                elif abs(latency["max"] - max(late)) > 0.002 or abs(latency["min"] - min(early)) > 0.002:
                    failures.append(f"{label}: sink arrivals {min(early):.3f} to {max(late):.3f} differ from "
                                    f"report_clock_latency {latency['min']:.3f} to {latency['max']:.3f}")
                insertion = (min(late), statistics.fmean(late), max(late))

                # LAUNCH AND CAPTURE
                skews = {}
                for check in ("setup", "hold"):
                    for scope in ("registers", "gates"):
                        skew = results["skew"].get((clock, check, scope))
                        if skew is None:
                            failures.append(f"{label}: no {check} skew report ({scope})")
                        skews[(check, scope)] = skew
                setup, hold = skews[("setup", "registers")], skews[("hold", "registers")]

                result = "pass"
                if insertion[2] > insertion_bound:
                    failures.append(f"{label}: insertion delay {insertion[2]:.1f} ps over {insertion_bound:g} ps")
                    result = "FAIL"
                spread = insertion[2] - insertion[0]
                if spread > skew_bound:
                    failures.append(f"{label}: global skew {spread:.1f} ps over {skew_bound:g} ps")
                    result = "FAIL"
                if setup is None or hold is None:
                    result = "FAIL"

                rows.append([mode, corner, clock, len(flops), len(macros), len(gates),
                             *(f"{value:.1f}" for value in insertion), f"{insertion_bound:g}",
                             f"{spread:.1f}", f"{skew_bound:g}",
                             *(f"{skew.total:.1f}" if skew else "-" for skew in (setup, hold)), result])
                for check, skew in (("setup", setup), ("hold", hold)):
                    if skew:
                        pairs.append(f"{label} {check}: launch {skew.source:.1f} at {skew.source_pin}, capture {-skew.target:.1f} at "
                                     f"{skew.target_pin}, uncertainty {skew.uncertainty:.1f}, CRPR {skew.crpr:.1f}")
                gate_skews = [skews[(check, "gates")] for check in ("setup", "hold")]
                gate_late = [arrival for _, arrival, _ in gates]
                gated.append(f"{label}: {len(gates)} gates at {min(gate_late, default=0):.1f} to "
                             f"{max(gate_late, default=0):.1f} ps; skew with their enable checks "
                             + ", ".join(f"{skew.total:.1f}" if skew else "-" for skew in gate_skews))

    # REPORT
    header = ["mode", "corner", "clock", "flops", "macros", "gates", "min", "mean", "max", "bound",
              "global", "bound", "setup", "hold", "result"]
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    print("Clock arrival at the sinks in ps: late arrival of the rising edge with the SDC's derates. min, mean and")
    print("max are the insertion delay over flops and macros, and global is max minus min; both are bounded.")
    print("setup and hold are report_clock_skew between registers and macros, uncertainty and CRPR included,")
    print("for information. Clock gates are left out of all and listed below.")
    for row in [header] + rows:
        print("  ".join(str(value).rjust(width) for value, width in zip(row, widths)))
    print()
    print("Worst pairs")
    for line in pairs:
        print(f"  {line}")
    print("Clock gates")
    for line in gated:
        print(f"  {line}")
    for line in failures:
        print(f"FAIL {line}")
    print(f"{'FAIL' if failures else 'PASS'} clock skew: {len(rows)} clock lines, {len(failures)} faults")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
