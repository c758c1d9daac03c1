#!/usr/bin/env python3

import argparse
import csv
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

TILE = "ste_tile"
TOP = "latite_ste"
LEVELS = (TILE, TOP)
CORNERS = ("SS", "TT", "FF")
MODES = {TILE: ("func", "shift"), TOP: ("func", "shift", "tiles_off")}
IR_NETS = {TILE: ("VDD_ST", "VSS"), TOP: ("VDD", "VDD_ST", "VSS")}
SIGNOFF_SDC = "/opt/signoff/sdc.tcl"
SOURCE_LINE = re.compile(r"^\s*source\s+(\S+)\s*$")
ARRIVAL_CALL = re.compile(r"\[at_mean_arrival\s+(\w+)\]")
REFERENCE = re.compile(r"-clock \[get_clocks \{(\w+)\}\].*-reference_pin \[get_pins \{([^}]*)\}\]")


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def require(path):
    if not os.path.isfile(path):
        raise HandoffError(f"{path} is missing")
    if os.path.getsize(path) == 0:
        raise HandoffError(f"{path} is empty")


# constraints

def flatten_sdc(path):
    """The SDC with every project file that it sources written in place, recursively."""
    require(path)
    lines = []
    with open(path) as stream:
        for line in stream:
            match = SOURCE_LINE.match(line)
            if match and not os.path.isabs(match.group(1)):
                lines.append(f"# {match.group(1)}\n")
                lines.extend(flatten_sdc(match.group(1)))
                lines.append(f"# end of {match.group(1)}\n")
            else:
                lines.append(line)
    return lines


def reference_pins(effective_sdc):
    """The pin that each clock's port budgets count from, as sign-off's timing of that mode read it."""
    require(effective_sdc)
    pins = {}
    with open(effective_sdc) as stream:
        for line in stream:
            if not line.startswith(("set_input_delay", "set_output_delay")):
                continue
            match = REFERENCE.search(line)
            if not match:
                continue
            clock, pin = match.groups()
            if pins.setdefault(clock, pin) != pin:
                raise HandoffError(f"{effective_sdc}: {clock} counts from both {pins[clock]} and {pin}")
    return pins


def standalone_sdc(lines, pins, origin):
    """Replaces sign-off's arrival procs by the reference pins that they chose on the final layout."""
    result = []
    for line in lines:
        match = SOURCE_LINE.match(line)
        if match and match.group(1) == SIGNOFF_SDC:
            result.append(f"# port budgets count from the registers that sign-off's timing took ({origin})\n")
            continue

        def resolve(call):
            clock = call.group(1)
            if clock not in pins:
                raise HandoffError(f"{origin} has no reference pin for {clock}")
            return f"[list -clock {clock} -reference_pin [get_pins {{{pins[clock]}}}]]"

        result.append(ARRIVAL_CALL.sub(resolve, line))
    result.append("\n# the clocks are timed through the built tree\nset_propagated_clock [all_clocks]\n")
    text = "".join(result)
    if "mean_arrival" in text or SIGNOFF_SDC in text:
        raise HandoffError(f"an arrival proc of sign-off is left in the constraints ({origin})")
    return text


def write_sdc(level, out):
    os.makedirs(out, exist_ok=True)
    for mode in MODES[level]:
        lines = flatten_sdc(os.path.join("constraints", level, f"{mode}.sdc"))
        effective = os.path.join("build", "signoff", level, "timing", mode, "SS", "effective.sdc")
        with open(os.path.join(out, f"{level}_{mode}.sdc"), "w") as stream:
            stream.write(standalone_sdc(lines, reference_pins(effective), effective))


# views that the hand-off holds, with the file each comes from

def expected_views(level):
    build = os.path.join("build", level)
    signoff = os.path.join("build", "signoff", level)
    views = [
        (f"{level}.gds", "GDS", "-", os.path.join(build, "6_final.gds")),
        (f"{level}.v", "netlist", "-", os.path.join(build, "6_final.v")),
        (f"{level}_pg.v", "netlist with supply pins", "-", os.path.join(build, "6_final.odb")),
        (f"{level}.upf", "UPF", "-", os.path.join("upf", f"{level}.upf")),
    ]
    if level == TILE:
        views.append((f"{level}.lef", "LEF abstract", "-", os.path.join(build, f"{level}.lef")))
    else:
        views.append((f"{level}.lef", "LEF abstract", "-", os.path.join(build, "6_final.odb")))
    for corner in CORNERS:
        lib_source = os.path.join(build, f"{level}_{corner.lower()}.lib") if level == TILE \
            else os.path.join(build, "6_final.odb")
        views.append((f"{level}_{corner.lower()}.lib", "Liberty", corner, lib_source))
        views.append((f"{level}_{corner.lower()}.spef", "SPEF", corner,
                      os.path.join(signoff, "parasitics", f"{corner}.spef")))
    for mode in MODES[level]:
        views.append((f"{level}_{mode}.sdc", "SDC", mode, os.path.join("constraints", level, f"{mode}.sdc")))
    for net in IR_NETS[level]:
        voltages = os.path.join(signoff, "ir", f"{net}.voltage.csv")
        views.append((f"ir_{level}_{net}.png", "IR drop map", net, voltages))
        views.append((f"ir_{level}_{net}.voltage.csv", "IR drop voltages", net, voltages))
    return views


# files that are copied as they are; the others are written by make
COPIED_KINDS = {"GDS", "netlist", "UPF", "SPEF", "IR drop voltages"}


def copied(level, kind):
    return kind in COPIED_KINDS or (level == TILE and kind in {"LEF abstract", "Liberty"})


def read_report(level):
    path = os.path.join("build", "signoff", level, "report.json")
    require(path)
    with open(path) as stream:
        report = json.load(stream)
    for key in ("name", "verdict", "inputs"):
        if key not in report:
            raise HandoffError(f"{path} has no {key}")
    return path, report


def git_state():
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if commit.returncode:
        raise HandoffError("git rev-parse failed: " + commit.stderr.strip())
    status = subprocess.run(["git", "status", "--porcelain"],
                            capture_output=True, text=True)
    return commit.stdout.strip(), "dirty" if status.stdout.strip() else "clean"


def assemble(out):
    reports = {level: read_report(level) for level in LEVELS}
    commit, tree = git_state()
    rows = []
    for level in LEVELS:
        folder = os.path.join(out, level)
        os.makedirs(folder, exist_ok=True)
        for name, kind, case, source in expected_views(level):
            require(source)
            target = os.path.join(folder, name)
            if copied(level, kind):
                shutil.copyfile(source, target)
            require(target)

            # The run is the level's own sign-off, or the top's for the tile views that only it read.
            run_level = level
            signed = "-"
            for candidate in (level, TOP):
                inputs = reports[candidate][1]["inputs"]
                if source in inputs:
                    run_level = candidate
                    signed = inputs[source]
                    break
            if signed != "-" and copied(level, kind) and sha256(target) != signed:
                raise HandoffError(f"{source} is not the file that sign-off {run_level} judged")
            report_path, report = reports[run_level]
            origin = "copy of" if copied(level, kind) else "written from"
            rows.append([os.path.join(level, name), level, kind, case, str(os.path.getsize(target)),
                         sha256(target), f"{origin} {source}", commit, tree,
                         f"{report['name']} {report['verdict']} ({report_path})", signed])

    with open(os.path.join(out, "MANIFEST.tsv"), "w") as stream:
        stream.write("\t".join(["file", "level", "view", "corner or mode", "bytes", "sha256", "source",
                                "commit", "tree", "sign-off report", "hash in report inputs"]) + "\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")
    print(f"handoff: {len(rows)} files in {out}, commit {commit} ({tree})")


def check(out):
    manifest = os.path.join(out, "MANIFEST.tsv")
    require(manifest)
    with open(manifest) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    listed = {row["file"] for row in rows}
    for level in LEVELS:
        for name, _, _, _ in expected_views(level):
            if os.path.join(level, name) not in listed:
                raise HandoffError(f"{manifest} does not list {level}/{name}")
    for row in rows:
        path = os.path.join(out, row["file"])
        require(path)
        if sha256(path) != row["sha256"]:
            raise HandoffError(f"{path} has changed since the manifest was written")
    print(f"handoff: {len(rows)} files present and as listed")


# timing model against the top's own timing

def lib_pin_block(text, port):
    start = text.find(f'pin("{port}") {{')
    if start < 0:
        raise HandoffError(f"the timing model has no pin {port}")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[start:index]
    raise HandoffError(f"pin {port} is not closed")


def lib_groups(block):
    """(timing type, early, {table: (template, first row)}) of every timing group.

    The model writer puts its early times in the groups that carry an sdf_cond. The first row and
    its first entry are the values at zero transition, which the views were written with.
    """
    groups = []
    for part in block.split("timing()")[1:]:
        kind = re.search(r"timing_type\s*:\s*(\w+)", part).group(1)
        early = "sdf_cond" in part
        tables = {}
        for name, template, values in re.findall(r"(\w+)\((\w+)\)\s*\{\s*values\(([^;]*)\);", part):
            first_row = [float(value) for value in values.split('"')[1].split(",")]
            tables[name] = (template, first_row)
        groups.append((kind, early, tables))
    return groups


def template_index(text, template, number):
    match = re.search(rf"lu_table_template\({template}\)\s*\{{[^}}]*index_{number}\(\"([^\"]*)\"\)", text)
    return [float(value) for value in match.group(1).split(",")]


def interpolate(points, values, at):
    if len(points) == 1:
        return values[0]
    for index in range(len(points) - 1):
        if at <= points[index + 1] or index == len(points) - 2:
            low, high = points[index], points[index + 1]
            return values[index] + (values[index + 1] - values[index]) * (at - low) / (high - low)


def ports(lib, timing, sdc, out):
    with open(sdc) as stream:
        constraints = stream.read()
    uncertainty = float(re.search(r"set_clock_uncertainty -setup (\S+)", constraints).group(1))
    load = float(re.search(r"set_load (\S+) \[all_outputs\]", constraints).group(1))
    with open(lib) as stream:
        text = stream.read()
    with open(timing) as stream:
        paths = list(csv.DictReader(stream, delimiter="\t"))
    rows = []
    for path in paths:
        if path["slack"] == "-":
            continue
        block = lib_pin_block(text, path["port"])
        slack = float(path["slack"])
        if path["direction"] == "input":
            setups = [max(table[1][0] for table in tables.values())
                      for kind, early, tables in lib_groups(block) if kind == "setup_rising"]
            model = max(setups)
            # own requirement at the port, in the model's terms: the period less uncertainty, slack
            # and the port's arrival
            own = float(path["period"]) - uncertainty - slack - float(path["port_arrival"])
        else:
            # the load axis starts at the pin's own capacitance, so the port's load comes on top
            delays = []
            capacitance = float(re.search(r"\bcapacitance\s*:\s*([0-9.]+)", block).group(1))
            for kind, early, tables in lib_groups(block):
                if kind != "rising_edge" or early:
                    continue
                for name in ("cell_rise", "cell_fall"):
                    template, row = tables[name]
                    loads = template_index(text, template, 2)
                    delays.append(interpolate(loads, row, capacitance + load))
            model = max(delays)
            own = float(path["arrival"])
        rows.append([path["port"], path["direction"], path["clock"], f"{slack:.2f}", f"{own:.2f}",
                     f"{model:.2f}", f"{model - own:+.2f}"])
    with open(out, "w") as stream:
        stream.write("port\tdirection\tclock\tslack\town\tmodel\tmodel less own\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")
    for row in rows:
        print("\t".join(row))


def main():
    parser = argparse.ArgumentParser(description="hand-off views of both levels")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("sdc", help="stand-alone constraints of each mode")
    command.add_argument("out")
    command = commands.add_parser("assemble", help="copies the views and writes the manifest")
    command.add_argument("out")
    command = commands.add_parser("check", help="every view present and as the manifest lists it")
    command.add_argument("out")
    command = commands.add_parser("ports", help="the top's timing model against its own port timing")
    command.add_argument("lib")
    command.add_argument("timing")
    command.add_argument("sdc")
    command.add_argument("out")
    args = parser.parse_args()
    try:
        if args.command == "sdc":
            for level in LEVELS:
                write_sdc(level, os.path.join(args.out, level))
        elif args.command == "assemble":
            assemble(args.out)
        elif args.command == "check":
            check(args.out)
        else:
            ports(args.lib, args.timing, args.sdc, args.out)
    except HandoffError as error:
        print(f"handoff: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
