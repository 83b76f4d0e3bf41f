#!/usr/bin/env python3
import argparse
import multiprocessing
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers that a metal-only respin may change. Every other layer that the kit's layer properties
# name is frozen with the base, and a layer that they do not name fails as unknown.
ROUTING = {"mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"}
EXPECTED_SAME = {"via4", "met5"}
KIT_LAYERS = "sky130A/libs.tech/klayout/tech/sky130A.lyp"
SHOWN_BOXES = 3


class Unreadable(Exception):
    pass


# LAYER CLASSES
def kit_layers(path):
    """GDS layer and datatype to the kit's name, from KLayout layer properties."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable("layer properties %s: %s" % (path, error))
    names = {}
    for entry in root.iter("properties"):
        source = (entry.findtext("source") or "").split("@")[0].strip()
        name = (entry.findtext("name") or "").split(" - ")[0].strip()
        if "/" not in source or not name:
            continue
        layer, datatype = source.split("/")
        if not (layer.isdigit() and datatype.isdigit()):
            continue
        names.setdefault((int(layer), int(datatype)), set()).add(name)
    if not names:
        raise Unreadable("layer properties %s name no GDS layer" % path)
    return names


def classify(key, names):
    """'routing', 'frozen' or 'unknown', with the kit's name. A number that the kit gives two
    names is frozen unless both are routing layers."""
    if key not in names:
        return "unknown", "-"
    given = sorted(names[key])
    kinds = {"routing" if name.split(".")[0] in ROUTING else "frozen" for name in given}
    return ("routing" if kinds == {"routing"} else "frozen"), ",".join(given)


# LAYOUTS
def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise Unreadable("%s does not exist" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable("%s: %s" % (path, str(error).splitlines()[0]))
    tops = [cell.name for cell in layout.top_cells()]
    if top_name:
        if layout.cell(top_name) is None:
            raise Unreadable("%s has no cell %s" % (path, top_name))
        return layout, layout.cell(top_name)
    if len(tops) != 1:
        raise Unreadable("%s has %d top cells (%s), name one with --top" % (path, len(tops), " ".join(tops[:5])))
    return layout, layout.top_cell()


def layer_index(layout, key):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == key:
            return index
    return None


def shape_count(layout, index):
    if index is None:
        return 0
    return sum(cell.shapes(index).size() for cell in layout.each_cell())


# COMPARISON
# The layouts are read once and shared with forked workers, each of which takes whole layers.
LAYOUTS = []


def region(side, key, store):
    layout, top = LAYOUTS[side]
    index = layer_index(layout, key)
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index)
    return db.Region(shapes, store) if store is not None else db.Region(shapes)


def labels(side, key, tally, step):
    layout, top = LAYOUTS[side]
    index = layer_index(layout, key)
    if index is None:
        return
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        name = (text.string, text.x, text.y)
        tally[name] = tally.get(name, 0) + step
        shapes.next()


def compare_layer(job):
    key, flat = job
    started = time.time()
    store = None if flat else db.DeepShapeStore()
    difference = region(0, key, store) ^ region(1, key, store)
    dbu = LAYOUTS[0][0].dbu
    boxes = []
    for polygon in difference.each():
        if len(boxes) == SHOWN_BOXES:
            break
        boxes.append(polygon.bbox().to_dtype(dbu))
    tally = {}
    labels(0, key, tally, 1)
    labels(1, key, tally, -1)
    base_only = sum(count for count in tally.values() if count > 0)
    respin_only = -sum(count for count in tally.values() if count < 0)
    moved = sorted(name for name, count in tally.items() if count)[:SHOWN_BOXES]
    return {"key": key, "polygons": difference.count(), "area": difference.area() * dbu * dbu,
            "boxes": [str(box) for box in boxes], "base_labels": base_only, "respin_labels": respin_only,
            "labels": ["%s at %.3f, %.3f" % (name, x * dbu, y * dbu) for name, x, y in moved],
            "seconds": time.time() - started}


def run(jobs, threads):
    if threads <= 1:
        return [compare_layer(job) for job in jobs]
    with multiprocessing.get_context("fork").Pool(threads) as pool:
        return list(pool.imap_unordered(compare_layer, jobs, chunksize=1))


# REPORT
def verdict(row):
    changed = row["polygons"] or row["base_labels"] or row["respin_labels"]
    if row["kind"] == "unknown":
        return "UNKNOWN"
    if row["kind"] == "frozen":
        return "FAIL" if changed else "same"
    if not changed:
        return "same"
    return "differs, expected same" if row["name"].split(".")[0] in EXPECTED_SAME else "differs"


def report_lines(args, rows, top_name, seconds):
    lines = ["base    %s" % args.base, "respin  %s" % args.respin, "top     %s" % top_name,
             "layers  %s (routing: %s)" % (args.layers, " ".join(sorted(ROUTING))),
             "mode    %s, %d workers, %.1f s" % ("flat" if args.flat else "deep", args.threads, seconds), "",
             "%-8s %-24s %-8s %10s %16s %16s  %s" % ("layer", "kit name", "class", "polygons", "area um2",
                                                     "labels lost/new", "result")]
    for row in rows:
        lines.append("%-8s %-24s %-8s %10d %16.4f %16s  %s" % (
            "%d/%d" % row["key"], row["name"][:24], row["kind"], row["polygons"], row["area"],
            "%d/%d" % (row["base_labels"], row["respin_labels"]), row["result"]))
    details = [row for row in rows if row["result"] != "same"]
    if details:
        lines.append("")
    for row in details:
        where = "; ".join(row["boxes"] + row["labels"])
        lines.append("%d/%d %s: %s" % (row["key"] + (row["name"], where or "layer in one file only, no shapes")))
    failed = [row for row in rows if row["result"] in ("FAIL", "UNKNOWN")]
    lines.append("")
    if failed:
        lines.append("gds xor: FAIL on %s" % ", ".join("%d/%d %s %s" % (row["key"] + (row["name"], row["result"].lower()))
                                                     for row in failed))
    else:
        routing = [row for row in rows if row["result"] != "same"]
        lines.append("gds xor: clean, %d layers compared, %d routing layers differ" % (len(rows), len(routing)))
    return lines, bool(failed)


def main():
    parser = argparse.ArgumentParser(
        description="Layer XOR of two GDS files of one block: layers through li1 must not differ.")
    parser.add_argument("base")
    parser.add_argument("respin")
    parser.add_argument("--report", help="also write the report here")
    parser.add_argument("--top", help="top cell (default: the only top cell of each file)")
    parser.add_argument("--layers", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT_LAYERS),
                        help="the kit's KLayout layer properties")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--flat", action="store_true", help="flat regions instead of deep mode (small layouts)")
    args = parser.parse_args()

    started = time.time()
    try:
        names = kit_layers(args.layers)
        base = read_layout(args.base, args.top)
        respin = read_layout(args.respin, args.top)
        if base[1].name != respin[1].name:
            raise Unreadable("top cells differ: %s and %s" % (base[1].name, respin[1].name))
        if abs(base[0].dbu - respin[0].dbu) > 1e-12:
            raise Unreadable("database units differ: %g and %g um" % (base[0].dbu, respin[0].dbu))
    except Unreadable as error:
        print("gds xor: cannot compare, %s" % error)
        return 2
    LAYOUTS[:] = [base, respin]

    keys = set()
    for layout, _ in LAYOUTS:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    # Largest layers first, so that no worker is left with a big one at the end.
    keys = sorted(keys, key=lambda key: -sum(shape_count(layout, layer_index(layout, key)) for layout, _ in LAYOUTS))
    try:
        results = run([(key, args.flat) for key in keys], args.threads)
    except Exception as error:
        print("gds xor: cannot compare, a worker stopped: %s" % error)
        return 2

    rows = []
    for result in sorted(results, key=lambda result: result["key"]):
        result["kind"], result["name"] = classify(result["key"], names)
        result["result"] = verdict(result)
        rows.append(result)
    lines, failed = report_lines(args, rows, base[1].name, time.time() - started)
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
