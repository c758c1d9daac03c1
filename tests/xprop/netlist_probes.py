#!/usr/bin/env python3
"""Write the clamp probes of the four-state runs on a flat top netlist."""

import argparse
import os
import re
import sys

REPO = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(REPO, "scripts"))
from check_clamps import Parser, expand, read_tile_ports, tokenize  # noqa: E402

TILES = 8
FOLLOWED = re.compile(r"(BUF|HB|INV|CKINV)\w*_ASAP7_75t_\w+")
BANK_CELL = re.compile(r"^(?:g_clamp\[(\d+)\]\.u_clamp|(u_scan_clamp))\.g_bit\[(\d+)\]\.u_cell$")
CLAMP_OPEN = re.compile(r"^u_power_ctrl\.clamp_open\[(\d+)\]\$")
OTHER = {"A": "B", "B": "A"}


def reference(name, pin):
    return f"xprop_tb.u_dut.\\{name} .{pin}"


# The layout flow swaps the inputs of a clamp freely, so the tile side is found for each cell. A clamp
# whose tile side is not found still has its output checked.
def vector(cells, side):
    chosen = sorted((cell for cell in cells if side == "out" or cell[2]), reverse=True)
    return "{" + ", ".join(reference(name, "Y" if side == "out" else pin) for _, name, pin in chosen) + "}"


def tile_side(connections, tile_nets, drivers):
    """Return the input pin of a clamp that a tile output reaches, through buffers if need be."""
    for pin in ("A", "B"):
        net = connections.get(pin)
        for _ in range(32):
            if net in tile_nets:
                return pin
            if net not in drivers:
                break
            net = drivers[net]
    return None


def write_broken(source, banks, scan_bank, change, clamp, path):
    sides = {name: pin for cells in list(banks.values()) + [scan_bank] for _, name, pin in cells}
    if not sides.get(clamp):
        raise SystemExit(f"no clamp {clamp} with a tile side")
    match = re.search(r"\\" + re.escape(clamp) + r"\s+\((.*?)\);", source, re.S)
    if match is None:
        raise SystemExit(f"no instance text for {clamp}")
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(1)))
    side = sides[clamp]
    if change == "bypass":
        body = match.group(1).replace(f".Y({pins['Y']})", ".Y()")
        tie = f" assign {pins['Y']} = {pins[side]};\n"
    elif change == "open":
        body = match.group(1).replace(f".{OTHER[side]}({pins[OTHER[side]]})", f".{OTHER[side]}(1'b1)")
        tie = ""
    else:
        raise SystemExit(f"no change {change}")
    broken = source[:match.start(1)] + body + source[match.end(1):]
    end = broken.rindex("endmodule")
    with open(path, "w") as stream:
        stream.write(broken[:end] + tie + broken[end:])
    print(f"{path}: {clamp} {change}, tile side {side} on {pins[side].strip()}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--broken", nargs=3, action="append", default=[], metavar=("CHANGE", "CLAMP", "NETLIST"),
                        help="also write a copy of the netlist with CLAMP bypassed (its output net tied to its "
                             "tile side) or open (its enable tied to 1); may repeat")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        source = stream.read()
    modules = Parser(tokenize(source)).modules()
    top = modules.get("latite_ste")
    if top is None or len(modules) > 1:
        raise SystemExit(f"{args.netlist}: not a flat netlist of latite_ste")
    tile_ports = read_tile_ports(os.path.join(REPO, "rtl", "ste_tile.sv"))

    # nets of tile outputs, and the nets that buffers and inverters pass on
    def bits(expression):
        return expand(expression, top)

    tile_nets = set()
    drivers = {}
    for cell, name, connections in top.instances:
        if cell == "ste_tile":
            for pin, expression in connections.items():
                if tile_ports.get(pin) == "output":
                    tile_nets.update(bits(expression))
        elif FOLLOWED.fullmatch(cell) and "A" in connections and "Y" in connections:
            drivers[bits(connections["Y"])[0]] = bits(connections["A"])[0]

    banks = {tile: [] for tile in range(TILES)}
    scan_bank = []
    clamp_open = {}
    unresolved = []
    for cell, name, connections in top.instances:
        found = BANK_CELL.match(name)
        if found:
            tile, scan, bit = found.groups()
            if not cell.startswith("AND2x"):
                raise SystemExit(f"clamp {name} is a {cell}, not an AND2")
            pins = {pin: bits(expression)[0] for pin, expression in connections.items()}
            side = tile_side(pins, tile_nets, drivers)
            if side is None:
                unresolved.append(name)
            (scan_bank if scan else banks[int(tile)]).append((int(bit), name, side))
            continue
        found = CLAMP_OPEN.match(name)
        if found:
            if not re.match(r"(SDFH|DFFHQN)", cell):
                raise SystemExit(f"{name} is a {cell}, whose output is not QN")
            clamp_open[int(found.group(1))] = name

    missing = [tile for tile in range(TILES) if not any(cell[2] for cell in banks[tile]) or tile not in clamp_open]
    if missing or not scan_bank:
        raise SystemExit(f"no clamp cell reached by a tile output or no clamp_open register for tiles {missing}"
                         f"{'' if scan_bank else ' and no scan clamp cells'}")

    lines = ["module xprop_netlist_probes;", ""]
    lines.append("  logic tiles_on;")
    lines.append("  logic clamp_enable;")
    lines.append(f"  assign tiles_on = !{reference(clamp_open[0], 'QN')};")
    first = sorted(cell for cell in banks[0] if cell[2])[0]
    lines.append(f"  assign clamp_enable = {reference(first[1], OTHER[first[2]])};")
    lines.append("")
    for tile in range(TILES):
        sided = sum(1 for cell in banks[tile] if cell[2])
        lines.append(f"  logic [{sided - 1}:0] tile{tile}_in;")
        lines.append(f"  logic [{len(banks[tile]) - 1}:0] tile{tile}_out;")
        lines.append(f"  logic tile{tile}_open;")
        lines.append(f"  assign tile{tile}_in = {vector(banks[tile], 'in')};")
        lines.append(f"  assign tile{tile}_out = {vector(banks[tile], 'out')};")
        lines.append(f"  assign tile{tile}_open = !{reference(clamp_open[tile], 'QN')};")
    lines.append(f"  logic [{len(scan_bank) - 1}:0] scan_bank_out;")
    lines.append(f"  assign scan_bank_out = {vector(scan_bank, 'out')};")
    lines.append("")
    lines.append("  always @(negedge xprop_tb.core_clk) begin")
    for tile in range(TILES):
        lines += [
            f"    if ($isunknown(tile{tile}_out)) xprop_tb.fail(\"tile {tile}: unknown past the clamps\", $sformatf(\"%b\", tile{tile}_out));",
            f"    if (xprop_tb.vdd_st !== 1'b1 && tile{tile}_in !== 'x) xprop_tb.fail(\"tile {tile}: output known while VDD_ST is off\", $sformatf(\"%b\", tile{tile}_in));",
            f"    if (tile{tile}_open === 1'b1 && xprop_tb.vdd_st === 1'b1 && $isunknown(tile{tile}_in)) xprop_tb.fail(\"tile {tile}: output unknown with the clamps open\", $sformatf(\"%b\", tile{tile}_in));",
        ]
    lines.append("    if ($isunknown(scan_bank_out)) xprop_tb.fail(\"scan bank: unknown past the clamps\", $sformatf(\"%b\", scan_bank_out));")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")

    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for change in args.broken:
        write_broken(source, banks, scan_bank, *change)
    counts = ", ".join(str(len(banks[tile])) for tile in range(TILES))
    print(f"clamp cells by name: tiles {counts} (of 121 each), scan bank {len(scan_bank)} (of 16), "
          f"{len(unresolved)} reached by no tile output")
    return 0


if __name__ == "__main__":
    sys.exit(main())
