# Hand-off manifest

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib

MODES = ["func", "shift"]
MANIFEST = "manifest.json"
SUMS = "SHA256SUMS"
SIGNOFF_REPORTS = ["setup", "hold", "max_slew", "max_capacitance"]
OWN_REPORTS = ["ports.rpt", "electrical.rpt", "summary.tsv"]
# The shipped constraints must give sign-off's slack to within this, in ns
SLACK_TOLERANCE = 0.001


def fail(message):
    print(f"HANDOFF-MANIFEST FAIL: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def expected_files(corners):
    files = ["gds/bokaro_ina.gds", "lef/bokaro_ina.lef", "lef/pins.tsv", "netlist/bokaro_ina.v",
             "scan/chains.tsv", "scan/chain_order.tsv"]
    for corner in corners:
        files += [f"liberty/bokaro_ina_{corner}.lib", f"spef/bokaro_ina_{corner}.spef"]
        for mode in MODES:
            files.append(f"sdc/bokaro_ina_{mode}_{corner}.sdc")
            files += [f"timing/{mode}/{corner}/{name}.rpt" for name in SIGNOFF_REPORTS]
            files += [f"timing/{mode}/{corner}/{name}" for name in OWN_REPORTS]
    return files


def files_on_disk(folder):
    found = []
    for root, _, names in os.walk(folder):
        for name in names:
            path = os.path.relpath(os.path.join(root, name), folder)
            if path not in (MANIFEST, SUMS):
                found.append(path)
    return sorted(found)


def item_slack(report, name):
    for item in report["checks"]["slack"]["items"]:
        if item["name"] == name:
            match = re.match(r"(-?[\d.]+(?:e-?\d+)?) ns", item["text"])
            if not match:
                fail(f"cannot read the slack of {name} in the sign-off report: {item['text'][:60]}")
            return float(match.group(1))
    return None


def read_summary(path):
    values = {}
    with open(path) as summary:
        lines = summary.read().splitlines()
    if not lines or lines[0].split("\t") != ["mode", "corner", "kind", "slack_ns"]:
        fail(f"{path} has no header")
    for line in lines[1:]:
        mode, corner, kind, value = line.split("\t")
        values[kind] = None if value == "none" else float(value)
    return values


# Hold the shipped constraints to sign-off's slack
# The worst setup slack over registers, outputs and recovery, and the worst hold slack over registers, outputs and
# removal, must match sign-off's at each mode and corner.
def compare_slack(folder, report, corner_names):
    for corner, long in corner_names.items():
        for mode in MODES:
            ours = read_summary(os.path.join(folder, "timing", mode, corner, "summary.tsv"))
            for kind, names in (("setup", ["setup", "output_setup", "recovery"]),
                                ("hold", ["hold", "output_hold", "removal"])):
                theirs = [item_slack(report, f"{name}/{mode}/{long}") for name in names]
                theirs = [value for value in theirs if value is not None]
                if not theirs:
                    fail(f"the sign-off report has no {kind} slack for {mode} at {long}")
                if ours.get(kind) is None:
                    fail(f"no {kind} slack in timing/{mode}/{corner}/summary.tsv")
                difference = ours[kind] - min(theirs)
                print(f"{mode} {corner} {kind}: {ours[kind]:.4f} ns, sign-off {min(theirs):.4f} ns")
                if abs(difference) > SLACK_TOLERANCE:
                    fail(f"{mode} {corner} {kind} slack is {ours[kind]:.4f} ns with the shipped constraints and "
                         f"{min(theirs):.4f} ns at sign-off")


def write(arguments):
    folder = arguments.folder
    with open(arguments.report) as handle:
        report = json.load(handle)
    with open(arguments.config, "rb") as handle:
        config = tomllib.load(handle)
    corner_names = dict(pair.split("=", 1) for pair in arguments.corners)

    # Check that the layout and database are the ones sign-off read
    for key, path in (("gds", os.path.join(folder, "gds", "bokaro_ina.gds")), ("odb", arguments.odb)):
        if key == "odb" and path is None:
            continue
        recorded = report.get("inputs", {}).get(config["files"][key])
        if recorded is None:
            fail(f"the sign-off report records no checksum for {config['files'][key]}")
        if sha256(path) != recorded:
            fail(f"{path} is not the {key} that sign-off read ({config['files'][key]}, {recorded[:12]})")
        print(f"{path} is the {key} that sign-off read")

    compare_slack(folder, report, corner_names)

    # List the files
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    open_checks = sorted(name for name, check in report["checks"].items() if check["status"] in ("fail", "open"))
    files = [{"path": path, "sha256": sha256(os.path.join(folder, path)),
              "bytes": os.path.getsize(os.path.join(folder, path))} for path in files_on_disk(folder)]
    manifest = {
        "design": report.get("top", "bokaro_ina"),
        "commit": commit,
        "signoff_verdict": report["verdict"],
        "signoff_release": report.get("release"),
        "signoff_open_checks": open_checks,
        "signoff_report_sha256": sha256(arguments.report),
        "files": files,
    }
    with open(os.path.join(folder, MANIFEST), "w") as handle:
        json.dump(manifest, handle, indent=1)
        handle.write("\n")
    with open(os.path.join(folder, SUMS), "w") as handle:
        for entry in files:
            handle.write(f"{entry['sha256']}  {entry['path']}\n")
    print(f"Wrote {folder}/{MANIFEST}: {len(files)} files, commit {commit[:12]}, sign-off {report['verdict']}"
          + (f" (open: {', '.join(open_checks)})" if open_checks else ""))


def read_manifest(folder):
    path = os.path.join(folder, MANIFEST)
    if not os.path.isfile(path):
        fail(f"no {MANIFEST} in {folder}")
    with open(path) as handle:
        return path, json.load(handle)


# Record the release run's verdict beside the sign-off run's
# The release run must have read the shipped layout and the database that the sign-off run read, so that its verdict
# is one on these views.
def release(arguments):
    folder = arguments.folder
    path, manifest = read_manifest(folder)
    if not os.path.isfile(arguments.report):
        fail(f"no release report {arguments.report}")
    with open(arguments.report) as handle:
        report = json.load(handle)
    with open(arguments.config, "rb") as handle:
        config = tomllib.load(handle)
    if report.get("release") is not True:
        fail(f"{arguments.report} is not from a release run (signoff run --release)")
    if "verdict" not in report:
        fail(f"{arguments.report} has no verdict")
    for key, read in (("gds", os.path.join(folder, "gds", "bokaro_ina.gds")), ("odb", arguments.odb)):
        recorded = report.get("inputs", {}).get(config["files"][key])
        if recorded is None:
            fail(f"the release report records no checksum for {config['files'][key]}")
        if sha256(read) != recorded:
            fail(f"the release run did not read {read} ({config['files'][key]}, {recorded[:12]})")
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    if commit != manifest["commit"]:
        fail(f"the release run is at commit {commit[:12]} and the views at {manifest['commit'][:12]}")
    open_checks = sorted(name for name, check in report["checks"].items() if check["status"] in ("fail", "open"))
    manifest["release_verdict"] = report["verdict"]
    manifest["release_open_checks"] = open_checks
    manifest["release_report_sha256"] = sha256(arguments.report)
    with open(path, "w") as handle:
        json.dump(manifest, handle, indent=1)
        handle.write("\n")
    print(f"Recorded the release run in {path}: {report['verdict']}, sign-off run {manifest['signoff_verdict']}"
          + (f" (open: {', '.join(open_checks)})" if open_checks else ""))


def check(arguments):
    folder = arguments.folder
    _, manifest = read_manifest(folder)
    for key in ("commit", "signoff_verdict", "files"):
        if not manifest.get(key):
            fail(f"{MANIFEST} has no {key}")
    listed = {entry["path"]: entry for entry in manifest["files"]}

    # Check that every view is there and listed
    missing = [name for name in expected_files(arguments.corners)
               if not os.path.isfile(os.path.join(folder, name)) or os.path.getsize(os.path.join(folder, name)) == 0]
    if missing:
        fail(f"{len(missing)} views missing or empty: {', '.join(missing[:6])}")
    unlisted = [name for name in files_on_disk(folder) if name not in listed]
    if unlisted:
        fail(f"{len(unlisted)} files are not in the manifest: {', '.join(unlisted[:6])}")
    not_listed = [name for name in expected_files(arguments.corners) if name not in listed]
    if not_listed:
        fail(f"{len(not_listed)} views are not in the manifest: {', '.join(not_listed[:6])}")

    # Check every checksum
    stale = []
    for name, entry in listed.items():
        file = os.path.join(folder, name)
        if not os.path.isfile(file):
            stale.append(f"{name} (gone)")
        elif sha256(file) != entry["sha256"]:
            stale.append(name)
    with open(os.path.join(folder, SUMS)) as handle:
        sums = dict(reversed(line.split("  ", 1)) for line in handle.read().splitlines())
    if sums != {name: entry["sha256"] for name, entry in listed.items()}:
        fail(f"{SUMS} does not agree with {MANIFEST}")
    if stale:
        fail(f"{len(stale)} files differ from their checksum: {', '.join(stale[:6])}")
    release_verdict = manifest.get("release_verdict")
    if arguments.release and release_verdict is None:
        fail(f"{MANIFEST} records no release run")
    print(f"HANDOFF-MANIFEST PASS: {len(listed)} files match, commit {manifest['commit'][:12]}, "
          f"sign-off {manifest['signoff_verdict']}"
          + (f", release run {release_verdict}" if release_verdict is not None else ", no release run recorded"))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("folder")
    writer.add_argument("--report", required=True, help="sign-off report.json")
    writer.add_argument("--config", required=True, help="sign-off configuration")
    writer.add_argument("--odb", help="final database, held to sign-off's checksum")
    writer.add_argument("--corners", nargs="+", required=True, help="CORNER=SIGNOFF_NAME pairs")
    checker = commands.add_parser("check")
    checker.add_argument("folder")
    checker.add_argument("--corners", nargs="+", required=True)
    checker.add_argument("--release", action="store_true", help="fail unless a release run is recorded")
    releaser = commands.add_parser("release")
    releaser.add_argument("folder")
    releaser.add_argument("--report", required=True, help="report.json of signoff run --release")
    releaser.add_argument("--config", required=True, help="sign-off configuration")
    releaser.add_argument("--odb", required=True, help="final database, held to the release run's checksum")
    arguments = parser.parse_args()
    if arguments.command == "write":
        write(arguments)
    elif arguments.command == "release":
        release(arguments)
    else:
        check(arguments)


if __name__ == "__main__":
    main()
