#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist.

The chains are traced from each scan_in bit through the SI pins of the scan
flip-flops to a scan_out bit, with buffers and inverters in between, and
compared flip-flop by flip-flop with the flow's chain report when one is given.
The
netlist then runs under Icarus, on cell models derived from the kit's Liberty
and the project's macro models, with scan_en and test_mode at 1, every clock
running and every other input unknown. A random pattern of the chain's length
plus 64 bits goes into each chain, and its output must be the input delayed by
exactly the chain's length, inverted when the chain holds an odd number of
inversions.

A top that holds hardened partitions is read with the partitions' own
netlists and simulated flat. Each of its chains then lies either in the top,
compared with the top's chain report, or in one partition instance, which it
enters at scan_in[j] and leaves at scan_out[j], compared with chain j of that
partition's report.
"""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

import netlist

EXTRA_BITS = 64
RUN_SECONDS = 900
MODELS = ["tb/macro_fault_pkg.sv", "tb/models/fakeram_256x128.sv", "tb/models/fakeram_256x64.sv",
          "tb/models/fakeregfile_32x46.sv", "tb/models/fakeram7_64x256.sv"]
HOLD = {"scan_en": "1", "test_mode": "1"}


def fail(message):
    print(f"scan_shift: FAIL: {message}")
    sys.exit(1)


class Tracer:
    def __init__(self, design, cells):
        self.design = design
        self.cells = cells

    def cell(self, number):
        instance = self.design.instances[number]
        if instance.type not in self.cells:
            raise netlist.CheckError(f"{instance.path}: {instance.type} is neither a kit cell nor a kit macro")
        return self.cells[instance.type]

    def scan_flop(self, number):
        cell = self.cell(number)
        return "ff" in cell.groups and "SI" in cell.pins and "SE" in cell.pins

    def shift_parity(self, number, output):
        """1 when the output is the inverse of SI while scan_en is 1."""
        cell = self.cell(number)
        group = cell.groups["ff"]
        state = group["_variables"][0]
        next_state = netlist.parse_function(group["next_state"].strip('"'))
        out = netlist.parse_function(cell.pins[output].function)
        results = set()
        others = [name for name in netlist.variables(next_state) if name not in ("SE", "SI")]
        for shift_in in (0, 1):
            for other in range(2 ** len(others)):
                values = {name: (other >> k) & 1 for k, name in enumerate(others)}
                values.update(SE=1, SI=shift_in)
                stored = netlist.evaluate(next_state, values)
                results.add(netlist.evaluate(out, {state: stored, group["_variables"][1]: 1 - stored}) ^ shift_in)
        if len(results) != 1:
            raise netlist.CheckError(f"{cell.name}: {output} does not follow SI while shifting")
        return results.pop()

    def successors(self, bit, parity, seen=frozenset()):
        """Scan inputs and output ports reached from a bit through buffers and inverters."""
        found = []
        for load in self.design.loads.get(bit, []):
            if load[0] == "port":
                found.append((load, parity))
                continue
            number, pin = load[1], load[2]
            if number in seen:
                continue
            kind = netlist.single_input_kind(self.cell(number))
            if kind:
                output = self.cell(number).outputs()[0]
                for out_bit in self.design.instances[number].pins[output]:
                    found += self.successors(out_bit, parity ^ (kind == "inverter"), seen | {number})
            elif pin == "SI" and self.scan_flop(number):
                found.append((load, parity))
        return found

    def driving_flop(self, bit):
        """The scan flip-flop that drives a bit through buffers and inverters, or None."""
        seen = set()
        while (driver := self.design.drivers.get(bit)) and driver[0] == "cell" and driver[1] not in seen:
            number = driver[1]
            if self.scan_flop(number):
                return number
            cell = self.cell(number)
            if not netlist.single_input_kind(cell):
                return None
            seen.add(number)
            bit = self.design.instances[number].pins[cell.inputs()[0]][0]
        return None

    def clock_port(self, number):
        """The port whose clock reaches a flip-flop through buffers, inverters and clock gates, or None."""
        clock_pins = [name for name, pin in self.cell(number).pins.items() if pin.clock]
        if len(clock_pins) != 1:
            return None
        bit = self.design.instances[number].pins[clock_pins[0]][0]
        seen = set()
        while (driver := self.design.drivers.get(bit)) and driver[1] not in seen:
            if driver[0] == "port":
                return driver[1]
            number = driver[1]
            seen.add(number)
            cell = self.cell(number)
            if cell.attributes.get("clock_gating_integrated_cell"):
                source = [name for name, pin in cell.pins.items() if pin.attributes.get("clock_gate_clock_pin") == "true"]
            elif netlist.single_input_kind(cell):
                source = cell.inputs()
            else:
                return None
            bit = self.design.instances[number].pins[source[0]][0]
        return None

    def chains(self, scan_in, scan_out):
        """Each chain as (length, parity, flip-flops from scan_in to scan_out)."""
        flops = {number for number in range(len(self.design.instances)) if self.scan_flop(number)}
        if not flops:
            raise netlist.CheckError("the netlist has no scan flip-flop")
        on_chain = set()
        result = []
        for index, bit in enumerate(self.design.ports[scan_in][1]):
            parity = 0
            members = []
            current = bit
            while True:
                ends = [end for end in self.successors(current, parity)
                        if end[0][0] == "cell" or end[0][1] == scan_out]
                where = self.design.instances[members[-1]].path if members else f"{scan_in}[{index}]"
                if not ends:
                    raise netlist.CheckError(f"chain {index} is broken after {where}: it reaches no SI pin and no {scan_out}")
                if len(ends) > 1:
                    names = ", ".join(self.design.describe(end[0]) for end in ends[:4])
                    raise netlist.CheckError(f"chain {index} forks after {where}: {names}")
                (end, parity), = ends
                if end[0] == "port":
                    if end[2] != index:
                        raise netlist.CheckError(f"{scan_in}[{index}] reaches {scan_out}[{end[2]}]")
                    break
                number = end[1]
                if number in on_chain:
                    raise netlist.CheckError(f"{self.design.instances[number].path} is on two chains or in a loop")
                on_chain.add(number)
                members.append(number)
                cell = self.cell(number)
                outputs = [pin for pin in cell.outputs() if pin in self.design.instances[number].pins]
                next_bits = [(pin, self.design.instances[number].pins[pin][0]) for pin in outputs]
                followed = [(pin, out_bit) for pin, out_bit in next_bits
                            if any(e[0][0] == "cell" or e[0][1] == scan_out for e in self.successors(out_bit, 0))]
                if len(followed) != 1:
                    raise netlist.CheckError(f"chain {index} is broken after {self.design.instances[number].path}")
                pin, current = followed[0]
                parity ^= self.shift_parity(number, pin)
            if not members:
                raise netlist.CheckError(f"{scan_in}[{index}] reaches {scan_out}[{index}] with no flip-flop")
            result.append((len(members), parity, [self.design.instances[n].path for n in members]))
        off_chain = sorted(self.design.instances[n].path for n in flops - on_chain)
        if off_chain:
            raise netlist.CheckError(f"{len(off_chain)} scan flip-flops on no chain, for example {', '.join(off_chain[:5])}")
        return result


def read_chain_report(path):
    """Chains of the flow's report: index -> (scan_in, scan_out, flip-flops)."""
    if not os.path.isfile(path):
        raise netlist.CheckError(f"missing chain report {path}")
    chains = {}
    current = None
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            if match := re.fullmatch(r"chain (\d+) (\S+) (\S+)(?: ([a-z]\w*))? (\d+)", line):
                current = int(match.group(1))
                if current in chains:
                    raise netlist.CheckError(f"{path}: chain {current} is listed twice")
                chains[current] = (match.group(2), match.group(3), int(match.group(5)), [], match.group(4))
            elif (match := re.fullmatch(r"  (\S+)", line)) and current is not None:
                chains[current][3].append(match.group(1))
            else:
                raise netlist.CheckError(f"{path}: unparsed line: {line}")
    for index, (_, _, count, flops, _) in chains.items():
        if count != len(flops):
            raise netlist.CheckError(f"{path}: chain {index} says {count} flip-flops and lists {len(flops)}")
    return chains


def compare_chain(label, listed, traced):
    """Raises at the first flip-flop where the report and the netlist disagree."""
    if listed == traced:
        return
    where = next((k for k, (a, b) in enumerate(zip(listed, traced)) if a != b), min(len(listed), len(traced)))
    first_listed = listed[where] if where < len(listed) else "nothing"
    first_traced = traced[where] if where < len(traced) else "nothing"
    raise netlist.CheckError(f"{label} at flip-flop {where}: the report has {first_listed}, the netlist "
                             f"{first_traced} ({len(listed)} and {len(traced)} flip-flops)")


def compare_report(report, chains, scan_in, scan_out):
    if sorted(report) != list(range(len(chains))):
        raise netlist.CheckError(f"the chain report has chains {sorted(report)}, the netlist {len(chains)}")
    for index, (_, _, members) in enumerate(chains):
        port_in, port_out, _, flops, _ = report[index]
        if (port_in, port_out) != (f"{scan_in}[{index}]", f"{scan_out}[{index}]"):
            raise netlist.CheckError(f"the report's chain {index} runs from {port_in} to {port_out}")
        compare_chain(f"chain {index} differs from the report", flops, members)


def spans(numbers):
    """0 1 2 5 as '0 to 2, 5'."""
    runs = []
    for number in numbers:
        if runs and number == runs[-1][1] + 1:
            runs[-1][1] = number
        else:
            runs.append([number, number])
    return ", ".join(f"{first} to {last}" if last > first else f"{first}" for first, last in runs)


def compare_levels(tracer, chains, report, partitions, scan_in, scan_out):
    """Chains of a top with partitions, against the top's report and each partition's.

    Returns a line for each partition instance, naming the top's chains that
    run through it, and one for the chains of the top itself.
    """
    design = tracer.design
    entries = {}
    exits = {}
    for path, (kind, pins) in sorted(design.blocks.items()):
        if kind not in partitions:
            raise netlist.CheckError(f"{path} is a {kind}, for which no chain report was given")
        for port in (scan_in, scan_out):
            if port not in pins:
                raise netlist.CheckError(f"{path} has no port {port}")
        for index, bit in enumerate(pins[scan_in]):
            ends = tracer.successors(bit, 0)
            if len(ends) != 1 or ends[0][0][0] != "cell":
                raise netlist.CheckError(f"{path}/{scan_in}[{index}] does not reach exactly one SI pin")
            entries[design.instances[ends[0][0][1]].path] = (path, index)
        for index, bit in enumerate(pins[scan_out]):
            number = tracer.driving_flop(bit)
            if number is None:
                raise netlist.CheckError(f"{path}/{scan_out}[{index}] is not driven by a scan flip-flop")
            exits[design.instances[number].path] = (path, index)

    # Each chain lies in the top or in one partition instance, and on one clock
    number = {instance.path: index for index, instance in enumerate(design.instances)}
    owner = {instance.path: instance.ancestors[0][0] if instance.ancestors else None
             for instance in design.instances}
    top_chains = []
    carried = {path: {} for path in design.blocks}
    clocks = {}
    for index, (_, _, members) in enumerate(chains):
        for member in members:
            clocks.setdefault(index, set()).add(tracer.clock_port(number[member]))
            if None in clocks[index]:
                raise netlist.CheckError(f"the clock of {member} is not traced to a clock port")
        if len(clocks[index]) > 1:
            raise netlist.CheckError(f"chain {index} runs on more than one clock: {', '.join(sorted(clocks[index]))}")
        owners = {owner[member] for member in members}
        if len(owners) > 1:
            names = ", ".join(sorted(name or design.top for name in owners))
            raise netlist.CheckError(f"chain {index} runs through more than one partition: {names}")
        where = owners.pop()
        if where is None:
            top_chains.append(index)
            continue
        first = entries.get(members[0])
        last = exits.get(members[-1])
        if first is None or first[0] != where:
            raise netlist.CheckError(f"chain {index} enters {where} elsewhere than at its {scan_in}")
        if last is None or last[0] != where:
            raise netlist.CheckError(f"chain {index} leaves {where} elsewhere than at its {scan_out}")
        if first[1] != last[1]:
            raise netlist.CheckError(f"chain {index} enters {where} at {scan_in}[{first[1]}] and leaves it "
                                     f"at {scan_out}[{last[1]}]")
        kind = design.blocks[where][0]
        local = first[1]
        if local not in partitions[kind]:
            raise netlist.CheckError(f"the {kind} chain report has no chain {local}")
        port_in, port_out, _, flops, _ = partitions[kind][local]
        if (port_in, port_out) != (f"{scan_in}[{local}]", f"{scan_out}[{local}]"):
            raise netlist.CheckError(f"the {kind} report's chain {local} runs from {port_in} to {port_out}")
        compare_chain(f"chain {index} differs from chain {local} of the {kind} report",
                      flops, [member[len(where) + 1:] for member in members])
        carried[where][local] = index

    # Every chain of every partition is on a chain of the top
    lines = []
    for path, locals_to_top in sorted(carried.items()):
        kind = design.blocks[path][0]
        missing = sorted(set(partitions[kind]) - set(locals_to_top))
        if missing:
            raise netlist.CheckError(f"{path} chains {spans(missing)} are on no chain of the top")
        order = sorted(locals_to_top)
        on = set().union(*(clocks[locals_to_top[local]] for local in order))
        lines.append(f"{path} carries chains {spans([locals_to_top[local] for local in order])} as its "
                     f"chains {spans(order)}, on {' and '.join(sorted(on))}")

    # The top's own chains
    if sorted(report) != top_chains:
        raise netlist.CheckError(f"the top's chain report has chains {spans(sorted(report)) or 'none'}, "
                                 f"the netlist {spans(top_chains) or 'none'} outside the partitions")
    for index in top_chains:
        port_in, port_out, _, flops, clock = report[index]
        if (port_in, port_out) != (f"{scan_in}[{index}]", f"{scan_out}[{index}]"):
            raise netlist.CheckError(f"the report's chain {index} runs from {port_in} to {port_out}")
        if clock is not None and {clock} != clocks[index]:
            raise netlist.CheckError(f"the report's chain {index} runs on {clock}, the netlist's on "
                                     f"{', '.join(sorted(clocks[index]))}")
        compare_chain(f"chain {index} differs from the report", flops, chains[index][2])
    if top_chains:
        by_clock = {}
        for index in top_chains:
            by_clock.setdefault(min(clocks[index]), []).append(index)
        lines.append(f"{design.top} holds chains {spans(top_chains)} itself, on "
                     + " and ".join(f"{clock} ({spans(indices)})" for clock, indices in sorted(by_clock.items())))
    return lines


def write_bench(design, top, clocks, scan_in, scan_out, cycles, stimulus_path, path):
    lines = ["// Scan shift bench, written by scripts/scan_shift.py", "`timescale 1ns / 1ps", "",
             "module scan_shift_tb;", ""]
    width_in = len(design.ports[scan_in][1])
    width_out = len(design.ports[scan_out][1])
    lines += ["  logic clock = 1'b0;", "  always #5 clock = !clock;", "",
              f"  logic [{width_in - 1}:0] stimulus [0:{cycles - 1}];",
              f"  logic [{width_in - 1}:0] shift_in;", f"  wire [{width_out - 1}:0] shift_out;", ""]
    connections = []
    for name, (direction, bits) in design.ports.items():
        if name in clocks:
            connections.append(f".{name}({'{' + ', '.join(['clock'] * len(bits)) + '}' if len(bits) > 1 else 'clock'})")
        elif name == scan_in:
            connections.append(f".{name}(shift_in)")
        elif name == scan_out:
            connections.append(f".{name}(shift_out)")
        elif direction == "input":
            value = HOLD.get(name, "x")
            connections.append(f".{name}({len(bits)}'b{value * len(bits) if value == 'x' else value.zfill(len(bits))})")
        else:
            connections.append(f".{name}()")
    lines += [f"  {top} dut (", "    " + ",\n    ".join(connections), "  );", ""]
    lines += ["  initial begin",
              f"    $readmemb(\"{stimulus_path}\", stimulus);",
              f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
              "      @(negedge clock);",
              "      shift_in = stimulus[cycle];",
              "      @(posedge clock);",
              "      $display(\"SHIFT %0d %b\", cycle, shift_out);",
              "    end",
              "    $finish;",
              "  end", "", "endmodule", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="netlist written from a placed or routed database")
    source.add_argument("--database", help="placed or routed database; its netlist is written first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", help="the flow's chain report, compared with the chains traced in the netlist")
    parser.add_argument("--partition", nargs=3, action="append", default=[], metavar=("NAME", "SOURCE", "CHAINS"),
                        help="a partition that the top instantiates: its netlist or database, and its chain report")
    parser.add_argument("--clock", action="append", default=None, help="clock port, default clk and pclk")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    started = time.time()
    os.makedirs(args.work, exist_ok=True)
    try:
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise netlist.CheckError(f"{tool} is not on PATH")
        for path in MODELS:
            if not os.path.isfile(path):
                raise netlist.CheckError(f"missing file {path}")
        source = args.netlist
        if args.database:
            source = os.path.join(args.work, f"{args.top}.v")
            netlist.write_verilog_from_database(args.database, source, args.work)
        sources = [source]
        partition_reports = {}
        for name, partition_source, report in args.partition:
            if partition_source.endswith(".odb"):
                sources.append(os.path.join(args.work, f"{name}.v"))
                netlist.write_verilog_from_database(partition_source, sources[-1], args.work)
            else:
                sources.append(partition_source)
            partition_reports[name] = read_chain_report(report)
        if args.partition and not args.chains:
            raise netlist.CheckError("a top with partitions needs its own chain report")

        libraries = netlist.kit_libraries()
        cells = netlist.read_liberty(libraries)
        design = netlist.load_netlist(sources, args.top, libraries, args.work)
        if args.partition:
            print(f"scan_shift: {args.top} flattened with {', '.join(sorted(design.blocks))}, "
                  f"{len(design.instances)} cells")
        for port in (args.scan_in, args.scan_out):
            if port not in design.ports:
                raise netlist.CheckError(f"{args.top} has no port {port}")
        clocks = [name for name in (args.clock or ["clk", "pclk"]) if name in design.ports]
        if not clocks:
            raise netlist.CheckError("no clock port found")

        # Chains
        tracer = Tracer(design, cells)
        chains = tracer.chains(args.scan_in, args.scan_out)
        longest = max(length for length, _, _ in chains)
        print(f"scan_shift: {args.top}, {len(chains)} chains of {min(l for l, _, _ in chains)} to {longest} "
              f"flip-flops, {sum(l for l, _, _ in chains)} in all")
        if args.partition:
            for line in compare_levels(tracer, chains, read_chain_report(args.chains), partition_reports,
                                       args.scan_in, args.scan_out):
                print(f"scan_shift: {line}")
            print(f"scan_shift: the chains traced in the netlist are those of {args.chains} and "
                  f"{', '.join(report for _, _, report in args.partition)}")
        elif args.chains:
            compare_report(read_chain_report(args.chains), chains, args.scan_in, args.scan_out)
            print(f"scan_shift: the chains traced in the netlist are those of {args.chains}")

        # Models of the cells in use, macros from the project
        used = {instance.type for instance in design.instances}
        kit_cells = sorted(name for name in used if not name.startswith("fake"))
        models = os.path.join(args.work, "cells.v")
        netlist.write_models(cells, kit_cells, models, design.physical - set(cells))

        # Stimulus, one random bit a cycle for each chain
        cycles = longest + EXTRA_BITS
        generator = random.Random(args.seed)
        pattern = [[generator.randint(0, 1) for _ in range(cycles)] for _ in chains]
        stimulus = os.path.join(args.work, "stimulus.txt")
        with open(stimulus, "w") as out:
            for cycle in range(cycles):
                out.write("".join(str(pattern[chain][cycle]) for chain in reversed(range(len(chains)))) + "\n")
        bench = os.path.join(args.work, "scan_shift_tb.sv")
        write_bench(design, args.top, clocks, args.scan_in, args.scan_out, cycles, stimulus, bench)

        # Build and run
        image = os.path.join(args.work, "scan_shift.vvp")
        build = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image, bench, models] + MODELS
                               + sources, capture_output=True, text=True)
        with open(os.path.join(args.work, "build.log"), "w") as log:
            log.write(build.stdout + build.stderr)
        if build.returncode != 0:
            raise netlist.CheckError(f"iverilog could not build the bench: {(build.stdout + build.stderr)[-2000:]}")
        try:
            run = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            raise netlist.CheckError(f"the simulation ran past {RUN_SECONDS} s")
        with open(os.path.join(args.work, "run.log"), "w") as log:
            log.write(run.stdout + run.stderr)
        if run.returncode != 0:
            raise netlist.CheckError(f"vvp exited with {run.returncode}")

        # Outputs, one line a cycle
        observed = {}
        for line in (run.stdout + run.stderr).splitlines():
            match = re.fullmatch(r"SHIFT (\d+) ([01xz]+)", line)
            if match and len(match.group(2)) == len(chains):
                observed[int(match.group(1))] = match.group(2)[::-1]
            elif not re.fullmatch(r".*: \$finish called at \d+ \(1ps\)", line):
                raise netlist.CheckError(f"unparsed line: {line}")
        if sorted(observed) != list(range(cycles)):
            raise netlist.CheckError(f"the bench printed {len(observed)} of {cycles} cycles")
    except netlist.CheckError as error:
        fail(str(error))

    # Each chain's output is its input delayed by its length
    failures = 0
    for chain, (length, parity, _) in enumerate(chains):
        wrong = [cycle for cycle in range(length, cycles)
                 if observed[cycle][chain] != str(pattern[chain][cycle - length] ^ parity)]
        state = "inverting" if parity else "not inverting"
        if wrong:
            failures += 1
            cycle = wrong[0]
            print(f"scan_shift: chain {chain}: {length} flip-flops, {state}, {len(wrong)} of {cycles - length} "
                  f"bits wrong, first at cycle {cycle} (out {observed[cycle][chain]}, "
                  f"expected {pattern[chain][cycle - length] ^ parity})")
        else:
            print(f"scan_shift: chain {chain}: {length} flip-flops, {state}, {cycles - length} bits out as shifted in")
    if failures:
        fail(f"{failures} of {len(chains)} chains do not shift")
    print(f"scan_shift: PASS, {len(chains)} chains ({time.time() - started:.0f} s)")


if __name__ == "__main__":
    main()
