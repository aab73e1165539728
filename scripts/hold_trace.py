#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict

from hold_cells import MACROS, PIN_CLASSES

NUMBER = r"-?\d+\.\d+"
PORT = re.compile(r"^port (\S+) (input|output|bidirect) (\S+)$")
MEAN = re.compile(rf"^mean (\S+) ({NUMBER}) (\S+) ({NUMBER}) ({NUMBER})$")
CELL = re.compile(rf"^cell (\S+) (\S+) ({NUMBER}) (?:(worst|through) (\S+) (\S+) (\S+) (\S+) ({NUMBER})|none - - - - -)$")
END = re.compile(rf"^end (\S+) (\S+) (\S+) (\S+) ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) "
                 rf"({NUMBER}) ({NUMBER}) (\d+) (\d+\.\d) ({NUMBER}|INF) (\S+)$")
REGISTER_PINS = {"D": "data input", "SI": "scan input", "ENA": "clock gate enable"}
NEED_BINS = [0, 10, 20, 30, 40, 60]
LATENESS_BINS = [-20, -10, 0, 10, 20, 30]
DISTANCE_BINS = [10, 20, 40, 80]
SHIFTS = [10, 20, 30]


class End:
    def __init__(self, match, margin):
        (self.name, self.master, self.start, self.clock, slack, launch, early, late, mean, check, path, chain_delay,
         count, distance, out_slack, chain) = match.groups()
        values = [float(text) for text in (slack, launch, early, late, mean, check, path, chain_delay, distance)]
        self.slack, self.launch, self.early, self.late, self.mean, self.check, path, self.chain_delay, self.distance = values
        self.out_slack = math.inf if out_slack == "INF" else float(out_slack)
        cells = []
        if chain != "-":
            for item in chain.split(","):
                cell, _, delay = item.rpartition(":")
                cells.append((cell, float(delay)))
        if len(cells) != int(count):
            raise ValueError(f"{self.name}: {count} chain cells announced, {len(cells)} given")
        # Port buffers that repair resized into delay cells stay part of the path.
        self.chain = [(cell, delay) for cell, delay in cells if cell.startswith("hold")]
        self.resized = len(cells) - len(self.chain)
        self.chain_delay = sum(delay for _, delay in self.chain)
        self.bare_slack = self.slack - self.chain_delay
        self.bare_path = path - self.chain_delay
        self.middle = (self.early + self.late) / 2
        self.lateness = self.middle - self.mean
        # derate spread: capture late against its middle, launch early against the mean
        self.spread = (self.late - self.middle) + (self.mean - self.launch)
        self.need = margin - self.bare_slack
        self.register, _, self.pin = self.name.rpartition("/")


def read_results(path, margin):
    ports, means, cells, ends = {}, {}, {}, []
    done = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            if line == "done" and not done:
                done = True
                continue
            match = None if done else (PORT.match(line) or MEAN.match(line) or CELL.match(line) or END.match(line))
            if not match:
                raise ValueError(f"line {number} unparsed: {line}")
            kind = line.split()[0]
            if kind == "port":
                ports[match.group(1)] = (match.group(2), match.group(3))
            elif kind == "mean":
                clock, mean, reference, early, late = match.groups()
                means[clock] = (float(mean), reference, float(early), float(late))
            elif kind == "cell":
                name, master, area, how, start, start_master, end, end_master, slack = match.groups()
                if name in cells:
                    raise ValueError(f"line {number}: cell {name} given twice")
                cells[name] = dict(master=master, area=float(area), how=how or "none", start=start,
                                   start_master=start_master, end=end, end_master=end_master)
            else:
                ends.append(End(match, margin))
    if not done:
        raise ValueError("the timer stopped before the end")
    for end in ends:
        if end.clock not in means or end.start not in ports:
            raise ValueError(f"{end.name}: no mean arrival for {end.clock} or no port {end.start}")
    for name, cell in cells.items():
        for side in ("start", "end"):
            if cell[f"{side}_master"] == "port" and cell[side] not in ports:
                raise ValueError(f"{name}: no port {cell[side]}")
    if not ports or not means or not cells or not ends:
        raise ValueError(f"{len(ports)} ports, {len(means)} clocks, {len(cells)} hold cells, {len(ends)} port ends")
    return ports, means, cells, ends


def classify(cell, ports):
    # (class, row) of a hold cell from the worst path through it
    if cell["how"] == "none":
        return "other", "no timed path"
    start, end = cell["start"], cell["end"]
    start_master, end_master = cell["start_master"], cell["end_master"]
    pin = end.rpartition("/")[2]
    if end_master == "port":
        if start_master == "port":
            return "other", "input port to output port"
        return "register to output port", ports[end][1]
    if end_master in MACROS:
        pin_class = PIN_CLASSES.get(pin.split("[")[0])
        if pin_class is None:
            raise ValueError(f"{cell}: unknown SRAM pin {pin}")
        source = "port" if start_master == "port" else "SRAM" if start_master in MACROS else "register"
        return "SRAM inputs", f"{MACROS[end_master]} {pin_class}, from {source}"
    if start_master == "port":
        return "input port to register", ports[start][1]
    if start_master in MACROS:
        return "other", "SRAM output to register"
    return "register to register", REGISTER_PINS.get(pin, "other pins")


def bin_label(value, bins, unit=""):
    for index, edge in enumerate(bins):
        if value <= edge:
            return index, (f"<= {edge}{unit}" if index == 0 else f"{bins[index - 1]} to {edge}{unit}")
    return len(bins), f"> {bins[-1]}{unit}"


def average(values):
    return sum(values) / len(values) if values else 0.0


def kept_cells(ends, shifts):
    # Each end keeps the fewest of its chain cells, longest first, that still
    # give its need with its capture clock moved earlier; a chain cell that no
    # end keeps is saved.
    kept, chained = set(), set()
    for end in ends:
        need = end.need - shifts.get(end.register, 0.0)
        total = 0.0
        for cell, delay in sorted(end.chain, key=lambda item: -item[1]):
            chained.add(cell)
            if total < need:
                kept.add(cell)
                total += delay
    return chained, kept


def main():
    parser = argparse.ArgumentParser(description="Writes the hold cell trace from the timer's records.")
    parser.add_argument("--results", required=True)
    parser.add_argument("--margin", type=float, required=True, help="hold margin that repair aims at (ps)")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--table", required=True, help="file for the table of port register ends")
    args = parser.parse_args()

    try:
        ports, means, cells, ends = read_results(args.results, args.margin)
        classes = {name: classify(cell, ports) for name, cell in cells.items()}
    except (OSError, ValueError) as error:
        print(f"hold-trace: {args.results}: {error}")
        return 1
    ends = [end for end in ends if end.master not in MACROS]
    groups = sorted({ports[end.start][1] for end in ends}, key=lambda name: (name == "ungrouped", name))

    lines = ["Hold cells traced to the paths that they hold, at the fast corner", "",
             f"layout       {args.layout}", f"parasitics   {args.parasitics}", f"constraints  {args.constraints}",
             f"repair aims  {args.margin:.0f} ps above zero", ""]
    header = f"{'clock':10s}{'mean':>8s}{'delay':>8s}  reference register (early, late arrival)"
    lines += [header, "-" * 86]
    for clock, (mean, reference, early, late) in sorted(means.items()):
        # least launch over the clock's ends less the reference's early arrival
        delay = min((end.launch - early for end in ends if end.clock == clock), default=math.nan)
        lines.append(f"{clock:10s}{mean:8.1f}{delay:8.1f}  {reference} ({early:.1f}, {late:.1f})")
    lines.append("Delay is the least minimum input delay in effect at the clock's ends.")

    # CELLS BY PATH
    lines += ["", "Hold cells by the worst path through each (ps, um2). Inserted cells carry",
              "the repair's names (hold*). The others were buffers that repair resized.", ""]
    header = f"{'path':46s}{'cells':>7s}{'inserted':>10s}{'area':>9s}"
    lines += [header, "-" * len(header)]
    order = ["input port to register", "register to output port", "SRAM inputs", "register to register", "other"]
    total_area = 0.0
    for kind in order:
        rows = defaultdict(list)
        for name, (cell_kind, row) in classes.items():
            if cell_kind == kind:
                rows[row].append(name)
        members = [name for names in rows.values() for name in names]
        area = sum(cells[name]["area"] for name in members)
        total_area += area
        inserted = sum(name.startswith("hold") for name in members)
        lines.append(f"{kind:46s}{len(members):7d}{inserted:10d}{area:9.1f}")
        row_order = groups if kind in ("input port to register", "register to output port") else sorted(rows)
        for row in row_order + sorted(set(rows) - set(row_order)):
            names = rows.get(row, [])
            if not names and kind != "input port to register":
                continue
            inserted = sum(name.startswith("hold") for name in names)
            lines.append(f"  {row:44s}{len(names):7d}{inserted:10d}{sum(cells[n]['area'] for n in names):9.1f}")
    inserted = sum(name.startswith("hold") for name in cells)
    lines.append(f"{'total':46s}{len(cells):7d}{inserted:10d}{total_area:9.1f}")
    masters = Counter(cell["master"] for cell in cells.values())
    how = Counter(cell["how"] for cell in cells.values())
    lines += ["", "masters: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())),
              f"found on an end's worst path {how['worst']}, by the worst path through the cell {how['through']}, "
              f"on no timed path {how['none']}"]

    # PORT REGISTER ENDS
    lines += ["", "Ends of input ports, by group (ps, means over the ends)", "",
              "lateness  capture clock, midway between early and late, less the mean arrival",
              "spread    capture late less its midpoint, plus the mean less the launch (the",
              "          reference register's early arrival), with no common path credit",
              "check     uncertainty and library hold time",
              "path      port to pin without the inserted hold cells",
              f"need      delay that repair had to add for {args.margin:.0f} ps: lateness + spread + check",
              f"          - path + {args.margin:.0f}", ""]
    header = (f"{'group':12s}{'ends':>6s}{'chained':>9s}{'cells':>7s}{'resized':>9s}{'lateness':>10s}{'spread':>8s}"
              f"{'check':>7s}{'path':>7s}{'need':>7s}{'chain':>7s}{'slack':>7s}")
    lines += [header, "-" * len(header)]

    def group_row(title, members):
        chained = [end for end in members if end.chain]
        distinct = {cell for end in members for cell, _ in end.chain}
        return (f"{title:12s}{len(members):6d}{len(chained):9d}{len(distinct):7d}"
                f"{sum(bool(e.resized) for e in members):9d}{average([e.lateness for e in members]):10.1f}{average([e.spread for e in members]):8.1f}"
                f"{average([e.check for e in members]):7.1f}{average([e.bare_path for e in members]):7.1f}"
                f"{average([e.need for e in members]):7.1f}{average([e.chain_delay for e in members]):7.1f}"
                f"{min(e.slack for e in members):7.1f}")

    for group in groups:
        lines.append(group_row(group, [end for end in ends if ports[end.start][1] == group]))
    lines.append(group_row("all", ends))
    lines += ["Cells counts the inserted cells on the chains and resized the ends behind a",
              "port buffer that repair made a delay cell. The slack column is the least over",
              "the group, the others are means."]

    # NEED
    lines += ["", "Ends by need (ps). The lateness share is the part of the need that clocking",
              "the register at the mean would remove, and the rest is what a register at",
              "the mean still needs from the zero minimum delay.", ""]
    header = (f"{'need':12s}{'ends':>6s}{'chained':>9s}{'cells':>7s}{'lateness':>10s}{'spread':>8s}{'check':>7s}"
              f"{'path':>7s}{'late share':>12s}{'rest':>7s}")
    lines += [header, "-" * len(header)]
    binned = defaultdict(list)
    for end in ends:
        binned[bin_label(end.need, NEED_BINS)].append(end)
    for (_, label), members in sorted(binned.items()):
        late = [min(max(e.lateness, 0.0), max(e.need, 0.0)) for e in members]
        rest = [max(e.need, 0.0) - share for e, share in zip(members, late)]
        distinct = {cell for end in members for cell, _ in end.chain}
        lines.append(f"{label:12s}{len(members):6d}{sum(bool(e.chain) for e in members):9d}{len(distinct):7d}"
                     f"{average([e.lateness for e in members]):10.1f}{average([e.spread for e in members]):8.1f}"
                     f"{average([e.check for e in members]):7.1f}{average([e.bare_path for e in members]):7.1f}"
                     f"{average(late):12.1f}{average(rest):7.1f}")
    positive = [end for end in ends if end.need > 0]
    late_sum = sum(min(max(e.lateness, 0.0), e.need) for e in positive)
    need_sum = sum(e.need for e in positive)
    lines.append(f"Over the {len(positive)} ends with a need, {need_sum:.0f} ps in all, "
                 f"{late_sum:.0f} ps ({100 * late_sum / need_sum if need_sum else 0:.0f}%) is clock lateness.")

    # LATENESS
    lines += ["", "Ends by clock lateness (ps)", ""]
    header = f"{'lateness':14s}{'ends':>6s}{'chained':>9s}{'cells':>7s}{'need':>7s}{'chain':>7s}"
    lines += [header, "-" * len(header)]
    binned = defaultdict(list)
    for end in ends:
        binned[bin_label(end.lateness, LATENESS_BINS)].append(end)
    for (_, label), members in sorted(binned.items()):
        distinct = {cell for end in members for cell, _ in end.chain}
        lines.append(f"{label:14s}{len(members):6d}{sum(bool(e.chain) for e in members):9d}{len(distinct):7d}"
                     f"{average([e.need for e in members]):7.1f}{average([e.chain_delay for e in members]):7.1f}")

    # PLACEMENT
    lines += ["", "Ends by distance from the port pin (um, Manhattan)", ""]
    header = f"{'distance':14s}{'ends':>6s}{'chained':>9s}{'cells':>7s}{'path':>7s}{'need':>7s}"
    lines += [header, "-" * len(header)]
    binned = defaultdict(list)
    for end in ends:
        binned[bin_label(end.distance, DISTANCE_BINS, " um")].append(end)
    for (_, label), members in sorted(binned.items()):
        distinct = {cell for end in members for cell, _ in end.chain}
        lines.append(f"{label:14s}{len(members):6d}{sum(bool(e.chain) for e in members):9d}{len(distinct):7d}"
                     f"{average([e.bare_path for e in members]):7.1f}{average([e.need for e in members]):7.1f}")

    # ESTIMATE
    lines += ["", "Estimate: inserted chain cells kept if the registers with a need were clocked",
              "earlier, by buffers and wire. Each end keeps its longest chain cells until",
              "they cover its need. A register clocked earlier also launches earlier, and",
              f"short launches counts those whose worst launched hold slack falls below {args.margin:.0f} ps.",
              "The last line keeps the clocks and counts the budgets from the mean itself in",
              "place of the reference register's early arrival.", ""]
    header = f"{'capture clock':46s}{'cells':>7s}{'fewer':>7s}{'moved':>7s}{'short launches':>16s}"
    lines += [header, "-" * len(header)]
    launched = {end.register: end.out_slack for end in ends}
    needs = defaultdict(float)
    for end in ends:
        needs[end.register] = max(needs[end.register], end.need)
    needy = [name for name in launched if needs[name] > 0]
    chained, base = kept_cells(ends, {})
    plans = [("as built", {}, True),
             ("late registers at the mean", {e.register: max(e.lateness, 0.0) for e in ends if e.need > 0}, True)]
    for shift in SHIFTS:
        plans.append((f"registers with a need {shift} ps early", {name: float(shift) for name in needy}, True))
    plans.append(("each early by its need, launches kept",
                  {name: max(0.0, min(needs[name], launched[name] - args.margin)) for name in needy}, True))
    plans.append(("budgets from the mean arrival", {e.register: e.mean - e.launch for e in ends}, False))
    for title, shifts, moves in plans:
        _, kept = kept_cells(ends, shifts)
        moved = [name for name, shift in shifts.items() if shift > 0] if moves else []
        short = sum(launched[name] - shifts[name] < args.margin for name in moved)
        lines.append(f"{title:46s}{len(kept):7d}{len(base) - len(kept):7d}{len(moved):7d}{short:16d}")
    lines += [f"The chains of these ends hold {len(chained)} inserted cells, of which the ends need",
              f"{len(base)} as built on this extraction. Fewer counts from those {len(base)}."]
    print("\n".join(lines))

    # TABLE
    table = [f"# Ends of input ports on {args.layout} with {args.parasitics}, fast corner (ps, um)",
             "# end group start clock slack chain_cells chain_delay bare_slack early late lateness mean "
             "spread check bare_path need distance launched_slack resized"]
    for end in sorted(ends, key=lambda e: -e.need):
        table.append(" ".join([end.name, ports[end.start][1], end.start, end.clock] +
                              [f"{value:.1f}" for value in (end.slack,)] + [str(len(end.chain))] +
                              [f"{value:.1f}" for value in (end.chain_delay, end.bare_slack, end.early, end.late,
                                                            end.lateness, end.mean, end.spread, end.check,
                                                            end.bare_path, end.need, end.distance, end.out_slack)] +
                              [str(end.resized)]))
    try:
        with open(args.table, "w") as text:
            text.write("\n".join(table) + "\n")
    except OSError as error:
        print(f"hold-trace: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
