#!/usr/bin/env python3
import argparse
import json
import sys

parser = argparse.ArgumentParser(description="Judges one equivalence run by its exit code and its report.")
parser.add_argument("report")
parser.add_argument("--exit-code", type=int, required=True, help="exit code of the run")
parser.add_argument("--expect", choices=("equivalent", "difference"), default="equivalent")
parser.add_argument("--port", help="output port at which the expected difference must show")
args = parser.parse_args()

try:
    with open(args.report) as source:
        report = json.load(source)
    verdict = report["verdict"]
    reported_exit = report["exit_code"]
    wall = report["resources"]["wall_s"]
    differences = report["comparison"]["differences"]
except (OSError, ValueError, KeyError, TypeError) as error:
    sys.exit(f"{args.report}: no usable report ({error!r}), exit code {args.exit_code}")

print(f"{args.report}: {verdict}, exit {args.exit_code}, {wall:.0f} s")
print(f"  {report.get('claim') or report.get('why') or ''}")
if reported_exit != args.exit_code:
    sys.exit(f"{args.report}: the report says exit {reported_exit}, the run ended with {args.exit_code}")

# Only exit 0 passes: exit 2 (no answer) fails like a difference.
if args.expect == "equivalent":
    if args.exit_code != 0 or verdict != "EQUIVALENT" or report.get("end") != "pass":
        sys.exit(f"{args.report}: not proved equivalent")
else:
    ports = sorted({difference.get("golden") for difference in differences})
    if args.exit_code != 1 or verdict != "NOT-EQUIVALENT":
        sys.exit(f"{args.report}: the broken netlist was not found different")
    if args.port and args.port not in ports:
        sys.exit(f"{args.report}: differences at {', '.join(ports) or 'no port'}, none at {args.port}")
    print(f"  differences at {', '.join(ports)}, as expected")
