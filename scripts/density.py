# Density check of the block's GDS

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

from fill import DENSITY, Block, densities, windows

# The kit's density rules
# TM2.c, the global TopMetal2 minimum, counts the chip's straps and fill over the block, so it is reported and left
# to the chip. A marker of any other rule fails the check, as does a rule that the deck's log does not show running.
CHIP_RULE = "TM2.c"
RULES = (["AFil.g", "AFil.g1", "AFil.g2", "AFil.g3", "GFil.g"]
         + [f"M{number}.{rule}" for number in range(1, 6) for rule in "jk"]
         + [f"M{number}Fil.{rule}" for number in range(1, 6) for rule in "hk"]
         + ["TM1.c", "TM1.d", "TM2.c", "TM2.d", "LBE.i"]
         + [f"Slt.i_{layer}" for layer in ["M1", "M2", "M3", "M4", "M5", "TM1", "TM2"]])

# Limits by layer
# Keys of the kit's rule values: block minimum, block maximum, window minimum, window maximum.
METAL_LIMITS = ("Mn_j", "Mn_k", "MFil_h", "MFil_k")
LIMITS = {"Activ": ("AFil_g", "AFil_g1", "AFil_g2", "AFil_g3"), "GatPoly": ("GFil_g", None, None, None),
          "Metal1": ("M1_j", "M1_k", "MFil_h", "MFil_k"), "Metal2": METAL_LIMITS, "Metal3": METAL_LIMITS,
          "Metal4": METAL_LIMITS, "Metal5": METAL_LIMITS, "TopMetal1": ("TM1_c", "TM1_d", None, None),
          "TopMetal2": ("TM2_c", "TM2_d", None, None), "LBE": (None, "LBE_i", None, None)}

# The window measure must give the deck's block density to within this, in points
TOLERANCE = 0.02
MARKERS_SHOWN = 20

KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout")
DECK = os.path.join(KIT, "tech", "drc", "rule_decks", "density.drc")
TECH_VALUES = os.path.join(KIT, "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json")

lines = []


def say(message=""):
    print(message, flush=True)
    lines.append(message)


def finish(report, failures):
    if failures:
        say(f"DENSITY FAIL: {'; '.join(failures)}")
    os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"Wrote {report}", flush=True)
    sys.exit(1 if failures else 0)


def arguments():
    parser = argparse.ArgumentParser(description="Run the kit's density deck on the block's GDS")
    parser.add_argument("gds", help="the filled GDS")
    parser.add_argument("--top", default="bokaro_ina", help="the design's top cell")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", default="build/flow/density", help="folder for the deck's log and markers")
    parser.add_argument("--report", default="build/flow/reports/density.txt")
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--deck", default=DECK)
    return parser.parse_args()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def rule_values(deck):
    """The rule values that the deck reads: the kit's technology file over the deck's defaults."""
    default = os.path.join(os.path.dirname(deck), "sg13g2_tech_default.json")
    tech = TECH_VALUES if os.path.isfile(TECH_VALUES) else default
    values = {}
    for path in (default, tech):
        with open(path) as handle:
            values |= json.load(handle)["drc_rules"]
    return values, default, tech


def run_deck(options, default, tech, log, markers):
    for path in (log, markers):
        if os.path.exists(path):
            os.remove(path)
    # Turn the boundary sanity markers on, so that an unclear chip outline fails rather than moving the windows
    switches = {"input": os.path.abspath(options.gds), "topcell": options.top, "report": markers, "log": log,
                "threads": options.threads, "run_mode": "deep", "precheck_drc": "false", "density_sanity": "true",
                "drc_json": tech, "drc_json_default": default}
    command = [options.klayout, "-b", "-r", options.deck]
    for key, value in switches.items():
        command += ["-rd", f"{key}={value}"]
    print(" ".join(command), flush=True)
    started = time.time()
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        return None, 0.0, str(error)
    for line in process.stdout:
        print(line.rstrip(), flush=True)
    return process.wait(), time.time() - started, None


def read_log(path):
    """The rules that ran, the chip box and the density of each layer, from the deck's log."""
    text = open(path, encoding="utf-8", errors="replace").read()
    message = r"^.*?: Memory Usage \(\d+K\) : "
    ran = re.findall(message + r"Executing rule (\S+)\s*$", text, re.M)
    box = re.search(message + r"Using bbox (\S+) for density window origin", text, re.M)
    table = {name: float(value) for name, value in
             re.findall(message + r"(\w+)\s+Density % =\s*([\d.]+)%", text, re.M)}
    ended = re.search(message + r"KLayout DRC run for density table completed", text, re.M)
    return ran, box[1] if box else None, table, ended is not None


def read_markers(path):
    """Each category of the deck's report with its markers, as lists of their text values."""
    report = rdb.ReportDatabase("")
    report.load(path)
    found = {}
    for category in report.each_category():
        items = []
        for item in report.each_item_per_category(category.rdb_id()):
            items.append([value.string() if value.is_string() else str(value) for value in item.each_value()])
        found[category.name()] = items
    return found


def marker_fields(marker):
    return dict(re.match(r"(\w+)\s*: (.*)", value).groups() for value in marker if re.match(r"\w+\s*: ", value))


def marker_gap(marker):
    gap = re.match(r"[\d.]+", marker_fields(marker).get("gap_percent", ""))
    return float(gap[0]) if gap else 0.0


def marker_text(marker):
    """One line for a marker: where it is, and its density against the limit if the deck gives them."""
    fields = marker_fields(marker)
    if "window_bbox_um" in fields:
        where = f"window {fields['window_bbox_um']} um"
    elif "chip_bbox_um" in fields:
        where = "block"
    else:
        return marker[0] if marker else "no location"
    return f"{where}: {fields.get('ratio_percent')}% against {fields.get('limit_percent')}, {fields.get('gap_percent')}"


def percent(value):
    return f"{100 * value:.2f}"


def limit_text(values, keys):
    low, high, window_low, window_high = (values.get(key) if key else None for key in keys)
    parts = []
    if low is not None and high is not None:
        parts.append(f"block {percent(low)} to {percent(high)}%")
    elif low is not None:
        parts.append(f"block {percent(low)}% or more")
    elif high is not None:
        parts.append(f"block {percent(high)}% at most")
    if window_low is not None and window_high is not None:
        parts.append(f"windows {percent(window_low)} to {percent(window_high)}%")
    return ", ".join(parts)


def main():
    options = arguments()
    failures = []

    # Check the inputs
    if not os.environ.get("PDK_ROOT"):
        failures.append("PDK_ROOT is not set, so the kit's density deck cannot be found")
    elif not os.path.isfile(options.deck):
        failures.append(f"the kit's density deck {options.deck} is missing")
    if not os.path.isfile(options.gds):
        failures.append(f"{options.gds} is missing")
    if failures:
        finish(options.report, failures)
    try:
        values, default, tech = rule_values(options.deck)
    except (OSError, ValueError, KeyError) as error:
        finish(options.report, [f"cannot read the kit's rule values: {error}"])
    say(f"Density of {options.gds} (SHA-256 {sha256(options.gds)[:12]}), top cell {options.top}")
    say(f"Kit's deck {options.deck}, rule values {tech}")

    # Run the kit's deck
    os.makedirs(options.work, exist_ok=True)
    stem = os.path.splitext(os.path.basename(options.gds))[0]
    log = os.path.abspath(os.path.join(options.work, f"{stem}.log"))
    markers = os.path.abspath(os.path.join(options.work, f"{stem}.lyrdb"))
    status, seconds, error = run_deck(options, default, tech, log, markers)
    if error:
        finish(options.report, [f"{options.klayout} cannot start: {error}"])
    if status != 0:
        finish(options.report, [f"the deck stopped with exit status {status}, see {log}"])
    if not os.path.isfile(log):
        finish(options.report, [f"the deck wrote no log {log}"])
    ran, box, table, ended = read_log(log)
    if not ended:
        finish(options.report, [f"the deck's log {log} does not end with its density report"])
    if not os.path.isfile(markers):
        finish(options.report, [f"the deck wrote no marker report {markers}"])
    try:
        found = read_markers(markers)
    except RuntimeError as error:
        finish(options.report, [f"cannot read the deck's marker report {markers}: {str(error)[:200]}"])
    say(f"The deck ran in {seconds:.0f} s on {options.threads} threads, markers in {markers}")

    # Check that every rule ran and every layer has a density
    missing = [rule for rule in RULES if rule not in ran]
    if missing:
        failures.append(f"the deck's log shows no run of {', '.join(missing)}")
    unread = [name for name in LIMITS if name not in table]
    if unread:
        failures.append(f"the deck's log gives no density of {', '.join(unread)}")
    if not box:
        failures.append("the deck's log gives no chip box")
    if failures:
        finish(options.report, failures)

    # Measure the windows on the deck's chip box
    say(f"Measuring the 800 um windows over the chip box {box} um")
    started = time.time()
    block = Block(options.gds, options.top, options.threads)
    die = db.DBox.from_s(box).to_itype(block.dbu)
    if die != block.die:
        say(f"The deck's chip box differs from the die {block.die.to_dtype(block.dbu)} um; the windows follow the deck")
    block.die = die
    measured, _ = densities(block)
    count = len(windows(block))
    print(f"Measured in {time.time() - started:.0f} s", flush=True)
    apart = [f"{name} {percent(measured[name][0])}% against {table[name]:.2f}%" for name in DENSITY
             if abs(100 * measured[name][0] - table[name]) > TOLERANCE]
    if apart:
        failures.append(f"the window measure does not follow the deck over the block: {', '.join(apart)}")

    # Report each layer
    say()
    say(f"Density over the block (the deck's) and over its {count} windows of 800 um (the fill step's measure)")
    say(f"  {'Layer':<10} {'Block':>7}   {'Windows':<18}  Kit's limits")
    for name, keys in LIMITS.items():
        span = f"{percent(measured[name][1])} to {percent(measured[name][2])}%" if name in measured else "-"
        say(f"  {name:<10} {table[name]:6.2f}%   {span:<18}  {limit_text(values, keys)}")

    # Report each rule
    say()
    known = RULES + [name for name in ran if name not in RULES]
    known += [name for name in found if name not in known]
    clean = [rule for rule in known if rule != CHIP_RULE and not found.get(rule)]
    for rule in known:
        items = found.get(rule, [])
        if rule == CHIP_RULE or not items:
            continue
        say(f"{rule}: {len(items)} marker{'s' if len(items) > 1 else ''}")
        # List the windows furthest from their limit first
        for marker in sorted(items, key=marker_gap, reverse=True)[:MARKERS_SHOWN]:
            say(f"  {marker_text(marker)}")
        if len(items) > MARKERS_SHOWN:
            say(f"  and {len(items) - MARKERS_SHOWN} more")
        failures.append(f"{rule} has {len(items)} marker{'s' if len(items) > 1 else ''}")
    say(f"No marker: {', '.join(clean)} ({len(clean)} rules)")
    chip = len(found.get(CHIP_RULE, []))
    say(f"{CHIP_RULE}, left to the chip: {chip} marker{'' if chip == 1 else 's'}, TopMetal2 {table['TopMetal2']:.2f}% "
        f"over the block against a minimum of {percent(values['TM2_c'])}%. The chip's straps and fill over the block "
        "count toward it, so the chip's density run decides it.")
    if not failures:
        say(f"DENSITY PASS: no marker on the {len(clean)} rules that the block decides; "
            f"{CHIP_RULE} is left to the chip")
    finish(options.report, failures)


if __name__ == "__main__":
    main()
