#!/usr/bin/env python3
"""Picture of the top's clk nets over its floorplan, from scripts/clock_picture.tcl's segments."""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_picture import write_png  # noqa: E402

BACKGROUND = (12, 12, 16)
DIE = (30, 31, 38)
BLOCK = (62, 66, 84)
BLOCK_EDGE = (200, 200, 200)
TRUNK = (255, 90, 60)
GROUP = (80, 200, 255)
OTHER = (150, 150, 150)


def line(image, scale, height, a, b, colour):
    (x0, y0), (x1, y1) = a, b
    # Manhattan, as the wire is routed: along x, then along y
    for (p, q) in (((x0, y0), (x1, y0)), ((x1, y0), (x1, y1))):
        steps = int(max(abs(q[0] - p[0]), abs(q[1] - p[1])) * scale) + 1
        for t in np.linspace(0.0, 1.0, steps + 1):
            x = int((p[0] + (q[0] - p[0]) * t) * scale)
            y = height - 1 - int((p[1] + (q[1] - p[1]) * t) * scale)
            if 0 <= y < image.shape[0] and 0 <= x < image.shape[1]:
                image[max(0, y - 1):y + 1, max(0, x - 1):x + 1] = colour


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("segments")
    parser.add_argument("picture")
    parser.add_argument("--size", type=int, default=1400, help="pixels along the die's long side")
    args = parser.parse_args()

    die, blocks, wires = None, [], []
    for number, text in enumerate(Path(args.segments).read_text().splitlines(), 1):
        fields = text.split()
        if fields[0] == "die" and len(fields) == 5:
            die = [float(value) for value in fields[1:]]
        elif fields[0] == "block" and len(fields) == 6:
            blocks.append([float(value) for value in fields[1:5]])
        elif fields[0] == "wire" and len(fields) == 6:
            wires.append((fields[1], (float(fields[2]), float(fields[3])), (float(fields[4]), float(fields[5]))))
        else:
            sys.exit(f"{args.segments}:{number}: can't read '{text}'")
    if die is None or not wires:
        sys.exit(f"{args.segments}: no die or no clock wire")

    scale = args.size / max(die[2] - die[0], die[3] - die[1])
    width, height = int((die[2] - die[0]) * scale) + 1, int((die[3] - die[1]) * scale) + 1
    image = np.zeros((height, width, 3), dtype=np.uint8)
    image[:, :] = DIE
    for x0, y0, x1, y1 in blocks:
        top, bottom = height - 1 - int(y1 * scale), height - 1 - int(y0 * scale)
        image[top:bottom, int(x0 * scale):int(x1 * scale)] = BLOCK
        image[top, int(x0 * scale):int(x1 * scale)] = BLOCK_EDGE
        image[bottom - 1, int(x0 * scale):int(x1 * scale)] = BLOCK_EDGE
        image[top:bottom, int(x0 * scale)] = BLOCK_EDGE
        image[top:bottom, int(x1 * scale) - 1] = BLOCK_EDGE
    for kind, a, b in wires:
        colour = TRUNK if kind in ("clock_trunk", "port") else GROUP if kind.startswith("clock_") else OTHER
        line(image, scale, height, a, b, colour)
    write_png(args.picture, image)
    print(f"{len(wires)} clock wires drawn over {len(blocks)} partitions into {args.picture}")


if __name__ == "__main__":
    main()
