#!/usr/bin/env python3

import argparse
import csv
import math
import os
import struct
import sys
import zlib

import numpy as np

try:
    import klayout.db as kdb
    import klayout.lay as klay
except ImportError:
    kdb = None
    klay = None

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
COLOUR_STOPS = [
    (0.00, (30, 40, 150)),
    (0.25, (20, 150, 220)),
    (0.50, (60, 190, 90)),
    (0.75, (245, 210, 40)),
    (1.00, (215, 30, 30)),
]
EMPTY = (215, 215, 215)
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)


class InputError(Exception):
    pass


# inputs

def read_voltages(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    names, xs, ys, volts = [], [], [], []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None:
            raise InputError(f"{path}: empty file")
        if [field.strip() for field in header] != COLUMNS:
            raise InputError(f"{path}: header {header} is not {COLUMNS}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(COLUMNS):
                raise InputError(f"{path}:{number}: {len(row)} fields, expected {len(COLUMNS)}")
            try:
                x, y, volt = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise InputError(f"{path}:{number}: location or voltage is not a number") from None
            if not all(math.isfinite(value) for value in (x, y, volt)):
                raise InputError(f"{path}:{number}: location or voltage is not finite")
            names.append(row[0])
            xs.append(x)
            ys.append(y)
            volts.append(volt)
    if not volts:
        raise InputError(f"{path}: no voltages")
    return names, np.array(xs), np.array(ys), np.array(volts)


def read_die(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    dbu = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = float(words[3])
            elif words[:1] == ["DIEAREA"] and dbu:
                points = [int(word) for word in words[1:] if word.lstrip("-").isdigit()]
                if len(points) < 4:
                    break
                xs, ys = points[0::2], points[1::2]
                return min(xs) / dbu, min(ys) / dbu, max(xs) / dbu, max(ys) / dbu
            elif words[:1] in (["COMPONENTS"], ["NETS"]):
                break
    raise InputError(f"{path}: no UNITS and DIEAREA before the components")


# drawing

def colours(values):
    positions = [stop[0] for stop in COLOUR_STOPS]
    channels = [np.interp(values, positions, [stop[1][channel] for stop in COLOUR_STOPS])
                for channel in range(3)]
    return np.stack(channels, axis=-1).astype(np.uint8)


class Font:
    # Labels are drawn by a layout view in its own bitmap font, which has lower case, unlike the
    # vector font of the database module. The view skips a cell smaller than a few pixels, so each
    # label sits on a hidden box of the label's size.
    height = 24
    baseline = 11

    def __init__(self):
        if kdb is None or klay is None:
            raise InputError("the klayout Python module is needed for the labels")

    def mask(self, text):
        width = 10 * len(text) + 20
        layout = kdb.Layout()
        layout.dbu = 0.001
        cell = layout.create_cell("LABEL")
        cell.shapes(layout.layer(1, 0)).insert(kdb.Text(text, kdb.Trans(kdb.Point(2000, 6000))))
        cell.shapes(layout.layer(2, 0)).insert(kdb.Box(0, 0, width * 1000, self.height * 1000))
        view = klay.LayoutView()
        settings = {"background-color": "#ffffff", "text-color": "#000000", "text-visible": "true",
                    "grid-visible": "false", "cell-box-visible": "false"}
        for key, value in settings.items():
            view.set_config(key, value)
        view.show_layout(layout, False)
        view.max_hier()
        entry = view.begin_layers()
        while not entry.at_end():
            properties = entry.current().dup()
            if properties.source_layer == 2:
                properties.visible = False
            else:
                properties.frame_color = 0xFFFFFF
                properties.fill_color = 0xFFFFFF
            view.set_layer_properties(entry, properties)
            entry.next()
        pixels = view.get_pixels_with_options(width, self.height, 0, 1, 0,
                                              kdb.DBox(0, 0, width, self.height))
        grey = np.array([[pixels.pixel(x, y) & 0xFF for x in range(width)] for y in range(self.height)])
        return 1.0 - grey / 255.0


def blend(image, mask, left, top, colour):
    height, width = mask.shape
    bottom, right = top + height, left + width
    clip_top, clip_left = max(top, 0), max(left, 0)
    clip_bottom, clip_right = min(bottom, image.shape[0]), min(right, image.shape[1])
    if clip_top >= clip_bottom or clip_left >= clip_right:
        return
    alpha = mask[clip_top - top:clip_bottom - top, clip_left - left:clip_right - left, None]
    alpha = np.clip(alpha, 0.0, 1.0)
    area = image[clip_top:clip_bottom, clip_left:clip_right].astype(float)
    image[clip_top:clip_bottom, clip_left:clip_right] = (area * (1 - alpha) + np.array(colour) * alpha).astype(np.uint8)


def draw_text(image, font, text, x, baseline, anchor="left"):
    mask = font.mask(text)
    ink = np.nonzero(mask.max(axis=0) > 0)[0]
    if not len(ink):
        raise InputError(f"the label '{text}' was not drawn")
    mask = mask[:, ink[0]:ink[-1] + 1]
    width = mask.shape[1]
    left = {"left": x, "center": x - width // 2, "right": x - width}[anchor]
    blend(image, mask, left, baseline - font.baseline, BLACK)


def draw_box(image, left, top, right, bottom, colour, thickness=1):
    image[top:top + thickness, left:right] = colour
    image[bottom - thickness:bottom, left:right] = colour
    image[top:bottom, left:left + thickness] = colour
    image[top:bottom, right - thickness:right] = colour


def tick_step(span, count=8):
    raw = span / count
    scale = 10 ** math.floor(math.log10(raw))
    for factor in (1, 2, 5, 10):
        if factor * scale >= raw:
            return factor * scale
    return 10 * scale


def label(value):
    return f"{value:g}"


# map

def draw_map(args):
    names, xs, ys, volts = read_voltages(args.csv)
    x0, y0, x1, y1 = read_die(args.def_file)
    margin = 1e-3
    outside = (xs < x0 - margin) | (xs > x1 + margin) | (ys < y0 - margin) | (ys > y1 + margin)
    if outside.any():
        index = int(np.argmax(outside))
        raise InputError(f"{np.count_nonzero(outside)} points lie outside the die, the first at "
                         f"({xs[index]:.3f}, {ys[index]:.3f}) um")
    if args.supply <= 0:
        raise InputError("the supply must be positive")

    ground = volts.max() < args.supply / 2
    drops = volts if ground else args.supply - volts
    worst = int(np.argmax(drops))
    worst_drop = float(drops[worst])
    scale_top = worst_drop if worst_drop > 0 else 1e-6
    net = args.net or os.path.basename(args.csv).split(".")[0]

    # worst drop in each bin
    bin_size = max(x1 - x0, y1 - y0) / args.bins
    columns = max(1, math.ceil((x1 - x0) / bin_size))
    rows = max(1, math.ceil((y1 - y0) / bin_size))
    column = np.clip(((xs - x0) / bin_size).astype(int), 0, columns - 1)
    row = np.clip(((ys - y0) / bin_size).astype(int), 0, rows - 1)
    grid = np.full((rows, columns), -np.inf)
    np.maximum.at(grid, (row, column), drops)
    empty = np.isneginf(grid)

    pixel = max(1, args.size // max(rows, columns))
    plot_width, plot_height = columns * pixel, rows * pixel
    left, top, right_margin, bottom_margin = 72, 64, 190, 48
    image = np.full((top + plot_height + bottom_margin, left + plot_width + right_margin, 3), 255, np.uint8)

    heat = colours(np.clip(np.where(empty, 0, grid) / scale_top, 0, 1))
    heat[empty] = EMPTY
    heat = np.repeat(np.repeat(heat[::-1], pixel, axis=0), pixel, axis=1)
    image[top:top + plot_height, left:left + plot_width] = heat

    # die outline and axes in um
    draw_box(image, left - 2, top - 2, left + plot_width + 2, top + plot_height + 2, BLACK, 2)
    font = Font()
    scale = plot_width / (x1 - x0)
    step = tick_step(max(x1 - x0, y1 - y0))
    value = math.ceil(x0 / step) * step
    while value <= x1 + 1e-9:
        x = left + int(round((value - x0) * scale))
        image[top + plot_height + 2:top + plot_height + 7, max(x - 1, 0):x + 1] = BLACK
        draw_text(image, font, label(value), x, top + plot_height + 22, "center")
        value += step
    value = math.ceil(y0 / step) * step
    while value <= y1 + 1e-9:
        y = top + plot_height - int(round((value - y0) * scale))
        image[max(y - 1, 0):y + 1, left - 7:left - 2] = BLACK
        draw_text(image, font, label(value), left - 10, y + 4, "right")
        value += step
    draw_text(image, font, "um", left - 10, top + plot_height + 22, "right")

    # worst point
    worst_x = left + min(int((xs[worst] - x0) * scale), plot_width - 1)
    worst_y = top + plot_height - 1 - min(int((ys[worst] - y0) * scale), plot_height - 1)
    yy, xx = np.mgrid[0:image.shape[0], 0:image.shape[1]]
    distance = np.hypot(xx - worst_x, yy - worst_y)
    image[(distance >= 6) & (distance < 9)] = BLACK
    image[(distance >= 4) & (distance < 6)] = WHITE

    # colour scale
    bar_left = left + plot_width + 24
    bar_width = 18
    ramp = colours(np.linspace(1, 0, plot_height))
    image[top:top + plot_height, bar_left:bar_left + bar_width] = ramp[:, None, :]
    draw_box(image, bar_left - 1, top - 1, bar_left + bar_width + 1, top + plot_height + 1, BLACK)
    for fraction in (0, 0.25, 0.5, 0.75, 1):
        y = top + plot_height - 1 - int(round(fraction * (plot_height - 1)))
        image[y:y + 1, bar_left + bar_width:bar_left + bar_width + 5] = BLACK
        drop = fraction * worst_drop
        draw_text(image, font, f"{drop * 1e3:.2f} mV  {100 * drop / args.supply:.2f} %",
                  bar_left + bar_width + 8, y + 4)
    draw_text(image, font, "drop", bar_left, top - 10)

    # title
    worst_percent = 100 * worst_drop / args.supply
    where = f"({xs[worst]:.2f}, {ys[worst]:.2f}) um"
    title = (f"{net} IR drop: worst {worst_drop * 1e3:.2f} mV ({worst_percent:.2f} % of "
             f"{args.supply:.3f} V) at {where}")
    reference = "0 V" if ground else f"{args.supply:.3f} V"
    detail = (f"{len(volts)} pins, worst drop in each {bin_size:.2f} um square from {reference}, "
              f"mean {float(drops.mean()) * 1e3:.2f} mV, grey without pins")
    draw_text(image, font, title, left - 2, 24)
    draw_text(image, font, detail, left - 2, 46)

    write_png(args.output, image)
    print(f"{net}: worst drop {worst_drop * 1e3:.3f} mV ({worst_percent:.3f} % of {args.supply:.3f} V) "
          f"at {where}, {names[worst]}; {len(volts)} pins; map {args.output}")


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the static IR drop of one supply net as a PNG heat map.")
    parser.add_argument("csv", help="voltage file (Instance,Terminal,Layer,X location,Y location,Voltage)")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the level, for the die outline")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage in V")
    parser.add_argument("--net", help="net name (default: the file name up to the first dot)")
    parser.add_argument("--bins", type=int, default=120, help="bins along the longer die side")
    parser.add_argument("--size", type=int, default=800, help="plot size in pixels along the longer side")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    if args.bins < 1 or args.size < 1:
        parser.error("--bins and --size must be positive")
    try:
        draw_map(args)
    except (InputError, OSError, UnicodeDecodeError, csv.Error) as error:
        print(f"ir_map: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
