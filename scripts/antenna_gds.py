# Antenna check of the block's GDS with the SRAMs' own wires and gates
#
# Sign-off's antenna check runs check_antennas on the database, which sees an SRAM only through its LEF, and the
# kit's antenna deck credits a net with a diode or driver that any metal joins, even one above the layer being
# judged. This check runs a copy of the kit's deck, written at run time into the work folder, in which a diode or a
# driver counts for a layer only if that layer or one below it joins it to the gate: for each metal and via the
# deck adds that layer's area over the gate area only where no diffusion of over 0.16 um2 is joined so far, sums the
# layers, and marks every gate whose sum reaches the limit of its Ant.b (metal) or Ant.d (via) rule. Any marker of
# any rule fails the check, as do a deck that cannot be made, a rule that the log does not show running, a crash and
# a missing report.

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time

import klayout.db  # noqa: F401 (the report's shapes are db classes)
import klayout.rdb as rdb

KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout")
DECK = os.path.join(KIT, "tech", "drc", "rule_decks", "antenna.drc")

# The changes to the kit's deck, each of which must match the number of times given
# The first counts no net as protected as a whole, the second joins the diffusion to each layer's evaluation, the
# third leaves out a layer's area where that diffusion is joined, and the fourth points the copy at the kit's rule
# values.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", lambda match: "0", 1),
    (r"\{ var =>", lambda match: '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", lambda match: "area(d) > 0.16 ? 0 : " + match[0], 1),
]
SCRIPT_DIR = r"^ *script_dir = .*$"

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c"] + [f"Ant.{rule}_{metal}" for metal in METALS for rule in "be"]
         + [f"Ant.{rule}_{via}" for via in VIAS for rule in "df"] + ["Ant.g", "Ant.h", "Ant.i"])
MARKERS_SHOWN = 50

lines = []


def say(message=""):
    print(message, flush=True)
    lines.append(message)


def finish(report, failures):
    if failures:
        say(f"ANTENNA FAIL: {'; '.join(failures)}")
    else:
        say("ANTENNA PASS")
    os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"Wrote {report}", flush=True)
    sys.exit(1 if failures else 0)


def arguments():
    parser = argparse.ArgumentParser(description="Run the kit's antenna deck, counting diffusion layer by layer")
    parser.add_argument("gds", help="the block's GDS")
    parser.add_argument("--top", default="bokaro_ina", help="the design's top cell")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", default="build/flow/antenna", help="folder for the deck's copy, log and markers")
    parser.add_argument("--report", default="build/flow/reports/antenna_gds.txt")
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--deck", default=DECK, help="the kit's antenna deck")
    return parser.parse_args()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write_deck(kit_deck, copy):
    """Write the stricter copy of the kit's deck, or return why it cannot be made."""
    text = open(kit_deck, encoding="utf-8").read()
    for pattern, replacement, expected in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != expected:
            return f"the kit's antenna deck has {count} matches of {pattern!r}, where the check expects {expected}"
    folder = os.path.dirname(os.path.abspath(kit_deck)).replace("'", r"\'")
    text, count = re.subn(SCRIPT_DIR, lambda match: f"  script_dir = '{folder}'", text, flags=re.M)
    if count < 1:
        return "the kit's antenna deck no longer sets script_dir"
    with open(copy, "w", encoding="utf-8") as handle:
        handle.write(text)
    return None


def run_deck(options, deck, log, markers):
    for path in (log, markers):
        if os.path.exists(path):
            os.remove(path)
    switches = {"input": os.path.abspath(options.gds), "topcell": options.top, "report": markers, "log": log,
                "threads": options.threads, "run_mode": "deep"}
    command = [options.klayout, "-b", "-r", deck]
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


def rules_run(log):
    """The rules that the deck's log shows running."""
    text = open(log, encoding="utf-8", errors="replace").read()
    message = r"^.*?: Memory Usage \(\d+K\) : "
    ran = set(re.findall(message + r"Executing rule (Ant\.\w)\s*$", text, re.M))
    for pair in re.findall(message + r"Executing rules (Ant\.\w) and (Ant\.\w)\s*$", text, re.M):
        ran.update(pair)
    ran.update(re.findall(message + r"Executing (Ant\.\w_\w+)\s*$", text, re.M))
    return ran


def read_markers(path):
    """Each category of the deck's report with its markers, as (box, values) pairs."""
    report = rdb.ReportDatabase("")
    report.load(path)
    found = {}
    for category in report.each_category():
        items = []
        for item in report.each_item_per_category(category.rdb_id()):
            box = None
            texts = []
            for value in item.each_value():
                if value.is_polygon():
                    box = value.polygon().bbox() if box is None else box + value.polygon().bbox()
                elif value.is_box():
                    box = value.box() if box is None else box + value.box()
                elif value.is_edge_pair():
                    pair_box = value.edge_pair().bbox()
                    box = pair_box if box is None else box + pair_box
                else:
                    texts.append(value.string() if value.is_string() else str(value))
            items.append((box, texts))
        found[category.name()] = items
    return found


def marker_text(rule, box, texts):
    """Where a marker's gate is and, for a metal rule, the gate's cumulative ratio up to that metal.

    A marker carries the deck's ratios as unnamed values. The cumulative metal ratios never fall from one layer to the
    next, and the via sums are not yet made when the metal rules run, so the largest value of a metal rule's marker is
    its cumulative ratio.
    """
    where = f"gate at {box.center().x:.3f}, {box.center().y:.3f} um" if box is not None else "no location"
    if rule.startswith("Ant.b_"):
        ratios = [float(text.split(":")[-1]) for text in texts if re.fullmatch(r"float: [-+0-9.eE]+", text)]
        if ratios:
            return f"{where}, cumulative ratio {max(ratios):.1f}"
    return f"{where}{': ' + '; '.join(texts) if texts else ''}"


def main():
    options = arguments()
    failures = []
    if not os.environ.get("PDK_ROOT"):
        finish(options.report, ["PDK_ROOT is not set, so the kit's antenna deck cannot be found"])
    for path, what in ((options.deck, "the kit's antenna deck"), (options.gds, "the GDS")):
        if not os.path.isfile(path):
            failures.append(f"{what} {path} is missing")
    if failures:
        finish(options.report, failures)
    say(f"Antenna check of {options.gds} (SHA-256 {sha256(options.gds)[:12]}), top cell {options.top}")
    say(f"Copy of the kit's deck {options.deck}, with diffusion counted from the layer that joins it")

    os.makedirs(options.work, exist_ok=True)
    deck = os.path.join(options.work, "antenna_strict.drc")
    problem = write_deck(options.deck, deck)
    if problem:
        finish(options.report, [problem])
    stem = os.path.splitext(os.path.basename(options.gds))[0]
    log = os.path.abspath(os.path.join(options.work, f"{stem}.log"))
    markers = os.path.abspath(os.path.join(options.work, f"{stem}.lyrdb"))
    status, seconds, error = run_deck(options, deck, log, markers)
    if error:
        finish(options.report, [f"KLayout did not start: {error}"])
    say(f"The deck ran for {seconds / 60:.1f} min and exited with {status}")
    if status != 0:
        failures.append(f"KLayout exited with {status}")
    if not os.path.isfile(log):
        failures.append("the deck wrote no log")
    else:
        missing = [rule for rule in RULES if rule not in rules_run(log)]
        if missing:
            failures.append(f"the log does not show {len(missing)} rules running: {', '.join(missing)}")
    if not os.path.isfile(markers):
        failures.append("the deck wrote no report")
        finish(options.report, failures)
    try:
        found = read_markers(markers)
    except Exception as error:  # the report cannot be read, whatever the reason
        finish(options.report, failures + [f"cannot read the deck's report {markers}: {error}"])
    unknown = sorted(set(found) - set(RULES))
    if unknown:
        failures.append(f"the report has categories that the check does not know: {', '.join(unknown)}")

    say("")
    say(f"{'rule':<20} {'markers':>8}")
    total = 0
    for rule in RULES:
        count = len(found.get(rule, []))
        total += count
        say(f"{rule:<20} {count:>8}")
    shown = 0
    for rule in RULES:
        for box, texts in found.get(rule, []):
            if shown == MARKERS_SHOWN:
                break
            if shown == 0:
                say("")
                say(f"Markers (the first {MARKERS_SHOWN} are shown; {markers} holds them all):")
            say(f"  {rule} {marker_text(rule, box, texts)}")
            shown += 1
    say("")
    if total:
        failures.append(f"{total} antenna markers")
    finish(options.report, failures)


if __name__ == "__main__":
    main()
