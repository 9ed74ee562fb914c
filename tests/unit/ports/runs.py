#!/usr/bin/env python3
"""Top-level bench runs"""

import argparse
import json
import pathlib
import sys
import tomllib


def fail(text):
    print(f"runs.py: {text}", file=sys.stderr)
    sys.exit(1)


def extra_benches(root, name, seen):
    if name in seen:
        return []
    seen.add(name)
    path = root / name
    if not path.is_file():
        fail(f"no sign-off configuration {path}")
    config = tomllib.loads(path.read_text())
    entries = list(config.get("extra_bench", []))
    for included in config.get("include", []):
        entries += extra_benches(root, included, seen)
    return entries


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", type=pathlib.Path, required=True)
    parser.add_argument("--config", default="signoff/bokaro_ina.toml")
    parser.add_argument("--list", type=pathlib.Path, help="runs to make instead, one line of plusargs each")
    args = parser.parse_args()

    # Read the design's bench
    design = json.loads((args.root / "design.json").read_text())
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    runs = list(bench["plusargs"])

    # Add extra runs of the same bench
    # An extra bench with its own top or files cannot run on this build, so it stops the test rather than go unseen.
    for entry in extra_benches(args.root, args.config, set()):
        if entry.get("top") != bench["top"] or entry.get("files") != bench["files"]:
            fail(f"extra bench {entry.get('top')} {entry.get('files')} is not the design's bench")
        runs += entry.get("plusargs", [])

    # Take a list of runs in place of them
    if args.list:
        if not args.list.is_file():
            fail(f"no run list {args.list}")
        lines = (line.split("#")[0].strip() for line in args.list.read_text().splitlines())
        runs = [line for line in lines if line]

    if not runs:
        fail("no bench runs")

    # Print each run once
    names = set()
    for plusargs in runs:
        name = run_name(plusargs)
        if name in names:
            fail(f"run {plusargs} listed twice")
        names.add(name)
        print(f"{name}\t{plusargs} +period_ns={period}")


if __name__ == "__main__":
    main()
