#!/usr/bin/env python3
import argparse
import re
import sys

STAGES = {"place": "PLACE_SETUP_MARGIN", "cts": "CTS_SETUP_MARGIN", "grt": "GRT_SETUP_MARGIN"}
ALL_STAGES = {"place", "cts_pre", "cts", "grt_pre", "grt", "route"}
FIGURE = r"-?\d+(?:\.\d+)?"


def read_margins(path):
    margins = {}
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if found and found[1] in STAGES.values():
                if not re.fullmatch(FIGURE, found[2]):
                    raise ValueError(f"{path}: {found[1]} is not a number of ps ('{found[2]}')")
                margins[found[1]] = float(found[2])
    missing = [name for name in STAGES.values() if name not in margins]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return margins


def read_stage_slack(path, group):
    slacks = {}
    with open(path) as text:
        lines = text.read().splitlines()
    if not lines or lines[0].split()[:3] != ["stage", "group", "setup_ps"]:
        raise ValueError(f"{path}: no header line")
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if not words:
            continue
        if len(words) != 5 or words[0] not in ALL_STAGES or not re.fullmatch(FIGURE + "|-", words[2]):
            raise ValueError(f"{path} line {number}: cannot read '{line.strip()}'")
        if words[1] == group:
            if words[2] == "-":
                raise ValueError(f"{path} line {number}: {words[0]} has no {group} setup slack")
            slacks[words[0]] = float(words[2])
    missing = [stage for stage in list(STAGES) + ["route"] if stage not in slacks]
    if missing:
        raise ValueError(f"{path}: no {group} line for {', '.join(missing)}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Check routed setup slack against each earlier stage less its margin")
    parser.add_argument("--stage-slack", required=True, help="the run's stage slack file")
    parser.add_argument("--config", required=True, help="flow configuration with the stage margins")
    parser.add_argument("--group", default="mc_clk")
    arguments = parser.parse_args()

    try:
        margins = read_margins(arguments.config)
        slacks = read_stage_slack(arguments.stage_slack, arguments.group)
    except (OSError, ValueError) as error:
        print(f"check-stage-margins: FAIL: {error}")
        return 1

    routed = slacks["route"]
    print(f"check-stage-margins: {arguments.group} worst setup slack routed {routed:.1f} ps")
    print(f"{'stage':8s} {'slack':>8s} {'margin':>8s} {'floor':>8s} {'routed':>8s} {'drift':>8s}  result")
    failed = 0
    for stage, name in STAGES.items():
        floor = slacks[stage] - margins[name]
        result = "pass" if routed >= floor else "FAIL"
        failed += result == "FAIL"
        print(f"{stage:8s} {slacks[stage]:8.1f} {margins[name]:8.1f} {floor:8.1f} {routed:8.1f} "
              f"{routed - slacks[stage]:+8.1f}  {result}")
    if failed:
        print(f"check-stage-margins: FAIL: routed slack is below {failed} stage floors")
        return 1
    print("check-stage-margins: PASS: routed slack holds every stage margin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
