#!/usr/bin/env python3
"""Hold the slacks timed with a hand-off SDC to those of the level's sign-off run."""

import argparse
import json
import re
import sys

CORNERS = {"slow": ("setup", "SS"), "fast": ("hold", "FF")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("mode")
    parser.add_argument("corner", choices=CORNERS)
    parser.add_argument("--report", required=True, help="report.json of the level's sign-off run")
    parser.add_argument("--result", required=True, help="slacks written by scripts/handoff_readback.tcl (ps)")
    args = parser.parse_args()
    check, corner = CORNERS[args.corner]

    def stop(message):
        sys.exit(f"handoff {args.level} {args.mode}: {message}")

    with open(args.result) as stream:
        timed = {key: float(value) for key, value in (line.split() for line in stream if line.strip())}
    with open(args.report) as stream:
        report = json.load(stream)

    # The figure in ns with six decimals, the output item as printed, five digits
    figure = f"{check}_slack_{args.mode}_{corner}_ns"
    if figure not in report.get("figures", {}):
        stop(f"no {figure} in {args.report}")
    expected = {"worst": (report["figures"][figure] * 1000, 0.01)}
    item = f"output_{check}/{args.mode}/{corner}"
    texts = [entry["text"] for entry in report["checks"]["slack"]["items"] if entry["name"] == item]
    match = re.match(r"(-?\d+\.?(\d*)) ns", texts[0]) if texts else None
    if not match:
        stop(f"no {item} slack in {args.report}")
    expected["output"] = (float(match.group(1)) * 1000, 0.5 * 10 ** (3 - len(match.group(2))) + 0.01)

    for key, (signed_off, tolerance) in expected.items():
        if key not in timed:
            stop(f"no {key} slack in {args.result}")
        if abs(timed[key] - signed_off) > tolerance:
            where = "to an output" if key == "output" else "over all paths"
            stop(f"{check} slack {where} {timed[key]:.3f} ps at {corner} with the hand-off SDC, "
                 f"{signed_off:.3f} ps in sign-off")
    print(f"handoff {args.level} {args.mode}: {check} slack at {corner} as in sign-off "
          f"({timed['worst']:.3f} ps, {timed['output']:.3f} ps to an output)")


if __name__ == "__main__":
    main()
