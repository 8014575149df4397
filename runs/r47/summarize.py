#!/usr/bin/env python3
"""Views against flat timing for every partition copy and corner, from the logs of the r47 scripts."""

import re
import sys
from pathlib import Path

LOGS = Path(sys.argv[1] if len(sys.argv) > 1 else "/var/cache/taimen/views47/logs")
ROUND_REPORT = Path(sys.argv[2] if len(sys.argv) > 2 else
                    "/var/cache/taimen/clean/flow/taimen/reports/asap7/taimen/base/5_eco_hold.rpt")
COPIES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3", "u_limiter"]
CORNERS = ["slow", "fast"]
VIEW_EDGE = {"slow": 30.0, "fast": 15.0}
NUMBER = r"([-+]?[0-9.]+)"


def design(copy):
    return "limiter" if copy == "u_limiter" else "stripe_slice"


def partition_sweep(name, corner):
    """Latency window and first entry pin at each input edge of the partition alone."""
    sweep = {}
    for line in (LOGS / f"partition_edge_{name}_{corner}.log").read_text().splitlines():
        match = re.match(rf"{name} {corner} edge\s+{NUMBER}: \d+ port registers, latency {NUMBER} to {NUMBER}, "
                         rf"mean {NUMBER}; entry \S+ at {NUMBER} edge {NUMBER}", line)
        if match:
            edge, low, high, mean, entry_time, entry_edge = map(float, match.groups())
            sweep[edge] = dict(low=low, high=high, mean=mean, entry_time=entry_time, entry_edge=entry_edge)
    return sweep


def interpolate(sweep, edge, key):
    points = sorted(sweep)
    edge = min(max(edge, points[0]), points[-1])
    for left, right in zip(points, points[1:]):
        if left <= edge <= right:
            share = (edge - left) / (right - left)
            return sweep[left][key] + share * (sweep[right][key] - sweep[left][key])
    return sweep[points[0]][key]


def flat(state, corner):
    text = (LOGS / f"flat_{state}_{corner}" / "session.log").read_text()
    found = {"mean": float(re.search(rf"^mean {corner} {NUMBER}", text, re.M).group(1))}
    for copy in COPIES:
        row = {}
        match = re.search(rf"^driver {copy} {corner} \S+ at {NUMBER} edge {NUMBER}", text, re.M)
        row["driver"], row["driver_edge"] = map(float, match.groups())
        match = re.search(rf"^entry {copy} {corner} \S+ at {NUMBER} edge {NUMBER}", text, re.M)
        row["entry"], row["entry_edge"] = map(float, match.groups())
        match = re.search(rf"^registers {copy} {corner} \d+: arrival {NUMBER} to {NUMBER} mean {NUMBER}", text, re.M)
        row["low"], row["high"], row["registers"] = map(float, match.groups())
        found[copy] = row
    return found


def view_session(path):
    text = path.read_text()
    found = {}
    for label in ("extracted", "short", "unseen"):
        for copy in COPIES:
            for corner in CORNERS:
                match = re.search(rf"^{label} {copy} {corner} pin {NUMBER} inside {NUMBER} offset {NUMBER} "
                                  rf"window {NUMBER} {NUMBER}", text, re.M)
                if match:
                    pin, inside, offset, low, high = map(float, match.groups())
                    found[(label, copy, corner)] = dict(pin=pin, inside=inside, offset=offset, low=low, high=high)
        for corner in CORNERS:
            match = re.search(rf"^{label} mean {corner} {NUMBER}", text, re.M)
            if match:
                found[(label, "mean", corner)] = float(match.group(1))
    for copy in COPIES:
        match = re.search(rf"^driver {copy} \S+ slow {NUMBER} fast {NUMBER}", text, re.M)
        if match:
            found[("driver", copy, "slow")], found[("driver", copy, "fast")] = map(float, match.groups())
        match = re.search(rf"^{copy}/clk \^ {NUMBER}:{NUMBER}", text, re.M)
        if match:
            found[("pin_edge", copy, "fast")], found[("pin_edge", copy, "slow")] = map(float, match.groups())
    return found


def round_report():
    found = {}
    for line in ROUND_REPORT.read_text().splitlines():
        match = re.match(rf"branches (\S+) at (slow|fast): pin {NUMBER} ps, port registers {NUMBER} ps inside, "
                         rf"{NUMBER} ps from the mean \({NUMBER} to {NUMBER}\)", line)
        if match:
            copy, corner = match.group(1), match.group(2)
            pin, inside, offset, low, high = map(float, match.groups()[2:])
            found[(copy, corner)] = dict(pin=pin, inside=inside, offset=offset, low=low, high=high)
    return found


def main():
    sweeps = {(name, corner): partition_sweep(name, corner) for name in ("stripe_slice", "limiter") for corner in CORNERS}
    measured = round_report()
    for state, view_log in (("round", "round_view_r43.log"), ("final", "final_view_r43.log")):
        views = view_session(LOGS / view_log)
        print(f"== {state}: r43 {'after the second round (5_eco_hold.odb, 5_levels.spef)' if state == 'round' else 'as signed off (6_final)'}")
        print(f"{'copy':9} {'corner':6} {'round':>15} {'chain unseen':>15} {'views':>15} {'flat':>15}"
              f" | {'pin edge':>8} {'flat pin':>8} {'entry v':>8} {'entry f':>8} {'T equiv':>7}"
              f" | {'L view':>7} {'L alone':>7} {'L flat':>7} | {'driver':>6} {'L drv':>6} {'total':>6}")
        for corner in CORNERS:
            flat_corner = flat(state, corner)
            mean = flat_corner["mean"]
            for copy in COPIES:
                sweep = sweeps[(design(copy), corner)]
                row = flat_corner[copy]
                view = views[("extracted", copy, corner)]
                unseen = views.get(("unseen", copy, corner))
                edge = VIEW_EDGE[corner]
                entry_view = sweep[edge]["entry_edge"]
                equivalent = row["entry_edge"] - (entry_view - edge)
                alone = interpolate(sweep, equivalent, "mean")
                flat_latency = row["registers"] - row["driver"]
                view_latency = view["pin"] - views[("driver", copy, corner)] + view["inside"]
                flat_window = f"{row['low'] - mean:+.1f}/{row['high'] - mean:+.1f}"
                view_window = f"{view['low']:+.1f}/{view['high']:+.1f}"
                unseen_window = f"{unseen['low']:+.1f}/{unseen['high']:+.1f}" if unseen and state == "round" else ""
                taken = measured.get((copy, corner)) if state == "round" else None
                round_window = f"{taken['low']:+.1f}/{taken['high']:+.1f}" if taken else ""
                driver_shift = views[("driver", copy, corner)] - row["driver"]
                print(f"{copy:9} {corner:6} {round_window:>15} {unseen_window:>15} {view_window:>15} {flat_window:>15}"
                      f" | {edge:8.1f} {row['driver_edge']:8.1f} {entry_view:8.1f} {row['entry_edge']:8.1f} {equivalent:7.1f}"
                      f" | {view['inside']:7.1f} {alone:7.1f} {flat_latency:7.1f}"
                      f" | {driver_shift:+6.1f} {view_latency - flat_latency:+6.1f} {view['offset'] - (row['registers'] - mean):+6.1f}")
            print(f"   mean at {corner}: flat {mean:.2f}, view session {views[('extracted', 'mean', corner)]:.2f}")
        print()


if __name__ == "__main__":
    main()
