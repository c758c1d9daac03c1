import argparse
import os
import sys

import klayout.db as db

PIN_DATATYPE = 251


def main():
    parser = argparse.ArgumentParser(description="stream a routed DEF to GDS with the kit's cell layouts")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", default="ste_tile")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as a macro's abstract")
    parser.add_argument("--gds", action="append", default=[], help="extra GDS, such as a macro's layout")
    parser.add_argument("--black-box", action="append", default=[],
                        help="macro that the kit ships without a layout, left as an empty cell")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    vts = ("R", "L", "SL")
    lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
    lef_files += [os.path.abspath(path) for path in arguments.lef]
    gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in vts]
    gds_files += [os.path.abspath(path) for path in arguments.gds]

    # layer map and reader settings from the platform's technology
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config

    # The technology names its LEF relative to the DEF's folder, so every LEF is given here by its
    # full path. Without the technology LEF the DEF's signal vias are dropped with a warning only.
    config.lef_files = lef_files
    config.macro_layout_files = gds_files
    config.macro_resolution_mode = 2
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"stream: no cell {arguments.top} in {arguments.def_file}")

    # cells without a layout
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.name.startswith("VIA")
                   and cell.name not in arguments.black_box)
    if empty:
        sys.exit(f"stream: {len(empty)} cells have no layout, among them {', '.join(empty[:10])}")

    # pin shapes on the pin datatype of their metal
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not info.name.endswith(".PIN") or info.datatype == PIN_DATATYPE:
            continue
        target = layout.layer(info.layer, PIN_DATATYPE)
        top.shapes(target).insert(top.shapes(index))
        copied += top.shapes(index).size()
    pins = sum(top.shapes(index).size() for index in layout.layer_indexes()
               if layout.get_info(index).datatype == PIN_DATATYPE)

    # no dates in the stream, so that the same layout gives the same file and the same hash at sign-off
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(arguments.gds_file, save)
    instances = sum(1 for _ in top.each_inst())
    print(f"stream: {arguments.gds_file}, {layout.cells()} cells, {instances} instances in {arguments.top}, "
          f"{pins} pin shapes on datatype {PIN_DATATYPE} ({copied} copied)")


if __name__ == "__main__":
    main()
