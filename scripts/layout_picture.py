"""Layout picture of a placed or routed DEF for runs/.

    python3 scripts/layout_picture.py LAYOUT.def OUT.png --lef CELLS.lef ... [--inside MASTER=BLOCK.def ...] [--size 1400]

A placed DEF shows its cells in blue, macros and partitions in orange and its
pins in red. A routed DEF shows its logic cells, macros and signal routing, one
colour per metal layer, over a legend.
"""

import argparse
import re
import struct
import sys
import zlib

import numpy as np

CELL = (70, 90, 170)
TAP = (40, 50, 90)
MACRO = (200, 130, 60)
PIN = (255, 60, 60)
EDGE = (150, 150, 150)
ROTATED = {"E", "W", "FE", "FW"}
MACRO_PREFIXES = ("fakeram", "fakeregfile", "stripe_slice", "limiter")

# Routed style
BACKGROUND = (12, 12, 16)
DIE = (26, 27, 33)
LOGIC = (120, 122, 136)
SRAM = (74, 60, 48)
SRAM_EDGE = (170, 135, 95)
BLOCK = (58, 62, 78)
PARTITION_EDGE = (235, 235, 235)
DIE_EDGE = (200, 200, 200)
METALS = {
    "M1": (110, 120, 150),
    "M2": (50, 110, 235),
    "M3": (40, 190, 110),
    "M4": (235, 195, 40),
    "M5": (240, 95, 60),
    "M6": (215, 80, 215),
    "M7": (60, 225, 235),
}
LABEL = (220, 220, 220)
FILLERS = ("FILLER", "DECAP", "TAPCELL")
LEGEND_HEIGHT = 34
WIRE_GAIN = 1.4
WIRE_OPACITY = 0.8
# A partition drawn from its own layout is dimmed to half, so that the top's
# routing over it stands out
INSIDE_SHADE = 0.5

GLYPHS = {
    "M": "10001 11011 10101 10101 10001 10001 10001",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    "A": "01110 10001 10001 11111 10001 10001 10001",
    "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "c": "00000 00000 01110 10000 10000 10001 01110",
    "e": "00000 00000 01110 10001 11111 10000 01110",
    "l": "01100 00100 00100 00100 00100 00100 01110",
    "s": "00000 00000 01110 10000 01110 00001 11110",
}


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[y].tobytes() for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path, errors="replace").read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_layout(path, sizes):
    text = open(path, errors="replace").read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        sys.exit(f"{path} has no COMPONENTS section")

    placed = re.findall(r"-\s+\S+\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", components[1])
    missing = sorted({master for master, *_ in placed if master not in sizes})
    if missing:
        sys.exit(f"no LEF size for {', '.join(missing[:5])}")
    boxes = []
    for master, x, y, orient in placed:
        width, height = sizes[master]
        if orient in ROTATED:
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        boxes.append((master, orient, (x0, y0, x0 + width, y0 + height)))

    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    pins = pins[1] if pins else ""

    # Signal wires as boxes one track pitch wide, so that a pixel's coverage
    # is the share of its tracks in use
    tracks = {}
    for axis, _, count, _, layer in set(re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M)):
        tracks[(layer, axis)] = tracks.get((layer, axis), 0) + int(count)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    segments = re.findall(
        r"(?:ROUTED|NEW)\s+(\S+)\s+(?:MASK\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)",
        nets[1] if nets else "")
    wires = {}
    for layer in {segment[0] for segment in segments}:
        ends = np.array([(int(x0), int(y0), int(x0 if x1 == "*" else x1), int(y0 if y1 == "*" else y1))
                         for name, x0, y0, x1, y1 in segments if name == layer]) / units
        horizontal = ends[:, 1] == ends[:, 3]
        half = np.where(horizontal, (die[3] - die[1]) / tracks.get((layer, "Y"), 1),
                        (die[2] - die[0]) / tracks.get((layer, "X"), 1)) / 2
        wires[layer] = np.stack([
            np.minimum(ends[:, 0], ends[:, 2]) - np.where(horizontal, 0, half),
            np.minimum(ends[:, 1], ends[:, 3]) - np.where(horizontal, half, 0),
            np.maximum(ends[:, 0], ends[:, 2]) + np.where(horizontal, 0, half),
            np.maximum(ends[:, 1], ends[:, 3]) + np.where(horizontal, half, 0)], axis=1)

    return {"units": units, "die": die, "boxes": boxes, "pins": pins, "wires": wires}


def transform(boxes, die, place, orient):
    """Boxes of a block's own DEF moved to where the block is placed."""
    width, height = die[2] - die[0], die[3] - die[1]
    corners = []
    for u, v in ((boxes[:, 0] - die[0], boxes[:, 1] - die[1]), (boxes[:, 2] - die[0], boxes[:, 3] - die[1])):
        corners.append({
            "N": (u, v), "S": (width - u, height - v), "FN": (width - u, v), "FS": (u, height - v),
            "W": (height - v, u), "E": (v, width - u), "FW": (height - v, width - u), "FE": (v, u),
        }[orient])
    (xa, ya), (xb, yb) = corners
    return np.stack([np.minimum(xa, xb) + place[0], np.minimum(ya, yb) + place[1],
                     np.maximum(xa, xb) + place[0], np.maximum(ya, yb) + place[1]], axis=1)


def coverage(boxes, die, scale, shape):
    """Share of each pixel covered by the boxes, summed over boxes."""
    height, width = shape
    total = np.zeros((height + 2) * (width + 2))

    def edges(low, high, count):
        low = np.clip(low, 0, count)
        high = np.clip(high, low, count)
        first, last = np.floor(low), np.floor(high)
        index = np.stack([first, first + 1, last, last + 1], axis=1).astype(np.int64)
        weight = np.stack([1 - (low - first), low - first, -(1 - (high - last)), -(high - last)], axis=1)
        return index, weight

    for start in range(0, len(boxes), 500000):
        chunk = boxes[start:start + 500000]
        columns, column_weights = edges((chunk[:, 0] - die[0]) * scale, (chunk[:, 2] - die[0]) * scale, width)
        rows, row_weights = edges((die[3] - chunk[:, 3]) * scale, (die[3] - chunk[:, 1]) * scale, height)
        index = rows[:, :, None] * (width + 2) + columns[:, None, :]
        weight = row_weights[:, :, None] * column_weights[:, None, :]
        total += np.bincount(index.ravel(), weight.ravel(), minlength=total.size)
    return total.reshape(height + 2, width + 2).cumsum(axis=0).cumsum(axis=1)[:height, :width]


def glyph_text(text, scale):
    columns = []
    for character in text:
        bitmap = np.array([[bit == "1" for bit in row] for row in GLYPHS[character].split()])
        columns += [bitmap, np.zeros((7, 1), bool)]
    bitmap = np.hstack(columns[:-1])
    return bitmap.repeat(scale, axis=0).repeat(scale, axis=1)


def legend(entries, width):
    """Swatch and name of each colour in a strip below the layout."""
    scale, swatch, gap = 2, 14, 10
    strip = np.full((LEGEND_HEIGHT, width, 3), BACKGROUND, np.uint8)
    x = gap
    for name, colour in entries:
        y = (LEGEND_HEIGHT - swatch) // 2
        strip[y:y + swatch, x:x + swatch] = colour
        label = glyph_text(name, scale)
        top = (LEGEND_HEIGHT - label.shape[0]) // 2
        left = x + swatch + 6
        strip[top:top + label.shape[0], left:left + label.shape[1]][label] = LABEL
        x = left + label.shape[1] + 2 * gap
    return strip


def frame(image, left, top, right, bottom, colour):
    image[top, left:right + 1] = colour
    image[bottom, left:right + 1] = colour
    image[top:bottom + 1, left] = colour
    image[top:bottom + 1, right] = colour


def raster(die, size):
    """Scale and shape of a picture with size pixels along the die's long side."""
    width, height = die[2] - die[0], die[3] - die[1]
    scale = (size - 1) / max(width, height)
    if width >= height:
        return scale, (int(height * scale) + 1, size)
    return scale, (size, int(width * scale) + 1)


def placed_picture(layout, size):
    die = layout["die"]
    scale, (height, width) = raster(die, size)
    image = np.zeros((height, width, 3), dtype=np.uint8)

    def fill(x0, y0, x1, y1, colour):
        left = int((x0 - die[0]) * scale)
        right = max(left + 1, int((x1 - die[0]) * scale))
        top = int((die[3] - y1) * scale)
        bottom = max(top + 1, int((die[3] - y0) * scale))
        image[max(top, 0):bottom, max(left, 0):right] = colour

    macros = []
    for master, _, box in layout["boxes"]:
        if master.startswith(MACRO_PREFIXES):
            macros.append(box)
        else:
            fill(*box, TAP if master.startswith("TAPCELL") else CELL)
    for box in macros:
        fill(*box, MACRO)

    image[0, :] = EDGE
    image[-1, :] = EDGE
    image[:, 0] = EDGE
    image[:, -1] = EDGE
    units = layout["units"]
    for pin in re.split(r"\n\s*-\s+", layout["pins"]):
        if "USE POWER" in pin or "USE GROUND" in pin:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pin)
        if place:
            x, y = int(place[1]) / units, int(place[2]) / units
            fill(x - 0.4, y - 0.4, x + 0.4, y + 0.4, PIN)
    return image, len(macros)


# Dense routing barely compresses in RGB, so a routed picture is written with a
# palette of 256 colours: the flat colours kept exact, the rest by k-means.
def quantize(image, count=256):
    pixels = image.reshape(-1, 3).astype(np.float32)
    flat = [BACKGROUND, DIE, LOGIC, SRAM, SRAM_EDGE, BLOCK, PARTITION_EDGE, DIE_EDGE, LABEL] + list(METALS.values())
    fixed = np.unique(np.array(flat, np.float32), axis=0)
    generator = np.random.default_rng(1)
    sample = pixels[generator.choice(len(pixels), min(len(pixels), 40000), replace=False)]
    free = sample[generator.choice(len(sample), count - len(fixed), replace=False)]

    def nearest(points, centres):
        distance = (centres ** 2).sum(1)[None, :] - 2 * points @ centres.T
        return distance.argmin(1)

    for _ in range(10):
        centres = np.vstack([fixed, free])
        index = nearest(sample, centres) - len(fixed)
        moved = index >= 0
        counts = np.bincount(index[moved], minlength=len(free))
        for channel in range(3):
            sums = np.bincount(index[moved], sample[moved, channel], minlength=len(free))
            free[counts > 0, channel] = sums[counts > 0] / counts[counts > 0]
    palette = np.vstack([fixed, free])
    index = np.concatenate([nearest(pixels[start:start + 65536], palette) for start in range(0, len(pixels), 65536)])
    return index.astype(np.uint8).reshape(image.shape[:2]), palette.round().astype(np.uint8)


def write_palette_png(path, index, palette):
    height, width = index.shape
    rows = b"".join(b"\x00" + index[y].tobytes() for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", palette.tobytes()))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def routed_picture(layout, insides, size):
    die = layout["die"]
    wide = die[2] - die[0] >= die[3] - die[1]
    scale, shape = raster(die, size if wide else size - LEGEND_HEIGHT)

    # Cells, macros and wires, with each partition's own moved into its place
    logic, srams, drawn, blocks = [], [], [], []
    own_wires = {layer: [boxes] for layer, boxes in layout["wires"].items()}
    inside_wires = {}
    for master, orient, box in layout["boxes"]:
        if master in insides:
            inside = insides[master]
            drawn.append(box)
            cells = [b for m, _, b in inside["boxes"] if not m.startswith(FILLERS + MACRO_PREFIXES)]
            macros = [b for m, _, b in inside["boxes"] if m.startswith(MACRO_PREFIXES)]
            logic.append(transform(np.array(cells), inside["die"], box[:2], orient))
            if macros:
                srams += list(transform(np.array(macros), inside["die"], box[:2], orient))
            for layer, boxes in inside["wires"].items():
                inside_wires.setdefault(layer, []).append(transform(boxes, inside["die"], box[:2], orient))
        elif master.startswith(("stripe_slice", "limiter")):
            blocks.append(box)
        elif master.startswith(MACRO_PREFIXES):
            srams.append(box)
        elif not master.startswith(FILLERS):
            logic.append(np.array([box]))

    layers = sorted(set(own_wires) | set(inside_wires), key=lambda name: int(name[1:]))
    unknown = [layer for layer in layers if layer not in METALS]
    if unknown:
        sys.exit(f"no colour for routing on {', '.join(unknown)}")

    def pixels(box):
        return (int((box[0] - die[0]) * scale), int((die[3] - box[3]) * scale),
                min(shape[1] - 1, int((box[2] - die[0]) * scale)), min(shape[0] - 1, int((die[3] - box[1]) * scale)))

    def paint(image, wires):
        for layer in layers:
            if layer in wires:
                used = coverage(np.vstack(wires[layer]), die, scale, shape)
                alpha = np.clip(WIRE_GAIN * used, 0, WIRE_OPACITY)[:, :, None]
                image = image * (1 - alpha) + np.array(METALS[layer]) * alpha
        return image

    # Cells and macros, then the metal layers from the lowest up
    image = np.empty(shape + (3,))
    image[:] = DIE
    if logic:
        density = np.clip(coverage(np.vstack(logic), die, scale, shape), 0, 1)[:, :, None]
        image += density * (np.array(LOGIC) - DIE)
    for boxes, colour in ((srams, SRAM), (blocks, BLOCK)):
        for box in boxes:
            left, top, right, bottom = pixels(box)
            image[top:bottom + 1, left:right + 1] = colour
    if drawn:
        image = paint(image, inside_wires)
        for box in drawn:
            left, top, right, bottom = pixels(box)
            region = image[top:bottom + 1, left:right + 1]
            region[:] = DIE + INSIDE_SHADE * (region - DIE)
    image = paint(image, own_wires).round().astype(np.uint8)

    for box in srams:
        frame(image, *pixels(box), SRAM_EDGE)
    for box in drawn + blocks:
        frame(image, *pixels(box), PARTITION_EDGE)
    frame(image, 0, 0, shape[1] - 1, shape[0] - 1, DIE_EDGE)
    entries = [("cells", LOGIC)] + ([("SRAM", SRAM)] if srams else []) + [(layer, METALS[layer]) for layer in layers]
    image = np.vstack([image, legend(entries, shape[1])])
    return image, len(srams) + len(drawn) + len(blocks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("picture")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--inside", nargs="*", default=[], metavar="MASTER=DEF")
    parser.add_argument("--size", type=int, default=1400, help="pixels along the die's long side")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    layout = read_layout(args.layout, sizes)
    if layout["wires"]:
        insides = {}
        for item in args.inside:
            master, path = item.split("=", 1)
            insides[master] = read_layout(path, sizes)
        image, macros = routed_picture(layout, insides, args.size)
        write_palette_png(args.picture, *quantize(image))
    else:
        image, macros = placed_picture(layout, args.size)
        write_png(args.picture, image)
    print(f"{args.picture}: {image.shape[1]} x {image.shape[0]} pixels, {len(layout['boxes'])} components, {macros} macros")


if __name__ == "__main__":
    main()
