# Wall time of each stage of a make signoff run
#
# Reads the flow's stage logs, the synthesis logs and the sign-off report of one build folder and prints a table in
# reStructuredText. A stage whose log is missing or has no time line fails the script, so that a table never leaves a
# stage out without saying so.

import argparse
import json
import os
import re
import sys

# Stage, log under the flow's logs folder, in the order that make signoff runs them
FLOW_STAGES = [
    ("scan insertion", "2_scan.log"),
    ("floorplan", "3_floorplan.log"),
    ("power grid", "4_grid.log"),
    ("global placement", "5_global_place.log"),
    ("detailed placement", "6_detail_place.log"),
    ("clock tree", "7_clock_tree.log"),
    ("global route", "8_global_route.log"),
    ("detailed route", "9_detail_route.log"),
    ("routed layout: stream", "9_gds.log"),
    ("routed layout: first fill", "9_fill_first.log"),
    ("routed layout: timing with the first fill", "9_fill_critical.log"),
    ("routed layout: timing-aware fill", "9_fill.log"),
    ("first ECO round: extraction without fill", "10_eco_extract.log"),
    ("first ECO round: extraction with fill", "10_eco_extract_fill.log"),
    ("first ECO round: repair and route", "10_eco.log"),
    ("ECO result: stream", "10_gds.log"),
    ("ECO result: first fill", "10_fill_first.log"),
    ("ECO result: timing with the first fill", "10_fill_critical.log"),
    ("ECO result: timing-aware fill", "10_fill.log"),
    ("second ECO round: extraction without fill", "10_eco_2_extract.log"),
    ("second ECO round: extraction with fill", "10_eco_2_extract_fill.log"),
    ("second ECO round: repair and route", "10_eco_2.log"),
    ("final database", "11_final.log"),
    ("final GDS", "12_gds.log"),
    ("final layout: first fill", "final_fill_first.log"),
    ("final layout: timing with the first fill", "final_fill_critical.log"),
    ("final layout: timing-aware fill", "final_fill.log"),
]
SYNTH_LOGS = ["1_1_yosys_canonicalize.log", "1_2_yosys.log"]
OWN_TIME = re.compile(r"^Elapsed ([\d.]+) s, peak memory (\d+) KB$")
ORFS_TIME = re.compile(r"^Elapsed time: (?:(\d+):)?(\d+):([\d.]+)\[h:\]min:sec\..*Peak memory: (\d+)KB\.$")


def fail(message):
    print(f"STAGE-TIMES FAIL: {message}")
    sys.exit(1)


# The last time line of a log
def last_time(path, pattern, name):
    if not os.path.isfile(path):
        fail(f"no log {path}")
    times = [pattern.match(line.strip()) for line in open(path, errors="replace")]
    times = [match for match in times if match]
    if not times:
        fail(f"no '{name}' line in {path}")
    return times[-1]


def read_own(path):
    match = last_time(path, OWN_TIME, "Elapsed")
    return float(match.group(1)), int(match.group(2))


def read_orfs(path):
    hours, minutes, seconds, memory = last_time(path, ORFS_TIME, "Elapsed time").groups()
    return int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds), int(memory)


def read_signoff(path):
    if not os.path.isfile(path):
        fail(f"no sign-off report {path}")
    with open(path) as handle:
        report = json.load(handle)
    checks = report.get("checks")
    if not checks:
        fail(f"{path} has no checks")
    rows = []
    for name, check in checks.items():
        if "seconds" not in check:
            fail(f"check {name} in {path} has no time")
        rows.append((name, check["seconds"], check["status"]))
    return report["verdict"], rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", default="build/flow", help="the flow's build folder")
    parser.add_argument("--orfs-logs", default="build/flow/orfs/logs/ihp-sg13g2/bokaro_ina/base")
    parser.add_argument("--signoff", nargs="*", default=[], help="LABEL=report.json of each sign-off run")
    parser.add_argument("--after", nargs="*", default=[],
                        help="LABEL=FILE of each step after the fill, in order, FILE being the last that it writes")
    parser.add_argument("--start", type=float, help="start of the run, in seconds since the epoch")
    arguments = parser.parse_args()

    rows = []
    synth = [read_orfs(os.path.join(arguments.orfs_logs, name)) for name in SYNTH_LOGS]
    rows.append(("synthesis", sum(time for time, _ in synth), max(memory for _, memory in synth)))
    for stage, log in FLOW_STAGES:
        time, memory = read_own(os.path.join(arguments.flow, "logs", log))
        rows.append((stage, time, memory))
    total = sum(time for _, time, _ in rows)

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Stage")
    print("     - Wall time, s")
    print("     - Peak memory, GB")
    for stage, time, memory in rows:
        print(f"   * - {stage}")
        print(f"     - {time:,.0f}")
        print(f"     - {memory / 1048576:.1f}")
    print("   * - flow stages in all")
    print(f"     - {total:,.0f}")
    print("     -")
    # The steps after the fill write no time line, so their span is read from the files that they write: each
    # ends when its last file was written, and starts when the step before it ended.
    if arguments.after:
        marks = [("fill done", os.path.join(arguments.flow, "final_filled.gds"))]
        marks += [tuple(pair.split("=", 1)) for pair in arguments.after]
        times = []
        for label, path in marks:
            if not os.path.exists(path):
                fail(f"no {path} for the step '{label}'")
            times.append((label, os.path.getmtime(path)))
        print()
        print("After the fill, from the times at which each step's last file was written:")
        print()
        print(".. code-block:: text")
        print()
        for (_, before), (label, after) in zip(times, times[1:]):
            print(f"   {label:<44} {after - before:8.0f} s")
        if arguments.start is not None:
            print(f"   {'whole run, from its start':<44} {times[-1][1] - arguments.start:8.0f} s")
    for pair in arguments.signoff:
        label, path = pair.split("=", 1)
        verdict, checks = read_signoff(path)
        print()
        print(f"Sign-off checks of the {label} (verdict {verdict}), time of each check; the checks run side by side:")
        print()
        print(".. code-block:: text")
        print()
        for name, seconds, status in checks:
            print(f"   {name:<12} {status:<5} {seconds:8.1f} s")


if __name__ == "__main__":
    main()
