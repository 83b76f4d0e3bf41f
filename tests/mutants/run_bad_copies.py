#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
CELLS = "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"

# CASES
# Patch, bench (the top-level testbench with one run's plusargs, or a unit bench), and the text
# that the bench must print when it fails on the patched copy.
CASES = [
    ("page_ctrl_ready_kept", "top", "+test=program", "02h right after the page read after drop 0"),
    ("page_ctrl_ready_kept", "core_page_ctrl_tb", "", "has role 2 while next_ready is 0"),
    ("page_ctrl_no_ready2", "core_page_ctrl_tb", "", "buffer 2 has role 1 while next_ready is 1 for buffer 2"),
    ("page_ctrl_no_ready2", "core_page_ctrl_tb", "", "buffer 2 held the READY role is 0"),
    ("page_ctrl_still_offered", "top", "+test=crossings +seed=5", "CRNR after FFh ended the continuous read"),
]

parser = argparse.ArgumentParser(description="Runs benches on RTL copies broken by the patches in tests/mutants, each of which must fail.")
parser.add_argument("--build", default=os.path.join(ROOT, "build", "bad"))
parser.add_argument("--jobs", type=int, default=3)
parser.add_argument("--verilator", default="verilator")
args = parser.parse_args()


def copy_rtl(patch):
    folder = os.path.join(args.build, patch)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(folder, "rtl"))
    with open(os.path.join(HERE, patch + ".patch")) as source:
        subprocess.run(["patch", "-s", "-p1", "-d", folder], stdin=source, check=True)
    return folder


def build(folder, bench):
    """Verilator executable of a bench on the copy's RTL, or None when the build fails."""
    rtl = os.path.join(folder, "rtl")
    if bench == "top":
        with open(os.path.join(ROOT, "design.json")) as source:
            design = json.load(source)
        files = [CELLS + "/primitives.v", CELLS + "/sky130_fd_sc_hd.v"]
        files += [os.path.join(ROOT, "tb", "models", name + ".v") for name in design["macros"]]
        files += [os.path.join(rtl, os.path.basename(name)) for name in design["files"]]
        files += [os.path.join(ROOT, name) for name in design["bench"]["files"]]
        top = design["bench"]["top"]
    else:
        with open(os.path.join(ROOT, "tests", "unit", bench + ".f")) as source:
            lines = [line.strip() for line in source if line.strip()]
        files = [os.path.join(rtl, line[4:]) if line.startswith("rtl/") else line for line in lines]
        top = bench
    listing = os.path.join(folder, bench + ".f")
    with open(listing, "w") as target:
        target.write("\n".join(["-DFUNCTIONAL", "-DUNIT_DELAY="] + [name for name in files if not name.startswith("-D")]) + "\n")
    objects = os.path.join(folder, "obj_" + bench)
    log = os.path.join(folder, bench + ".build.log")
    with open(log, "w") as target:
        status = subprocess.run([args.verilator, "--binary", "--timing", "-j", str(args.jobs), "-Wno-fatal",
                                 "--timescale", "1ns/1ps", "--top", top, "-Mdir", objects, "-f", listing],
                                cwd=ROOT, stdout=target, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print("FAIL %s: %s does not build (%s)" % (os.path.basename(folder), bench, log))
        return None
    return os.path.join(objects, "V" + top)


def failed_as_expected(output, bench, text):
    lines = output.splitlines()
    if bench == "top":
        passed = any(line.strip() == "BENCH PASS" for line in lines)
        failures = [line for line in lines if re.search(r"\bFAIL\b", line)]
    else:
        passed = any(line.strip() == "PASS" for line in lines)
        failures = [line for line in lines if line.startswith("FAIL")]
    return not passed and failures and any(text in line for line in failures), failures


# RUNS
executables = {}
good = bad = 0
for patch, bench, plusargs, text in CASES:
    if patch not in executables:
        executables[patch] = {"folder": copy_rtl(patch)}
    if bench not in executables[patch]:
        executables[patch][bench] = build(executables[patch]["folder"], bench)
    executable = executables[patch][bench]
    name = "%s, %s %s" % (patch, bench, plusargs)
    if executable is None:
        bad += 1
        continue
    run = subprocess.run([executable] + plusargs.split() + ["+period_ns=10"], cwd=ROOT, capture_output=True, text=True,
                         timeout=300)
    caught, failures = failed_as_expected(run.stdout + run.stderr, bench, text)
    if caught:
        good += 1
        print("PASS %s: failed with '%s'" % (name, next(line for line in failures if text in line).strip()))
    else:
        bad += 1
        print("FAIL %s: exit %d, expected a failure with '%s', got %s" % (name, run.returncode, text, failures[:3] or "none"))
print("%d caught, %d not" % (good, bad))
sys.exit(1 if bad else 0)
