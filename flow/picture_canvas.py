import math
import struct
import zlib

import numpy

import klayout.db as kdb

# Glyphs of the layout viewer's stroke font, 0.6 wide and 0.7 high at unit size
GLYPH_ADVANCE = 0.6
GLYPH_HEIGHT = 0.7


class PictureError(Exception):
    pass


def rgb(colour):
    return numpy.array([int(colour[i:i + 2], 16) for i in (1, 3, 5)], dtype=numpy.float32)


def write_png(path, image, notes):
    height, width, _ = image.shape
    rows = numpy.zeros((height, width * 3 + 1), dtype=numpy.uint8)
    rows[:, 1:] = image.reshape(height, width * 3)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    content = [b"\x89PNG\r\n\x1a\n", chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))]
    for key, value in notes.items():
        content.append(chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1")))
    content.append(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
    content.append(chunk(b"IEND", b""))
    with open(path, "wb") as picture:
        picture.write(b"".join(content))


# Drawing is done on a grid of subpixels, averaged into pixels at the end.
# Coordinates are in pixels from the top left corner.
class Canvas:
    def __init__(self, width, height, background="#FFFFFF", supersample=3):
        self.width = width
        self.height = height
        self.scale = supersample
        self.pixels = numpy.empty((height * supersample, width * supersample, 3), dtype=numpy.float32)
        self.pixels[:] = rgb(background)
        self.font = kdb.TextGenerator.default_generator()

    def _span(self, start, end, limit):
        low = int(round(min(start, end) * self.scale))
        high = max(int(round(max(start, end) * self.scale)), low + 1)
        return max(low, 0), min(high, limit)

    def box(self, x0, y0, x1, y1, colour, alpha=1.0):
        left, right = self._span(x0, x1, self.pixels.shape[1])
        top, bottom = self._span(y0, y1, self.pixels.shape[0])
        if left >= right or top >= bottom:
            return
        area = self.pixels[top:bottom, left:right]
        if alpha >= 1.0:
            area[:] = rgb(colour)
        else:
            area *= 1.0 - alpha
            area += alpha * rgb(colour)

    def frame(self, x0, y0, x1, y1, colour, width=1.0):
        self.box(x0, y0, x1, y0 + width, colour)
        self.box(x0, y1 - width, x1, y1, colour)
        self.box(x0, y0, x0 + width, y1, colour)
        self.box(x1 - width, y0, x1, y1, colour)

    # Manhattan wires are boxes; other lines are stamped along their length
    def line(self, x0, y0, x1, y1, colour, width=1.0):
        half = width / 2
        if x0 == x1 or y0 == y1:
            self.box(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half, colour)
            return
        steps = int(math.hypot(x1 - x0, y1 - y0) * self.scale) + 1
        for step in range(steps + 1):
            x = x0 + (x1 - x0) * step / steps
            y = y0 + (y1 - y0) * step / steps
            self.box(x - half, y - half, x + half, y + half, colour)

    def image(self, x0, y0, x1, y1, colours):
        left, right = self._span(x0, x1, self.pixels.shape[1])
        top, bottom = self._span(y0, y1, self.pixels.shape[0])
        rows = numpy.minimum(((numpy.arange(top, bottom) - top + 0.5) * colours.shape[0]
                              / (bottom - top)).astype(int), colours.shape[0] - 1)
        columns = numpy.minimum(((numpy.arange(left, right) - left + 0.5) * colours.shape[1]
                                 / (right - left)).astype(int), colours.shape[1] - 1)
        self.pixels[top:bottom, left:right] = colours[rows][:, columns]

    def paste(self, other, x, y):
        top = int(round(y * self.scale))
        left = int(round(x * self.scale))
        rows, columns, _ = other.pixels.shape
        self.pixels[top:top + rows, left:left + columns] = other.pixels

    def text_width(self, text, size):
        return len(text) * GLYPH_ADVANCE / GLYPH_HEIGHT * size

    # size is the height of a capital in pixels; anchor is left, centre or
    # right, and y is the baseline
    def text(self, x, y, text, size, colour, anchor="left"):
        if not text:
            return
        magnification = size * self.scale / GLYPH_HEIGHT
        region = self.font.text(text, 0.001, magnification)
        bounds = region.bbox()
        width = self.text_width(text, size)
        if anchor == "centre":
            x -= width / 2
        elif anchor == "right":
            x -= width
        # one subpixel is 1000 units of the glyph region
        origin_x = int(round(x * self.scale))
        origin_y = int(round(y * self.scale))
        columns = bounds.right // 1000 + 2
        rows = bounds.top // 1000 + 2
        coverage = numpy.array(region.rasterize(kdb.Point(0, 0), kdb.Vector(1000, 1000), columns, rows),
                               dtype=numpy.float32)[::-1] / 1.0e6
        top = origin_y - rows
        left = origin_x
        clip_top, clip_left = max(top, 0), max(left, 0)
        clip_bottom = min(origin_y, self.pixels.shape[0])
        clip_right = min(left + columns, self.pixels.shape[1])
        if clip_top >= clip_bottom or clip_left >= clip_right:
            return
        share = numpy.clip(coverage[clip_top - top:clip_bottom - top, clip_left - left:clip_right - left], 0, 1)
        area = self.pixels[clip_top:clip_bottom, clip_left:clip_right]
        area += share[:, :, None] * (rgb(colour) - area)

    def save(self, path, notes):
        image = self.pixels.reshape(self.height, self.scale, self.width, self.scale, 3).mean(axis=(1, 3))
        write_png(path, numpy.rint(numpy.clip(image, 0, 255)).astype(numpy.uint8), notes)


# Maps layout units onto the canvas, y upwards
class Frame:
    def __init__(self, die, left, top, pixels_per_unit):
        self.die = die
        self.left = left
        self.top = top
        self.per_unit = pixels_per_unit
        self.width = (die[2] - die[0]) * pixels_per_unit
        self.height = (die[3] - die[1]) * pixels_per_unit

    def x(self, value):
        return self.left + (value - self.die[0]) * self.per_unit

    def y(self, value):
        return self.top + (self.die[3] - value) * self.per_unit

    def box(self, x0, y0, x1, y1):
        return self.x(x0), self.y(y1), self.x(x1), self.y(y0)
