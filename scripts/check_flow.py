#!/usr/bin/env python3
"""Hold one level's layout run to its open items.

usage: check_flow.py LEVEL [BUILD_DIR] [PENDING] [MAKE_STATUS]

Reads the stage logs of build/LEVEL, finds the last stage that reported its slack, and fails on a negative
setup or hold slack, a stop before detailed routing, a router DRC marker in the wiring that the final stage
takes, or a wiring fault that the final stage counts, unless signoff/pending lists the miss under its key:

  flow_LEVEL_setup   negative setup slack at the last stage
  flow_LEVEL_hold    negative hold slack at the last stage
  flow_LEVEL_route   stop before detailed routing
  flow_LEVEL_drc     markers in the report of the last ECO round that routed (5_3_eco_drc_N.rpt, rounds
                     read from 5_3_eco.log), or in 5_2_route_drc.rpt where no ECO round routed
  flow_LEVEL_wiring  faults in the line "final: wiring faults N" of 6_final.log

A level whose logs hold no slack summary at all fails, and so do a failed make (MAKE_STATUS not 0) that was
not the stop before detailed routing, an ECO round without its report, and a final log without the wiring
fault count. None of these can be listed.
"""

import os
import re
import sys

STAGE_LOGS = ["3_place.log", "4_cts.log", "5_route.log", "6_final.log"]
SUMMARY = re.compile(
    r"^summary (\S+): ss setup (\S+) hold (\S+), ff setup (\S+) hold (\S+),"
)
PLACED_SETUP = re.compile(r"^wns max (\S+)")
PLACED_HOLD = re.compile(r"^worst slack min (\S+)")
ECO_ROUND = re.compile(r"^eco: round (\d+), \d+ nets touched by the repair are routed again")
WIRING = re.compile(r"^final: wiring faults (\d+)\s*$")


def pending_keys(path):
    keys = set()
    if not os.path.exists(path):
        return keys
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                keys.add(fields[0])
    return keys


# Each detailed route of the ECO reports every marker left in the design, on nets that it did not route
# again as well, so the report of the last round that routed describes the wiring that the final stage takes.
def routing_report(build):
    rounds = []
    eco_log = os.path.join(build, "5_3_eco.log")
    if os.path.exists(eco_log):
        with open(eco_log, errors="replace") as handle:
            rounds = [int(match.group(1)) for match in map(ECO_ROUND.match, handle) if match]
    if rounds:
        return os.path.join(build, f"5_3_eco_drc_{rounds[-1]}.rpt"), rounds[-1]
    return os.path.join(build, "5_2_route_drc.rpt"), None


def main():
    if len(sys.argv) < 2:
        print(__doc__.strip())
        return 2
    level = sys.argv[1]
    build = sys.argv[2] if len(sys.argv) > 2 else os.path.join("build", level)
    pending = pending_keys(sys.argv[3] if len(sys.argv) > 3 else os.path.join("signoff", "pending"))
    make_status = int(sys.argv[4]) if len(sys.argv) > 4 else 0

    last = None
    stopped = None
    placed_setup = 0.0
    wiring = None
    for name in STAGE_LOGS:
        path = os.path.join(build, name)
        if not os.path.exists(path):
            continue
        with open(path, errors="replace") as handle:
            for line in handle:
                match = SUMMARY.match(line)
                if match:
                    stage = match.group(1)
                    try:
                        slacks = [float(value) for value in match.group(2, 3, 4, 5)]
                    except ValueError:
                        print(f"check_flow: {level}: unreadable slack in {path}: {line.strip()}")
                        return 1
                    last = (name, stage, slacks)
                # placement times the slow corner alone, with ideal clocks
                placed = PLACED_SETUP.match(line)
                if placed:
                    placed_setup = float(placed.group(1))
                placed = PLACED_HOLD.match(line)
                if placed and name == "3_place.log":
                    last = (name, "place", [placed_setup, float(placed.group(1)), placed_setup, 0.0])
                if "route: no detailed route" in line:
                    stopped = line[line.index("route: no detailed route"):].strip()
                faults = WIRING.match(line)
                if faults and name == "6_final.log":
                    wiring = int(faults.group(1))
    if last is None:
        print(f"check_flow: {level}: no stage reported its slack in {build}")
        return 1

    name, stage, (ss_setup, ss_hold, ff_setup, ff_hold) = last
    print(f"check_flow: {level}: last stage {stage} ({name}), setup ss {ss_setup} ff {ff_setup} ps,"
          f" hold ss {ss_hold} ff {ff_hold} ps")
    failed = 0
    misses = []
    if min(ss_setup, ff_setup) < 0:
        misses.append((f"flow_{level}_setup", f"setup {min(ss_setup, ff_setup)} ps at {stage}"))
    if min(ss_hold, ff_hold) < 0:
        misses.append((f"flow_{level}_hold", f"hold {min(ss_hold, ff_hold)} ps at {stage}"))
    if stopped:
        misses.append((f"flow_{level}_route", stopped))

    # router markers
    drc_report, eco_round = routing_report(build)
    report_name = os.path.basename(drc_report)
    if os.path.exists(drc_report):
        with open(drc_report, errors="replace") as handle:
            markers = sum(1 for line in handle if "violation" in line.lower())
        print(f"check_flow: {level}: router DRC markers {markers} in {report_name}")
        if markers:
            misses.append((f"flow_{level}_drc", f"{markers} router DRC markers in {report_name}"))
    elif eco_round:
        print(f"check_flow: {level}: ECO round {eco_round} routed but wrote no {drc_report}")
        failed += 1

    # wiring faults of the final stage
    final_log = os.path.join(build, "6_final.log")
    if os.path.exists(final_log):
        if wiring is None:
            print(f"check_flow: {level}: no wiring fault count in {final_log}")
            failed += 1
        else:
            print(f"check_flow: {level}: wiring faults {wiring} at final")
            if wiring:
                misses.append((f"flow_{level}_wiring", f"{wiring} wiring faults at final"))

    if make_status != 0 and not stopped:
        print(f"check_flow: {level}: the flow failed (status {make_status}) before any listed stop")
        failed += 1
    for key, text in misses:
        if key in pending:
            print(f"check_flow: {level}: {text} (listed as {key})")
        else:
            print(f"check_flow: {level}: {text}, not listed in signoff/pending as {key}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
