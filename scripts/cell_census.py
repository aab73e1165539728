#!/usr/bin/env python3
import argparse
import re
import sys

KINDS = ["logic", "clock tree", "scan enable tree", "repair buffers", "hold delay cells",
         "hold buffers", "spare cells", "taps", "fill", "macros"]


def read_components(path):
    components = []
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components.append((match.group(1).replace("\\", ""), match.group(2)))
    return components


def read_netlist_instances(path):
    names = set()
    pattern = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    with open(path) as text:
        for line in text:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                names.add(match.group(2).lstrip("\\"))
    return names


def kind_of(name, master, synthesized):
    if master.startswith("fakeram"):
        return "macros"
    if master.startswith("TAPCELL"):
        return "taps"
    if name.startswith("spare_"):
        return "spare cells"
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    if name.startswith(("clkbuf", "clkinv", "clkload", "sram_clock_buffer")):
        return "clock tree"
    if name.startswith("scan_en_buffer"):
        return "scan enable tree"
    if master.startswith("HB"):
        return "hold delay cells"
    if name in synthesized:
        return "logic"
    if name.startswith("hold"):
        return "hold buffers"
    return "repair buffers"


def main():
    parser = argparse.ArgumentParser(description="Counts the cells of a placed or routed DEF by what put them there.")
    parser.add_argument("def_file")
    parser.add_argument("netlist", help="synthesized netlist, for the names of logic cells")
    parser.add_argument("--slvt-limit", type=float, default=25.0, help="largest SLVT share, percent")
    parser.add_argument("--setup-hold-buffers", action="store_true",
                        help="the outline keeps the plain buffers that setup repair put in for hold "
                             "(KEEP_SETUP_HOLD_BUFFERS); plain hold buffers are then counted, not failed")
    args = parser.parse_args()

    components = read_components(args.def_file)
    synthesized = read_netlist_instances(args.netlist)
    if not components or not synthesized:
        print("CENSUS: no components or no netlist instances read")
        return 1

    counts = dict.fromkeys(KINDS, 0)
    masters = {}
    slvt = 0
    cells = 0
    for name, master in components:
        kind = kind_of(name, master, synthesized)
        counts[kind] += 1
        masters.setdefault(kind, {}).setdefault(master, 0)
        masters[kind][master] += 1
        if kind not in ("taps", "fill", "macros"):
            cells += 1
            if master.endswith("_SL"):
                slvt += 1

    for kind in KINDS:
        print(f"{kind:18s} {counts[kind]:7d}")
    print(f"{'all':18s} {len(components):7d}")
    share = 100.0 * slvt / cells if cells else 100.0
    print(f"SLVT share of {cells} cells: {share:.1f} %")
    for kind in ("clock tree", "hold delay cells", "hold buffers", "spare cells"):
        listed = ", ".join(f"{m} {n}" for m, n in sorted(masters.get(kind, {}).items()))
        print(f"{kind} by master: {listed or 'none'}")

    failed = False
    if counts["hold buffers"] and args.setup_hold_buffers:
        # Hold repair bars every buffer (flow/repair.tcl), so the plain
        # buffers named hold* are setup repair's; by name the two cannot be
        # told apart.
        print(f"CENSUS: {counts['hold buffers']} plain hold buffers of setup repair, kept by the outline")
    elif counts["hold buffers"]:
        print("CENSUS: hold repair used cells other than delay cells")
        failed = True
    if share > args.slvt_limit:
        print(f"CENSUS: SLVT share {share:.1f} % over {args.slvt_limit} %")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
