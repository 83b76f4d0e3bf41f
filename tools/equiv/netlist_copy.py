#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*(sky130_\w+)[ \t]+(\\\S+|\S+)[ \t]*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
BUFFER = re.compile(r"sky130_fd_sc_hd__(clk)?buf_\d+")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO"}


def fail(message):
    sys.exit(f"netlist_copy: {message}")


def remove_port(text, name):
    header_end = text.index(");") + 2
    header, body = text[:header_end], text[header_end:]
    opening = header.index("(") + 1
    entries = [entry.strip() for entry in header[opening:-2].split(",")]
    if name not in entries:
        fail(f"no port {name} in the module header")
    entries.remove(name)
    header = header[:opening] + ",\n    ".join(entries) + ");"

    declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(name)}\s*;", re.MULTILINE)
    body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {name};", body, count=1)
    if count != 1:
        fail(f"no output declaration of {name}")
    return header + body


def port_buffer(text, port):
    found = []
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        if pins.get("X", "").strip() == port:
            found.append((match, pins))
    if len(found) != 1 or not BUFFER.fullmatch(found[0][0].group(1)) or "A" not in found[0][1]:
        fail(f"{port} is not driven by exactly one buffer")
    return found[0]


# A wrong connection that the check must find: the buffer of one output port is fed from the
# net of another one.
def misconnect(text, port, other):
    match, pins = port_buffer(text, port)
    _, other_pins = port_buffer(text, other)
    source = other_pins["A"]
    if source.strip() == pins["A"].strip():
        fail(f"{port} and {other} are driven from one net")
    rewired = PIN.sub(lambda pin: f".A({source})" if pin.group(1) == "A" else pin.group(0), match.group(3))
    print(f"netlist_copy: {match.group(2).strip()} drives {port} from {source.strip()}, the net of {other}")
    return text[:match.start(3)] + rewired + text[match.end(3):]


def connects(text, net):
    return any(value.strip() == net for match in INSTANCE.finditer(text) for _, value in PIN.findall(match.group(3)))


# A wrong connection inside a respin change: the first spare gate that reads one net reads
# another one instead.
def move_input(text, net, other):
    if not connects(text, other):
        fail(f"no net {other}")
    for match in INSTANCE.finditer(text):
        name = match.group(2).strip()
        if not name.startswith("spare_") or "__sdf" in match.group(1) or "__df" in match.group(1):
            continue
        pins = PIN.findall(match.group(3))
        moved = [pin for pin, value in pins if pin not in OUTPUT_PINS and value.strip() == net]
        if not moved:
            continue
        target = other + " " if other.startswith("\\") else other
        rewired = PIN.sub(lambda pin: f".{pin.group(1)}({target})" if pin.group(1) == moved[0] else pin.group(0),
                          match.group(3))
        print(f"netlist_copy: {name} reads {other} at {moved[0]}, in place of {net}")
        return text[:match.start(3)] + rewired + text[match.end(3):]
    fail(f"no spare gate reads {net}")


def main():
    parser = argparse.ArgumentParser(
        description="Copies a flat netlist for the equivalence check, without some output ports "
                    "or with one wrong connection.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--remove-port", action="append", default=[], metavar="NAME",
                        help="output port that becomes an internal wire")
    parser.add_argument("--misconnect", nargs=2, metavar=("PORT", "OTHER"),
                        help="feed the output buffer of PORT from the net of the buffer of OTHER")
    parser.add_argument("--move-input", nargs=2, metavar=("NET", "OTHER"),
                        help="the first spare gate that reads NET reads OTHER instead")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    for name in args.remove_port:
        text = remove_port(text, name)
    if args.misconnect:
        text = misconnect(text, *args.misconnect)
    if args.move_input:
        text = move_input(text, *args.move_input)
    with open(args.copy, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
