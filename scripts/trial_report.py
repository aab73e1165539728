#!/usr/bin/env python3
"""Figures of an outline trial taken to global route, from its layout logs.

Die, middle band, row fill, detailed placement displacement, global route
overflow, congestion in the band and the pin channels, and the placement and
global-route setup slack of mc_clk. Row fill is the cell area at global
route over the core less the macro block, as the architecture plan counts it.
"""
import argparse
import re
import sys

MACRO_BLOCK_UM2 = 89.56 * 184.32


class ReportError(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")


def first(pattern, text, path, last=False):
    found = re.findall(pattern, text, re.M)
    if not found:
        raise ReportError(f"{path}: no line matching '{pattern}'")
    return found[-1] if last else found[0]


def stage_slack(path, stage):
    text = read(path)
    for line in text.splitlines():
        words = line.split()
        if len(words) == 5 and words[0] == stage and words[1] == "mc_clk":
            return float(words[2])
    raise ReportError(f"{path}: no {stage} mc_clk line")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="the build's layout folder")
    parser.add_argument("--congestion", required=True, help="make congestion-picture's report of that build")
    parser.add_argument("--name", required=True, help="outline and seed, for the table")
    arguments = parser.parse_args()
    logs = f"{arguments.layout}/logs/asap7/chatham_itc/base"
    try:
        path = f"{logs}/2_1_floorplan.log"
        floorplan = read(path)
        die_w, die_h = map(float, first(r"^FLOORPLAN: die ([\d.]+) x ([\d.]+) um", floorplan, path))
        core_w, core_h = map(float, first(r"^FLOORPLAN: core \d+ sites x \d+ rows = ([\d.]+) x ([\d.]+) um",
                                          floorplan, path))
        start = float(first(r"^FLOORPLAN: utilization ([\d.]+) %", floorplan, path))
        path = f"{logs}/2_2_floorplan_macro.log"
        low, high = map(float, first(r"^MACROS: middle band ([\d.]+) to ([\d.]+) um", read(path), path))
        path = f"{logs}/3_3_place_gp.log"
        gpl = float(first(r"GPL-0019\] Utilization:\s+([\d.]+) %", read(path), path))
        density = float(first(r"GPL-0023\] Placement target density:\s+([\d.]+)", read(path), path))
        path = f"{logs}/3_5_place_dp.log"
        dpl = read(path)
        average = float(first(r"^average displacement\s+([\d.]+) u", dpl, path))
        largest = float(first(r"^max displacement\s+([\d.]+) u", dpl, path))
        path = f"{logs}/5_1_grt.log"
        grt = read(path)
        overflow = first(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s*(\d+) /\s*(\d+)", grt, path, last=True)
        tightest = first(r"GRT-9011\] Tightest area .*?: (\d+)% of what detailed routing can fill; "
                         r"([\d.]+)% of the die is above 100%", grt, path, last=True)
        cells = float(first(r"DPL-0007\] Movable instances area: ([\d.]+) um\^2", grt, path, last=True))
        path = arguments.congestion
        congestion = read(path)
        band = first(r"^region band: .*?\(([\d.]+)%\), gcell maximum ([\d.]+)%, (\d+) gcells above 90%, (\d+) over",
                     congestion, path)
        channels = first(r"^region channels: .*?\(([\d.]+)%\), gcell maximum ([\d.]+)%, (\d+) gcells above 90%, "
                         r"(\d+) over", congestion, path)
        place = stage_slack(f"{arguments.layout}/stage_slack.txt", "place")
        routed = stage_slack(f"{arguments.layout}/stage_slack.txt", "grt")
    except (ReportError, ValueError) as error:
        print(f"trial_report: FAIL input: {error}")
        return 1

    fill = 100.0 * cells / (core_w * core_h - MACRO_BLOCK_UM2)
    print(f"TRIAL {arguments.name}: die {die_w:.3f} x {die_h:.3f} um ({die_w * die_h:.1f} um2), "
          f"utilization {start:.2f}%, band {high - low:.2f} um")
    print(f"TRIAL {arguments.name}: global placement {gpl:.1f}% of the free rows at density {density:.2f}; "
          f"row fill {fill:.1f}% ({cells:.1f} um2 at global route)")
    print(f"TRIAL {arguments.name}: detailed placement displacement {average:.2f} um average, {largest:.1f} um largest")
    print(f"TRIAL {arguments.name}: overflow {' / '.join(overflow)} (H / V / total); tightest area "
          f"{tightest[0]}%, {tightest[1]}% of the die above 100%")
    print(f"TRIAL {arguments.name}: band {band[0]}% used, gcell maximum {band[1]}%, {band[2]} above 90%, {band[3]} over; "
          f"channels {channels[0]}% used, gcell maximum {channels[1]}%, {channels[2]} above 90%, {channels[3]} over")
    print(f"TRIAL {arguments.name}: setup mc_clk at 1.1 GHz: placement {place:+.1f} ps, global route {routed:+.1f} ps")
    passed = overflow[2] == "0" and band[3] == "0" and channels[3] == "0" and routed >= 0.0
    print(f"| {arguments.name} | {die_w:.1f} x {die_h:.1f} | {fill:.1f}% | {high - low:.1f} | "
          f"{average:.2f} / {largest:.1f} | {overflow[2]} | {band[1]}% / {channels[1]}% | "
          f"{place:+.1f} | {routed:+.1f} | {'pass' if passed else 'FAIL'} |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
