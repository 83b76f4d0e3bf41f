#!/usr/bin/env python3
import argparse
import collections
import itertools
import os
import re
import sys

import numpy

ROLES = ("flop", "nand", "nor", "mux", "inv", "tie")
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
PHYSICAL = re.compile(r"__(tapvpwrvgnd|fill|decap|diode)")
FLOP = re.compile(r"__s?df")
REPEATER = re.compile(r"__(clk)?(buf|bufbuf|inv|dlybuf|dlygate|dlymetal)\w*_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_")
TIE = re.compile(r"__conb_")
CLOCK_PORTS = {"clk": "clk", "hclk": "hclk", "host_sck": "sck"}
NEIGHBOURS = 8
TIE_UM = 0.005


class Unreadable(Exception):
    pass


# SETTINGS, LEF AND DEF
def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    sizes = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    return sizes, outputs


def section(text, name):
    match = re.search(r"^%s (\d+) ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise Unreadable("no %s section" % name)
    entries = [e.strip() for e in match.group(2).split(";") if e.strip()]
    if len(entries) != int(match.group(1)):
        raise Unreadable("%s declares %s entries, %d read" % (name, match.group(1), len(entries)))
    return entries


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Unreadable("no UNITS line")
    unit = float(units.group(1))

    components = {}
    for entry in section(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if not match:
            raise Unreadable("component not placed or not read: %s" % entry[:80])
        name, master, status, x, y, orient = match.groups()
        components[unescape(name)] = (master, int(x) / unit, int(y) / unit)

    port_net = {}
    for entry in section(text, "PINS"):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            raise Unreadable("pin not read: %s" % entry[:80])
        port_net[unescape(match.group(1))] = unescape(match.group(2))

    nets = {}
    for entry in section(text, "NETS"):
        match = re.match(r"-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)", entry)
        if not match:
            raise Unreadable("net not read: %s" % entry[:80])
        nets[unescape(match.group(1))] = [(unescape(c), p) for c, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
    return components, port_net, nets


# CONNECTIVITY
class Netlist:
    def __init__(self, components, port_net, nets, outputs):
        self.components = components
        self.net_port = {net: port for port, net in port_net.items()}
        self.pin_net = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for net, pins in nets.items():
            for comp, pin in pins:
                self.pin_net[(comp, pin)] = net
                if comp == "PIN":
                    continue
                if comp not in components:
                    raise Unreadable("net %s names unknown instance %s" % (net, comp))
                if pin in outputs[components[comp][0]]:
                    self.driver[net] = (comp, pin)
                else:
                    self.loads[net].append((comp, pin))

    def master(self, comp):
        return self.components[comp][0]

    def source(self, comp, pin, through):
        """Port name or driving pin of comp/pin, upstream through the cells that 'through' accepts."""
        net = self.pin_net.get((comp, pin))
        for _ in range(64):
            if net is None:
                return None
            if net in self.net_port:
                return "port " + self.net_port[net]
            if net not in self.driver:
                return None
            cell, out = self.driver[net]
            step = through(self.master(cell))
            if step is None:
                return "%s/%s" % (cell, out)
            net = self.pin_net.get((cell, step))
        raise Unreadable("no source found for %s/%s within 64 cells" % (comp, pin))

    def clock_pin(self, comp):
        return "CLK_N" if (comp, "CLK_N") in self.pin_net else "CLK"

    def clock_of(self, comp):
        """Clock domain, through clock gates and the tree."""
        root = self.source(comp, self.clock_pin(comp), lambda m: "CLK" if CLOCK_GATE.search(m) else ("A" if REPEATER.search(m) else None))
        if root and root.startswith("port ") and root[5:] in CLOCK_PORTS:
            return CLOCK_PORTS[root[5:]]
        return None

    def clock_net_of(self, comp):
        """Clock port or clock gate output above the pin, through the tree but not through a gate."""
        return self.source(comp, self.clock_pin(comp), lambda m: "A" if REPEATER.search(m) else None)

    def tie_of(self, comp, pin):
        """Tie output (HI or LO) that holds a pin, else None."""
        source = self.source(comp, pin, lambda m: "A" if REPEATER.search(m) else None)
        if source and not source.startswith("port "):
            cell, out = source.rsplit("/", 1)
            if TIE.search(self.master(cell)):
                return out
        return None

    def reset_of(self, comp):
        """Source of the reset or set pin; "none" for a flop without one or with it tied off."""
        for pin in ("RESET_B", "SET_B"):
            if (comp, pin) in self.pin_net:
                if self.tie_of(comp, pin) == "HI":
                    return "none"
                return self.source(comp, pin, lambda m: "A" if REPEATER.search(m) else None)
        return "none"

    def leaf_driver(self, comp):
        pin = "CLK_N" if (comp, "CLK_N") in self.pin_net else "CLK"
        net = self.pin_net.get((comp, pin))
        return "port" if net in self.net_port else self.driver.get(net, ("none",))[0]

    def forward(self, net):
        """Net and the nets that buffers and inverters carry it to."""
        reached = [net]
        for current in reached:
            for comp, pin in self.loads.get(current, []):
                if pin == "A" and REPEATER.search(self.master(comp)) and len(reached) < 64:
                    for out in ("X", "Y"):
                        if (comp, out) in self.pin_net:
                            reached.append(self.pin_net[(comp, out)])
        return reached

    def chains(self, count):
        member = {}
        broken = []
        port_nets = {port: net for net, port in self.net_port.items()}
        for index in range(count):
            net = port_nets.get("scan_in[%d]" % index)
            seen = 0
            while net is not None:
                nexts = [c for n in self.forward(net) for c, p in self.loads.get(n, []) if p == "SCD"]
                if len(nexts) != 1 or nexts[0] in member:
                    break
                member[nexts[0]] = index
                seen += 1
                net = self.pin_net.get((nexts[0], "Q"), self.pin_net.get((nexts[0], "Q_N")))
            if net is None or not any(self.net_port.get(n) == "scan_out[%d]" % index for n in self.forward(net)):
                broken.append((index, seen))
        return member, broken


def majority(values):
    values = [v for v in values if v is not None]
    if not values:
        return None
    return collections.Counter(values).most_common(1)[0][0]


def tie_leaders(nearer, tied):
    """Leaders of the nearest NEIGHBOURS values over every choice among the flops tied at the
    last place, since a tie in distance may be broken either way by the flow."""
    result = set()
    for choice in itertools.combinations(range(len(tied)), NEIGHBOURS - len(nearer)):
        result |= leaders(nearer + [tied[i] for i in choice])
    return result


def leaders(values):
    """Values that share the highest count; an even split leaves more than one."""
    counts = collections.Counter(v for v in values if v is not None)
    if not counts:
        return set()
    top = max(counts.values())
    return {value for value, count in counts.items() if count == top}


def main():
    parser = argparse.ArgumentParser(description="Spare-cell coverage of a placed or final DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--reach", type=float, default=100.0, help="um")
    parser.add_argument("--share", type=float, nargs=2, default=(0.02, 0.03))
    parser.add_argument("--lef", action="append", help="LEF files (default: the platform's cells and the SRAMs)")
    parser.add_argument("--config", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "config.mk"),
                        help="layout settings that name the groups kept on the clk tree")
    parser.add_argument("--clock-groups", type=int, help="groups kept on the clk tree (SNC_SPARE_CLOCK_GROUPS)")
    parser.add_argument("--clock-point", type=float, nargs=2, help="um, the point they are nearest to (SNC_SPARE_CLOCK_POINT)")
    args = parser.parse_args()

    lefs = args.lef or [
        os.path.join(os.environ["FLOW_HOME"], "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"),
        os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"),
        os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef")]
    try:
        if args.clock_groups is None or (args.clock_groups and args.clock_point is None):
            settings = read_settings(args.config)
            if args.clock_groups is None:
                args.clock_groups = int(settings.get("SNC_SPARE_CLOCK_GROUPS", "0"))
            if args.clock_groups and args.clock_point is None:
                args.clock_point = [float(v) for v in settings["SNC_SPARE_CLOCK_POINT"].split()]
        return check(args, lefs)
    except (OSError, Unreadable, KeyError, ValueError) as error:
        print("spare coverage: cannot read the inputs: %s" % error)
        return 2


def check(args, lefs):
    sizes, outputs = read_lef(lefs)
    components, port_net, nets = read_def(args.def_file)
    unknown = sorted({c[0] for c in components.values()} - set(sizes))
    if unknown:
        raise Unreadable("no LEF for %s" % unknown[0])
    netlist = Netlist(components, port_net, nets, outputs)

    # GROUPS
    groups = collections.defaultdict(dict)
    logic = []
    for name, (master, x, y) in components.items():
        if master.startswith("sky130_sram_") or PHYSICAL.search(master):
            continue
        width, height = sizes[master]
        match = SPARE.match(name)
        if match:
            groups[int(match.group(1))][match.group(2)] = (name, x + width / 2, y + height / 2, width * height)
        else:
            logic.append((name, x + width / 2, y + height / 2, width * height))
    if not groups or not logic:
        print("spare coverage: cannot read the inputs: %s" % ("no spare groups" if logic else "no logic cells"))
        return 2

    results = []
    details = []

    def record(check, measured, target, passed):
        results.append((check, str(measured), str(target), passed if isinstance(passed, str) else "ok" if passed else "MISS"))

    incomplete = sorted(g for g, cells in groups.items() if set(cells) != set(ROLES))
    record("spare groups", "%d, %d incomplete" % (len(groups), len(incomplete)), "flop nand nor mux inv tie each", not incomplete)
    details += ["group %d has %s" % (g, " ".join(sorted(groups[g]))) for g in incomplete[:5]]

    spare_area = sum(cell[3] for cells in groups.values() for cell in cells.values())
    logic_area = sum(cell[3] for cell in logic)
    share = spare_area / logic_area
    record("spare area / other cell area", "%.2f%% (%.0f of %.0f um2)" % (100 * share, spare_area, logic_area),
           "%g%% to %g%%" % (100 * args.share[0], 100 * args.share[1]), args.share[0] <= share <= args.share[1])

    # REACH
    centres = numpy.array([[numpy.mean([c[1] for c in cells.values()]), numpy.mean([c[2] for c in cells.values()])]
                           for cells in groups.values()])
    points = numpy.array([[cell[1], cell[2]] for cell in logic])
    nearest = numpy.empty(len(points))
    for start in range(0, len(points), 4096):
        part = points[start:start + 4096]
        nearest[start:start + 4096] = numpy.sqrt(((part[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2)).min(axis=1)
    worst = int(nearest.argmax())
    record("farthest cell from a group um", "%.1f (%s)" % (nearest[worst], logic[worst][0]), "<= %g" % args.reach,
           nearest[worst] <= args.reach)
    record("cells beyond reach", int((nearest > args.reach).sum()), 0, (nearest > args.reach).sum() == 0)

    # FLOPS ON THE CLOCK, SCAN CHAIN AND RESET OF THEIR NEIGHBOURS
    # A spare flop must be on the clock net that most of its nearest flops use, a gate's output
    # where they are gated, on a chain of that clock, and on the reset that most of them use, tied
    # high where most have none. Its data input stays tied low. Where counts are even, either
    # leader is accepted.
    flops = [cell for cell in logic if FLOP.search(components[cell[0]][0])]
    if len(flops) < NEIGHBOURS:
        print("spare coverage: cannot read the inputs: %d flops" % len(flops))
        return 2
    flop_points = numpy.array([[cell[1], cell[2]] for cell in flops])
    member, broken = netlist.chains(args.chains)
    # Before the tree every register hangs on a clock port or a clock gate; after it, none but a
    # spare flop that the tree left out.
    tree_built = not any(netlist.leaf_driver(cell[0]) == "port" for cell in flops)
    chain_clocks = collections.defaultdict(set)
    chain_logic = collections.defaultdict(list)
    for flop, chain in member.items():
        chain_clocks[chain].add(netlist.clock_of(flop))
        if not SPARE.match(flop):
            chain_logic[chain].append(netlist.clock_of(flop))
    chain_clock = {chain: majority(clocks) for chain, clocks in chain_logic.items()}
    mixed = sorted(chain for chain, clocks in chain_clocks.items() if len(clocks) != 1 or None in clocks)

    # The groups nearest the given point keep their flop on the ungated clk tree, on the core reset
    # (the reset that most clk flops use) and on a clk chain, whatever their neighbours use.
    spare_flops = sorted((numpy.hypot(cells["flop"][1] - args.clock_point[0], cells["flop"][2] - args.clock_point[1]), index)
                         for index, cells in groups.items() if "flop" in cells) if args.clock_groups else []
    kept = {groups[index]["flop"][0] for _, index in spare_flops[:args.clock_groups]}
    core_reset = majority(r for r in (netlist.reset_of(f[0]) for f in flops if netlist.clock_of(f[0]) == "clk")
                          if r != "none" and not r.startswith("port "))

    misses = collections.Counter()
    checked = 0
    for index, cells in sorted(groups.items()):
        if "flop" not in cells:
            continue
        checked += 1
        name, x, y, _ = cells["flop"]
        if name in kept:
            clock_net = netlist.clock_net_of(name)
            chain = member.get(name)
            reset = netlist.reset_of(name)
            if clock_net != "port clk" or netlist.clock_of(name) != "clk" or chain is None or chain_clock.get(chain) != "clk" \
                    or reset is None or reset != core_reset:
                misses["kept"] += 1
                details.append("%s kept for the clk tree: clock %s, chain %s (%s), reset %s against %s"
                               % (name, clock_net, chain, chain_clock.get(chain), reset, core_reset))
            if tree_built and netlist.leaf_driver(name) == "port":
                misses["leaf"] += 1
                details.append("%s clocked from the clock port, not from a leaf of the tree" % name)
            if netlist.tie_of(name, "D") != "LO":
                misses["data"] += 1
                details.append("%s data input not tied low" % name)
            continue
        distances = numpy.sqrt(((flop_points - (x, y)) ** 2).sum(axis=1))
        order = numpy.argsort(distances, kind="stable")
        last = distances[order[NEIGHBOURS - 1]]
        nearer = [flops[i][0] for i in order if distances[i] < last - TIE_UM]
        tied = [flops[i][0] for i in order[:NEIGHBOURS + 16] if abs(distances[i] - last) <= TIE_UM]
        around = nearer + tied

        clock_net = netlist.clock_net_of(name)
        around_nets = tie_leaders(list(map(netlist.clock_net_of, nearer)), list(map(netlist.clock_net_of, tied)))
        if clock_net is None or clock_net not in around_nets:
            misses["clock"] += 1
            details.append("%s on clock %s, neighbours on %s" % (name, clock_net, " or ".join(sorted(around_nets))))
        if tree_built and netlist.leaf_driver(name) == "port":
            misses["leaf"] += 1
            details.append("%s clocked from the clock port, not from a leaf of the tree" % name)

        # The chain must be of the spare flop's own clock and of the neighbours' clock net.
        clock = netlist.clock_of(name)
        around_domains = {netlist.clock_of(f) for f in around if netlist.clock_net_of(f) in around_nets}
        chain = member.get(name)
        if clock is None or chain is None or chain_clock.get(chain) != clock or clock not in around_domains:
            misses["chain"] += 1
            details.append("%s on chain %s (%s), neighbours on %s" % (name, chain, chain_clock.get(chain), " or ".join(sorted(map(str, around_domains)))))

        # A flop reset straight from a port is a synchronizer stage and counts as having none.
        reset = netlist.reset_of(name)
        reset_value = lambda flop: "none" if netlist.reset_of(flop) and netlist.reset_of(flop).startswith("port ") else netlist.reset_of(flop)
        around_resets = tie_leaders(list(map(reset_value, nearer)), list(map(reset_value, tied)))
        if reset not in around_resets:
            misses["reset"] += 1
            details.append("%s reset from %s, neighbours from %s" % (name, reset, " or ".join(sorted(map(str, around_resets)))))

        if netlist.tie_of(name, "D") != "LO":
            misses["data"] += 1
            details.append("%s data input not tied low" % name)

    if args.clock_groups:
        record("spare flops kept on the clk tree and core reset", "%d of %d" % (len(kept) - misses["kept"], args.clock_groups),
               "%d nearest (%g, %g)" % (args.clock_groups, args.clock_point[0], args.clock_point[1]),
               not misses["kept"] and len(kept) == args.clock_groups)
    voted = checked - len(kept)
    record("spare flops on their neighbours' clock net", "%d of %d" % (voted - misses["clock"], voted), "all", not misses["clock"])
    if tree_built:
        record("spare flops on a leaf of the tree", "%d of %d" % (checked - misses["leaf"], checked), "all", not misses["leaf"])
    else:
        record("spare flops on a leaf of the tree", "no clock tree yet", "all", "n/a")
    record("spare flops on a chain of that clock", "%d of %d" % (voted - misses["chain"], voted), "all", not misses["chain"])
    record("spare flops on their neighbours' reset", "%d of %d" % (voted - misses["reset"], voted), "all", not misses["reset"])
    record("spare flops with data tied low", "%d of %d" % (checked - misses["data"], checked), "all", not misses["data"])
    record("scan chains traced", "%d of %d" % (args.chains - len(broken), args.chains), "all", not broken)
    details += ["chain %d stops after %d flops" % b for b in broken[:3]]
    record("chains within one clock domain", "%d of %d" % (len(chain_clocks) - len(mixed), len(chain_clocks)), "all", not mixed)
    details += ["chain %d mixes %s" % (c, " and ".join(sorted(map(str, chain_clocks[c])))) for c in mixed[:3]]

    width = max(len(r[0]) for r in results)
    print("%-*s  %-34s  %-30s  %s" % (width, "check", "measured", "target", "verdict"))
    for check, measured, target, verdict in results:
        print("%-*s  %-34s  %-30s  %s" % (width, check, measured, target, verdict))
    for line in details[:12]:
        print("  " + line)
    if len(details) > 12:
        print("  ... %d more" % (len(details) - 12))
    failed = sum(1 for r in results if r[3] == "MISS")
    skipped = sum(1 for r in results if r[3] == "n/a")
    print("spare coverage: %d of %d met, %d not applicable, on %s" % (len(results) - failed - skipped, len(results), skipped, args.def_file))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
