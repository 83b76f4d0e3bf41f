#!/usr/bin/env python3
import argparse
import re
import sys

SUPPLY_USES = {"VDD": "POWER", "VSS": "GROUND"}
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
STRAP_LAYER = "met5"


class Unreadable(Exception):
    pass


def overlaps(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def key(rect):
    return tuple(round(v, 3) for v in rect)


# LEF
def read_lef(text):
    """Macro name, size, pins {name: (direction, use, [(layer, rect)])} and obstructions [(layer, rect)]."""
    macro = re.search(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M)
    if not macro:
        raise Unreadable("no MACRO block")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise Unreadable("no SIZE line")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, block = match.groups()
        direction = re.search(r"DIRECTION\s+(\w+)\s*;", block)
        use = re.search(r"USE\s+(\w+)\s*;", block)
        shapes = shapes_of(block)
        if not direction or not shapes:
            raise Unreadable("pin %s has no direction or no shape" % name)
        pins[name] = (direction.group(1), use.group(1) if use else "SIGNAL", shapes)
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins, \
        shapes_of(obstruction.group(1)) if obstruction else []


def shapes_of(block):
    shapes = []
    layer = None
    for line in block.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            numbers = [w for w in words[1:] if w != "MASK"]
            if layer is None or len(numbers) < 4:
                raise Unreadable("rectangle not read: %s" % line.strip())
            shapes.append((layer, tuple(float(v) for v in numbers[-4:])))
        elif words[0] in ("POLYGON", "PATH", "VIA"):
            raise Unreadable("%s shapes are not read: %s" % (words[0], line.strip()))
    return shapes


# DEF
def read_def(path):
    """Die size and pins {name: (direction, use, [(layer, rect)])} in microns."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \(\s*0\s+0\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        raise Unreadable("no UNITS, no DIEAREA from the origin or no PINS section")
    unit = float(units.group(1))
    entries = [e.strip() for e in section.group(2).split(";") if e.strip()]
    if len(entries) != int(section.group(1)):
        raise Unreadable("PINS declares %s entries, %d read" % (section.group(1), len(entries)))
    pins = {}
    for entry in entries:
        head = re.match(r"-\s+(\S+)\s+\+\s+NET\s+\S+", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        if not head or not direction:
            raise Unreadable("pin not read: %s" % entry[:80])
        shapes = []
        for port in re.split(r"\+\s+PORT\b", entry)[1:] or [entry]:
            placed = re.findall(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            rects = re.findall(r"\+\s+LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                               port)
            if not rects:
                continue
            if len(placed) != 1 or placed[0][2] != "N":
                raise Unreadable("pin %s: a port needs one placement, in orientation N" % head.group(1))
            x0, y0 = int(placed[0][0]), int(placed[0][1])
            for layer, *corners in rects:
                xa, ya, xb, yb = (int(v) for v in corners)
                shapes.append((layer, ((x0 + xa) / unit, (y0 + ya) / unit, (x0 + xb) / unit, (y0 + yb) / unit)))
        if not shapes:
            raise Unreadable("pin %s has no shape" % head.group(1))
        pins[head.group(1)] = (direction.group(1), use.group(1) if use else "SIGNAL", shapes)
    return (int(die.group(1)) / unit, int(die.group(2)) / unit), pins


# STRAP OPENING
def open_straps(raw, out):
    """Replaces the met5 obstruction, which the abstract writes over the straps and the supply pins
    with them, by the gaps between neighbouring straps. The pins and the ends between the straps and
    the die edge then stay open to the parent."""
    text = open(raw).read()
    _, _, pins, _ = read_lef(text)
    straps = sorted((rect for name, use in SUPPLY_USES.items() if name in pins
                     for layer, rect in pins[name][2] if layer == STRAP_LAYER), key=lambda r: r[1])
    if len(straps) < 2:
        raise Unreadable("fewer than two %s supply straps among the pins" % STRAP_LAYER)
    gaps = []
    for lower, upper in zip(straps, straps[1:]):
        if upper[1] > lower[3]:
            gaps.append((max(lower[0], upper[0]), lower[3], min(lower[2], upper[2]), upper[1]))
    lines = text.splitlines()
    start = next((i for i, line in enumerate(lines) if line.strip() == "OBS"), None)
    if start is None:
        raise Unreadable("no OBS block")
    result = lines[:start + 1]
    layer = None
    index = start + 1
    while lines[index].strip() != "END":
        words = lines[index].split()
        if words[0] == "LAYER":
            layer = words[1]
        if layer != STRAP_LAYER:
            result.append(lines[index])
        index += 1
    result.append("    LAYER %s ;" % STRAP_LAYER)
    result += ["     RECT  %g %g %g %g ;" % gap for gap in gaps]
    result += lines[index:]
    open(out, "w").write("\n".join(result) + "\n")
    print("%s: %d %s gaps between %d straps in place of the written obstruction" % (out, len(gaps), STRAP_LAYER, len(straps)))


# CHECK
def check(lef_path, def_path):
    name, size, pins, obstructions = read_lef(open(lef_path).read())
    die, layout_pins = read_def(def_path)
    rows = []

    def row(item, measured, good):
        rows.append((item, measured, good))

    row("macro size um", "%g x %g (die %g x %g)" % (size + die), key(size) == key(die))

    signals = {n for n, pin in layout_pins.items() if pin[1] not in ("POWER", "GROUND")}
    abstract_signals = {n for n, pin in pins.items() if pin[1] not in ("POWER", "GROUND")}
    row("signal pins", "%d in the abstract, %d in the layout" % (len(abstract_signals), len(signals)),
        abstract_signals == signals)
    wrong = sorted(n for n in signals & abstract_signals
                   if pins[n][0] != layout_pins[n][0]
                   or sorted((l, key(r)) for l, r in pins[n][2]) != sorted((l, key(r)) for l, r in layout_pins[n][2]))
    row("signal pins with the layout's direction and shapes", "%d differ%s" % (len(wrong), (" (%s)" % ", ".join(wrong[:5])) if wrong else ""),
        not wrong)

    straps = []
    for net, use in SUPPLY_USES.items():
        mine = sorted(key(r) for l, r in pins.get(net, ("", "", []))[2] if l == STRAP_LAYER)
        layout = sorted(key(r) for l, r in layout_pins.get(net, ("", "", []))[2] if l == STRAP_LAYER)
        good = net in pins and pins[net][1] == use and mine == layout and len(mine) > 0
        row("%s pin, USE %s, %s straps" % (net, use, STRAP_LAYER), "%d of %d" % (len(mine), len(layout)), good)
        straps += layout

    for layer in SIGNAL_LAYERS:
        count = sum(1 for l, _ in obstructions if l == layer)
        row("%s obstruction rectangles" % layer, str(count), count > 0)

    strap_obstructions = [r for l, r in obstructions if l == STRAP_LAYER]
    covered = sum(1 for strap in straps if any(overlaps(strap, r) for r in strap_obstructions))
    row("supply straps under a %s obstruction" % STRAP_LAYER, str(covered), covered == 0)
    ends = [(0.0, s[1], s[0], s[3]) for s in straps] + [(s[2], s[1], die[0], s[3]) for s in straps]
    ends = [end for end in ends if end[2] > end[0]]
    blocked = sum(1 for end in ends if any(overlaps(end, r) for r in strap_obstructions))
    row("strap ends blocked between strap and die edge", "%d of %d" % (blocked, len(ends)), blocked == 0 and len(ends) > 0)

    width = max(len(item) for item, _, _ in rows)
    print("abstract %s (%s) against %s" % (name, lef_path, def_path))
    for item, measured, good in rows:
        print("%-*s  %-40s %s" % (width, item, measured, "met" if good else "MISS"))
    misses = sum(1 for _, _, good in rows if not good)
    print("abstract check: %s" % ("met" if misses == 0 else "%d misses" % misses))
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description="Open the supply straps of a written block abstract, or check the abstract against its layout.")
    commands = parser.add_subparsers(dest="command", required=True)
    opening = commands.add_parser("open-straps")
    opening.add_argument("raw")
    opening.add_argument("out")
    checking = commands.add_parser("check")
    checking.add_argument("lef")
    checking.add_argument("def_file", metavar="def")
    args = parser.parse_args()
    try:
        if args.command == "open-straps":
            open_straps(args.raw, args.out)
            return 0
        return check(args.lef, args.def_file)
    except (Unreadable, OSError, ValueError) as error:
        print("abstract: cannot read the inputs: %s" % error)
        return 2


if __name__ == "__main__":
    sys.exit(main())
