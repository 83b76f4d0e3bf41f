#!/usr/bin/env python3
import argparse
import collections
import hashlib
import json
import re
import sys

import numpy

WORDS = 80
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_$")
SCAN_PINS = {"SCD", "SCE"}


class Unreadable(Exception):
    pass


# LIBERTY AND LEF
def read_liberty(path):
    """Output functions of combinational cells, and the names of sequential ones."""
    functions = collections.defaultdict(dict)
    sequential = set()
    cell = pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if match:
            cell, pin = match.group(1), None
            continue
        if cell is None:
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        if re.match(r"\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(", line) or "clock_gating_integrated_cell" in line:
            sequential.add(cell)
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and pin:
            functions[cell][pin] = match.group(1)
    return functions, sequential


def read_lef_directions(paths):
    inputs = collections.defaultdict(set)
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                (outputs if words[1] == "OUTPUT" else inputs)[macro].add(pin)
    return inputs, outputs


def compile_function(text):
    """Liberty function to Python code over the pin arrays, with ONES for a constant 1."""
    expression = text.strip()
    if expression in ("0", "1"):
        return compile("ZERO" if expression == "0" else "ONES", "<function>", "eval"), []
    pins = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    python = expression.replace("!", "~").replace("+", "|").replace("*", "&")
    python = re.sub(r"([A-Za-z_]\w*)", r"P['\1']", python)
    return compile(python, "<function>", "eval"), pins


# VERILOG
TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_$][\w$]*|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Netlist:
    """A flat gate-level module: instances with pin to net, ports, and nets joined by assigns."""

    def __init__(self, path, top=None):
        self.insts = {}
        self.ports = {}
        self.alias = {}
        self.widths = {}
        words = list(tokens(open(path).read()))
        position = 0
        found = False
        while position < len(words):
            if words[position] == "module" and (top is None or words[position + 1] == top):
                found = True
                position = self.read_module(words, position + 1)
                break
            position += 1
        if not found:
            raise Unreadable("no module %s in %s" % (top or "", path))

    def bits(self, words, position):
        """One connection expression as a list of bit nets, MSB first."""
        if words[position] == "{":
            result = []
            position += 1
            while words[position] != "}":
                part, position = self.bits(words, position)
                result += part
                if words[position] == ",":
                    position += 1
            return result, position + 1
        word = words[position]
        match = re.match(r"(\d+)'[bB]([01xXzZ_]+)", word)
        if match:
            value = match.group(2).replace("_", "")
            return ["1'b%s" % bit for bit in value.rjust(int(match.group(1)), "0")], position + 1
        if words[position + 1:position + 2] == ["["]:
            high = int(words[position + 2])
            if words[position + 3] == ":":
                low = int(words[position + 4])
                step = -1 if high >= low else 1
                return ["%s[%d]" % (word, bit) for bit in range(high, low + step, step)], position + 6
            return ["%s[%d]" % (word, high)], position + 4
        if word in self.widths:
            high, low = self.widths[word]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (word, bit) for bit in range(high, low + step, step)], position + 1
        return [word], position + 1

    def read_module(self, words, position):
        while words[position] != ";":
            position += 1
        position += 1
        while words[position] != "endmodule":
            word = words[position]
            if word in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if words[position] == "[":
                    width = (int(words[position + 1]), int(words[position + 3]))
                    position += 5
                while True:
                    name = words[position]
                    if width:
                        self.widths[name] = width
                    if word != "wire":
                        self.ports[name] = word
                    position += 1
                    if words[position] == ";":
                        break
                    position += 1
                position += 1
            elif word == "assign":
                left, position = self.bits(words, position + 1)
                right, position = self.bits(words, position + 1)
                for target, source in zip(left, right):
                    self.alias[target] = source
                position += 1
            else:
                master, name = word, words[position + 1]
                position += 2
                if words[position] == "#":
                    raise Unreadable("parameters on instance %s" % name)
                position += 1
                pins = {}
                while words[position] != ")":
                    if words[position] == ",":
                        position += 1
                        continue
                    if words[position] != ".":
                        raise Unreadable("positional connection on instance %s" % name)
                    pin = words[position + 1]
                    position += 3
                    if words[position] == ")":
                        position += 1
                        continue
                    nets, position = self.bits(words, position)
                    position += 1
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for index, net in enumerate(reversed(nets)):
                            pins["%s[%d]" % (pin, index)] = net
                position += 2
                self.insts[name] = (master, pins)
        return position

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 64:
            net = self.alias[net]
            seen += 1
        return net


# SIGNATURES
# Ports held low in the functional mode, in which both netlists are compared
FUNCTIONAL_ZERO = {"scan_en", "test_mode"}
CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}


# Words with a value mostly 0 or mostly 1 reach wide compares, such as one register address out of
# 1,024, which plain random values almost never hit. In the last words every bit of every bus
# takes one value for each pattern, so that two buses compared with each other (an address
# against a registered one, at any bit offset) are equal there.
BIASED_WORDS = 64
BIASES = numpy.repeat([0.5, 0.04, 0.96, 0.15, 0.85, 0.5, 0.3, 0.7], BIASED_WORDS // 8)
BIT_WEIGHTS = numpy.uint64(1) << numpy.arange(64, dtype=numpy.uint64)
BUS_BIT = re.compile(r"\[\d+\](/\w+)?$")


def random_bits(seed_key, words, biases):
    seed = int.from_bytes(hashlib.sha256(seed_key.encode()).digest()[:8], "little")
    bits = numpy.random.default_rng(seed).random((words, 64)) < biases[:, None]
    return (bits.astype(numpy.uint64) * BIT_WEIGHTS).sum(axis=1, dtype=numpy.uint64)


def random_word(key):
    aligned_words = WORDS - BIASED_WORDS
    biased = random_bits(key, BIASED_WORDS, BIASES)
    halves = numpy.full(aligned_words, 0.5)
    aligned = random_bits("bus" if BUS_BIT.search(key) else key + ":aligned", aligned_words, halves)
    return numpy.concatenate([biased, aligned])


class Model:
    """Net signatures of a netlist from random values on its ports, registers and macro outputs,
    keyed by name so that two netlists of the same design get the same values there."""

    def __init__(self, netlist, functions, sequential, outputs):
        self.netlist = netlist
        self.functions = functions
        self.sequential = sequential
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in netlist.insts.items():
            for pin, net in pins.items():
                net = netlist.resolve(net)
                if pin in outputs[master] or pin.split("[")[0] in outputs[master]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in netlist.ports.items():
            for bit in self.port_bits(port):
                if direction == "input":
                    self.driver[netlist.resolve(bit)] = ("PORT", bit)
                else:
                    self.loads[netlist.resolve(bit)].append(("PORT", bit))
        self.values = {}
        self.compiled = {}

    def port_bits(self, port):
        if port in self.netlist.widths:
            high, low = self.netlist.widths[port]
            return ["%s[%d]" % (port, bit) for bit in range(min(high, low), max(high, low) + 1)]
        return [port]

    def kind(self, inst):
        master = self.netlist.insts[inst][0]
        if SPARE.match(inst):
            return "spare"
        if master in self.sequential:
            return "sequential"
        if master in self.functions:
            return "logic"
        return "macro"

    def register_key(self, inst, pin):
        return "reg:%s/%s" % (REGISTER_SUFFIX.sub("", inst), pin)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.values[current] = ONES.copy() if current == "1'b1" else ZERO.copy()
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.values[current] = random_word("free:" + current)
                stack.pop()
                continue
            inst, pin = source
            if inst == "PORT":
                self.values[current] = ZERO.copy() if pin in FUNCTIONAL_ZERO else random_word("port:" + pin)
                stack.pop()
                continue
            kind = self.kind(inst)
            if kind == "sequential":
                self.values[current] = random_word(self.register_key(inst, pin))
                stack.pop()
                continue
            if kind in ("macro", "spare"):
                self.values[current] = random_word("%s:%s/%s" % (kind, inst, pin))
                stack.pop()
                continue
            master, pins = self.netlist.insts[inst]
            code, names = self.function(master, pin)
            missing = [self.netlist.resolve(pins[n]) for n in names if n in pins and self.netlist.resolve(pins[n]) not in self.values]
            if missing:
                stack += missing
                continue
            arguments = {}
            for name in names:
                arguments[name] = self.values[self.netlist.resolve(pins[name])] if name in pins else random_word("open:%s/%s" % (inst, name))
            self.values[current] = eval(code, {"P": arguments, "ONES": ONES, "ZERO": ZERO})
            stack.pop()
        return self.values[net]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            if pin not in self.functions[master]:
                raise Unreadable("no function for %s/%s" % (master, pin))
            self.compiled[key] = compile_function(self.functions[master][pin])
        return self.compiled[key]

    def sinks(self):
        """Register inputs, macro inputs and output ports, by key, with their nets. A register's
        data input is keyed with the enables of the clock gates above it, so that a register that
        one netlist gates and the other feeds back through a mux compares alike."""
        found = {}
        for inst, (master, pins) in self.netlist.insts.items():
            kind = self.kind(inst)
            if kind == "sequential" and "GCLK" not in pins:
                for pin, net in pins.items():
                    if pin in CLOCK_PINS or pin in SCAN_PINS or pin in self.outputs_of(inst):
                        continue
                    enables = self.clock_enables(inst) if pin == "D" else []
                    found[self.register_key(inst, pin)] = (self.netlist.resolve(net), enables, inst)
            elif kind == "macro":
                for pin, net in pins.items():
                    if self.driver.get(self.netlist.resolve(net)) != (inst, pin):
                        found["macro:%s/%s" % (inst, pin)] = (self.netlist.resolve(net), [], inst)
        for port, direction in self.netlist.ports.items():
            if direction == "output" and not port.startswith("scan_out"):
                for bit in self.port_bits(port):
                    found["port:" + bit] = (self.netlist.resolve(bit), [], None)
        return found

    def clock_enables(self, inst):
        """Nets that enable the clock gates above a register, through clock buffers and inverters."""
        pins = self.netlist.insts[inst][1]
        net = self.netlist.resolve(pins.get("CLK", pins.get("CLK_N", "")))
        enables = []
        for _ in range(64):
            source = self.driver.get(net)
            if source is None or source[0] == "PORT":
                return enables
            gate, out = source
            master, gate_pins = self.netlist.insts[gate]
            if "GCLK" in gate_pins and out == "GCLK":
                for pin in ("GATE", "SCE"):
                    if pin in gate_pins:
                        enables.append(self.netlist.resolve(gate_pins[pin]))
                net = self.netlist.resolve(gate_pins["CLK"])
            elif re.search(r"__(clk)?(buf|inv)", master):
                net = self.netlist.resolve(gate_pins["A"])
            else:
                return enables
        raise Unreadable("clock of %s not traced within 64 cells" % inst)

    def next_state(self, sink):
        """Signature of what a sink takes on its next clock: data where the gates are open, else
        the register's own output."""
        net, enables, inst = sink
        value = self.value(net)
        if not enables:
            return value
        gates = [enables[i:i + 2] for i in range(0, len(enables), 2)]
        enable = ONES.copy()
        for gate in gates:
            open_gate = ZERO.copy()
            for pin_net in gate:
                open_gate |= self.value(pin_net)
            enable &= open_gate
        own = self.value(self.netlist.resolve(self.netlist.insts[inst][1]["Q"]))
        return (enable & value) | (~enable & own)

    def outputs_of(self, inst):
        return {pin for pin, net in self.netlist.insts[inst][1].items() if self.driver.get(self.netlist.resolve(net)) == (inst, pin)}


ONES = numpy.full(WORDS, 2 ** 64 - 1, dtype=numpy.uint64)
ZERO = numpy.zeros(WORDS, dtype=numpy.uint64)


# CHANGES
BUFFER = re.compile(r"__(clk)?(buf|dlygate|dlymetal)\w*_\d+$")


def origin_kind(model, net):
    """Kind of the first cell above a net that is not a buffer: port, register, logic or none."""
    for _ in range(64):
        source = model.driver.get(net)
        if source is None:
            return "none"
        if source[0] == "PORT":
            return "port"
        master, pins = model.netlist.insts[source[0]]
        if not BUFFER.search(master) or model.kind(source[0]) != "logic":
            return model.kind(source[0])
        net = model.netlist.resolve(pins["A"])
    raise Unreadable("net %s behind more than 64 buffers" % net)


POPCOUNT = numpy.array([bin(i).count("1") for i in range(256)], dtype=numpy.uint16)
CANDIDATES = 40
TRIES = 8


class Eco:
    """The revision's changed registers, and the least logic that rebuilds them on the base: each
    change either replaces one base net by a new function (whose loads then follow the new net)
    or drives a new register. Functions are compared by signature."""

    def __init__(self, base, revision, prefer_shannon=False):
        self.base = base
        self.revision = revision
        self.prefer_shannon = prefer_shannon
        self.base_sinks = base.sinks()
        self.revision_sinks = revision.sinks()
        missing = sorted(k for k in self.base_sinks if k not in self.revision_sinks and not k.endswith("/DIODE"))
        if missing:
            raise Unreadable("the revision lacks %d sinks of the base, first %s" % (len(missing), missing[0]))
        # A changed register gets a new data input only, so its clock gates must agree.
        self.targets = []
        for key, sink in sorted(self.revision_sinks.items()):
            if key not in self.base_sinks:
                self.targets.append(key)
                continue
            base_sink = self.base_sinks[key]
            if (self.base.next_state(base_sink) == self.revision.next_state(sink)).all():
                continue
            if [self.base.value(n).tobytes() for n in base_sink[1]] != [self.revision.value(n).tobytes() for n in sink[1]]:
                raise Unreadable("%s changes behind a clock gate of another enable" % key)
            self.targets.append(key)
        self.new_registers = sorted({self.revision_sinks[k][2] for k in self.targets if k not in self.base_sinks})
        self.index = collections.defaultdict(list)
        for net, (inst, _) in base.driver.items():
            if inst == "PORT" or base.kind(inst) != "spare":
                self.index[base.value(net).tobytes()].append(net)
        self.sink_of_net = collections.defaultdict(list)
        for key, (net, enables, inst) in self.base_sinks.items():
            for each in [net] + enables:
                self.sink_of_net[each].append(key)
            if inst and "Q" in base.netlist.insts[inst][1]:
                self.sink_of_net[base.netlist.resolve(base.netlist.insts[inst][1]["Q"])].append(key)

    def available(self, net):
        """How a revision net is had on the base: new register, constant, base nets or their inverse."""
        source = self.revision.driver.get(net)
        if source and source[0] in self.new_registers:
            return ("new", source[0])
        value = self.revision.value(net)
        if (value == 0).all():
            return ("constant", "0")
        if (value == ONES).all():
            return ("constant", "1")
        # A base net counts only if it comes from the same kind of cell through buffers, so that
        # a reset synchronizer's stage never stands in for the reset behind its test mux.
        origin = origin_kind(self.revision, net)
        for kind, key in (("base", value.tobytes()), ("inverse", (~value).tobytes())):
            nets = [n for n in self.index.get(key, []) if origin_kind(self.base, n) == origin]
            if nets:
                return (kind, nets)
        return None

    def cone(self, root):
        """Revision cells that rebuild a net from what the base has, and the nets they start from."""
        cells = set()
        inputs = {}
        seen = set()
        stack = [root]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            found = self.available(net) if net != root or self.revision.driver.get(net, ("",))[0] in self.new_registers else None
            if found:
                inputs[net] = found
                continue
            source = self.revision.driver.get(net)
            if source is None or source[0] == "PORT" or self.revision.kind(source[0]) != "logic":
                raise Unreadable("revision net %s has no counterpart on the base and is not logic" % net)
            cells.add(source[0])
            for pin, each in self.revision.netlist.insts[source[0]][1].items():
                if pin not in self.revision.outputs_of(source[0]):
                    stack.append(self.revision.netlist.resolve(each))
        return cells, inputs

    def fanout(self, net):
        """Base nets that a net reaches through logic."""
        reached = [net]
        seen = {net}
        for current in reached:
            for inst, _ in self.base.loads.get(current, []):
                if inst == "PORT" or self.base.kind(inst) != "logic":
                    continue
                for out in self.base.outputs_of(inst):
                    each = self.base.netlist.resolve(self.base.netlist.insts[inst][1][out])
                    if each not in seen:
                        seen.add(each)
                        reached.append(each)
        return seen

    def substitute(self, net, value):
        """Sinks that a new value on a base net reaches, and those of them that then differ from
        the revision."""
        reached = self.fanout(net)
        saved = {each: self.base.values.pop(each) for each in reached if each in self.base.values}
        self.base.values[net] = value
        touched = {key for each in reached for key in self.sink_of_net.get(each, []) if key in self.revision_sinks}
        wrong = sorted(key for key in touched
                       if not (self.base.next_state(self.base_sinks[key]) == self.revision.next_state(self.revision_sinks[key])).all())
        for each in reached:
            self.base.values.pop(each, None)
        self.base.values.update(saved)
        return touched, wrong

    def base_fanin(self, nets):
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.base.driver.get(net)
            if source is None or source[0] == "PORT" or self.base.kind(source[0]) != "logic":
                continue
            for pin, each in self.base.netlist.insts[source[0]][1].items():
                if pin not in self.base.outputs_of(source[0]):
                    stack.append(self.base.netlist.resolve(each))
        return [n for n in seen if n in self.base.driver and self.base.driver[n][0] != "PORT" and self.base.kind(self.base.driver[n][0]) == "logic"]

    def changes(self):
        """Targets grouped by shared revision logic, each with its replacements and new registers."""
        full = {key: self.cone(self.revision_sinks[key][0])[0] for key in self.targets}
        owner = {}
        groups = []
        for key in self.targets:
            linked = {owner[cell] for cell in full[key] if cell in owner}
            if key not in self.base_sinks:
                linked |= {index for index, group in enumerate(groups) if self.revision_sinks[key][2] in group["registers"]}
            _, inputs = self.cone(self.revision_sinks[key][0])
            registers = {found[1] for found in inputs.values() if found[0] == "new"}
            if key not in self.base_sinks:
                registers.add(self.revision_sinks[key][2])
            linked |= {index for index, group in enumerate(groups) if group["registers"] & registers}
            if linked:
                first = min(linked)
                for index in sorted(linked - {first}, reverse=True):
                    groups[first]["targets"] += groups[index]["targets"]
                    groups[first]["registers"] |= groups[index]["registers"]
                    groups[index] = {"targets": [], "registers": set()}
            else:
                groups.append({"targets": [], "registers": set()})
                first = len(groups) - 1
            groups[first]["targets"].append(key)
            groups[first]["registers"] |= registers
            for cell in full[key]:
                owner[cell] = first
        return [self.rebuild(group) for group in groups if group["targets"]]

    def cofactor(self, net, fixed, value):
        """Revision value of a net with one net held at a value."""
        saved = self.revision.values
        self.revision.values = {fixed: value}
        try:
            return self.revision.value(net)
        finally:
            self.revision.values = saved

    def shannon(self, key):
        """A changed register whose next state differs from the base only where one new register is
        1, by a term that a base net carries: the new function is the old net or the register and
        that term. Three spare gates, where rebuilding the cone can take dozens."""
        root = self.revision_sinks[key][0]
        _, cone_inputs = self.cone(root)
        news = sorted({found[1] for found in cone_inputs.values() if found[0] == "new"})
        if len(news) != 1:
            return None
        register = news[0]
        q = self.revision.netlist.resolve(self.revision.netlist.insts[register][1]["Q"])
        low = self.cofactor(root, q, ZERO.copy())
        high = self.cofactor(root, q, ONES.copy())
        target = self.base_sinks[key][0]
        if not (self.base.value(target) == low).all() or (low & ~high).any():
            return None
        term = high & ~low
        blocked = self.fanout(target)
        found = None
        for kind, value in (("base", term), ("inverse", ~term)):
            nets = [n for n in self.index.get(value.tobytes(), []) if n not in blocked]
            if nets:
                found = (kind, nets)
                break
        if found is None:
            return None
        value = low | (self.revision.value(q) & term)
        if not (value == self.revision.value(root)).all():
            return None
        touched, wrong = self.substitute(target, value)
        if key not in touched or wrong:
            return None
        out = "@out:" + key
        inputs = {"@old:" + key: ("base", [target]), "@term:" + key: found, q: ("new", register)}
        extra = [(out, "%s | (%s & %s)", ["@old:" + key, q, "@term:" + key])]
        return (3, out, target, {key} & touched, set(), inputs, blocked, extra)

    def rebuild(self, group):
        """Replacements chosen greedily by cells per covered target, then the new registers' inputs."""
        existing = [k for k in group["targets"] if k in self.base_sinks]
        unmatched = set()
        for key in existing:
            for cell in self.cone(self.revision_sinks[key][0])[0]:
                for out in self.revision.outputs_of(cell):
                    unmatched.add(self.revision.netlist.resolve(self.revision.netlist.insts[cell][1][out]))
        options = [option for option in (self.shannon(key) for key in existing) if option]
        if existing:
            candidates = self.base_fanin([self.base_sinks[k][0] for k in existing])
            values = numpy.array([self.base.value(n) for n in candidates])
            for net in sorted(unmatched):
                value = self.revision.value(net)
                distance = POPCOUNT[(values ^ value).view(numpy.uint8)].reshape(len(candidates), -1).sum(axis=1)
                for position in numpy.argsort(distance, kind="stable")[:TRIES]:
                    target = candidates[position]
                    touched, wrong = self.substitute(target, value)
                    covered = set(existing) & touched
                    if covered and not wrong:
                        cells, inputs = self.cone(net)
                        blocked = self.fanout(target)
                        if any(found[0] in ("base", "inverse") and not [n for n in found[1] if n not in blocked] for found in inputs.values()):
                            continue
                        options.append((len(cells), net, target, covered, cells, inputs, blocked, []))
        chosen = []
        left = set(existing)
        while left:
            useful = [o for o in options if o[3] & left]
            if not useful:
                raise Unreadable("no replacement found for %s" % sorted(left)[0])
            # With prefer_shannon, a form that keeps the old net whole goes first: a cone cut at
            # nets matched by signature can miss a rare term of the old function.
            best = min(useful, key=lambda o: (self.prefer_shannon and not o[7], o[0] / len(o[3] & left), o[0], o[1], o[2]))
            chosen.append(best)
            left -= best[3]
        cells = set()
        inputs = {}
        outputs = []
        blocked = set()
        extras = []
        for size, net, target, covered, cone_cells, cone_inputs, cone_blocked, extra in chosen:
            cells |= cone_cells
            inputs.update(cone_inputs)
            blocked |= cone_blocked
            extras += extra
            outputs.append({"net": net, "replaces": target, "targets": sorted(covered)})
        registers = []
        for inst in sorted(group["registers"]):
            master, pins = self.revision.netlist.insts[inst]
            entry = {"name": REGISTER_SUFFIX.sub("", inst), "master": master, "pins": {}}
            for pin in ("D", "RESET_B", "SET_B"):
                if pin not in pins:
                    continue
                net = self.revision.netlist.resolve(pins[pin])
                if pin == "D":
                    cone_cells, cone_inputs = self.cone(net)
                    cells |= cone_cells
                    inputs.update(cone_inputs)
                    entry["pins"][pin] = net
                else:
                    found = self.available(net)
                    if not found or found[0] not in ("base", "constant"):
                        raise Unreadable("the %s of new register %s has no base net" % (pin, inst))
                    entry["pins"][pin] = found
            entry["clock"] = self.clock_port(inst)
            registers.append(entry)
        # The old net that a new function reads keeps its driver, so it is not blocked.
        for name, found in inputs.items():
            if found[0] in ("base", "inverse") and not name.startswith("@old:"):
                found_nets = [n for n in found[1] if n not in blocked]
                found[1][:] = found_nets[:CANDIDATES]
        return {"targets": sorted(group["targets"]), "outputs": outputs, "registers": registers,
                "cells": sorted(cells), "inputs": inputs, "extras": extras}

    def clock_port(self, inst):
        net = self.revision.netlist.resolve(self.revision.netlist.insts[inst][1]["CLK"])
        source = self.revision.driver.get(net)
        for _ in range(64):
            if source is None:
                return None
            if source[0] == "PORT":
                return source[1]
            master, pins = self.revision.netlist.insts[source[0]]
            if "GCLK" in pins:
                return None
            source = self.revision.driver.get(self.revision.netlist.resolve(pins["A"]))
        return None


# PATCH MODULES
def write_patch(eco, change, number, path):
    """The change's logic as a module of plain expressions over its inputs, for mapping onto spare
    kinds. Ports are in_K for base inputs, new_K for new registers, out_K for replacements and
    d_K for the data input of new register K."""
    names = {}
    ports = []
    body = []
    for position, (net, found) in enumerate(sorted(change["inputs"].items())):
        if found[0] == "constant":
            names[net] = "1'b%s" % found[1]
        elif found[0] == "new":
            port = "new_%d" % change["registers_by_inst"][found[1]]
            names[net] = port
            ports.append(("input", port))
        else:
            port = "in_%d" % position
            ports.append(("input", port))
            if found[0] == "inverse":
                names[net] = "n_%d" % position
                body.append("  wire n_%d = ~%s;" % (position, port))
            else:
                names[net] = port
    wires = {}
    for cell in change["cells"]:
        for out in eco.revision.outputs_of(cell):
            net = eco.revision.netlist.resolve(eco.revision.netlist.insts[cell][1][out])
            wires[net] = "w_%d" % len(wires)
    names.update({net: wire for net, wire in wires.items() if net not in names})
    for cell in change["cells"]:
        master, pins = eco.revision.netlist.insts[cell]
        for out in eco.revision.outputs_of(cell):
            function = eco.revision.functions[master][out]
            expression = re.sub(r"[A-Za-z_]\w*", lambda m: names[eco.revision.netlist.resolve(pins[m.group(0)])], function)
            expression = expression.replace("!", "~").replace("+", "|").replace("*", "&")
            body.append("  assign %s = %s;" % (names[eco.revision.netlist.resolve(pins[out])], expression))
    for out, template, operands in change.get("extras", []):
        wires[out] = "w_%d" % len(wires)
        names[out] = wires[out]
        body.append("  assign %s = %s;" % (names[out], template % tuple(names[o] for o in operands)))
    for position, output in enumerate(change["outputs"]):
        ports.append(("output", "out_%d" % position))
        body.append("  assign out_%d = %s;" % (position, names[output["net"]]))
    for position, register in enumerate(change["registers"]):
        ports.append(("output", "d_%d" % position))
        body.append("  assign d_%d = %s;" % (position, names[register["pins"]["D"]]))
    lines = ["module patch_%d (" % number]
    lines.append(",\n".join("  %s %s" % port for port in ports))
    lines.append(");")
    lines += ["  wire %s;" % wire for wire in sorted(wires.values(), key=lambda w: int(w[2:]))]
    lines += body
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def load_models(args):
    functions, sequential = read_liberty(args.liberty)
    _, outputs = read_lef_directions(args.lef)
    base = Model(Netlist(args.base, args.top), functions, sequential, outputs)
    revision = Model(Netlist(args.revision, args.top), functions, sequential, outputs)
    return base, revision


def cones(args):
    base, revision = load_models(args)
    eco = Eco(base, revision)
    # Changes that only rework existing registers come first, then those that add registers.
    changes = sorted(eco.changes(), key=lambda c: (len(c["registers"]), c["targets"][0]))
    summary = []
    for number, change in enumerate(changes, 1):
        change["registers_by_inst"] = {}
        for position, register in enumerate(change["registers"]):
            inst = [i for i in eco.new_registers if REGISTER_SUFFIX.sub("", i) == register["name"]][0]
            change["registers_by_inst"][inst] = position
        write_patch(eco, change, number, "%s/patch_%d.v" % (args.out, number))
        summary.append({
            "targets": change["targets"],
            "replacements": [{"port": "out_%d" % p, "replaces": o["replaces"], "targets": o["targets"]}
                             for p, o in enumerate(change["outputs"])],
            "registers": [{"name": r["name"], "port": "d_%d" % p, "new": "new_%d" % p, "clock": r["clock"],
                           "reset": r["pins"].get("RESET_B", ("constant", "1"))} for p, r in enumerate(change["registers"])],
            "inputs": {"in_%d" % p: {"kind": f[0], "nets": f[1]} for p, (n, f) in enumerate(sorted(change["inputs"].items()))
                       if f[0] in ("base", "inverse")},
            "revision_cells": len(change["cells"]),
        })
    with open("%s/changes.json" % args.out, "w") as handle:
        json.dump(summary, handle, indent=1)
    for number, change in enumerate(summary, 1):
        print("change %d: %d registers to change, %d new, %d replacements, %d revision cells" % (
            number, len([t for t in change["targets"] if t in eco.base_sinks]), len(change["registers"]),
            len(change["replacements"]), change["revision_cells"]))
    return 0


KINDS = {"sky130_fd_sc_hd__nand2_1": "nand", "sky130_fd_sc_hd__nor2_1": "nor", "sky130_fd_sc_hd__inv_1": "inv",
         "sky130_fd_sc_hd__mux2_1": "mux"}
MAPPED_BUFFER = "sky130_fd_sc_hd__buf_1"


def tcl_list(items):
    return "{%s}" % " ".join(items)


def plan(args):
    """Reads the mapped changes, checks each on the base signatures against the revision, and
    writes the plan that the layout script carries out."""
    base, revision = load_models(args)
    eco = Eco(base, revision)
    summary = json.load(open("%s/changes.json" % args.out))
    functions = base.functions
    lines = ["set respin_changes {}"]
    failures = 0
    for number, change in enumerate(summary, 1):
        mapped = Netlist("%s/mapped_%d.v" % (args.out, number), "patch_%d" % number)
        # A buffer left by the mapper only joins two nets, such as a new register's output to the
        # data input of another, so it becomes a wire and takes no spare.
        for name, (master, pins) in list(mapped.insts.items()):
            if master == MAPPED_BUFFER:
                mapped.alias[pins["X"]] = pins["A"]
                del mapped.insts[name]
        values = {}
        # An inverse input carries the base net itself, and the patch inverts it.
        for port, entry in change["inputs"].items():
            values[port] = base.value(entry["nets"][0])
        for register in change["registers"]:
            values[register["new"]] = random_word("reg:%s/Q" % register["name"])
        gates = []
        model = Model(mapped, functions, base.sequential, collections.defaultdict(set, {
            master: {"Y"} if kind != "mux" else {"X"} for master, kind in KINDS.items()}))
        for port, value in values.items():
            model.values[mapped.resolve(port)] = value
        for name, (master, pins) in sorted(mapped.insts.items()):
            if master not in KINDS:
                raise Unreadable("change %d maps onto %s, which no spare group holds" % (number, master))
            out = "X" if KINDS[master] == "mux" else "Y"
            inputs = []
            for pin in sorted(pins):
                if pin != out:
                    inputs += [pin, mapped.resolve(pins[pin])]
            gates.append("{%s %s %s %s}" % (name, KINDS[master], tcl_list(inputs), mapped.resolve(pins[out])))
        checks = []
        for replacement in change["replacements"]:
            value = model.value(mapped.resolve(replacement["port"]))
            touched, wrong = eco.substitute(replacement["replaces"], value)
            missed = sorted(set(replacement["targets"]) - touched)
            checks.append((replacement["port"], replacement["replaces"], len(touched), wrong + missed))
        for register in change["registers"]:
            expected = revision.next_state(eco.revision_sinks["reg:%s/D" % register["name"]])
            value = model.value(mapped.resolve(register["port"]))
            checks.append((register["port"], register["name"] + "/D", 1, [] if (value == expected).all() else [register["name"] + "/D"]))
        for port, replaced, count, wrong in checks:
            status = "ok" if not wrong else "WRONG %s" % " ".join(wrong[:3])
            failures += bool(wrong)
            print("change %d: %s for %s, %d sinks compared, %s" % (number, port, replaced, count, status))
        resolved = {}
        for port in [r["port"] for r in change["replacements"]] + [r["port"] for r in change["registers"]]:
            resolved[port] = mapped.resolve(port)
        lines.append("lappend respin_changes [dict create number %d \\" % number)
        lines.append("    targets %s \\" % tcl_list(sorted(t[4:] for t in change["targets"])))
        lines.append("    gates {%s} \\" % " ".join(gates))
        lines.append("    inputs {%s} \\" % " ".join("%s %s" % (port, tcl_list(entry["nets"])) for port, entry in sorted(change["inputs"].items())))
        lines.append("    replacements {%s} \\" % " ".join("{%s %s}" % (resolved[r["port"]], r["replaces"]) for r in change["replacements"]))
        registers = []
        for register in change["registers"]:
            reset = register["reset"]
            reset_nets = tcl_list(reset[1]) if reset[0] == "base" else tcl_list([])
            registers.append("{%s %s %s %s %s}" % (register["name"], resolved[register["port"]], register["new"], register["clock"], reset_nets))
        lines.append("    registers {%s}]" % " ".join(registers))
    with open("%s/plan.tcl" % args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    outputs = sum(len(c["replacements"]) + len(c["registers"]) for c in summary)
    print("respin eco: %d of %d mapped outputs agree with the revision" % (outputs - failures, outputs))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Changed registers of a revision and the logic that rebuilds them on the base layout.")
    parser.add_argument("step", choices=("cones", "plan"))
    parser.add_argument("--base", required=True, help="netlist of the base layout")
    parser.add_argument("--revision", required=True, help="synthesis netlist of the revision")
    parser.add_argument("--top", default="sambre_snc")
    parser.add_argument("--liberty", required=True, help="cell functions")
    parser.add_argument("--lef", action="append", required=True, help="pin directions of cells and macros")
    parser.add_argument("--out", required=True, help="folder for the patches, changes.json and the plan")
    args = parser.parse_args()
    try:
        return cones(args) if args.step == "cones" else plan(args)
    except (OSError, Unreadable, KeyError, ValueError) as error:
        print("respin eco: %s" % error)
        return 2


if __name__ == "__main__":
    sys.exit(main())
