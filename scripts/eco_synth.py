#!/usr/bin/env python3
"""ECO synthesis of a revision: the base synthesis netlist, with the fan-in cones of the revision's
changed registers copied in from the revision's own synthesis and the gates left dead swept.
Register names match between the two netlists; gate and net names do not, so the cones are found
by signature (scripts/respin_eco.py). Everything the revision leaves unchanged keeps the base
synthesis's gates, so that a proof against a layout built from the base meets the same structure.

The written netlist is checked by signature: every register input, macro input and output port
must take the revision's next state. With --selftest, the first input of the first change is
moved to another base net, and the check must then fail."""
import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import respin_eco  # noqa: E402
from respin_eco import Eco, Model, Netlist, Unreadable, REGISTER_SUFFIX  # noqa: E402

INVERTER = "sky130_fd_sc_hd__inv_1"
AND2 = "sky130_fd_sc_hd__and2_1"
OR2 = "sky130_fd_sc_hd__or2_1"
PLAIN = re.compile(r"^[A-Za-z_][\w$]*$")
BUS_BIT = re.compile(r"^([A-Za-z_][\w$]*)\[(\d+)\]$")
BLOCK_START = re.compile(r"^  (\S+) (\\\S+|\S+)\s+\($")
PIN_LINE = re.compile(r"^    \.(\w+)\((.*)\)(,?)$")


def verilog_name(name, widths):
    """A net or instance name as the netlist writes it."""
    if name.startswith("1'b"):
        return name
    match = BUS_BIT.match(name)
    if match and match.group(1) in widths:
        return name
    if PLAIN.match(name):
        return name
    return "\\%s " % name


class Splice:
    """The edits that turn the base synthesis into the revision's ECO synthesis."""

    def __init__(self, eco):
        self.eco = eco
        self.base = eco.base
        self.revision = eco.revision
        self.widths = self.base.netlist.widths
        self.new_cells = []          # (master, name, {pin: net})
        self.new_nets = []
        self.moves = {}              # base net -> new net, for all its loads
        self.report = []

    def net(self, name):
        self.new_nets.append(name)
        return name

    def add(self, master, name, pins):
        self.new_cells.append((master, name, pins))

    def change(self, number, change):
        prefix = "eco%d." % number
        mapped = {}
        new_registers = {}
        for inst in (i for i in self.eco.new_registers
                     if REGISTER_SUFFIX.sub("", i) in {r["name"] for r in change["registers"]}):
            q = self.revision.netlist.resolve(self.revision.netlist.insts[inst][1]["Q"])
            new_registers[inst] = q
            # A new register's output keeps the revision's name, by which proofs pair registers.
            if q in self.base.driver or q in self.base.loads:
                raise Unreadable("new register %s drives %s, a net that the base has" % (inst, q))
            mapped[q] = self.net(q)
        inverters = 0
        for net, found in sorted(change["inputs"].items()):
            kind = found[0]
            if kind == "constant":
                mapped[net] = "1'b%s" % found[1]
            elif kind == "new":
                mapped[net] = mapped[new_registers_q(self, found[1])]
            elif kind == "base":
                mapped[net] = found[1][0]
            elif kind == "inverse":
                out = self.net("%sinv%d" % (prefix, inverters))
                self.add(INVERTER, "%sinv%d_cell" % (prefix, inverters), {"A": found[1][0], "Y": out})
                inverters += 1
                mapped[net] = out
            else:
                raise Unreadable("input %s of change %d is of kind %s" % (net, number, kind))
        cells = change["cells"]
        for cell in cells:
            for out in self.revision.outputs_of(cell):
                net = self.revision.netlist.resolve(self.revision.netlist.insts[cell][1][out])
                if net not in mapped:
                    mapped[net] = self.net(prefix + net)
        for cell in cells:
            master, pins = self.revision.netlist.insts[cell]
            connections = {}
            for pin, net in sorted(pins.items()):
                net = self.revision.netlist.resolve(net)
                if net not in mapped:
                    raise Unreadable("change %d: net %s of cell %s comes from outside the cone" % (number, net, cell))
                connections[pin] = mapped[net]
            self.add(master, prefix + cell, connections)
        extra_cells = 0
        for out, template, operands in change["extras"]:
            if template != "%s | (%s & %s)" or len(operands) != 3:
                raise Unreadable("change %d: extra form %r" % (number, template))
            old, q, term = (mapped[o] for o in operands)
            term_and = self.net(prefix + "term_and")
            self.add(AND2, prefix + "term_and_cell", {"A": q, "B": term, "X": term_and})
            mapped[out] = self.net(prefix + "term_or")
            self.add(OR2, prefix + "term_or_cell", {"A": old, "B": term_and, "X": mapped[out]})
            extra_cells += 2
        for output in change["outputs"]:
            target = output["replaces"]
            if self.base.driver.get(target, ("",))[0] == "PORT" or any(i == "PORT" for i, _ in self.base.loads.get(target, [])):
                raise Unreadable("change %d replaces net %s, which is a port" % (number, target))
            self.moves[target] = mapped[output["net"]]
        for register in change["registers"]:
            inst = [i for i in new_registers if REGISTER_SUFFIX.sub("", i) == register["name"]][0]
            master, pins = self.revision.netlist.insts[inst]
            if register["clock"] is None:
                raise Unreadable("new register %s has no ungated clock port" % inst)
            connections = {"CLK": self.base.netlist.resolve(register["clock"]), "Q": mapped[new_registers[inst]],
                           "D": mapped[self.revision.netlist.resolve(register["pins"]["D"])]}
            for pin in ("RESET_B", "SET_B"):
                if pin in register["pins"]:
                    found = register["pins"][pin]
                    connections[pin] = "1'b%s" % found[1] if found[0] == "constant" else found[1][0]
            unknown = set(pins) - set(connections)
            if unknown:
                raise Unreadable("new register %s has pins %s" % (inst, sorted(unknown)))
            self.add(master, inst, connections)
        self.report.append("change %d: %d registers changed, %d new registers, %d revision gates copied, "
                           "%d inverters and %d gates added, %d nets replaced" % (
                               number, len([t for t in change["targets"] if t in self.eco.base_sinks]),
                               len(change["registers"]), len(cells), inverters, extra_cells, len(change["outputs"])))

    def sweep(self):
        """Base gates whose outputs have lost every load, up the cones of the replaced nets."""
        loads = collections.Counter()
        for net, entries in self.base.loads.items():
            loads[net] = len(entries)
        for target in self.moves:
            loads[target] = 0
        for _, _, pins in self.new_cells:
            for pin, net in pins.items():
                loads[net] += 1
        removed = set()
        stack = [self.base.driver[t][0] for t in self.moves if t in self.base.driver]
        while stack:
            inst = stack.pop()
            if inst in removed or inst == "PORT" or self.base.kind(inst) != "logic":
                continue
            master, pins = self.base.netlist.insts[inst]
            outs = self.base.outputs_of(inst)
            if any(loads[self.base.netlist.resolve(pins[o])] for o in outs):
                continue
            removed.add(inst)
            for pin, net in pins.items():
                if pin in outs:
                    continue
                net = self.base.netlist.resolve(net)
                loads[net] -= 1
                source = self.base.driver.get(net)
                if source and loads[net] == 0:
                    stack.append(source[0])
        self.report.append("swept: %d base gates left without loads" % len(removed))
        return removed


def new_registers_q(splice, inst):
    return splice.revision.netlist.resolve(splice.revision.netlist.insts[inst][1]["Q"])


def write(base_path, out_path, splice, removed):
    widths = splice.widths
    moved = {verilog_name(n, widths): verilog_name(m, widths) for n, m in splice.moves.items()}
    lines = open(base_path).read().split("\n")
    out = []
    position = 0
    edited = 0
    declared = False
    while position < len(lines):
        line = lines[position]
        match = BLOCK_START.match(line)
        if (match or line == "endmodule") and not declared:
            # New nets are declared ahead of the first instance, since a use may come first.
            for net in splice.new_nets:
                out.append("  wire %s;" % verilog_name(net, widths))
            declared = True
        if line == "endmodule":
            for master, name, pins in splice.new_cells:
                out.append("  %s %s (" % (master, verilog_name(name, widths)))
                items = sorted(pins.items())
                for index, (pin, net) in enumerate(items):
                    out.append("    .%s(%s)%s" % (pin, verilog_name(net, widths), "," if index < len(items) - 1 else ""))
                out.append("  );")
            out.append(line)
            position += 1
            continue
        if not match:
            out.append(line)
            position += 1
            continue
        name = match.group(2)[1:] if match.group(2).startswith("\\") else match.group(2)
        end = position
        while lines[end] != "  );":
            end += 1
        block = lines[position:end + 1]
        position = end + 1
        if name in removed:
            continue
        new_block = [block[0]]
        drives = splice.base.outputs_of(name)
        for pin_line in block[1:-1]:
            pin = PIN_LINE.match(pin_line)
            if not pin:
                raise Unreadable("unread pin line in %s: %s" % (name, pin_line))
            connection = pin.group(2)
            if connection in moved and pin.group(1) not in drives:
                connection = moved[connection]
                edited += 1
            elif "{" in connection:
                for old, new in moved.items():
                    if old in connection:
                        raise Unreadable("replaced net %s reaches bus pin %s of %s" % (old, pin.group(1), name))
            new_block.append("    .%s(%s)%s" % (pin.group(1), connection, pin.group(3)))
        new_block.append(block[-1])
        out += new_block
    expected = sum(len(splice.base.loads.get(n, [])) for n in splice.moves)
    if edited != expected:
        raise Unreadable("moved %d loads of the replaced nets, expected %d" % (edited, expected))
    with open(out_path, "w") as handle:
        handle.write("\n".join(out))
    return edited


def check(path, top, functions, sequential, outputs, revision):
    """Next states of every sink of the written netlist against the revision's."""
    written = Model(Netlist(path, top), functions, sequential, outputs)
    ours = written.sinks()
    theirs = revision.sinks()
    problems = []
    for key in sorted(set(theirs) - set(ours)):
        if not key.endswith("/DIODE"):
            problems.append("missing " + key)
    for key in sorted(set(ours) - set(theirs)):
        problems.append("extra " + key)
    compared = 0
    for key in sorted(set(ours) & set(theirs)):
        compared += 1
        if not (written.next_state(ours[key]) == revision.next_state(theirs[key])).all():
            problems.append("differs " + key)
    return compared, problems


def main():
    parser = argparse.ArgumentParser(description="The base synthesis netlist with a revision's changed cones copied in.")
    parser.add_argument("--base", required=True, help="synthesis netlist of the base")
    parser.add_argument("--revision", required=True, help="synthesis netlist of the revision")
    parser.add_argument("--top", default="sambre_snc")
    parser.add_argument("--liberty", required=True, help="cell functions")
    parser.add_argument("--lef", action="append", required=True, help="pin directions of cells and macros")
    parser.add_argument("--out", required=True, help="the ECO synthesis netlist")
    parser.add_argument("--report", required=True, help="what was copied, swept and checked (JSON)")
    parser.add_argument("--selftest", action="store_true", help="move one cone input, so that the check must fail")
    args = parser.parse_args()
    try:
        functions, sequential = respin_eco.read_liberty(args.liberty)
        _, outputs = respin_eco.read_lef_directions(args.lef)
        base = Model(Netlist(args.base, args.top), functions, sequential, outputs)
        revision = Model(Netlist(args.revision, args.top), functions, sequential, outputs)
        eco = Eco(base, revision, prefer_shannon=True)
        changes = sorted(eco.changes(), key=lambda c: (len(c["registers"]), c["targets"][0]))
        if args.selftest:
            first = changes[0]
            net, found = sorted((n, f) for n, f in first["inputs"].items() if f[0] == "base")[0]
            others = sorted(n for n in base.driver if base.driver[n][0] != "PORT" and base.kind(base.driver[n][0]) == "logic"
                            and n not in found[1])
            first["inputs"][net] = ("base", [others[len(others) // 2]])
            print("self-test: input %s of change 1 moved from %s to %s" % (net, found[1][0], others[len(others) // 2]))
        splice = Splice(eco)
        for number, change in enumerate(changes, 1):
            splice.change(number, change)
        removed = splice.sweep()
        moved = write(args.base, args.out, splice, removed)
        compared, problems = check(args.out, args.top, functions, sequential, outputs, revision)
    except (OSError, Unreadable, KeyError, ValueError, IndexError) as error:
        print("eco synthesis: %s" % error)
        return 2
    for line in splice.report:
        print(line)
    print("loads moved onto new functions: %d" % moved)
    print("check: %d sinks compared with the revision, %d differ or lack" % (compared, len(problems)))
    for problem in problems[:10]:
        print("  " + problem)
    with open(args.report, "w") as handle:
        json.dump({"changes": splice.report, "cells_added": len(splice.new_cells), "cells_swept": len(removed),
                   "loads_moved": moved, "sinks_compared": compared, "problems": problems}, handle, indent=1)
    print("eco synthesis: %s" % ("the written netlist agrees with the revision" if not problems else "DIFFERS from the revision"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
