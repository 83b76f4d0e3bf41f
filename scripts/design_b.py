#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
REVISION_B_RTL = "build/revision_b/"
BENCH_DEFINE = "REVISION_B"
# Revision B's bench top holds the testbench and, beside it, the check of its REFRESH clear
# exception's assumptions on the testbench's signals, so that every sign-off run of the bench,
# on the RTL and on the netlists, checks it.
BENCH_TOP = "sambre_snc_b_tb"
BENCH_CHECKS = ["tb/refresh_clear_bus_check.sv", "tb/sambre_snc_b_tb.sv"]


def revision_b(design):
    """design.json with the RTL taken from the patched copy, and the bench's revision define and checks."""
    result = json.loads(json.dumps(design))
    result["files"] = [REVISION_B_RTL + name for name in design["files"]]
    bench = {}
    for key, value in design["bench"].items():
        bench[key] = value
        if key == "top":
            bench["top"] = BENCH_TOP
        if key == "files":
            bench["files"] = value + BENCH_CHECKS
        if key == "inc":
            bench["defines"] = design["bench"].get("defines", []) + [BENCH_DEFINE]
    result["bench"] = bench
    return json.dumps(result, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description="write or check design_b.json")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--out", type=Path, default=ROOT / "design_b.json")
    parser.add_argument("--check", action="store_true", help="compare with --out and write nothing")
    arguments = parser.parse_args()
    text = revision_b(json.loads(arguments.design.read_text()))
    if arguments.check:
        if not arguments.out.exists() or arguments.out.read_text() != text:
            print("DESIGN_B FAIL: %s is not what %s gives; run python3 scripts/design_b.py" % (arguments.out, arguments.design))
            return 1
        print("DESIGN_B PASS: %s follows %s" % (arguments.out, arguments.design))
        return 0
    arguments.out.write_text(text)
    print("wrote %s" % arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
