#!/usr/bin/env python3
"""Static IR drop added over the levels, from signoff's voltage files."""

import argparse
import csv
import sys
from pathlib import Path

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class CheckError(Exception):
    pass


def voltages(folder, net):
    """(instance, voltage) of every row of signoff's ir/NET.voltage.csv."""
    path = Path(folder) / "ir" / f"{net}.voltage.csv"
    if not path.is_file():
        raise CheckError(f"missing {path}")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != COLUMNS:
            raise CheckError(f"{path}: header {header}, expected {COLUMNS}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(COLUMNS):
                raise CheckError(f"{path}:{number}: can't read {row}")
            try:
                rows.append((row[0], float(row[5])))
            except ValueError:
                raise CheckError(f"{path}:{number}: can't read voltage {row[5]!r}") from None
    if not rows:
        raise CheckError(f"{path}: no rows")
    return path, rows


def drop(voltage, ground, supply):
    return voltage if ground else supply - voltage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="signoff's output folder of the top")
    parser.add_argument("--partition", action="append", default=[], help="INSTANCE=FOLDER, signoff's output folder")
    parser.add_argument("--power", nargs="+", default=["VDD"])
    parser.add_argument("--ground", nargs="+", default=["VSS"])
    parser.add_argument("--supply", type=float, default=0.7, help="V")
    parser.add_argument("--limit", type=float, default=3.0, help="% of the supply, all levels together")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    lines = [f"Static IR drop over the levels, % of {args.supply:g} V", ""]
    failures = []
    try:
        copies = []
        for entry in args.partition:
            instance, equals, folder = entry.partition("=")
            if not equals or not instance or not folder:
                raise CheckError(f"can't read --partition {entry}: give INSTANCE=FOLDER")
            copies.append((instance, folder))
        if not copies:
            raise CheckError("no --partition given")

        lines.append(f"{'rail':5} {'instance':10} {'top at pins':>12} {'partition':>10} {'sum':>7} {'limit':>6}")
        for net, ground in [(net, False) for net in args.power] + [(net, True) for net in args.ground]:
            top_path, top_rows = voltages(args.top, net)
            top_worst = max(drop(voltage, ground, args.supply) for _, voltage in top_rows)
            own = {}
            for instance, folder in copies:
                if folder not in own:
                    own[folder] = max(drop(voltage, ground, args.supply) for _, voltage in voltages(folder, net)[1])
                at_pins = [drop(voltage, ground, args.supply) for name, voltage in top_rows if name == instance]
                if not at_pins:
                    raise CheckError(f"{top_path}: no row for the pins of {instance}")

                # Signoff holds a partition's supply pins ideal, so the drop
                # that the top's grid leaves at those pins adds to its own
                top_part = 100 * max(at_pins) / args.supply
                own_part = 100 * own[folder] / args.supply
                total = top_part + own_part
                lines.append(f"{net:5} {instance:10} {top_part:12.3f} {own_part:10.3f} {total:7.3f} {args.limit:6g}")
                if total > args.limit:
                    failures.append(f"{net} at {instance}: {top_part:.3f}% in the top and {own_part:.3f}% in the "
                                    f"partition add up to {total:.3f}%, above {args.limit:g}%")
            lines.append(f"{net:5} {'top alone':10} {100 * top_worst / args.supply:12.3f}")
    except (CheckError, OSError) as error:
        failures.append(str(error))

    lines.append("")
    if failures:
        lines += [f"FAIL: {failure}" for failure in failures]
    else:
        lines.append(f"PASS: every rail of every partition copy within {args.limit:g}% over both levels")
    report = "\n".join(lines) + "\n"
    Path(args.summary).parent.mkdir(parents=True, exist_ok=True)
    Path(args.summary).write_text(report)
    print(report, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
