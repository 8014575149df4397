#!/usr/bin/env python3
"""Copy a level's layout, netlist and sign-off parasitics into its hand-off folder."""

import argparse
import hashlib
import json
import os
import shutil
import sys

# Extraction corners of the sign-off run, by the names of the hand-off views
EXTRACTIONS = {"slow": "SS", "fast": "FF"}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--results", required=True, help="the level's flow results (6_final.*)")
    parser.add_argument("--signoff", required=True, help="the level's whole sign-off run")
    parser.add_argument("--output", required=True, help="the level's hand-off folder")
    args = parser.parse_args()

    def stop(message):
        sys.exit(f"handoff {args.level}: {message}")

    # The parasitics must come from a sign-off run on this very layout
    report_path = os.path.join(args.signoff, "report.json")
    if not os.path.isfile(report_path):
        stop(f"no sign-off report {report_path}; run make signoff")
    with open(report_path) as stream:
        inputs = json.load(stream).get("inputs", {})
    database = os.path.join(args.results, "6_final.odb")
    layout = os.path.join(args.results, "6_final.gds")
    for path in (database, layout):
        if not os.path.isfile(path):
            stop(f"no {path}")
        signed_off = inputs.get(os.path.relpath(path))
        if signed_off is None:
            stop(f"{report_path} names no {os.path.relpath(path)}")
        if signed_off != digest(path):
            stop(f"{path} changed after the sign-off run in {args.signoff}; run make signoff")

    parasitics = {}
    for view, corner in EXTRACTIONS.items():
        spef = os.path.join(args.signoff, "parasitics", f"{corner}.spef")
        if not os.path.isfile(spef) or os.path.getsize(spef) == 0:
            stop(f"no sign-off parasitics {spef}")
        with open(spef) as stream:
            header = stream.read(4096)
        if f'*DESIGN "{args.level}"' not in header:
            stop(f"{spef} is not of {args.level}")
        parasitics[view] = spef

    os.makedirs(args.output, exist_ok=True)
    shutil.copyfile(layout, os.path.join(args.output, f"{args.level}.gds"))
    shutil.copyfile(os.path.join(args.results, "6_final.v"), os.path.join(args.output, f"{args.level}.v"))
    for view, spef in parasitics.items():
        shutil.copyfile(spef, os.path.join(args.output, f"{args.level}_{view}.spef"))
    print(f"handoff {args.level}: layout, netlist and the parasitics of {args.signoff}")


if __name__ == "__main__":
    main()
