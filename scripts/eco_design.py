#!/usr/bin/env python3
"""Writes the design description of the patched copy, with every source
path pointing into the copy."""
import json
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: eco_design.py COPY/design.json COPY_DIR", file=sys.stderr)
        return 2
    path, copy = sys.argv[1], sys.argv[2].rstrip("/")
    with open(path) as handle:
        design = json.load(handle)

    def moved(name):
        if not name.startswith(("rtl/", "tb/")) and name not in ("rtl", "tb"):
            return name
        return f"{copy}/{name}"

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [moved(name) for name in bench["files"]]
    bench["inc"] = [moved(name) for name in bench.get("inc", [])]
    design["model"] = moved(design["model"])
    if not any(name.startswith(copy) for name in design["files"]):
        print("eco_design: no RTL file in the copy", file=sys.stderr)
        return 1
    json.dump(design, sys.stdout, indent=2)
    print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
