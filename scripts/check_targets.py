#!/usr/bin/env python3

import argparse
import glob
import os
import sys

SLVT_LIMIT = 35.0
UTILIZATION_TARGET = 68.0
UTILIZATION_TOLERANCE = 2.0
CHANNEL_LIMIT = 12.0
# A gap wider than twice the channel limit is a planned placement region (the spine, the east
# strip and the open parts of the west block, the narrowest about 30 um), so it is listed but not held
# to the channel limit.
REGION_WIDTH = 2 * CHANNEL_LIMIT
TILE_COPIES = 8
SRAM_COPIES = 12
PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ENDCAP"}
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


class InputError(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.subclass = None
        self.width = None
        self.height = None


# lef

def read_lef(path, macros, sites):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    macro = None
    site = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = Macro(words[1])
            elif words[0] == "SITE" and len(words) > 1 and macro is None:
                site = words[1]
            elif words[0] == "END" and len(words) > 1:
                if macro and words[1] == macro.name:
                    if macro.width is None or macro.kind is None:
                        raise InputError(f"{path}:{number}: macro {macro.name} has no SIZE or CLASS")
                    macros[macro.name] = macro
                    macro = None
                elif site and words[1] == site:
                    site = None
            elif words[0] == "CLASS" and macro and len(words) > 1:
                macro.kind = words[1]
                macro.subclass = words[2] if len(words) > 2 else None
            elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                try:
                    width, height = float(words[1]), float(words[3])
                except ValueError:
                    raise InputError(f"{path}:{number}: bad SIZE") from None
                if macro:
                    macro.width, macro.height = width, height
                elif site:
                    sites[site] = (width, height)
    if macro:
        raise InputError(f"{path}: macro {macro.name} has no END")


# def, up to the end of the components

class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.x = None
        self.y = None
        self.orient = None


class Design:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = []


def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    design = Design(path)
    declared = None
    statement = []
    in_components = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if in_components:
                if words[:2] == ["END", "COMPONENTS"]:
                    break
                statement.extend(words)
                if statement[-1] == ";":
                    design.components.append(parse_component(statement, path, number))
                    statement = []
                continue
            if words[0] == "DESIGN" and len(words) > 1:
                design.name = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design.dbu = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(word) for word in words[1:] if word.lstrip("-").isdigit()]
                if len(points) < 4:
                    raise InputError(f"{path}:{number}: bad DIEAREA")
                xs, ys = points[0::2], points[1::2]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                try:
                    site, x, y = words[2], int(words[3]), int(words[4])
                    count_x, count_y = int(words[7]), int(words[9])
                    step_x, step_y = (int(words[11]), int(words[12])) if "STEP" in words else (0, 0)
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{number}: bad ROW") from None
                design.rows.append((site, x, y, count_x, count_y, step_x, step_y))
            elif words[0] == "COMPONENTS":
                try:
                    declared = int(words[1])
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{number}: bad COMPONENTS") from None
                in_components = True
        else:
            raise InputError(f"{path}: no COMPONENTS section, or it has no END")
    if statement:
        raise InputError(f"{path}: unterminated component {' '.join(statement[:3])}")
    if design.dbu is None or design.die is None or not design.rows:
        raise InputError(f"{path}: no UNITS, DIEAREA or ROW")
    if declared != len(design.components):
        raise InputError(f"{path}: COMPONENTS {declared} declared, {len(design.components)} read")
    return design


def parse_component(words, path, number):
    if len(words) < 4 or words[0] != "-":
        raise InputError(f"{path}:{number}: bad component {' '.join(words[:4])}")
    component = Component(words[1].replace("\\", ""), words[2])
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            try:
                component.x = int(words[index + 2])
                component.y = int(words[index + 3])
                component.orient = words[index + 5]
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: bad placement of {component.name}") from None
    return component


def core_box(design, sites):
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design.rows:
        if site not in sites:
            raise InputError(f"{design.path}: row site {site} is in no LEF")
        width = round(sites[site][0] * design.dbu)
        height = round(sites[site][1] * design.dbu)
        span_x = (count_x - 1) * step_x + width if count_x > 1 else width
        span_y = (count_y - 1) * step_y + height if count_y > 1 else height
        boxes.append((x, y, x + span_x, y + span_y))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def box_area(box, dbu):
    return (box[2] - box[0]) * (box[3] - box[1]) / dbu / dbu


# cell statistics

class Cells:
    def __init__(self):
        self.count = 0
        self.slvt = 0
        self.area = 0.0
        self.slvt_area = 0.0
        self.tap_area = 0.0
        self.blocks = []


def threshold_of(master):
    suffix = master.rsplit("_", 1)[-1]
    return THRESHOLDS.get(suffix)


def gather_cells(design, macros):
    cells = Cells()
    for component in design.components:
        macro = macros.get(component.master)
        if macro is None:
            raise InputError(f"{design.path}: master {component.master} of {component.name} is in no LEF")
        if macro.kind == "BLOCK":
            cells.blocks.append(component)
            continue
        area = macro.width * macro.height
        if macro.subclass in PHYSICAL_CLASSES:
            if macro.subclass == "WELLTAP":
                cells.tap_area += area
            continue
        threshold = threshold_of(component.master)
        if threshold is None:
            raise InputError(f"{design.path}: no threshold voltage in the name {component.master}")
        cells.count += 1
        cells.area += area
        if threshold == "SLVT":
            cells.slvt += 1
            cells.slvt_area += area
    return cells


# channels

def footprint(component, macro, dbu):
    if component.x is None:
        raise InputError(f"hard block {component.name} is not placed")
    width = round(macro.width * dbu)
    height = round(macro.height * dbu)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def longest_free(low, high, covers):
    pieces = [(low, high)]
    for cover_low, cover_high in covers:
        remaining = []
        for piece_low, piece_high in pieces:
            if cover_high <= piece_low or cover_low >= piece_high:
                remaining.append((piece_low, piece_high))
                continue
            if cover_low > piece_low:
                remaining.append((piece_low, cover_low))
            if cover_high < piece_high:
                remaining.append((cover_high, piece_high))
        pieces = remaining
    return max((high - low for low, high in pieces), default=0)


def band_covers(boxes, skip, across, along):
    # across is the open span between the two faces, along is the span they share
    covers = []
    for name, box in boxes:
        if name in skip:
            continue
        if across[2] == "x":
            crosses = box[0] < across[1] and box[2] > across[0]
            span = (box[1], box[3])
        else:
            crosses = box[1] < across[1] and box[3] > across[0]
            span = (box[0], box[2])
        if crosses and span[1] > along[0] and span[0] < along[1]:
            covers.append(span)
    return covers


def find_gaps(boxes, core):
    gaps = []
    overlaps = []
    for first_name, first in boxes:
        for second_name, second in boxes:
            if first_name == second_name:
                continue
            along_y = (max(first[1], second[1]), min(first[3], second[3]))
            along_x = (max(first[0], second[0]), min(first[2], second[2]))
            if along_y[1] > along_y[0] and along_x[1] > along_x[0]:
                if first_name < second_name:
                    overlaps.append((first_name, second_name))
                continue
            if along_y[1] > along_y[0] and second[0] >= first[2]:
                across = (first[2], second[0], "x")
                covers = band_covers(boxes, {first_name, second_name}, across, along_y)
                gaps.append((second[0] - first[2], longest_free(*along_y, covers),
                             f"{first_name} east, {second_name} west"))
            if along_x[1] > along_x[0] and second[1] >= first[3]:
                across = (first[3], second[1], "y")
                covers = band_covers(boxes, {first_name, second_name}, across, along_x)
                gaps.append((second[1] - first[3], longest_free(*along_x, covers),
                             f"{first_name} north, {second_name} south"))
    for name, box in boxes:
        sides = [
            ("west", core[0], box[0], "x", (box[1], box[3])),
            ("east", box[2], core[2], "x", (box[1], box[3])),
            ("south", core[1], box[1], "y", (box[0], box[2])),
            ("north", box[3], core[3], "y", (box[0], box[2])),
        ]
        for side, low, high, axis, along in sides:
            covers = band_covers(boxes, {name}, (low, high, axis), along)
            gaps.append((high - low, longest_free(*along, covers), f"{name} {side}, core edge"))
    return gaps, overlaps


# checks

def check_slvt(tile, top, tiles):
    count = tiles * tile.count + top.count
    slvt = tiles * tile.slvt + top.slvt
    area = tiles * tile.area + top.area
    slvt_area = tiles * tile.slvt_area + top.slvt_area
    share = 100.0 * slvt / count
    print(f"  tile: {tile.slvt} of {tile.count} cells SLVT ({100.0 * tile.slvt / tile.count:.2f} %)")
    print(f"  top: {top.slvt} of {top.count} cells SLVT ({100.0 * top.slvt / top.count:.2f} %)")
    text = (f"slvt: {share:.2f} % of cells by count over both levels ({slvt} of {count}, tile counted "
            f"{tiles} times), limit {SLVT_LIMIT:.0f} %; by area {100.0 * slvt_area / area:.2f} %")
    return share <= SLVT_LIMIT, text


def check_utilization(floorplan, final, macros, sites):
    floorplan_core = box_area(core_box(floorplan, sites), floorplan.dbu)
    final_core = box_area(core_box(final, sites), final.dbu)
    synthesized = gather_cells(floorplan, macros)
    placed = gather_cells(final, macros)
    if synthesized.count == 0 or placed.count == 0:
        raise InputError("tile DEF without standard cells")
    start = 100.0 * synthesized.area / floorplan_core
    end = 100.0 * (placed.area + placed.tap_area) / final_core
    print(f"  floorplan: {synthesized.count} cells of {synthesized.area:.1f} um2 (scan flops, no taps) "
          f"in a core of {floorplan_core:.1f} um2")
    print(f"  final: {placed.count} cells of {placed.area:.1f} um2 and taps of {placed.tap_area:.1f} um2 "
          f"in a core of {final_core:.1f} um2, fill and decaps excluded")
    ok = abs(start - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE
    text = (f"utilization: tile floorplan {start:.2f} % (synthesized cell area over core area), target "
            f"{UTILIZATION_TARGET:.0f} +/- {UTILIZATION_TOLERANCE:.0f} %; final placed {end:.2f} %")
    return ok, text


def check_channels(top, blocks, macros, sites):
    dbu = top.dbu
    core = core_box(top, sites)
    boxes = [(block.name, footprint(block, macros[block.master], dbu)) for block in blocks]
    gaps, overlaps = find_gaps(boxes, core)
    channels = []
    for width, length, where in sorted(gaps, key=lambda gap: -gap[0]):
        width_um, length_um = width / dbu, length / dbu
        # a gap shorter than it is wide is a corner or an open area, not a channel
        if width <= 0 or length_um <= width_um:
            continue
        kind = "region" if width_um > REGION_WIDTH else "channel"
        print(f"  {kind} {width_um:7.3f} um wide, {length_um:7.3f} um long: {where}")
        if kind == "channel":
            channels.append((width_um, where))
    for first, second in overlaps:
        print(f"  overlap: {first} and {second}")
    outside = [name for name, box in boxes
               if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]]
    for name in outside:
        print(f"  outside the core: {name}")
    if not channels:
        return False, "channels: no channel found between the hard blocks"
    widest, where = channels[0]
    over = sum(1 for width, _ in channels if width > CHANNEL_LIMIT)
    ok = over == 0 and not overlaps and not outside
    text = (f"channels: widest {widest:.3f} um ({where}), {over} of {len(channels)} over the limit of "
            f"{CHANNEL_LIMIT:.0f} um, {len(overlaps)} overlaps, {len(outside)} blocks outside the core")
    return ok, text


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    parser = argparse.ArgumentParser(
        description="Check the SLVT share, the tile utilization and the top's channel widths.")
    parser.add_argument("--tile-def", default="build/ste_tile/6_final.def")
    parser.add_argument("--tile-floorplan", help="tile floorplan DEF (default: 2_floorplan.def beside --tile-def)")
    parser.add_argument("--top-def", default="build/latite_ste/6_final.def")
    parser.add_argument("--tile-lef", default="build/ste_tile/ste_tile.lef")
    parser.add_argument("--sram-lef", default=os.path.join(lef_dir, "fakeram_256x64.lef"))
    parser.add_argument("--cell-lef", action="append",
                        help="standard cell LEF, repeatable (default: the kit's R, L and SL libraries)")
    args = parser.parse_args()
    cell_lefs = args.cell_lef or sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_[RLS]*_1x_*.lef")))
    floorplan_def = args.tile_floorplan or os.path.join(os.path.dirname(args.tile_def), "2_floorplan.def")

    results = []
    try:
        if not cell_lefs:
            raise InputError(f"no standard cell LEF in {lef_dir}")
        macros = {}
        sites = {}
        for path in cell_lefs:
            read_lef(path, macros, sites)
        tile_macros = {}
        read_lef(args.tile_lef, tile_macros, sites)
        sram_macros = {}
        read_lef(args.sram_lef, sram_macros, sites)
        if len(tile_macros) != 1 or len(sram_macros) != 1:
            raise InputError("the tile and memory LEFs must hold exactly one macro each")
        tile_macro = next(iter(tile_macros.values()))
        sram_macro = next(iter(sram_macros.values()))
        macros.update(tile_macros)
        macros.update(sram_macros)

        tile = read_def(args.tile_def)
        floorplan = read_def(floorplan_def)
        top = read_def(args.top_def)
        die_width = (tile.die[2] - tile.die[0]) / tile.dbu
        die_height = (tile.die[3] - tile.die[1]) / tile.dbu
        if abs(die_width - tile_macro.width) > 1e-3 or abs(die_height - tile_macro.height) > 1e-3:
            raise InputError(f"tile die {die_width:.3f} x {die_height:.3f} um differs from the abstract "
                             f"{tile_macro.width:.3f} x {tile_macro.height:.3f} um")

        tile_cells = gather_cells(tile, macros)
        top_cells = gather_cells(top, macros)
        if tile_cells.blocks or tile_cells.count == 0:
            raise InputError(f"{tile.path}: expected standard cells only")
        tiles = [block for block in top_cells.blocks if block.master == tile_macro.name]
        srams = [block for block in top_cells.blocks if block.master == sram_macro.name]
        if len(tiles) != TILE_COPIES or len(srams) != SRAM_COPIES or top_cells.count == 0:
            raise InputError(f"{top.path}: {len(tiles)} tiles, {len(srams)} memories and {top_cells.count} "
                             f"cells, expected {TILE_COPIES}, {SRAM_COPIES} and some")

        print(f"tile {tile.path}, floorplan {floorplan.path}, top {top.path}")
        results.append(check_slvt(tile_cells, top_cells, len(tiles)))
        results.append(check_utilization(floorplan, tile, macros, sites))
        results.append(check_channels(top, top_cells.blocks, macros, sites))
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL input: {error}")
        return 2

    for ok, text in results:
        print(f"{'PASS' if ok else 'FAIL'} {text}")
    return 0 if all(ok for ok, _ in results) else 1


if __name__ == "__main__":
    sys.exit(main())
