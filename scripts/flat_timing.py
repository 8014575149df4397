#!/usr/bin/env python3
"""Flat timing of the top with every partition copy's netlist and parasitics."""

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

MODES = ("func", "shift", "mbist")
CORNERS = ("slow", "fast")
SCRIPT = Path(__file__).resolve().parent / "flat_timing.tcl"
UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
NODE_OFFSET = 10_000_000


class CheckError(Exception):
    pass


def need(path, what):
    if not path or not Path(path).is_file():
        raise CheckError(f"missing {what}: {path or '(not given)'}")
    return Path(path)


def plain(name):
    return name.replace("\\", "")


# SPEF reading

class Spef:
    """Header, name map and nets of one SPEF file, each net as its lines."""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.nets = []
        self.capacitance = self.resistance = None
        self.design = None
        section = "header"
        net = None
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                text = line.rstrip("\n")
                if net is not None:
                    net.append(text)
                    if text.startswith("*END"):
                        self.nets.append(net)
                        net = None
                    continue
                if text.startswith("*D_NET"):
                    net = [text]
                    section = "nets"
                    continue
                if section == "nets":
                    if text.strip():
                        raise CheckError(f"{path}:{number}: unexpected line between nets: {text}")
                    continue
                self.header.append(text)
                if text.startswith("*NAME_MAP"):
                    section = "names"
                elif text.startswith("*PORTS"):
                    section = "ports"
                elif section == "names" and text.startswith("*"):
                    key, _, value = text.partition(" ")
                    self.names[key] = value.strip()
                elif text.startswith("*DESIGN "):
                    self.design = text.split(None, 1)[1].strip().strip('"')
                elif text.startswith("*C_UNIT"):
                    self.capacitance = unit(text, path)
                elif text.startswith("*R_UNIT"):
                    self.resistance = unit(text, path)
        if net is not None:
            raise CheckError(f"{path}: the last net has no *END")
        if self.capacitance is None or self.resistance is None:
            raise CheckError(f"{path}: no *C_UNIT or *R_UNIT")
        if not self.nets:
            raise CheckError(f"{path}: no nets")

    def name(self, token):
        return plain(self.names.get(token, token))


def unit(line, path):
    fields = line.split()
    if len(fields) != 3 or fields[2].upper() not in UNITS:
        raise CheckError(f"{path}: can't read {line}")
    return float(fields[1]) * UNITS[fields[2].upper()]


def sections(lines):
    """The lines of a net under *CONN, *CAP and *RES."""
    parts = {"*CONN": [], "*CAP": [], "*RES": []}
    current = None
    for text in lines[1:]:
        word = text.strip()
        if word in parts:
            current = parts[word]
        elif word.startswith("*END"):
            break
        elif word and current is not None:
            current.append(word)
    return parts


def node_split(token):
    prefix, colon, suffix = token.rpartition(":")
    return (prefix, suffix) if colon else (None, token)


# Stitching
#
# A partition's port net is split between two SPEF files, the wire up to the
# pin in the top's and the rest in the partition's. OpenSTA keeps one parasitic
# network for each net of the top and times the top's part alone, so the
# partition's loads on that net come out unannotated. Each port net is
# therefore appended to the top's net under the copy's instance name, and left
# out of the partition's SPEF that is read with -path.

class PortNet:
    def __init__(self, spef, lines):
        self.token = lines[0].split()[1]
        parts = sections(lines)
        self.ports = []
        self.pins = []
        for entry in parts["*CONN"]:
            fields = entry.split()
            if fields[0] == "*P":
                self.ports.append(plain(fields[1]))
            elif fields[0] == "*I":
                self.pins.append(fields[1:])
        self.caps = [entry.split() for entry in parts["*CAP"]]
        self.resistors = [entry.split() for entry in parts["*RES"]]
        self.spef = spef


def split_partition(spef, inside_path):
    """Port nets by port name; the rest written to inside_path."""
    by_port = {}
    with open(inside_path, "w") as stream:
        stream.write("\n".join(spef.header) + "\n")
        for lines in spef.nets:
            if any(text.startswith("*P ") for text in lines):
                net = PortNet(spef, lines)
                if len(net.ports) != 1:
                    raise CheckError(f"{spef.path}: net {net.token} joins the ports {', '.join(net.ports)}")
                for port in net.ports:
                    by_port[port] = net
            else:
                stream.write("\n".join(lines) + "\n\n")
    return by_port


def stitch(top, partitions, output):
    """Writes the top's SPEF with the partitions' port nets appended.

    partitions maps an instance name to its port nets by port name. Returns
    the instance and port of every partition port net that no net of the
    top met.
    """
    used = set()
    with open(output, "w") as stream:
        stream.write("\n".join(top.header) + "\n")
        for lines in top.nets:
            parts = sections(lines)
            head = lines[0].split()
            net_token = head[1]
            conn = list(parts["*CONN"])
            caps = [entry.split()[1:] for entry in parts["*CAP"]]
            resistors = [entry.split()[1:] for entry in parts["*RES"]]
            total = float(head[2])
            block = 0
            for entry in parts["*CONN"]:
                fields = entry.split()
                if fields[0] != "*I":
                    continue
                owner, port = node_split(fields[1])
                instance = top.name(owner)
                if instance not in partitions or plain(port) not in partitions[instance]:
                    continue
                part = partitions[instance][plain(port)]
                used.add((instance, plain(port)))
                block += 1
                added = append_port_net(part, instance, fields[1], net_token, block, top, conn, caps, resistors)
                total += added
            stream.write(f"*D_NET {net_token} {total:.6g}\n*CONN\n")
            stream.write("".join(f"{entry}\n" for entry in conn))
            if caps:
                stream.write("*CAP\n")
                stream.write("".join(f"{index} {' '.join(fields)}\n" for index, fields in enumerate(caps, 1)))
            if resistors:
                stream.write("*RES\n")
                stream.write("".join(f"{index} {' '.join(fields)}\n" for index, fields in enumerate(resistors, 1)))
            stream.write("*END\n\n")
    missed = []
    for instance, nets in partitions.items():
        for port in nets:
            if (instance, port) not in used:
                missed.append(f"{instance}/{port}")
    return sorted(missed)


def append_port_net(part, instance, pin_token, net_token, block, top, conn, caps, resistors):
    """Adds one partition port net to a top net's lists; returns its capacitance in the top's unit."""
    spef = part.spef
    scale_c = spef.capacitance / top.capacitance
    scale_r = spef.resistance / top.resistance
    base = NODE_OFFSET * block

    def rename(token):
        prefix, suffix = node_split(token)
        if prefix is None:
            if plain(suffix) not in part.ports:
                raise CheckError(f"{spef.path}: node {token} of {part.token} is neither a port nor a pin")
            return pin_token
        if prefix == part.token:
            if not suffix.isdigit():
                raise CheckError(f"{spef.path}: node {token} has no number")
            return f"{net_token}:{base + int(suffix)}"
        return f"{instance}/{spef.names.get(prefix, prefix)}:{suffix}"

    pins = {fields[0] for fields in part.pins}

    def is_own(token):
        prefix, suffix = node_split(token)
        if prefix is None:
            return plain(suffix) in part.ports
        return prefix == part.token or token in pins

    for fields in part.pins:
        conn.append(" ".join(["*I", rename(fields[0])] + fields[1:]))
    added = 0.0
    for fields in part.caps:
        if len(fields) == 3:
            node, value = fields[1], float(fields[2])
        elif len(fields) == 4:
            # Coupling is grounded at this net's node, as OpenSTA does by default
            node = fields[1] if is_own(fields[1]) else fields[2]
            if not is_own(node):
                raise CheckError(f"{spef.path}: coupling {' '.join(fields)} touches no node of {part.token}")
            value = float(fields[3])
        else:
            raise CheckError(f"{spef.path}: can't read capacitance {' '.join(fields)}")
        value *= scale_c
        added += value
        caps.append([rename(node), f"{value:.6g}"])
    for fields in part.resistors:
        if len(fields) != 4:
            raise CheckError(f"{spef.path}: can't read resistance {' '.join(fields)}")
        resistors.append([rename(fields[1]), rename(fields[2]), f"{float(fields[3]) * scale_r:.6g}"])
    return added


# Netlists

MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)", re.MULTILINE)


def modules(path):
    return [plain(name) for name in MODULE.findall(Path(path).read_text())]


def check_modules(top_netlist, netlists):
    """Every module is defined once; the partitions' netlists each define their own."""
    seen = {}
    for path in [top_netlist, *sorted(set(netlists.values()))]:
        for name in modules(path):
            if name in seen and seen[name] != path:
                raise CheckError(f"module {name} is defined in both {seen[name]} and {path}")
            seen[name] = path
    return seen


# Sessions

def run_session(args, mode, corner, environment):
    out = Path(args.work) / f"{mode}_{corner}"
    out.mkdir(parents=True, exist_ok=True)
    for stale in out.iterdir():
        stale.unlink()
    env = dict(os.environ, **environment)
    env.update(LEVELS_OUT=str(out), LEVELS_MODE=mode, LEVELS_SDC=f"constraints/taimen/{mode}.sdc",
               LEVELS_LIBERTY=" ".join(args.liberty_slow if corner == "slow" else args.liberty_fast))
    started = time.time()
    with open(out / "session.log", "w") as log:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)],
                                env=env, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    seconds = time.time() - started
    (out / "seconds.txt").write_text(f"{seconds:.0f}\n")
    text = (out / "session.log").read_text()

    # A warning on the netlists or the parasitics means that something was
    # left out. The kit's Liberty gives a few of its own, which are not.
    errors = [line for line in text.splitlines()
              if line.startswith("Error") or (line.startswith("Warning") and ".lib" not in line)]
    if result.returncode or errors or "flat timing done" not in text:
        detail = errors[0] if errors else f"exit code {result.returncode}"
        return f"{mode}/{corner}: the session failed after {seconds:.0f} s ({detail}); see {out}/session.log"
    print(f"{mode}/{corner}: {seconds:.0f} s", flush=True)
    return None


def run(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in args.liberty_slow + args.liberty_fast:
        need(path, "Liberty")
    need(args.top_netlist, "top netlist")
    netlists = {}
    spefs = {}
    for entry in args.partition:
        fields = entry.split("=")
        if len(fields) != 2 or len(fields[1].split(",")) != 2:
            raise CheckError(f"can't read --partition {entry}: give INSTANCE=NETLIST,SPEF")
        instance = fields[0]
        netlist, spef = fields[1].split(",")
        netlists[instance] = str(need(netlist, f"netlist of {instance}"))
        spefs[instance] = str(need(spef, f"SPEF of {instance}"))
    if args.top_spef is not None:
        need(args.top_spef, "top SPEF")
    check_modules(args.top_netlist, netlists)

    # Parasitics, with the port nets moved into the top's
    started = time.time()
    inside = {}
    port_nets = {}
    for spef_path in sorted(set(spefs.values())):
        spef = Spef(spef_path)
        if work / f"{spef.design}_inside.spef" in inside.values():
            raise CheckError(f"two partition SPEFs of design {spef.design}")
        inside[spef_path] = work / f"{spef.design}_inside.spef"
        port_nets[spef_path] = split_partition(spef, inside[spef_path])
    partitions = {instance: port_nets[spef_path] for instance, spef_path in spefs.items()}
    if args.top_spef is not None:
        top_spef = work / "top_stitched.spef"
        missed = stitch(Spef(args.top_spef), partitions, top_spef)
    else:
        top_spef = ""
        missed = [f"{instance}/{port}" for instance, nets in partitions.items() for port in nets]
    (work / "unstitched.txt").write_text("".join(f"{name}\n" for name in missed))
    print(f"parasitics prepared in {time.time() - started:.0f} s, "
          f"{len(missed)} partition port nets met no net of the top", flush=True)

    environment = {
        "LEVELS_TOP_NETLIST": args.top_netlist,
        "LEVELS_TOP_SPEF": str(top_spef),
        "LEVELS_NETLISTS": " ".join(f"{instance} {path}" for instance, path in netlists.items()),
        "LEVELS_SPEFS": " ".join(f"{instance} {inside[path]}" for instance, path in spefs.items()),
    }
    sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = pool.map(lambda pair: run_session(args, *pair, environment), sessions)
        problems = [problem for problem in results if problem]
    if problems:
        raise CheckError("; ".join(problems))


# Judging

ANNOTATION_KEYS = ("unannotated", "partially", "unloaded")
SLACK_KEYS = ("setup_wns", "setup_tns", "setup_failing", "hold_wns", "hold_tns", "hold_failing")


def read_slack(path):
    values = {}
    for line in need(path, "slack report").read_text().splitlines():
        fields = line.split()
        if len(fields) != 2 or fields[0] not in SLACK_KEYS:
            raise CheckError(f"{path}: can't read '{line}'")
        try:
            values[fields[0]] = float(fields[1])
        except ValueError:
            raise CheckError(f"{path}: can't read '{line}'") from None
    missing = [key for key in SLACK_KEYS if key not in values]
    if missing:
        raise CheckError(f"{path}: no {', '.join(missing)}")
    return values


def read_annotation(path):
    """Counts of loaded drivers without parasitics and with only some, and of unloaded ones without."""
    counts = {}
    for line in need(path, "annotation report").read_text().splitlines():
        fields = line.split()
        if len(fields) != 2 or fields[0] not in ANNOTATION_KEYS or not fields[1].isdigit():
            raise CheckError(f"{path}: can't read '{line}'")
        counts[fields[0]] = int(fields[1])
    missing = [key for key in ANNOTATION_KEYS if key not in counts]
    if missing:
        raise CheckError(f"{path}: no {', '.join(missing)}")
    return counts


PATH_HEAD = re.compile(r"^Startpoint: (\S+).*?^Endpoint: (\S+).*?^\s*(-?[\d.]+)\s+slack", re.MULTILINE | re.DOTALL)


def worst_path(path):
    text = need(path, "path report").read_text()
    if "No paths found." in text:
        return None
    match = PATH_HEAD.search(text)
    if not match:
        raise CheckError(f"{path}: can't read the worst path")
    return match.group(1), match.group(2), float(match.group(3))


def check(args):
    work = Path(args.work)
    rows = []
    paths = []
    failures = []
    for mode in args.modes:
        for corner in args.corners:
            out = work / f"{mode}_{corner}"
            slack = read_slack(out / "slack.txt")
            annotation = read_annotation(out / "annotation_loaded.txt")
            seconds = need(out / "seconds.txt", "session time").read_text().strip()
            rows.append([mode, corner, slack["setup_wns"], slack["setup_tns"], int(slack["setup_failing"]),
                         slack["hold_wns"], slack["hold_tns"], int(slack["hold_failing"]),
                         annotation["unannotated"], annotation["partially"], annotation["unloaded"], seconds])
            for kind in ("setup", "hold"):
                found = worst_path(out / f"{kind}_paths.txt")
                if found:
                    paths.append((mode, corner, kind, *found))
                if slack[f"{kind}_wns"] < 0:
                    failures.append(f"{mode}/{corner}: {kind} WNS {slack[f'{kind}_wns']:.1f} ps, "
                                    f"{int(slack[f'{kind}_failing'])} endpoints failing")
            if annotation["unannotated"] or annotation["partially"]:
                failures.append(f"{mode}/{corner}: {annotation['unannotated']} loaded drivers without parasitics "
                                f"and {annotation['partially']} with only some (see {out}/annotation.txt)")
    missed = need(work / "unstitched.txt", "list of unstitched port nets").read_text().split()
    if missed:
        failures.append(f"{len(missed)} partition port nets met no net of the top's SPEF (see {work}/unstitched.txt)")

    lines = ["Flat timing of taimen with every partition copy (ps)", ""]
    lines.append(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'TNS':>10} {'failing':>8} "
                 f"{'hold WNS':>10} {'TNS':>10} {'failing':>8} {'unannotated':>12} {'partial':>8} {'unloaded':>9} "
                 f"{'time s':>7}")
    for row in rows:
        lines.append("{:6} {:6} {:10.1f} {:10.1f} {:8d} {:10.1f} {:10.1f} {:8d} {:12d} {:8d} {:9d} {:>7}".format(*row))
    lines += ["", "Unannotated and partial count the loaded drivers without parasitics or with only some of them.",
              "Unloaded counts the drivers without parasitics that drive nothing, such as the tree's dummy loads."]
    lines += ["", "Worst path of each session"]
    for mode, corner, kind, start, end, value in paths:
        lines.append(f"{mode:6} {corner:6} {kind:6} {value:8.1f}  {start} -> {end}")
    lines.append("")
    if failures:
        lines += [f"FAIL: {failure}" for failure in failures]
    else:
        lines.append("PASS: no negative slack and every loaded net annotated in any mode or corner")
    report = "\n".join(lines) + "\n"
    Path(args.summary).parent.mkdir(parents=True, exist_ok=True)
    Path(args.summary).write_text(report)
    print(report, end="")
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("run", "check"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--partition", action="append", default=[], help="INSTANCE=NETLIST,SPEF")
    parser.add_argument("--liberty-slow", nargs="+", default=[])
    parser.add_argument("--liberty-fast", nargs="+", default=[])
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=1800)
    parser.add_argument("--summary")
    args = parser.parse_args()
    try:
        if args.action == "run":
            if not args.partition:
                raise CheckError("no --partition given")
            run(args)
        elif not check(args):
            sys.exit(1)
    except (CheckError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"flat_timing: FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
