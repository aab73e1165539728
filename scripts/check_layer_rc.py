#!/usr/bin/env python3
import argparse
import math
import sys


def read_slacks(path):
    slacks = {}
    try:
        with open(path) as text:
            lines = text.read().splitlines()
    except OSError as error:
        raise ValueError(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        try:
            if len(words) != 2:
                raise ValueError
            slack = float(words[1])
            if not math.isfinite(slack):
                raise ValueError
        except ValueError:
            raise ValueError(f"{path} line {number}: cannot read '{line.strip()}'")
        slacks[words[0].replace("\\", "")] = slack
    if not slacks:
        raise ValueError(f"{path}: no endpoint")
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    position = share * (len(ordered) - 1)
    low = math.floor(position)
    high = math.ceil(position)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def main():
    parser = argparse.ArgumentParser(description="Compare global-route endpoint slack with extracted slack")
    parser.add_argument("--global-route", required=True, help="endpoint slacks at global route (ps)")
    parser.add_argument("--extracted", required=True, help="endpoint slacks on the extracted layout (ps)")
    parser.add_argument("--count", type=int, default=1000, help="worst endpoints by extracted slack")
    parser.add_argument("--limit", type=float, default=30.0, help="largest 90th percentile difference (ps)")
    arguments = parser.parse_args()

    try:
        routed = read_slacks(arguments.global_route)
        extracted = read_slacks(arguments.extracted)
    except ValueError as error:
        print(f"check-layer-rc: FAIL: {error}")
        return 1

    worst = sorted(extracted, key=extracted.get)[: arguments.count]
    matched = [pin for pin in worst if pin in routed]
    print(f"check-layer-rc: {len(routed)} endpoints at global route, {len(extracted)} extracted")
    print(f"check-layer-rc: {len(matched)} of the {len(worst)} worst extracted endpoints have a global-route slack")
    if len(matched) < arguments.count:
        missing = [pin for pin in worst if pin not in routed][:3]
        print(f"check-layer-rc: FAIL: fewer than {arguments.count} endpoints match (for example {' '.join(missing)})")
        return 1

    differences = [routed[pin] - extracted[pin] for pin in matched]
    sizes = [abs(value) for value in differences]
    p90 = percentile(sizes, 0.9)
    median = percentile(sizes, 0.5)
    largest = max(range(len(sizes)), key=sizes.__getitem__)
    mean = sum(differences) / len(differences)
    print(f"check-layer-rc: extracted slack of these from {extracted[matched[0]]:.1f} to {extracted[matched[-1]]:.1f} ps")
    print(f"check-layer-rc: |global route - extracted| p90 {p90:.1f} ps, median {median:.1f} ps, "
          f"worst {sizes[largest]:.1f} ps at {matched[largest]}")
    print(f"check-layer-rc: global route reads {mean:+.1f} ps against extraction on average")
    if p90 > arguments.limit:
        print(f"check-layer-rc: FAIL: p90 {p90:.1f} ps is over {arguments.limit:.0f} ps")
        return 1
    print(f"check-layer-rc: PASS: p90 {p90:.1f} ps is within {arguments.limit:.0f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
