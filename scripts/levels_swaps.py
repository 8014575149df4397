#!/usr/bin/env python3
"""Threshold-voltage round of the top: the partitions' clock chains onto the top's mean, measured flat.

The routed top and every partition copy are timed flat on their extracted
parasitics (func mode, one sta session a corner, scripts/levels_swaps.tcl).
Each buffer of a partition's clock chain, from the partition's clock pin back
to the tree's last shared buffer, may change between the kit's LVT, RVT and
SLVT cells of its size, which have the same outline and pins, so that no wire
moves. A chain's shift at each corner is taken as the sum of its swaps'
shifts, each measured alone, and every combination of a chain is tried
against its partition's window of port registers at SS and FF together. The
chosen swaps are then timed together; at SS the setup they cost is repaired
by moving the top's cells on the worst path to SLVT, and at FF hold under its
margin by moving the top's cells on the worst path one flavour slower, after
which a last session at SS times setup with every swap. The round fails if
hold or setup ends negative.
"""

import argparse
import itertools
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flat_timing  # noqa: E402

SCRIPT = Path(__file__).resolve().parent / "levels_swaps.tcl"
VTS = ("L", "R", "SL")


class RoundError(Exception):
    pass


def prepare(args):
    """Stitched parasitics and the sessions' environment, as flat_timing.py prepares them."""
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    netlists, spefs = {}, {}
    for entry in args.partition:
        instance, files = entry.split("=")
        netlist, spef = files.split(",")
        netlists[instance] = str(flat_timing.need(netlist, f"netlist of {instance}"))
        spefs[instance] = str(flat_timing.need(spef, f"SPEF of {instance}"))
    flat_timing.need(args.top_netlist, "top netlist")
    flat_timing.need(args.top_spef, "top SPEF")
    flat_timing.check_modules(args.top_netlist, netlists)
    inside, port_nets = {}, {}
    for spef_path in sorted(set(spefs.values())):
        spef = flat_timing.Spef(spef_path)
        inside[spef_path] = work / f"{spef.design}_inside.spef"
        port_nets[spef_path] = flat_timing.split_partition(spef, inside[spef_path])
    partitions = {instance: port_nets[path] for instance, path in spefs.items()}
    missed = flat_timing.stitch(flat_timing.Spef(args.top_spef), partitions, work / "top_stitched.spef")
    if missed:
        raise RoundError(f"{len(missed)} partition port nets met no net of the top, first {missed[0]}")
    return {
        "LEVELS_TOP_NETLIST": args.top_netlist,
        "LEVELS_TOP_SPEF": str(work / "top_stitched.spef"),
        "LEVELS_NETLISTS": " ".join(f"{instance} {path}" for instance, path in netlists.items()),
        "LEVELS_SPEFS": " ".join(f"{instance} {inside[path]}" for instance, path in spefs.items()),
        "LEVELS_MODE": "func",
        "LEVELS_SDC": "constraints/taimen/func.sdc",
        "LEVELS_LOAD_ONLY": "1",
    }


def session(args, environment, step, corner, extra):
    out = Path(args.work) / f"{step}_{corner}"
    out.mkdir(parents=True, exist_ok=True)
    for stale in out.iterdir():
        stale.unlink()
    env = dict(os.environ, **environment, **extra)
    env.update(LEVELS_OUT=str(out), LEVELS_SWAPS_STEP=step, LEVELS_SWAPS_CORNER=corner,
               LEVELS_LIBERTY=" ".join(args.liberty_slow if corner == "slow" else args.liberty_fast))
    started = time.time()
    with open(out / "session.log", "w") as log:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)],
                                env=env, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    text = (out / "session.log").read_text()
    # The kit's Liberty warns of its own, and a path search between the core
    # clock and the 100 MHz one finds no common period (Warning 1010)
    errors = [line for line in text.splitlines()
              if line.startswith("Error") or (line.startswith("Warning") and ".lib" not in line
                                              and not line.startswith("Warning 1010:"))]
    lines = (out / "swaps_result.txt").read_text().splitlines() if (out / "swaps_result.txt").is_file() else []
    if result.returncode or errors or not lines or lines[-1] != "done":
        detail = errors[0] if errors else f"exit code {result.returncode}"
        raise RoundError(f"{step}/{corner}: the session failed ({detail}); see {out}/session.log")
    print(f"{step}/{corner}: {time.time() - started:.0f} s", flush=True)
    return lines


def read_windows(lines, label):
    windows = {}
    for line in lines:
        fields = line.split()
        if fields[:2] == [label, "window"]:
            windows[fields[2]] = (float(fields[3]), float(fields[4]))
    return windows


def choose(chains, windows, shifts, target):
    """Swaps of each chain whose partition lies further than target from the mean."""
    chosen, notes = [], []
    for partition, cells in chains.items():
        (slow_lo, slow_hi), (fast_lo, fast_hi) = windows["slow"][partition], windows["fast"][partition]
        worst_now = max(abs(slow_lo), abs(slow_hi), abs(fast_lo), abs(fast_hi))
        if worst_now <= target:
            notes.append(f"{partition}: {worst_now:.1f} ps from the mean, left as it is")
            continue
        options = []
        for cell, master in cells:
            option = [(master, 0.0, 0.0)]
            for (p, c, other), by_corner in shifts.items():
                if p == partition and c == cell and set(by_corner) == {"slow", "fast"}:
                    option.append((other, by_corner["slow"], by_corner["fast"]))
            options.append(option)
        best = None
        for combination in itertools.product(*options):
            slow = sum(choice[1] for choice in combination)
            fast = sum(choice[2] for choice in combination)
            worst = max(abs(slow_lo + slow), abs(slow_hi + slow), abs(fast_lo + fast), abs(fast_hi + fast))
            swaps = sum(1 for choice, (cell, master) in zip(combination, cells) if choice[0] != master)
            key = (round(worst, 1), swaps)
            if best is None or key < best[0]:
                best = (key, combination, slow, fast)
        (worst, swaps), combination, slow, fast = best
        notes.append(f"{partition}: {worst_now:.1f} ps from the mean, {swaps} swaps for a predicted {worst:.1f} ps "
                     f"(shift {slow:+.1f} ps at SS, {fast:+.1f} ps at FF)")
        for choice, (cell, master) in zip(combination, cells):
            if choice[0] != master:
                chosen.append((cell, choice[0]))
    return chosen, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--partition", action="append", default=[], help="INSTANCE=NETLIST,SPEF")
    parser.add_argument("--liberty-slow", nargs="+", required=True)
    parser.add_argument("--liberty-fast", nargs="+", required=True)
    parser.add_argument("--chains", required=True, help="lines 'chain PARTITION MASTER:CELL ...', pin first")
    parser.add_argument("--target", type=float, default=22.0, help="ps from the mean that a partition may keep")
    parser.add_argument("--setup-margin", type=float, default=5.0)
    # Flat hold at FF read a partition's scan inputs 4.7 ps worse than the
    # second ECO round's views did (r54)
    parser.add_argument("--hold-margin", type=float, default=1.0)
    parser.add_argument("--swaps", required=True, help="file of swaps to write")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--timeout", type=float, default=3600)
    args = parser.parse_args()

    lines = ["Threshold-voltage round of the top (ps)", ""]
    try:
        chains = {}
        for line in flat_timing.need(args.chains, "chains").read_text().splitlines():
            fields = line.split()
            if len(fields) < 3 or fields[0] != "chain":
                raise RoundError(f"{args.chains}: can't read '{line}'")
            chains[fields[1]] = [tuple(entry.split(":", 1)[::-1]) for entry in fields[2:]]
        environment = prepare(args)
        chain_text = " ".join(f"{p} {','.join(cell for cell, master in cells)}" for p, cells in chains.items())

        with ThreadPoolExecutor(max_workers=2) as pool:
            measured = dict(zip(("slow", "fast"), pool.map(
                lambda corner: session(args, environment, "measure", corner, {"LEVELS_SWAPS_CHAINS": chain_text}),
                ("slow", "fast"))))
        windows = {corner: read_windows(result, "before") for corner, result in measured.items()}
        shifts = {}
        for corner, result in measured.items():
            for line in result:
                fields = line.split()
                if fields[0] == "shift":
                    shifts.setdefault((fields[1], fields[2], fields[4]), {})[corner] = float(fields[5])
        chosen, notes = choose(chains, windows, shifts, args.target)
        lines += notes

        swaps = Path(args.swaps)
        swaps.write_text("".join(f"swap {cell} {master}\n" for cell, master in chosen))
        slow = session(args, environment, "apply", "slow",
                       {"LEVELS_SWAPS_FILE": str(swaps), "LEVELS_SWAPS_SETUP_MARGIN": str(args.setup_margin)})
        repaired = [line.split()[1:] for line in slow if line.startswith("swap ")]
        swaps.write_text("".join(f"swap {cell} {master}\n" for cell, master in chosen + [tuple(r) for r in repaired]))
        fast = session(args, environment, "apply", "fast",
                       {"LEVELS_SWAPS_FILE": str(swaps), "LEVELS_SWAPS_SETUP_MARGIN": str(args.setup_margin),
                        "LEVELS_SWAPS_HOLD_MARGIN": str(args.hold_margin)})
        held = [line.split()[1:] for line in fast if line.startswith("swap ")]
        if held:
            swaps.write_text("".join(f"swap {cell} {master}\n"
                                     for cell, master in chosen + [tuple(r) for r in repaired + held]))
            # Setup with every swap, repairing nothing more
            slow = session(args, environment, "apply", "slow",
                           {"LEVELS_SWAPS_FILE": str(swaps), "LEVELS_SWAPS_SETUP_MARGIN": "-1e9"})
        lines.append(f"clock chain swaps {len(chosen)}, setup repair swaps {len(repaired)}, "
                     f"hold repair swaps {len(held)}")
        lines.append(f"  {'level':10} {'SS before':>17} {'SS after':>17} {'FF before':>17} {'FF after':>17}")
        after = {"slow": read_windows(slow, "after"), "fast": read_windows(fast, "after")}
        for partition in chains:
            row = f"  {partition:10}"
            for corner in ("slow", "fast"):
                for table in (windows, after):
                    lo, hi = table[corner][partition]
                    row += f" {lo:+8.1f}{hi:+8.1f}"
            lines.append(row)
        figures = {}
        for corner, result in (("slow", slow), ("fast", fast)):
            for line in result:
                fields = line.split()
                if fields[0] in ("setup", "hold"):
                    figures[(fields[0], corner)] = float(fields[1])
                if fields[0] == "setup_unrepaired":
                    lines.append(f"setup not repaired: {fields[1]} ps at {fields[2]}")
                if fields[0] == "hold_unrepaired":
                    lines.append(f"hold not repaired: {fields[1]} ps at {fields[2]}")
        lines.append(f"setup at SS {figures[('setup', 'slow')]:.1f} ps, hold at FF {figures[('hold', 'fast')]:.1f} ps, "
                     f"hold at SS {figures[('hold', 'slow')]:.1f} ps")
        problems = []
        if figures[("setup", "slow")] < 0:
            problems.append(f"setup at SS {figures[('setup', 'slow')]:.1f} ps")
        if min(figures[("hold", "slow")], figures[("hold", "fast")]) < 0:
            problems.append(f"hold {min(figures[('hold', 'slow')], figures[('hold', 'fast')]):.1f} ps")
        if problems:
            raise RoundError("after the swaps: " + ", ".join(problems))
        lines.append("done")
        status = 0
    except (RoundError, flat_timing.CheckError, subprocess.TimeoutExpired, OSError, KeyError, ValueError) as error:
        lines.append(f"FAIL: {error}")
        status = 1
    text = "\n".join(lines) + "\n"
    Path(args.summary).parent.mkdir(parents=True, exist_ok=True)
    Path(args.summary).write_text(text)
    print(text, end="")
    sys.exit(status)


if __name__ == "__main__":
    main()
