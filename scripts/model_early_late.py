#!/usr/bin/env python3
"""Early and late arcs of the block's timing models, set from the block's own port timing.

The model writer times the block without its derates, so its early (hold) and late (setup) arcs
differ by a few picoseconds only, and hold at the ports reads better on the model than in the
block. Both the block (with its derates) and the written model (in a wrapper) are timed in one
port context (scripts/port_context.tcl), which gives each port's worst slack for each clock,
check and transition. This script

  adjust   moves each arc of the written model by the difference, so that the model's slack at
           every port equals the block's: the early clock-to-output tables (the groups with an
           sdf_cond) by the hold difference, the late ones by the setup difference, and the
           setup and hold constraint tables of the inputs by theirs. The shape of every table
           over slew and load stays the writer's.
  compare  judges a model's port table against the block's: no port may read more slack on the
           model than in the block, for hold or for setup, by more than the tolerance. It prints
           the table for each port group and exits 1 on any such port, on a port that one side
           times and the other does not, or on a table that it cannot read.
"""
import argparse
import re
import sys
from collections import defaultdict

CLOCK_OF_PIN = {"clk": "clk", "hclk": "hclk", "host_sck": "sck"}
TOLERANCE_NS = 0.001
ROUND = 5
GROUP_ORDER = ["host", "array", "ahb", "reset", "scan"]


def read_table(path):
    """{(group, side, port, clock, check, transition): slack} from a port table."""
    table = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 7 or fields[1] not in ("input", "output") or fields[4] not in ("setup", "hold") \
                    or fields[5] not in ("rise", "fall"):
                raise SystemExit("model_early_late: %s:%d: cannot read %r" % (path, number, line))
            key = tuple(fields[:6])
            if key in table:
                raise SystemExit("model_early_late: %s:%d: repeated %s" % (path, number, " ".join(key)))
            table[key] = float(fields[6])
    if not table:
        raise SystemExit("model_early_late: %s holds no port" % path)
    return table


def matching_brace(text, start):
    """Index of the brace that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise SystemExit("model_early_late: unbalanced braces in the model")


def number_text(value):
    text = ("%." + str(ROUND) + "f") % value
    text = text.rstrip("0")
    return text + "0" if text.endswith(".") else text


TABLE = re.compile(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)\s*\{\s*values\((.*?)\);\s*\}", re.S)


def shift_values(body, shifts):
    """The timing group's body with each named table's values moved by shifts[name]."""
    seen = set()

    def replace(match):
        name, template, values = match.groups()
        if name not in shifts:
            return match.group(0)
        seen.add(name)
        shift = shifts[name]

        def move(number):
            return number_text(float(number.group(0)) + shift)
        moved = re.sub(r"-?\d+(\.\d+)?([eE][-+]?\d+)?", move, values)
        return match.group(0).replace("values(" + values + ")", "values(" + moved + ")")
    result = TABLE.sub(replace, body)
    missing = set(shifts) - seen
    if missing:
        raise SystemExit("model_early_late: timing group without the tables %s" % ", ".join(sorted(missing)))
    return result


def timing_groups(text):
    """(pin, start, end, related clock, timing type, early) of every timing group under a pin."""
    pins = [(match.start(), match.group(1)) for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text)]
    groups = []
    for match in re.finditer(r"\btiming\(\)\s*\{", text):
        brace = match.end() - 1
        end = matching_brace(text, brace)
        owner = [name for position, name in pins if position < match.start()]
        if not owner:
            raise SystemExit("model_early_late: timing group outside a pin at offset %d" % match.start())
        body = text[brace:end + 1]
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        groups.append((owner[-1], brace, end + 1, related.group(1) if related else None,
                       kind.group(1) if kind else None, "sdf_cond" in body))
    return groups


def differences(block, model):
    """{(side, port, clock, check, transition): model slack - block slack} over keys both time."""
    keys = {key[1:]: key for key in block}
    result = {}
    for key, value in model.items():
        if key in block:
            result[key[1:]] = value - block[key]
    return result, keys


def adjust(arguments):
    text = open(arguments.written).read()
    block = read_table(arguments.block)
    model = read_table(arguments.model)
    only_block = sorted(set(block) - set(model))
    if only_block:
        raise SystemExit("model_early_late: the block times %d port arcs that the written model lacks, first %s"
                         % (len(only_block), " ".join(only_block[0])))
    delta, _ = differences(block, model)
    # Moves by arc: (port, clock, kind) -> {table: shift}. A model slack that reads delta too high
    # takes delta off an early arrival, or adds it to a late arrival or a constraint.
    moves = defaultdict(dict)
    for (side, port, clock, check, transition), value in delta.items():
        if side == "output":
            kind = ("rising_edge", check == "hold")
            table = "cell_" + transition
            shift = -value if check == "hold" else value
        else:
            kind = (check + "_rising", False)
            table = transition + "_constraint"
            shift = value
        moves[(port, clock) + kind][table] = round(shift, ROUND + 1)
    used = set()
    pieces = []
    last = 0
    kept = []
    for pin, start, end, related, timing_type, early in timing_groups(text):
        clock = CLOCK_OF_PIN.get(related)
        key = (pin, clock, timing_type, early if timing_type == "rising_edge" else False)
        if key in moves:
            pieces.append(text[last:start])
            pieces.append(shift_values(text[start:end], moves[key]))
            last = end
            used.add(key)
        elif timing_type in ("rising_edge", "setup_rising", "hold_rising"):
            kept.append("%s %s %s%s" % (pin, related, timing_type, " early" if early else ""))
    pieces.append(text[last:])
    unused = sorted(set(moves) - used)
    if unused:
        raise SystemExit("model_early_late: no timing group in the model for %d arcs, first %s"
                         % (len(unused), " ".join(str(part) for part in unused[0])))
    header = "  /* Early times stand in the groups with an sdf_cond. */\n"
    if header not in text:
        raise SystemExit("model_early_late: the written model does not mark its early groups as expected")
    result = "".join(pieces).replace(header, header +
        "  /* Port arcs moved to the block's derated port timing by scripts/model_early_late.py. */\n", 1)
    open(arguments.out, "w").write(result)
    largest = max(delta.items(), key=lambda item: abs(item[1]))
    print("adjusted %d arcs of %s from %d port figures; largest move %.3f ns (%s); kept as written: %d arcs%s"
          % (len(used), arguments.written, len(delta), abs(largest[1]), " ".join(largest[0]), len(kept),
             " (" + ", ".join(kept[:6]) + (", ..." if len(kept) > 6 else "") + ")" if kept else ""))
    return 0


def compare(arguments):
    block = read_table(arguments.block)
    model = read_table(arguments.model)
    lines = []
    failures = []
    only_block = sorted(set(block) - set(model))
    only_model = sorted(set(model) - set(block))
    for key in only_block:
        failures.append("timed in the block only: " + " ".join(key))
    for key in only_model:
        failures.append("timed on the model only: " + " ".join(key))
    summary = {}
    for key, value in model.items():
        if key not in block:
            continue
        group, side, port, clock, check, transition = key
        difference = value - block[key]
        entry = summary.setdefault((group, side, check), {"block": None, "model": None, "worst": None})
        if entry["block"] is None or block[key] < entry["block"][0]:
            entry["block"] = (block[key], port)
        if entry["model"] is None or value < entry["model"][0]:
            entry["model"] = (value, port)
        if entry["worst"] is None or difference > entry["worst"][0]:
            entry["worst"] = (difference, port, clock, transition)
        if difference > TOLERANCE_NS:
            failures.append("%s %s %s %s %s: model %.3f ns, block %.3f ns, %.3f ns better on the model"
                            % (side, port, clock, check, transition, value, block[key], difference))
    title = "%-6s %-7s %-6s %20s %20s %10s  %s" % ("group", "side", "check", "block slack (port)",
                                                    "model slack (port)", "model-blk", "port of the largest difference")
    lines.append(title)
    for group in GROUP_ORDER + sorted({key[0] for key in summary} - set(GROUP_ORDER)):
        for side in ("input", "output"):
            for check in ("hold", "setup"):
                entry = summary.get((group, side, check))
                if entry is None:
                    continue
                lines.append("%-6s %-7s %-6s %9.3f %-10s %9.3f %-10s %+10.3f  %s %s %s" % (
                    group, side, check, entry["block"][0], entry["block"][1], entry["model"][0], entry["model"][1],
                    entry["worst"][0], entry["worst"][1], entry["worst"][2], entry["worst"][3]))
    verdict = "PASS" if not failures else "FAIL"
    lines.append("%s model against block: %d port arcs compared, %d better on the model by more than %.3f ns, "
                 "%d timed on one side only" % (verdict, len(set(model) & set(block)),
                                                 sum(1 for line in failures if "better on the model" in line),
                                                 TOLERANCE_NS, len(only_block) + len(only_model)))
    lines.extend("  " + line for line in failures[:20])
    if len(failures) > 20:
        lines.append("  ... %d more" % (len(failures) - 20))
    report = "\n".join(lines) + "\n"
    if arguments.report:
        open(arguments.report, "w").write(report)
    sys.stdout.write(report)
    return 0 if not failures else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("adjust", help="write the model with its port arcs set from the block")
    command.add_argument("written", help="the model as the writer gave it")
    command.add_argument("block", help="the block's port table")
    command.add_argument("model", help="the written model's port table")
    command.add_argument("out", help="the adjusted model")
    command.set_defaults(run=adjust)
    command = commands.add_parser("compare", help="judge a model's port table against the block's")
    command.add_argument("block")
    command.add_argument("model")
    command.add_argument("--report")
    command.set_defaults(run=compare)
    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
