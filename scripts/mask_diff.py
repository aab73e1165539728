#!/usr/bin/env python3
"""Lists the mask layers whose shapes differ between two GDS files of one
block: the base layout and its metal-only ECO. The cells below the top are
compared by name and placement, and the top cell's own shapes layer by
layer, so a changed layer shows whether a change reached the base layers."""
import argparse
import re
import sys

import klayout.db as kdb

# Layer names come from the platform's layer properties, such as
# "19 / 0 M1 drawing". Drawing layers are masks; pins, labels, nets and
# blockages are not.
BASE_LAYERS = {"well", "fin", "Gate", "Dummy", "GCut", "Active", "Nselect", "Pselect", "LIG", "LISD", "V0"}


def read_layer_names(path):
    with open(path) as handle:
        text = handle.read()
    names = {}
    for layer, datatype, name, purpose in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)\s*</name>", text):
        names[(int(layer), int(datatype))] = (name, purpose.lower())
    if not names:
        raise ValueError(f"no layer names in {path}")
    return names


def name_of(info, names):
    return names.get((info.layer, info.datatype), (f"{info.layer}/{info.datatype}", "unknown"))


def top_shapes(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = kdb.Region(cell.shapes(index))
        for text in cell.shapes(index).each(kdb.Shapes.STexts):
            region.insert(text.text.bbox().enlarged(1, 1))
        if not region.is_empty():
            shapes[(info.layer, info.datatype)] = (info, region)
    return shapes


# Standard cells, macros, taps and fill are the base; the flow writes the
# routing's vias as cells of their own, which are metal and cut shapes.
LIBRARY_CELL = re.compile(r"(_ASAP7_75t_|^fakeram|^TAPCELL|^FILLER|^DECAP)")


def instances(layout, cell):
    found = []
    for instance in cell.each_inst():
        found.append((layout.cell(instance.cell_index).name, str(instance.trans), instance.size()))
    found.sort()
    return found


def cell_layers(layout, cell_name):
    cell = layout.cell(cell_name)
    found = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--layers", required=True, help="the platform's KLayout layer properties (.lyp)")
    arguments = parser.parse_args()
    try:
        names = read_layer_names(arguments.layers)
    except (OSError, ValueError) as error:
        print(f"mask_diff: FAIL {error}")
        return 1

    layouts = []
    for path in (arguments.base, arguments.changed):
        layout = kdb.Layout()
        layout.read(path)
        tops = layout.top_cells()
        if len(tops) != 1:
            print(f"mask_diff: FAIL {path} has {len(tops)} top cells")
            return 1
        layouts.append((layout, tops[0]))
    (base, base_top), (changed, changed_top) = layouts
    if base.dbu != changed.dbu:
        print("mask_diff: FAIL the two files have different database units")
        return 1

    failed = False
    base_cells = instances(base, base_top)
    changed_cells = instances(changed, changed_top)
    cells_before = [entry for entry in base_cells if LIBRARY_CELL.search(entry[0])]
    cells_after = [entry for entry in changed_cells if LIBRARY_CELL.search(entry[0])]
    if cells_before != cells_after:
        moved = len(set(cells_before) ^ set(cells_after))
        print(f"FAIL cell instances: {moved} instances added, removed or moved")
        failed = True
    else:
        print(f"PASS cell instances: the same {len(cells_before)} cells in the same places")

    # Vias that differ count on every layer of their via cell.
    via_layers = {}
    vias_changed = set(entry for entry in base_cells + changed_cells if not LIBRARY_CELL.search(entry[0])) \
        - (set(base_cells) & set(changed_cells))
    for name, _, _ in vias_changed:
        layout = changed if changed.has_cell(name) else base
        for key in cell_layers(layout, name):
            via_layers[key] = via_layers.get(key, 0) + 1
    print(f"vias: {len(vias_changed)} via instances added or removed")

    base_shapes = top_shapes(base, base_top)
    changed_shapes = top_shapes(changed, changed_top)
    differ = []
    print(f"{'layer':16} {'base shapes':>12} {'ECO shapes':>12} {'changed area um2':>17}")
    for key in sorted(via_layers):
        name, purpose = names.get(key, (f"{key[0]}/{key[1]}", "unknown"))
        differ.append((name, purpose))
        print(f"{name + ' ' + purpose:16} {'':12} {'':12} {via_layers[key]:11} vias")
    for key in sorted(set(base_shapes) | set(changed_shapes)):
        info = (base_shapes.get(key) or changed_shapes.get(key))[0]
        before = base_shapes.get(key, (info, kdb.Region()))[1]
        after = changed_shapes.get(key, (info, kdb.Region()))[1]
        change = before ^ after
        if change.is_empty():
            continue
        name, purpose = name_of(info, names)
        differ.append((name, purpose))
        area = change.area() * base.dbu * base.dbu
        print(f"{name + ' ' + purpose:16} {before.count():12} {after.count():12} {area:17.3f}")
    masks = sorted({name for name, purpose in differ if purpose == "drawing"})
    unknown = sorted({name for name, purpose in differ if purpose == "unknown"})
    touched_base = sorted({name for name, _ in differ} & BASE_LAYERS)
    if touched_base or unknown:
        print(f"FAIL base or unknown layers changed: {' '.join(touched_base + unknown)}")
        failed = True
    print(f"mask_diff: {len(masks)} masks differ: {' '.join(masks) or 'none'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
