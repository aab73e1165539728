#!/usr/bin/env python3
import argparse
import sys
import time

import numpy

from picture_canvas import Canvas, Frame, PictureError, rgb

# COLOURS
BACKGROUND = "#FFFFFF"
TEXT = "#1A1A1A"
NOTE = "#444444"
NO_TRACK = "#9E9E9E"
MACRO_EDGE = "#1A1A1A"
DIE = "#262626"
# Yellow to dark red, from low to full use of the free tracks
SCALE = ["#FFFFCC", "#FFEDA0", "#FED976", "#FEB24C", "#FD8D3C", "#FC4E2A", "#E31A1C", "#BD0026", "#800026"]

GROUPS = [("horizontal", "HORIZONTAL"), ("vertical", "VERTICAL")]


# GRID FILE
def read_grid(path, with_grid=False):
    die = columns = rows = units = None
    macros = []
    grids = {}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "die":
                die = [int(word) for word in words[1:5]]
                units = int(words[5])
            elif words[0] == "columns":
                columns = [int(word) for word in words[1:]]
            elif words[0] == "rows":
                rows = [int(word) for word in words[1:]]
            elif words[0] == "macro":
                macros.append((words[1], words[2], *[int(word) for word in words[3:7]]))
            elif words[0] == "grid":
                if columns is None or rows is None:
                    raise PictureError("grid values before the grid lines")
                _, grid_pass, layer, direction = words
                values = [next(lines, "").split() for _ in rows]
                if any(len(row) != 2 * len(columns) for row in values):
                    raise PictureError(f"{path}: the {grid_pass} grid of {layer} is cut short or has rows "
                                       f"of other lengths than {2 * len(columns)} values")
                array = numpy.array(values, dtype=numpy.float64)
                grids[(grid_pass, layer)] = (direction, array[:, 0::2], array[:, 1::2])
            else:
                raise PictureError(f"unparsed line in {path}: {line[:60]}")
    if die is None or columns is None or rows is None:
        raise PictureError(f"{path} has no die or grid lines")
    layers = sorted({layer for grid_pass, layer in grids})
    for layer in layers:
        for grid_pass in ("routed", "empty"):
            if (grid_pass, layer) not in grids:
                raise PictureError(f"{path} has no {grid_pass} grid of {layer}")
    if not layers:
        raise PictureError(f"{path} holds no grid")
    if with_grid:
        return die, macros, grids, layers, columns, rows, units
    return die, macros, grids, layers


# REGIONS
# The middle band lies between the two banks' macros, over the macro
# block's width; a pin channel lies between two data macro columns that
# stand 8 to 14 um apart, over its bank's height. Both come from the
# macros in the grid file, in database units.
DATA_MACRO = "fakeram_256x64"
CHANNEL_UM = (8.0, 14.0)


def regions(die, macros, units):
    data = [m for m in macros if m[1] == DATA_MACRO]
    if len(data) != 16:
        raise PictureError(f"expected 16 data macros in the grid file, found {len(data)}")
    middle = (min(m[3] for m in macros) + max(m[5] for m in macros)) / 2
    south = [m for m in macros if m[5] <= middle]
    north = [m for m in macros if m[3] >= middle]
    if len(south) + len(north) != len(macros):
        raise PictureError("a macro straddles the middle of the macro block")
    left = min(m[2] for m in macros)
    right = max(m[4] for m in macros)
    found = [("band", (left, max(m[5] for m in south), right, min(m[3] for m in north)))]
    for bank, members in (("south", south), ("north", north)):
        bottom = min(m[3] for m in members if m[1] == DATA_MACRO)
        top = max(m[5] for m in members if m[1] == DATA_MACRO)
        edges = sorted({(m[2], m[4]) for m in members if m[1] == DATA_MACRO})
        for (_, x1), (x2, _) in zip(edges, edges[1:]):
            if CHANNEL_UM[0] * units <= x2 - x1 <= CHANNEL_UM[1] * units:
                found.append((f"channel {bank} {len(found)}", (x1, bottom, x2, top)))
    if len(found) != 5:
        raise PictureError(f"found {len(found) - 1} pin channels, expected 4")
    return found


def region_mask(box, columns, rows):
    # gcells whose centre lies inside the box
    xs = numpy.array([(a + b) / 2 for a, b in zip(columns, columns[1:] + [2 * columns[-1] - columns[-2]])])
    ys = numpy.array([(a + b) / 2 for a, b in zip(rows, rows[1:] + [2 * rows[-1] - rows[-2]])])
    inside_x = (xs >= box[0]) & (xs <= box[2])
    inside_y = (ys >= box[1]) & (ys <= box[3])
    return inside_y[:, None] & inside_x[None, :]


# DEMAND AND FREE TRACKS
# Tracks that the empty route already counts as used are taken out of both.
# The router's own route moves a few tracks at macro edges against the empty
# one, so each difference stops at zero.
def usage(grids, layers, direction):
    chosen = [layer for layer in layers if direction in (None, grids[("routed", layer)][0])]
    if not chosen:
        raise PictureError(f"no {(direction or 'signal').lower()} routing layer in the grid")
    demand = 0
    free = 0
    for layer in chosen:
        _, capacity, used = grids[("routed", layer)]
        _, _, blocked = grids[("empty", layer)]
        demand = demand + numpy.clip(used - blocked, 0, None)
        free = free + numpy.clip(capacity - blocked, 0, None)
    with numpy.errstate(invalid="ignore", divide="ignore"):
        share = numpy.where(free > 0, demand / free, numpy.nan)
    return chosen, demand, free, share


def colours(share, top):
    anchors = numpy.array([rgb(colour) for colour in SCALE])
    position = numpy.clip(numpy.nan_to_num(share, nan=0.0) / top, 0, 1) * (len(SCALE) - 1)
    low = numpy.floor(position).astype(int)
    high = numpy.minimum(low + 1, len(SCALE) - 1)
    fraction = (position - low)[..., None]
    image = anchors[low] * (1 - fraction) + anchors[high] * fraction
    image[numpy.isnan(share)] = rgb(NO_TRACK)
    return image.astype(numpy.float32)


def draw(die, macros, panels, options, summary):
    margin = 14
    gap = 22
    title_height = 44
    scale_width = 80
    die_width = die[2] - die[0]
    per_unit = options.panel_width / die_width
    panel_height = (die[3] - die[1]) * per_unit
    width = int(2 * margin + len(panels) * options.panel_width + (len(panels) - 1) * gap + 20 + scale_width)
    caption_top = title_height + panel_height + 14
    height = int(caption_top + 14 + 14 * (2 + len(summary)))
    canvas = Canvas(width, height, BACKGROUND)
    canvas.text(margin, 20, "chatham_itc global route: net demand against free tracks per gcell", 11, TEXT)

    for number, (title, share) in enumerate(panels):
        left = margin + number * (options.panel_width + gap)
        frame = Frame(die, left, title_height, per_unit)
        canvas.text(left, title_height - 7, title, 8, TEXT)
        canvas.image(*frame.box(*die), colours(share, 1.0)[::-1])
        for name, master, x0, y0, x1, y1 in macros:
            canvas.frame(*frame.box(x0, y0, x1, y1), MACRO_EDGE, 1.0)
        canvas.frame(*frame.box(*die), DIE, 1.0)

    # Colour scale
    scale_left = margin + len(panels) * options.panel_width + (len(panels) - 1) * gap + 20
    scale_top = title_height + 10
    scale_height = min(panel_height - 60, 320)
    steps = numpy.linspace(1.0, 0.0, 256)[:, None]
    canvas.image(scale_left, scale_top, scale_left + 16, scale_top + scale_height, colours(steps, 1.0))
    canvas.frame(scale_left, scale_top, scale_left + 16, scale_top + scale_height, TEXT, 0.8)
    for tick in range(0, 101, 25):
        y = scale_top + scale_height * (1 - tick / 100)
        canvas.box(scale_left + 16, y - 0.5, scale_left + 21, y + 0.5, TEXT)
        canvas.text(scale_left + 24, y + 4, f"{tick}", 8, TEXT)
    canvas.text(scale_left, scale_top - 16, "% of free", 7, TEXT)
    canvas.text(scale_left, scale_top - 6, "tracks used", 7, TEXT)
    key_top = scale_top + scale_height + 22
    canvas.box(scale_left, key_top - 10, scale_left + 16, key_top + 2, NO_TRACK)
    canvas.text(scale_left, key_top + 16, "no free", 7, TEXT)
    canvas.text(scale_left, key_top + 27, "track", 7, TEXT)
    canvas.frame(scale_left, key_top + 40, scale_left + 16, key_top + 52, MACRO_EDGE, 1.0)
    canvas.text(scale_left, key_top + 66, "SRAM", 7, TEXT)

    y = caption_top + 12
    for line in summary + [f"Global route of {options.label}", "Drawn by make congestion-picture."]:
        canvas.text(margin, y, line, 8, NOTE)
        y += 14
    return canvas


def region_line(name, mask, demand, free, share):
    # all layers together, gcells of the region only
    if not mask.any():
        raise PictureError(f"the {name} region holds no gcell")
    region_share = numpy.where(mask, share, numpy.nan)
    used = demand[mask].sum()
    tracks = free[mask].sum()
    return (f"region {name}: {int(mask.sum())} gcells, demand {used:.0f} of {tracks:.0f} free tracks "
            f"({100 * used / tracks:.1f}%), gcell maximum {100 * numpy.nanmax(region_share):.1f}%, "
            f"{int(numpy.sum(region_share > 0.9))} gcells above 90%, "
            f"{int(numpy.sum(mask & (demand > free)))} over")


def main():
    parser = argparse.ArgumentParser(description="Draws the global route's use of the free tracks per gcell.")
    parser.add_argument("--grid", required=True, help="file written by flow/route_grid.tcl")
    parser.add_argument("--panel-width", type=int, default=340)
    parser.add_argument("--label", help="run named in the caption; the grid file by default")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()
    options.label = options.label or options.grid

    start = time.time()
    try:
        die, macros, grids, layers, columns, rows, units = read_grid(options.grid, with_grid=True)
        if not macros:
            raise PictureError(f"{options.grid} lists no macro")
        panels = []
        summary = []
        report = []
        for label, direction in GROUPS:
            chosen, demand, free, share = usage(grids, layers, direction)
            names = " ".join(chosen)
            peak = numpy.nanmax(share)
            row, column = numpy.unravel_index(numpy.nanargmax(share), share.shape)
            over = int(numpy.sum(demand > free))
            panels.append((f"{label} ({names})", share))
            summary.append(f"{label.capitalize()} {names}: {100 * demand.sum() / free.sum():.1f}% of the free tracks "
                           f"used, {100 * peak:.0f}% in the fullest gcell, {over} gcells over capacity.")
            report.append(f"{label} {names}: demand {demand.sum():.0f} of {free.sum():.0f} free tracks "
                          f"({100 * demand.sum() / free.sum():.1f}%), gcell maximum {100 * peak:.1f}% at column "
                          f"{column} row {row}, {int(numpy.sum(share > 0.9))} gcells above 90%, {over} over, "
                          f"{int(numpy.isnan(share).sum())} without a free track")
        chosen, demand, free, share = usage(grids, layers, None)
        summary.append(f"All layers {' '.join(chosen)}: {100 * demand.sum() / free.sum():.1f}% used, "
                       f"{100 * numpy.nanmax(share):.0f}% in the fullest gcell.")
        report.append(f"all {' '.join(chosen)}: demand {demand.sum():.0f} of {free.sum():.0f} free tracks "
                      f"({100 * demand.sum() / free.sum():.1f}%), gcell maximum {100 * numpy.nanmax(share):.1f}%")
        channels = numpy.zeros(share.shape, dtype=bool)
        for name, box in regions(die, macros, units):
            mask = region_mask(box, columns, rows)
            if name == "band":
                report.append(region_line("band", mask, demand, free, share))
            else:
                channels |= mask
        report.append(region_line("channels", channels, demand, free, share))
        summary.append("Tracks taken by macros, blockages and the power grid count in neither demand nor "
                       "free tracks. Grey: no free track.")
        canvas = draw(die, macros, panels, options, summary)
        canvas.save(options.output, {
            "Title": "chatham_itc global route congestion",
            "Comment": f"Generated by make congestion-picture (flow/congestion_picture.py) from {options.label}",
        })
    except (OSError, ValueError, PictureError) as error:
        print(f"congestion_picture: {error}", file=sys.stderr)
        return 1

    for line in report:
        print(line)
    print(f"wrote {options.output}, {canvas.width} x {canvas.height} px, in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
