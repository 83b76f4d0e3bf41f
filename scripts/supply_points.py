#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib

BEGIN = "# SUPPLY POINTS"
END = "# END OF SUPPLY POINTS"
PATH = re.compile(r"(?:\+\s+ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                  r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
RECT = re.compile(r"\+\s+LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+)?(?:SPACING\s+\d+\s+|DESIGNRULEWIDTH\s+\d+\s+)?"
                  r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


class Unreadable(Exception):
    pass


# DEF
def section(text, name):
    match = re.search(r"^%s (\d+) ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise Unreadable("no %s section" % name)
    entries = [e.strip() for e in match.group(2).split(";") if e.strip()]
    if len(entries) != int(match.group(1)):
        raise Unreadable("%s declares %s entries, %d read" % (name, match.group(1), len(entries)))
    return entries


def read_def(path, layer):
    """Die box, the supply pins' strap shapes on the layer and the supply nets' wires on it, in
    database units."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\) ;", text, re.M)
    if not units or not die:
        raise Unreadable("no UNITS or no rectangular DIEAREA line")
    unit = int(units.group(1))
    die = tuple(int(v) for v in die.groups())

    straps = {}
    for entry in section(text, "PINS"):
        head = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not head:
            raise Unreadable("pin not read: %s" % entry[:80])
        if not re.search(r"\+\s+USE\s+(POWER|GROUND)\b", entry):
            continue
        net = head.group(2)
        ports = re.split(r"\+\s+PORT\b", entry)
        for port in ports[1:] if len(ports) > 1 else ports:
            rects = RECT.findall(port)
            placed = PLACEMENT.findall(port)
            if not rects:
                continue
            if len(placed) != 1:
                raise Unreadable("supply pin %s has a port without exactly one placement" % head.group(1))
            x0, y0, orient = int(placed[0][0]), int(placed[0][1]), placed[0][2]
            if orient != "N":
                raise Unreadable("supply pin %s is placed %s, and only N is read" % (head.group(1), orient))
            for name, lx, ly, ux, uy in rects:
                if name == layer:
                    box = (x0 + int(lx), y0 + int(ly), x0 + int(ux), y0 + int(uy))
                    straps.setdefault(net, []).append(box)
    if not straps:
        raise Unreadable("no supply pin has a shape on %s" % layer)

    wires = {}
    for entry in section(text, "SPECIALNETS"):
        head = re.match(r"-\s+(\S+)", entry)
        if not head:
            raise Unreadable("special net not read: %s" % entry[:80])
        for name, width, x1, y1, x2, y2 in PATH.findall(entry):
            if name != layer:
                continue
            half = int(width) // 2
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            if x1 != x2 and y1 != y2:
                raise Unreadable("diagonal %s wire on %s" % (layer, head.group(1)))
            if y1 == y2:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            else:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            wires.setdefault(head.group(1), []).append(box)
    return unit, die, straps, wires


# POINTS
def strap_ends(box, die):
    """The two points half a strap width in from the ends of its long side, each with the
    distance from that end to the die edge it faces."""
    lx, ly, ux, uy = box
    if ux - lx >= uy - ly:
        half = (uy - ly) // 2
        y = (ly + uy) // 2
        return [("west", (lx + half, y), lx - die[0]), ("east", (ux - half, y), die[2] - ux)]
    half = (ux - lx) // 2
    x = (lx + ux) // 2
    return [("south", (x, ly + half), ly - die[1]), ("north", (x, uy - half), die[3] - uy)]


def inside(point, boxes):
    return any(b[0] <= point[0] <= b[2] and b[1] <= point[1] <= b[3] for b in boxes)


def microns(value, unit):
    return round(value / unit, 3)


def layout_points(args):
    unit, die, straps, wires = read_def(args.def_file, args.layer)
    margin = round(args.edge_margin * unit)
    points = {}
    problems = []
    for net in sorted(straps):
        for box in sorted(straps[net], key=lambda b: (b[1], b[0])):
            for side, point, gap in strap_ends(box, die):
                across = point[1] if side in ("west", "east") else point[0]
                where = "%s strap through %s, %s end" % (net, number(microns(across, unit)), side)
                if gap > margin:
                    problems.append("%s stops %s um from the die edge" % (where, number(microns(gap, unit))))
                    continue
                if not inside(point, wires.get(net, [])):
                    problems.append("%s has no %s wire of its net under the point" % (where, args.layer))
                    continue
                points.setdefault(net, []).append((args.layer, microns(point[0], unit), microns(point[1], unit)))
    return points, {net: len(boxes) for net, boxes in straps.items()}, problems


def number(value):
    return ("%.3f" % value).rstrip("0").rstrip(".")


def block(points, script):
    lines = [BEGIN,
             "# Generated by %s from the final layout (make supply-points-write), with one" % script,
             "# point at each end of every met5 strap, where the parent joins it. make supply-points fails",
             "# when the layout gives another list."]
    for net in sorted(points):
        lines.append("sources.%s = [" % net)
        pairs = [points[net][i:i + 2] for i in range(0, len(points[net]), 2)]
        for pair in pairs:
            lines.append("    " + ", ".join('["%s", %s, %s]' % (p[0], number(p[1]), number(p[2])) for p in pair) + ",")
        lines.append("]")
    lines.append(END)
    return lines


# CONFIGURATION
def config_points(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    sources = config.get("power", {}).get("sources")
    if not sources:
        raise Unreadable("%s has no [power] sources" % path)
    points = {}
    for net, entries in sources.items():
        for entry in entries:
            if len(entry) != 3 or not isinstance(entry[0], str):
                raise Unreadable("source of %s not read: %r" % (net, entry))
            points.setdefault(net, []).append((entry[0], round(float(entry[1]), 3), round(float(entry[2]), 3)))
    return points


def write_config(path, points):
    lines = open(path).read().split("\n")
    if lines.count(BEGIN) != 1 or lines.count(END) != 1 or lines.index(BEGIN) > lines.index(END):
        raise Unreadable("%s needs one '%s' and one '%s' line, in that order" % (path, BEGIN, END))
    start, stop = lines.index(BEGIN), lines.index(END)
    lines[start:stop + 1] = block(points, "scripts/supply_points.py")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def compare(layout, config, straps):
    rows = []
    details = []
    for net in sorted(set(layout) | set(config)):
        made = set(layout.get(net, []))
        given = set(config.get(net, []))
        for point in sorted(given - made):
            details.append("%s: %s %s, %s in the configuration, not at a strap end" % (net, point[0], number(point[1]), number(point[2])))
        for point in sorted(made - given):
            details.append("%s: %s %s, %s at a strap end, not in the configuration" % (net, point[0], number(point[1]), number(point[2])))
        duplicates = len(config.get(net, [])) - len(given)
        if duplicates:
            details.append("%s: %d points given twice in the configuration" % (net, duplicates))
        same = made == given and not duplicates
        rows.append((net, straps.get(net, 0), len(made), len(config.get(net, [])), "ok" if same else "MISS"))
    return rows, details


def main():
    parser = argparse.ArgumentParser(description="Supply points at the ends of the block's top straps, from a routed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--check", metavar="CONFIG", help="fail unless the configuration's [power] sources equal the layout's")
    parser.add_argument("--write", metavar="CONFIG", help="replace the supply points in the configuration")
    parser.add_argument("--layer", default="met5")
    parser.add_argument("--edge-margin", type=float, default=10.0, help="um from strap end to die edge")
    args = parser.parse_args()

    try:
        layout, straps, problems = layout_points(args)
        config = config_points(args.check) if args.check else None
    except (OSError, Unreadable, tomllib.TOMLDecodeError) as error:
        print("supply points: cannot read the inputs: %s" % error)
        return 2
    for problem in problems:
        print("MISS %s" % problem)

    if args.check:
        rows, details = compare(layout, config, straps)
        print("%-8s %7s %14s %14s %s" % ("net", "straps", "layout points", "config points", "verdict"))
        for row in rows:
            print("%-8s %7d %14d %14d %s" % row)
        for line in details:
            print("MISS %s" % line)
        missed = problems or any(row[4] != "ok" for row in rows)
        print("supply points: %s" % ("MISS" if missed else "met, the configuration matches the layout"))
        return 1 if missed else 0

    if problems:
        return 1
    if args.write:
        try:
            write_config(args.write, layout)
        except (OSError, Unreadable) as error:
            print("supply points: cannot write the configuration: %s" % error)
            return 2
        print("supply points: %s written, %s" % (args.write, ", ".join("%s %d" % (n, len(p)) for n, p in sorted(layout.items()))))
    else:
        print("\n".join(block(layout, "scripts/supply_points.py")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
