#!/usr/bin/env python3
import argparse
import re
import sys

from abstract_lef import Unreadable, read_def

SIDES = ["west", "south", "north", "east"]
INTERFACES = [("host", r"^host_"), ("array", r"^arr_"), ("AHB-Lite", r"^ahb_"), ("scan and test", r"^(scan_|test_mode$)"),
              ("clocks and resets", r"^(clk|hclk|rst_n|hrst_n)$")]


def interface_of(name):
    for interface, pattern in INTERFACES:
        if re.match(pattern, name):
            return interface
    raise Unreadable("port %s belongs to no interface" % name)


def side_of(rect, die):
    """The die edge that a pin shape touches."""
    x0, y0, x1, y1 = rect
    touches = {"west": x0 <= 0.0, "east": x1 >= die[0], "south": y0 <= 0.0, "north": y1 >= die[1]}
    found = [side for side in SIDES if touches[side]]
    if len(found) != 1:
        raise Unreadable("pin shape %s touches %s die edges" % (rect, len(found) or "no"))
    return found[0]


def bus_text(name, bits):
    if bits == [None]:
        return "``%s``" % name
    bits = sorted(bits)
    if bits != list(range(bits[0], bits[-1] + 1)):
        return "``%s[%s]``" % (name, ",".join(str(b) for b in bits))
    return "``%s[%d:%d]``" % (name, bits[-1], bits[0]) if len(bits) > 1 else "``%s[%d]``" % (name, bits[0])


def table(path):
    die, pins = read_def(path)
    groups = {}
    for name, (_, use, shapes) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        layer, rect = shapes[0]
        side = side_of(rect, die)
        along = (rect[1] + rect[3]) / 2 if side in ("west", "east") else (rect[0] + rect[2]) / 2
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        group = groups.setdefault((side, interface_of(name), layer), {"buses": {}, "along": []})
        group["buses"].setdefault(base, []).append(bit)
        group["along"].append(along)

    lines = [".. list-table::", "   :header-rows: 1", "   :widths: 9 14 8 45 7 17", "",
             "   * - Side", "     - Interface", "     - Layer", "     - Ports", "     - Pins", "     - Span (um)"]
    order = [interface for interface, _ in INTERFACES]
    for (side, interface, layer), group in sorted(groups.items(), key=lambda item: (SIDES.index(item[0][0]), order.index(item[0][1]))):
        ports = ", ".join(bus_text(base, bits) for base, bits in sorted(group["buses"].items()))
        axis = "y" if side in ("west", "east") else "x"
        lines += ["   * - %s" % side.capitalize(), "     - %s" % interface, "     - %s" % layer, "     - %s" % ports,
                  "     - %d" % len(group["along"]),
                  "     - %s %.2f to %.2f" % (axis, min(group["along"]), max(group["along"]))]
    for side in SIDES:
        if not any(key[0] == side for key in groups):
            lines += ["   * - %s" % side.capitalize(), "     - none", "     -", "     - no pins", "     - 0", "     -"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Pins of a layout by die edge, as a table for the integration notes.")
    parser.add_argument("def_file", metavar="def")
    args = parser.parse_args()
    try:
        sys.stdout.write(table(args.def_file))
    except (Unreadable, OSError) as error:
        print("pin table: cannot read the inputs: %s" % error, file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
