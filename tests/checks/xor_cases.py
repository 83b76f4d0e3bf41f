#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
SCRIPT = os.path.join(ROOT, "scripts", "gds_xor.py")
CELL = "sky130_fd_sc_hd__"
SKIPPED_CELLS = ("fill", "decap", "tap", "diode", "conb")
MOVE = 3.0
UNKNOWN_LAYER = (180, 7)
ROW = re.compile(r"^(\d+/\d+)\s+\S+\s+(routing|frozen|unknown)\s+(\d+)\s+([\d.]+)\s+(\d+)/(\d+)\s+(.+)$")


# CASES
def clip(source, window, path):
    """The part of the layout inside the window (um), as a layout of its own with the same top
    cell name."""
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    name = top.name
    part = layout.cell(layout.clip(top.cell_index(), db.DBox(*window)))
    top.prune_cell()
    part.name = name
    layout.write(path)
    return path


def logic_instance(top):
    """A placed logic cell that lies fully inside the clip, so that it keeps its own master
    (the clip gives cells that it cuts a new master with '$' in its name)."""
    for instance in top.each_inst():
        master = instance.cell.name
        if not master.startswith(CELL) or "$" in master or any(word in master[len(CELL):] for word in SKIPPED_CELLS):
            continue
        return instance
    raise SystemExit("xor cases: no logic cell in the clip")


def write_case(base, path, edit):
    layout = db.Layout()
    layout.read(base)
    edit(layout, layout.top_cell())
    layout.write(path)


def move_cell(layout, top):
    instance = logic_instance(top)
    instance.transform(db.DTrans(MOVE, 0))


def remove_cell(layout, top):
    logic_instance(top).delete()


def add_met2(layout, top):
    box = top.dbbox()
    centre = box.center()
    top.shapes(layout.layer(69, 20)).insert(db.DBox(centre.x, centre.y, centre.x + 5.0, centre.y + 0.14))


def add_met5(layout, top):
    box = top.dbbox()
    top.shapes(layout.layer(72, 20)).insert(db.DBox(box.left + 1.0, box.bottom + 1.0, box.left + 4.0, box.bottom + 4.0))


def add_li1_label(layout, top):
    centre = top.dbbox().center()
    top.shapes(layout.layer(67, 5)).insert(db.DText("X", centre.x, centre.y))


def add_unknown(layout, top):
    centre = top.dbbox().center()
    top.shapes(layout.layer(*UNKNOWN_LAYER)).insert(db.DBox(centre.x, centre.y, centre.x + 1.0, centre.y + 1.0))


def edit_master(layout, top):
    """One poly shape added inside the master of a logic cell, so that every placement of that
    cell differs while the instances stay where they are."""
    master = logic_instance(top).cell
    box = master.dbbox()
    master.shapes(layout.layer(66, 20)).insert(db.DBox(box.left, box.bottom, box.left + 0.15, box.bottom + 0.15))


def other_unit(layout, top):
    layout.dbu = layout.dbu / 2


def rename_top(layout, top):
    top.name = top.name + "_b"


def truncate(base, path):
    with open(base, "rb") as handle:
        data = handle.read()
    with open(path, "wb") as handle:
        handle.write(data[:len(data) // 2])


# RUNS
def run_xor(python, base, respin, report, threads, flat):
    command = [python, SCRIPT, base, respin, "--report", report, "--threads", str(threads)]
    if flat:
        command.append("--flat")
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.returncode, result.stdout


def rows(output):
    """Layer to (polygons, area, labels in one file only, result) from the report table, and the
    table lines that could not be read."""
    table = {}
    unread = []
    lines = output.splitlines()
    start = next((number for number, line in enumerate(lines) if line.startswith("layer ")), len(lines))
    for line in lines[start + 1:]:
        if not line.strip():
            break
        match = ROW.match(line)
        if not match:
            unread.append(line)
            continue
        table[match.group(1)] = (int(match.group(3)), float(match.group(4)),
                                 int(match.group(5)) + int(match.group(6)), match.group(7).strip())
    return table, unread


def main():
    parser = argparse.ArgumentParser(description="Inputs that the GDS layer XOR must pass and must fail.")
    parser.add_argument("gds", help="routed GDS to cut the cases from")
    parser.add_argument("--work", required=True)
    parser.add_argument("--window", default="1860,700,2100,900", help="clip window in um: x0,y0,x1,y1")
    parser.add_argument("--python", default=sys.executable)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--full", action="store_true", 
                        help="the whole GDS instead of a clip, deep mode and the first three cases only")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        print("xor cases: %s does not exist" % args.gds)
        return 1
    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)

    def work(name):
        return os.path.join(args.work, name)

    if args.full:
        base = args.gds
    else:
        base = clip(args.gds, [float(v) for v in args.window.split(",")], work("base.gds"))
    edits = (("same", lambda layout, top: None), ("moved_cell", move_cell), ("met2_shape", add_met2),
             ("removed_cell", remove_cell), ("met5_shape", add_met5), ("li1_label", add_li1_label),
             ("unknown_layer", add_unknown), ("edited_master", edit_master), ("renamed_top", rename_top),
             ("other_unit", other_unit))
    if args.full:
        edits = edits[:3]
    for name, edit in edits:
        write_case(base, work(name + ".gds"), edit)
    if not args.full:
        truncate(base, work("truncated.gds"))

    # Case, exit code, layers that must differ with their result, and whether all others must read same
    cases = [
        ("same", 0, {}, True),
        ("moved_cell", 1, {"65/20": "FAIL", "66/20": "FAIL", "67/20": "FAIL"}, False),
        ("met2_shape", 0, {"69/20": "differs"}, True),
        ("removed_cell", 1, {"65/20": "FAIL", "66/20": "FAIL", "67/5": "FAIL"}, False),
        ("met5_shape", 0, {"72/20": "differs, expected same"}, True),
        ("li1_label", 1, {"67/5": "FAIL"}, True),
        ("unknown_layer", 1, {"%d/%d" % UNKNOWN_LAYER: "UNKNOWN"}, True),
        ("edited_master", 1, {"66/20": "FAIL"}, False),
        ("renamed_top", 2, None, None),
        ("other_unit", 2, None, None),
        ("truncated", 2, None, None),
        ("missing", 2, None, None),
    ]
    passed = failed = 0
    deep_areas = {}
    if args.full:
        cases = cases[:3]
    for mode in ("deep",) if args.full else ("deep", "flat"):
        areas = {}
        for name, code, changed, others in cases:
            if mode == "flat" and changed is None:
                continue
            respin = work(name + ".gds")
            status, output = run_xor(args.python, base, respin, work("%s_%s.txt" % (name, mode)), args.threads,
                                     mode == "flat")
            with open(work("%s_%s.log" % (name, mode)), "w") as handle:
                handle.write(output)
            problems = []
            if status != code:
                problems.append("exit %d, expected %d" % (status, code))
            if changed is not None:
                table, unread = rows(output)
                if not table:
                    problems.append("no report table")
                problems += ["table line not read: %s" % line for line in unread]
                for layer, result in changed.items():
                    if layer not in table:
                        problems.append("%s not in the report" % layer)
                    elif table[layer][3] != result or not (table[layer][0] or table[layer][2]):
                        problems.append("%s reads %s, expected %s with a difference" % (layer, table[layer][3], result))
                if others:
                    for layer, row in table.items():
                        if layer not in changed and row[3] != "same":
                            problems.append("%s reads %s, expected same" % (layer, row[3]))
                last = output.strip().splitlines()[-1] if output.strip() else ""
                expected = "gds xor: FAIL" if code else "gds xor: clean"
                if not last.startswith(expected):
                    problems.append("last line '%s'" % last)
                areas[name] = {layer: round(row[1], 4) for layer, row in table.items()}
            elif "cannot compare" not in output:
                problems.append("no 'cannot compare' line")
            if mode == "flat" and name in deep_areas and areas.get(name) != deep_areas[name]:
                problems.append("areas differ from deep mode")
            print("%-6s %-5s %-14s %s" % ("FAIL" if problems else "ok", mode, name, "; ".join(problems)))
            failed += bool(problems)
            passed += not problems
        if mode == "deep":
            deep_areas = areas
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
