#!/usr/bin/env python3
"""Write a copy of a sequential Liberty file whose clock gates time every edge.

The kit's ICG cells carry a 'when' condition on the clock-to-gated-clock arc,
and the timer then leaves every register behind a gate with ENA or SE held at
1 without a clock edge, so hold repair never sees them. The copy goes under
build/ and is generated, never committed.
"""

import re
import sys


def main():
    source, target = sys.argv[1:3]
    lines = open(source).read().split("\n")
    removed = 0
    cell = ""
    arc = ""
    for number, line in enumerate(lines):
        match = re.match(r"\s*cell \((\S+)\)", line)
        if match:
            cell = match.group(1)
        if re.match(r"\s*(timing|internal_power) \(\) \{", line):
            arc = ""
        match = re.match(r"\s*timing_type : (\w+);", line)
        if match:
            arc = match.group(1)
        if cell.startswith("ICG") and arc == "combinational_fall" and line.strip() == 'when : "(ENA) + (!ENA * SE)";':
            lines[number] = ""
            removed += 1
    gates = sum(1 for line in lines if re.match(r"\s*cell \(ICG", line))
    if removed != gates:
        sys.exit(f"{source}: {removed} conditions removed for {gates} clock gates")
    open(target, "w").write("\n".join(lines))
    print(f"{target}: {removed} clock-gate arcs without a condition")


if __name__ == "__main__":
    main()
