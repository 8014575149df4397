#!/usr/bin/env python3
"""Clock insertion delay and skew across the levels, from the flat timing sessions."""

import argparse
import statistics
import sys
from collections import defaultdict
from pathlib import Path

# Port registers of every level must lie within 30 ps of the mean arrival at
# the top's own registers, from which the top's port budgets count. At 100 MHz
# they may lie within 5% of the period, as signoff allows there.
CORE_LIMIT_PS = 30.0
SLOW_CLOCK_SHARE = 0.05
SIDES = {"input": "inside", "output": "inside", "driver": "top", "receiver": "top"}


class CheckError(Exception):
    pass


def level_of(instance, partitions):
    head = instance.split("/", 1)[0]
    return head if head in partitions else "top"


def read_session(path, partitions):
    """Clock periods, arrivals by clock and pin, port registers by level and side, and unclocked registers."""
    if not path.is_file():
        raise CheckError(f"missing {path}")
    periods = {}
    arrivals = defaultdict(dict)
    ports = defaultdict(set)
    sinks = None
    unclocked = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        try:
            if fields[0] == "clock" and len(fields) == 3:
                periods[fields[1]] = float(fields[2])
            elif fields[0] in ("arrival", "macro") and len(fields) == 6:
                if fields[5] in arrivals[fields[1]]:
                    raise CheckError(f"{path}:{number}: {fields[5]} listed twice")
                arrivals[fields[1]][fields[5]] = (float(fields[3]), float(fields[4]), fields[0])
            elif fields[0] == "port" and len(fields) == 4 and fields[2] in ("input", "output", "driver", "receiver"):
                if fields[1] != "top" and fields[1] not in partitions:
                    raise ValueError
                ports[(fields[1], fields[2])].add(fields[3])
            elif fields[0] == "unclocked" and len(fields) == 2:
                unclocked.append(fields[1])
            elif fields[0] == "sinks" and len(fields) == 2:
                sinks = int(fields[1])
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{number}: can't read '{line}'") from None
    if sinks is None:
        raise CheckError(f"{path}: incomplete, no count of sinks")
    if sinks != sum(len(pins) for pins in arrivals.values()):
        raise CheckError(f"{path}: {sinks} sinks counted, {sum(len(pins) for pins in arrivals.values())} listed")
    return periods, arrivals, ports, unclocked


def middle(times):
    return (times[0] + times[1]) / 2


def judge_session(mode, corner, periods, arrivals, ports, partitions, lines):
    failures = []
    levels = ["top"] + partitions
    for clock in sorted(arrivals):
        if clock not in periods:
            raise CheckError(f"{mode}/{corner}: no period of {clock}")
        pins = {}
        for pin, times in arrivals[clock].items():
            pins.setdefault(pin.rsplit("/", 1)[0], times)
        limit = CORE_LIMIT_PS if periods[clock] < 1000 else SLOW_CLOCK_SHARE * periods[clock]
        top_registers = [middle(times) for instance, times in pins.items()
                         if times[2] == "arrival" and level_of(instance, partitions) == "top"]
        if not top_registers:
            failures.append(f"{mode}/{corner}/{clock}: no register of the top")
            continue
        mean = statistics.mean(top_registers)
        flat_mean = statistics.mean(middle(times) for times in pins.values() if times[2] == "arrival")
        lines.append(f"{mode} at {corner}, {clock} (period {periods[clock]:g} ps): mean arrival {mean:.1f} ps at the "
                     f"top's registers and {flat_mean:.1f} ps at all, port registers within {limit:g} ps of the first")
        lines.append(f"  {'level':10} {'registers':>9} {'earliest':>9} {'latest':>9} {'mean':>8} {'macros':>7} "
                     f"{'earliest':>9} {'latest':>9}   {'port registers':>14} {'from mean':>17}")

        # Insertion delay of each level
        for level in levels:
            registers = [times for instance, times in pins.items()
                         if times[2] == "arrival" and level_of(instance, partitions) == level]
            macros = [times for instance, times in pins.items()
                      if times[2] == "macro" and level_of(instance, partitions) == level]
            if clock == "clk" and not registers:
                failures.append(f"{mode}/{corner}/{clock}: no register of {level}")
                continue
            if clock == "clk" and level != "top" and not macros:
                failures.append(f"{mode}/{corner}/{clock}: no macro of {level}")
            if not registers:
                continue

            # Port registers of this level, its own side of its ports
            own = set()
            for (owner, side), names in ports.items():
                if (level == "top" and owner == "top") or (owner == level and SIDES[side] == "inside"):
                    own |= names
            offsets = [middle(pins[name]) - mean for name in own if name in pins]
            if level != "top" and clock == "clk" and not offsets:
                failures.append(f"{mode}/{corner}/{clock}: no port register of {level}")
            row = (f"  {level:10} {len(registers):9d} {min(t[0] for t in registers):9.1f} "
                   f"{max(t[1] for t in registers):9.1f} {statistics.mean(middle(t) for t in registers):8.1f}")
            if macros:
                row += f" {len(macros):7d} {min(t[0] for t in macros):9.1f} {max(t[1] for t in macros):9.1f}"
            else:
                row += f" {'':7} {'':9} {'':9}"
            if offsets:
                row += f"   {len(offsets):14d} {min(offsets):+8.1f} {max(offsets):+8.1f}"
                worst = max(offsets, key=abs)
                if abs(worst) > limit:
                    over = sum(1 for offset in offsets if abs(offset) > limit)
                    failures.append(f"{mode}/{corner}/{clock}: {over} port registers of {level} are more than "
                                    f"{limit:g} ps from the top's mean, worst {worst:+.1f} ps")
            lines.append(row)

        # Both sides of each partition's pins
        for level in partitions:
            top_side = set()
            inside = set()
            for (owner, side), names in ports.items():
                if owner == level:
                    (top_side if SIDES[side] == "top" else inside).update(names)
            top_times = [middle(pins[name]) for name in top_side if name in pins]
            inside_times = [middle(pins[name]) for name in inside if name in pins]
            if not top_times or not inside_times:
                if clock == "clk":
                    failures.append(f"{mode}/{corner}/{clock}: no register on one side of {level}'s pins")
                continue
            offsets = [time - mean for time in top_times]
            worst = max(max(top_times) - min(inside_times), max(inside_times) - min(top_times))
            lines.append(f"  {level:10} pins: top's registers {len(top_times)}, {min(offsets):+.1f} to "
                         f"{max(offsets):+.1f} ps from the mean; the partition's {len(inside_times)}, mean "
                         f"{statistics.mean(inside_times) - mean:+.1f} ps; widest pair {worst:.1f} ps")
            if max(abs(offset) for offset in offsets) > limit:
                failures.append(f"{mode}/{corner}/{clock}: the top's registers at {level}'s pins are up to "
                                f"{max(offsets, key=abs):+.1f} ps from the top's mean")
        lines.append("")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder of the flat timing sessions")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "mbist"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--partitions", nargs="+", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    lines = ["Clock arrival across the levels (ps)", ""]
    failures = []
    try:
        for mode in args.modes:
            for corner in args.corners:
                path = Path(args.work) / f"{mode}_{corner}" / "clock_arrivals.txt"
                periods, arrivals, ports, unclocked = read_session(path, args.partitions)
                if "clk" not in arrivals:
                    raise CheckError(f"{path}: no arrival of clk")
                if unclocked:
                    failures.append(f"{mode}/{corner}: {len(unclocked)} registers have no clock, first "
                                    f"{unclocked[0]} (see {path})")
                failures += judge_session(mode, corner, periods, arrivals, ports, args.partitions, lines)
    except CheckError as error:
        failures.append(str(error))
    if failures:
        lines += [f"FAIL: {failure}" for failure in failures]
    else:
        lines.append("PASS: every level clocked, and every port register within its limit of the top's mean")
    report = "\n".join(lines) + "\n"
    Path(args.summary).parent.mkdir(parents=True, exist_ok=True)
    Path(args.summary).write_text(report)
    print(report, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
