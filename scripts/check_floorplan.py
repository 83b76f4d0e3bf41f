#!/usr/bin/env python3
import argparse
import collections
import math
import os
import re
import sys

ORIENT_MY = "FN"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
CLOCK_PORTS = {"clk": "clk", "hclk": "hclk", "host_sck": "sck"}
SIDES = [("left", ["host_*"]),
         ("bottom", ["arr_*", "clk", "rst_n"]),
         ("top", ["ahb_*", "hclk", "hrst_n", "scan_*", "test_mode"])]
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
REPEATER = re.compile(r"__(clk)?(buf|bufbuf|bufinv|inv|invlp|dlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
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


def statements(text, section):
    body = re.search(r"^%s\b.*?;(.*?)^END %s" % (section, section), text, re.S | re.M)
    return [s.strip() for s in body.group(1).split(";")] if body else []


def read_def(path):
    text = open(path).read()
    design = {"units": float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    unit = design["units"]
    die = [float(v) / unit for v in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    design["die"] = die
    design["rows"] = [(float(x) / unit, float(y) / unit) for x, y in re.findall(r"^ROW \S+ \S+ (\S+) (\S+)", text, re.M)]

    components = {}
    for entry in statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, cell, status, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (cell, status, float(x) / unit, float(y) / unit, orient)
    design["components"] = components

    pins = {}
    for entry in statements(text, "PINS"):
        name = re.match(r"-\s+(\S+)", entry)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
        layers = re.findall(r"LAYER\s+(\S+)", entry)
        special = "USE POWER" in entry or "USE GROUND" in entry
        direction = re.search(r"DIRECTION\s+(\S+)", entry)
        if name:
            pins[name.group(1).replace("\\", "")] = (
                (float(place.group(2)) / unit, float(place.group(3)) / unit) if place else None, layers, special,
                direction.group(1) if direction else "")
    design["pins"] = pins

    nets = {}
    for entry in statements(text, "NETS"):
        name = re.match(r"-\s+(\S+)", entry)
        if name:
            nets[name.group(1)] = [(c.replace("\\", ""), p) for c, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
    design["nets"] = nets
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", "\n".join(statements(text, "SPECIALNETS"))))

    regions = {}
    for entry in statements(text, "REGIONS"):
        name = re.match(r"-\s+(\S+)", entry)
        if name:
            boxes = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", entry)
            regions[name.group(1)] = [tuple(float(v) / unit for v in box) for box in boxes]
    design["regions"] = regions
    groups = {}
    for entry in statements(text, "GROUPS"):
        match = re.match(r"-\s+(\S+)\s+(.*?)(?:\+\s+REGION\s+(\S+))?$", entry, re.S)
        if match:
            groups[match.group(1)] = ([m.replace("\\", "") for m in match.group(2).split()], match.group(3))
    design["groups"] = groups
    return design


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the layout settings to the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--config", default=os.path.join(os.path.dirname(__file__), "..", "flow", "config.mk"))
    parser.add_argument("--lef", action="append", help="LEF files for cell sizes (default: the kit's cells and SRAMs)")
    args = parser.parse_args()

    settings = read_settings(args.config)
    lefs = args.lef or [
        os.path.join(os.environ["FLOW_HOME"], "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"),
        os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"),
        os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef")]
    sizes = read_lef_sizes(lefs)
    design = read_def(args.def_file)
    results = []

    def record(check, measured, target, passed):
        results.append((check, str(measured), str(target), "ok" if passed else "MISS"))

    def size(cell):
        if cell not in sizes:
            raise SystemExit("check_floorplan: no LEF size for %s" % cell)
        return sizes[cell]

    components = design["components"]
    x1, y1, x2, y2 = design["die"]
    die = tuple(float(v) for v in settings["DIE_AREA"].split())
    record("outline um", "%g x %g" % (x2 - x1, y2 - y1), "%g x %g" % (die[2] - die[0], die[3] - die[1]),
           (x1, y1, x2, y2) == die)

    # MACROS
    macros = {name: c for name, c in components.items() if c[0].startswith("sky130_sram_")}
    boxes = {}
    for name, (cell, status, x, y, orient) in macros.items():
        width, height = size(cell)
        boxes[name] = (x, y, x + width, y + height)
    record("macros", len(macros), 9, len(macros) == 9)
    flipped = sorted(name for name, c in macros.items() if c[4] != ORIENT_MY or c[1] != "FIXED")
    record("macros MY and fixed", "%d of %d" % (len(macros) - len(flipped), len(macros)),
           "all" + ("" if not flipped else " (%s)" % flipped[0]), not flipped)

    prefixes = settings["SNC_MACRO_ROWS"].split()
    tops = [float(v) for v in settings["SNC_ROW_TOPS"].split()]
    gap = float(settings["SNC_MACRO_GAP"])
    for index, (prefix, top) in enumerate(zip(prefixes, tops)):
        row = sorted((boxes[n][0], n) for n in boxes if n.startswith(prefix))
        kinds = ["256" if "32x256" in macros[n][0] else "512" for _, n in row]
        gaps = [boxes[b][0] - boxes[a][2] for (_, a), (_, b) in zip(row, row[1:])]
        row_tops = [boxes[n][3] for _, n in row]
        passed = (kinds == ["256", "512", "512"] and all(abs(g - gap) < 0.5 for g in gaps)
                  and all(abs(t - top) < 0.01 for t in row_tops) and abs((top - 0.8) / 6.9 - round((top - 0.8) / 6.9)) < 0.01)
        record("row %d %s" % (index, prefix.rstrip(".")), " ".join(kinds) + ", top %.2f" % max(row_tops or [0]),
               "256 512 512, gaps %g, top %.2f" % (gap, top), passed)

    # KEEP-OUTS
    halo = float(settings["SNC_MACRO_HALO"])
    intruders = 0
    rows_inside = 0
    for name, (cell, status, x, y, orient) in components.items():
        if name in macros:
            continue
        width, height = size(cell)
        for bx1, by1, bx2, by2 in boxes.values():
            if x < bx2 + halo - 0.01 and x + width > bx1 - halo + 0.01 and y < by2 + halo - 0.01 and y + height > by1 - halo + 0.01:
                intruders += 1
                break
    for rx, ry in design["rows"]:
        for bx1, by1, bx2, by2 in boxes.values():
            if bx1 - halo < rx < bx2 + halo and by1 - halo < ry + 1.36 < by2 + halo:
                rows_inside += 1
                break
    record("cells inside macro halos", intruders, 0, intruders == 0)
    record("row starts inside macro halos", rows_inside, 0, rows_inside == 0)

    # PINS
    middle = (y1 + y2) / 2
    for side, patterns in SIDES:
        names = [p for p in design["pins"] if not design["pins"][p][2]
                 and any(re.fullmatch(pat.replace("*", ".*"), re.sub(r"\[\d+\]$", "", p)) for pat in patterns)]
        wrong = []
        for name in names:
            place = design["pins"][name][0]
            if place is None:
                wrong.append(name)
                continue
            px, py = place
            found = {"left": abs(px - x1) < 5, "right": abs(px - x2) < 5, "bottom": abs(py - y1) < 5, "top": abs(py - y2) < 5}[side]
            if side == "left" and abs(py - middle) > 160:
                found = False
            if not found:
                wrong.append(name)
        record("pins %s" % side, "%d of %d" % (len(names) - len(wrong), len(names)),
               "all" + (" (%s)" % wrong[0] if wrong else ""), not wrong and names)

    # LAYERS
    pin_layers = {layer for p in design["pins"].values() if not p[2] for layer in p[1]}
    record("signal pin layers", " ".join(sorted(pin_layers)), "met1..met4", pin_layers <= SIGNAL_LAYERS)
    record("top routing layer", settings.get("MAX_ROUTING_LAYER"), "met4", settings.get("MAX_ROUTING_LAYER") == "met4")
    record("supply layers", " ".join(sorted(design["special_layers"])), "met5 on top", "met5" in design["special_layers"])

    # LANE REGIONS
    # Held on the lane's own cells, as synthesized (by name), against the region less its fixed cells.
    limit = float(settings["SNC_REGION_UTIL_MAX"])
    placed = {name: c for name, c in components.items() if name not in macros}
    lanes = settings["SNC_LANES"].split()
    for group, (members, region) in sorted(design["groups"].items()):
        region_boxes = design["regions"].get(region, [])
        area = sum((bx2 - bx1) * (by2 - by1) for bx1, by1, bx2, by2 in region_boxes)
        member_set = set()
        for pattern in members:
            if "*" in pattern:
                member_set.update(n for n in placed if re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), n))
            elif pattern in placed:
                member_set.add(pattern)
        own = [n for n in member_set if any(n.startswith(lane) for lane in lanes)]
        cells = sum(size(placed[n][0])[0] * size(placed[n][0])[1] for n in own)
        total = sum(size(placed[n][0])[0] * size(placed[n][0])[1] for n in member_set)
        fixed = 0.0
        outside = 0
        for name, (cell, status, x, y, orient) in placed.items():
            width, height = size(cell)
            inside = any(bx1 <= x + width / 2 <= bx2 and by1 <= y + height / 2 <= by2 for bx1, by1, bx2, by2 in region_boxes)
            if name in member_set and not inside:
                outside += 1
            if name not in member_set and inside and status == "FIXED":
                fixed += width * height
        free = area - fixed
        share = cells / free if free > 0 else float("inf")
        record("region %s" % group, "%.1f%% (%.1f%% placed) of %.0f um2" % (100 * share, 100 * total / free, free),
               "<= %g%%" % (100 * limit), share <= limit and cells > 0)
        record("region %s cells outside" % group, outside, 0, outside == 0)
    record("lane regions", len(design["groups"]), len(lanes), len(design["groups"]) == len(lanes))

    # SPARES
    spare_cells = collections.defaultdict(list)
    for name, (cell, status, x, y, orient) in placed.items():
        match = re.match(r"spare_(\d+)_", name)
        if match:
            width, height = size(cell)
            spare_cells[match.group(1)].append((x + width / 2, y + height / 2, width * height))
    logic_area = sum(size(c[0])[0] * size(c[0])[1] for n, c in placed.items()
                     if not re.match(r"spare_\d+_", n) and "tapvpwrvgnd" not in c[0] and "fill" not in c[0] and "decap" not in c[0])
    spare_area = sum(a for cells in spare_cells.values() for _, _, a in cells)
    share = spare_area / logic_area if logic_area else 0.0
    record("spare area", "%.2f%% in %d groups" % (100 * share, len(spare_cells)), "2% to 3%", 0.02 <= share <= 0.03)
    reach = float(settings["SNC_SPARE_REACH"])
    centers = [(sum(c[0] for c in cells) / len(cells), sum(c[1] for c in cells) / len(cells)) for cells in spare_cells.values()]
    buckets = collections.defaultdict(list)
    for cx, cy in centers:
        buckets[(int(cx // reach), int(cy // reach))].append((cx, cy))
    farthest = 0.0
    for name, (cell, status, x, y, orient) in placed.items():
        width, height = size(cell)
        px, py = x + width / 2, y + height / 2
        near = min((math.hypot(px - cx, py - cy) for i in (-1, 0, 1) for j in (-1, 0, 1)
                    for cx, cy in buckets.get((int(px // reach) + i, int(py // reach) + j), [])), default=float("inf"))
        farthest = max(farthest, near)
    record("farthest cell from a spare group um", "%.1f" % farthest, "<= %g" % reach, farthest <= reach)

    # SCAN
    loads = collections.defaultdict(list)
    driver = {}
    pin_net = {}
    for net, connections in design["nets"].items():
        for comp, pin in connections:
            pin_net[(comp, pin)] = net
            if comp == "PIN":
                continue
            if pin in OUTPUT_PINS:
                driver[net] = (comp, pin)
            else:
                loads[net].append((comp, pin))
    port_nets = {pin: net for net, connections in design["nets"].items() for comp, pin in connections if comp == "PIN"}
    net_port = {net: pin for pin, net in port_nets.items()}

    def clock_of(comp, pin):
        net = pin_net.get((comp, pin))
        for _ in range(30):
            if net is None:
                return None
            if net in net_port and net_port[net] in CLOCK_PORTS:
                return CLOCK_PORTS[net_port[net]]
            if net not in driver:
                return None
            source = driver[net][0]
            cell = components[source][0]
            net = pin_net.get((source, "CLK" if "dlclkp" in cell else "A"))
        return None

    def is_flop(comp):
        return comp in components and re.search(r"__s?df", components[comp][0])

    domains = [(d, int(n)) for d, n in zip(settings["SNC_SCAN_DOMAINS"].split()[::2], settings["SNC_SCAN_DOMAINS"].split()[1::2])]
    expected = [d for d, n in domains for _ in range(n)]
    def buffered(net):
        """Nets reached from net through buffers and inverters, the net itself first."""
        reached = [net]
        for current in reached:
            for comp, pin in loads.get(current, []):
                if pin == "A" and REPEATER.search(components[comp][0]) and len(reached) < 5000:
                    reached.append(pin_net.get((comp, "X"), pin_net.get((comp, "Y"))))
        return [n for n in reached if n is not None]

    chains = []
    for index in range(int(settings["SNC_SCAN_CHAINS"])):
        net = port_nets.get("scan_in[%d]" % index)
        chain = []
        while net is not None:
            nexts = [c for n in buffered(net) for c, p in loads.get(n, []) if p == "SCD" and is_flop(c)]
            if len(nexts) != 1 or nexts[0] in chain:
                break
            chain.append(nexts[0])
            net = pin_net.get((nexts[0], "Q"))
        reaches_out = net is not None and any(net_port.get(n) == "scan_out[%d]" % index for n in buffered(net))
        chains.append((chain, reaches_out))
    stitched = [c for c, out in chains if c and out]
    broken = [(i, len(c)) for i, (c, out) in enumerate(chains) if not (c and out)]
    record("scan chains", "%d stitched of %d" % (len(stitched), len(chains)),
           settings["SNC_SCAN_CHAINS"] + (" (chain %d stops after %d)" % broken[0] if broken else ""),
           len(stitched) == len(chains) == len(expected))
    flops = [n for n in components if is_flop(n)]
    in_chains = sum(len(c) for c, _ in chains)
    record("flops on chains", "%d of %d" % (in_chains, len(flops)), "all", in_chains == len(flops))
    mixed = []
    ends = []
    for index, (chain, _) in enumerate(chains):
        clocks = {clock_of(f, "CLK_N" if (f, "CLK_N") in pin_net else "CLK") for f in chain}
        if chain and clocks != {expected[index] if index < len(expected) else None}:
            mixed.append(index)
        if chain:
            last = chain[-1]
            source = driver.get(pin_net.get((last, "D")))
            source_port = net_port.get(pin_net.get((last, "D")))
            if source_port is not None and design["pins"].get(source_port, (0, 0, 0, ""))[3] != "INPUT":
                source_port = None
            foreign = (source_port is not None or (source and "conb" in components[source[0]][0])
                       or (source and is_flop(source[0]) and clock_of(source[0], "CLK") != clock_of(last, "CLK")))
            if foreign:
                ends.append(index)
    record("chains in one clock domain", "%d of %d" % (len(chains) - len(mixed), len(chains)),
           "all" + (" (chain %d)" % mixed[0] if mixed else ""), not mixed and stitched)
    record("chains ending on a first stage", len(ends), 0, not ends)

    width = max(len(r[0]) for r in results)
    print("%-*s  %-28s  %-28s  %s" % (width, "check", "measured", "target", "verdict"))
    for check, measured, target, verdict in results:
        print("%-*s  %-28s  %-28s  %s" % (width, check, measured, target, verdict))
    misses = sum(1 for r in results if r[3] != "ok")
    print("floorplan check: %d of %d met" % (len(results) - misses, len(results)))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
