#!/usr/bin/env python3
import argparse
import re
import struct
import zlib

import numpy as np

BIN = 10.0  # um per pixel


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / unit for v in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    section = re.search(r"^COMPONENTS .*?^END COMPONENTS", text, re.S | re.M).group(0)
    components = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", section, re.M):
        name, cell, x, y, orient = match.groups()
        components.append((name, cell, float(x) / unit, float(y) / unit, orient))
    regions = {}
    body = re.search(r"^REGIONS .*?^END REGIONS", text, re.S | re.M)
    if body:
        for entry in body.group(0).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if name:
                boxes = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", entry)
                regions[name.group(1)] = [tuple(float(v) / unit for v in box) for box in boxes]
    return die, components, regions


def read_overflow(path):
    cells = []
    kind = None
    overflow = 0
    for line in open(path):
        if line.startswith("violation type"):
            kind = "H" if "Horizontal" in line else "V"
        elif "comment:" in line:
            overflow = int(re.search(r"congestion:(-?\d+)", line).group(1))
        elif "bbox" in line:
            x1, y1, x2, y2 = (float(v) for v in re.findall(r"-?\d+\.?\d*", line.split("=")[1])[:4])
            cells.append((kind, (x1 + x2) / 2, (y1 + y2) / 2, overflow))
    return cells


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        out.write(chunk(b"IEND", b""))


def outline(rgb, box, color, scale):
    height = rgb.shape[0]
    x1, y1, x2, y2 = (int(v / scale) for v in box)
    x2 = min(x2, rgb.shape[1] - 1)
    y2 = min(y2, height - 1)
    rgb[height - 1 - y2:height - y1, x1] = color
    rgb[height - 1 - y2:height - y1, x2] = color
    rgb[height - 1 - y1, x1:x2 + 1] = color
    rgb[height - 1 - y2, x1:x2 + 1] = color


def main():
    parser = argparse.ArgumentParser(description="Draw cell density and global-routing overflow, and sum the overflow by floorplan zone.")
    parser.add_argument("def_file")
    parser.add_argument("--congestion", help="congestion report of global_route, which lists at most 10,000 gcells a direction")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--image", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    die, components, regions = read_def(args.def_file)
    columns = int(np.ceil(die[2] / BIN))
    rows = int(np.ceil(die[3] / BIN))

    # CELL DENSITY
    density = np.zeros((rows, columns))
    macros = []
    for name, cell, x, y, orient in components:
        width, height = sizes.get(cell, (0.0, 0.0))
        if cell.startswith("sky130_sram_"):
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((x, y, x + width, y + height))
            continue
        if "tapvpwrvgnd" in cell or "fill" in cell:
            continue
        column = min(int((x + width / 2) / BIN), columns - 1)
        row = min(int((y + height / 2) / BIN), rows - 1)
        density[row, column] += width * height
    density /= BIN * BIN

    # OVERFLOW
    overflow = np.zeros((rows, columns))
    spots = read_overflow(args.congestion) if args.congestion else []
    for kind, x, y, amount in spots:
        if amount > 0:
            overflow[min(int(y / BIN), rows - 1), min(int(x / BIN), columns - 1)] += amount

    gray = 255 - np.clip(density, 0, 1) * 200
    rgb = np.stack([gray, gray, gray], axis=-1)
    hot = np.clip(overflow / 20.0, 0, 1)
    rgb[..., 0] = np.maximum(rgb[..., 0] * (1 - hot) + 255 * hot, 0)
    rgb[..., 1] = rgb[..., 1] * (1 - hot)
    rgb[..., 2] = rgb[..., 2] * (1 - hot)
    rgb = rgb[::-1].copy()
    for box in macros:
        outline(rgb, box, (0, 0, 200), BIN)
    for boxes in regions.values():
        for box in boxes:
            outline(rgb, box, (0, 150, 0), BIN)
    scale = 3
    write_png(args.image, np.repeat(np.repeat(rgb, scale, axis=0), scale, axis=1))

    # ZONES
    # Bands and channels follow the macro rows. Channels and bands are cut in thirds along x,
    # since the port-0 corners lie at the east end.
    tops = sorted({round(box[3], 2) for box in macros})
    rows_by_top = [[box for box in macros if round(box[3], 2) == top] for top in tops]
    west = min(box[0] for box in macros)
    east = max(box[2] for box in macros)
    edges = [die[1]]
    for row in rows_by_top:
        edges += [min(box[1] for box in row), max(box[3] for box in row)]
    edges.append(die[3])
    zones = [("west band", die[0], die[1], west, die[3]), ("east column", east, die[1], die[2], die[3])]
    names = ["south band"] + ["channel %d" % index for index in range(1, len(rows_by_top))] + ["north band"]
    third = (east - west) / 3
    for name, bottom, top in zip(names, edges[0::2], edges[1::2]):
        for part, start in zip(("west", "middle", "east"), (west, west + third, west + 2 * third)):
            zones.append(("%s %s" % (name, part), start, bottom, start + third, top))
    for index, row in enumerate(rows_by_top):
        row = sorted(row)
        zones.append(("row %d macros" % index, west, min(box[1] for box in row), east, max(box[3] for box in row)))
        for gap, (left, right) in enumerate(zip(row, row[1:]), 1):
            zones.append(("row %d gap %d" % (index, gap), left[2], min(left[1], right[1]), right[0], max(left[3], right[3])))

    total = sum(max(amount, 0) for _, _, _, amount in spots)
    print("%-22s %10s %8s %9s" % ("zone", "overflow", "share", "density"))
    for name, x1, y1, x2, y2 in zones:
        amount = sum(max(a, 0) for _, x, y, a in spots if x1 <= x < x2 and y1 <= y < y2)
        block = density[int(y1 / BIN):int(np.ceil(y2 / BIN)), int(x1 / BIN):int(np.ceil(x2 / BIN))]
        print("%-22s %10d %7.1f%% %8.1f%%" % (name, amount, 100.0 * amount / total if total else 0, 100 * block.mean()))
    print("%-22s %10d" % ("listed", total))


if __name__ == "__main__":
    main()
