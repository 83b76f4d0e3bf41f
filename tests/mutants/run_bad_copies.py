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
    ("status_bridge_select_early", "host_if_tb", "", "was never published"),
    ("status_bridge_keeps_old", "host_if_tb", "", "is not the state named at its sampling edge"),
    ("status_bridge_copy0_bit2", "host_if_tb", "", "snapshot 0204 was never published"),
    ("status_bridge_named_copy", "host_if_tb", "", "ID snapshot 12a288 was never published"),
]

# Revision B: mutants of every line that eco/revision_b.patch changes, applied on top of it, and the
# REFRESH clear check (tb/refresh_clear_check.sv) on a copy whose phase flop starts inverted. The
# bench "top+check" is the top-level testbench with that check bound into the design.
CASES_B = [
    ("revb_fetch_edge_9", "top", "+test=dummy", "DQ enabled (ff) at dummy edge"),
    ("revb_fetch_edge_11", "top", "+test=dummy", "DQ enable 00 at edge"),
    ("revb_fetch_mode_inverted", "top", "+test=dummy", "of an output phase, expected 02"),
    ("revb_fetch_every_mode", "top", "+test=dummy", "of an output phase, expected 02"),
    ("revb_status_bit_lost", "top", "+test=review", "REFRESH 1 expected"),
    ("revb_clear_on_write", "top", "+test=review", "STATUS writes and idle cycles at STATUS"),
    ("revb_clear_without_transfer", "top", "+test=review", "STATUS writes and idle cycles at STATUS"),
    ("revb_clear_other_word", "top", "+test=review", "REFRESH 0 expected"),
    ("revb_set_on_drop", "top", "+test=review", "REFRESH after a dropped prefetch of count 16"),
    ("revb_set_any_cycle", "top", "+test=review", "REFRESH 0 expected"),
    ("revb_count_bit1", "top", "+test=review", "count 13 under threshold 4"),
    ("revb_count_bit2", "top", "+test=review", "sectors 000b0000"),
    ("revb_count_bit3", "top", "+test=review", "sectors 00060000"),
    ("revb_count_bit4", "top", "+test=review", "count 16 under threshold 31"),
    ("revb_phase_inverted", "top", "+test=review", "REFRESH 1 expected"),
    ("revb_phase_stuck", "top", "+test=review", "REFRESH 1 expected"),
    ("revb_clear_any_phase", "top", "+test=review", "REFRESH 1 expected"),
    ("revb_clear_wins", "top", "+test=review", "of the back-to-back STATUS reads returned REFRESH, expected 1"),
    ("revb_phase_core_reset", "refresh_reset_tb", "", "after STATUS reads during hrst_n"),
    ("revb_refresh_fabric_reset", "top", "+test=review", "REFRESH after hrst_n"),
    ("revb_refresh_reset_lost", "top", "+test=review", "REFRESH after rst_n"),
    ("revb_phase_inverted", "top+check", "+test=review", "refresh clear check: clear enabled in a clk cycle that ends on a falling hclk edge"),
    ("revb_phase_inverted", "top+check", "+test=review", "refresh clear check: AHB inputs changed at the clk edge before the clear"),
]
REVISION_B_PATCH = os.path.join(ROOT, "eco", "revision_b.patch")
CHECK_FILE = os.path.join(ROOT, "tb", "refresh_clear_check.sv")

parser = argparse.ArgumentParser(description="Runs benches on RTL copies broken by the patches in tests/mutants, each of which must fail.")
parser.add_argument("--build", default=os.path.join(ROOT, "build", "bad"))
parser.add_argument("--jobs", type=int, default=3)
parser.add_argument("--verilator", default="verilator")
parser.add_argument("--revision", choices=["base", "b"], default="base",
                    help="b: revision B's mutants, and its testbench runs with the REFRESH clear check")
args = parser.parse_args()


def copy_rtl(patch):
    """RTL copy with the patch applied, on revision B when --revision b; patch None leaves it as it is."""
    folder = os.path.join(args.build, patch or "clean")
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(folder, "rtl"))
    patches = [REVISION_B_PATCH] if args.revision == "b" else []
    if patch:
        patches.append(os.path.join(HERE, patch + ".patch"))
    for name in patches:
        with open(name) as source:
            subprocess.run(["patch", "-s", "-p1", "--fuzz=0", "-d", folder], stdin=source, check=True)
    return folder


def build(folder, bench):
    """Verilator executable of a bench on the copy's RTL, or None when the build fails."""
    rtl = os.path.join(folder, "rtl")
    defines = ["-DFUNCTIONAL", "-DUNIT_DELAY="]
    if bench.startswith("top"):
        with open(os.path.join(ROOT, DESIGN)) as source:
            design = json.load(source)
        files = [CELLS + "/primitives.v", CELLS + "/sky130_fd_sc_hd.v"]
        files += [os.path.join(ROOT, "tb", "models", name + ".v") for name in design["macros"]]
        files += [os.path.join(rtl, os.path.basename(name)) for name in design["files"]]
        files += [os.path.join(ROOT, name) for name in design["bench"]["files"]]
        defines += ["-D" + name for name in design["bench"].get("defines", [])]
        if bench == "top+check":
            files.append(CHECK_FILE)
        top = design["bench"]["top"]
    else:
        with open(os.path.join(ROOT, "tests", "unit", bench + ".f")) as source:
            lines = [line.strip() for line in source if line.strip()]
        files = [os.path.join(rtl, line[4:]) if line.startswith("rtl/") else line for line in lines]
        top = bench
    listing = os.path.join(folder, bench + ".f")
    with open(listing, "w") as target:
        target.write("\n".join(defines + [name for name in files if not name.startswith("-D")]) + "\n")
    objects = os.path.join(folder, "obj_" + bench.replace("+", "_"))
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
    if bench.startswith("top"):
        passed = any(line.strip() == "BENCH PASS" for line in lines)
        failures = [line for line in lines if re.search(r"\bFAIL\b", line)]
    else:
        passed = any(line.strip() == "PASS" for line in lines)
        failures = [line for line in lines if line.startswith("FAIL")]
    return not passed and failures and any(text in line for line in failures), failures


# RUNS
DESIGN = "design_b.json" if args.revision == "b" else "design.json"
executables = {}
good = bad = 0

# Every run of revision B's testbench passes with the clear check bound in, which must see at least
# one cycle where a set and an enabled clear meet.
if args.revision == "b":
    folder = copy_rtl(None)
    executable = build(folder, "top+check")
    with open(os.path.join(ROOT, DESIGN)) as source:
        runs = json.load(source)["bench"]["plusargs"]
    if executable is None:
        bad += 1
        runs = []
    met = 0
    for plusargs in runs:
        run = subprocess.run([executable] + plusargs.split() + ["+period_ns=10"], cwd=ROOT, capture_output=True, text=True,
                             timeout=300)
        output = run.stdout + run.stderr
        counts = re.search(r"refresh clear check: (\d+) clear cycles, (\d+) with a set", output)
        passed = run.returncode == 0 and "BENCH PASS" in output.splitlines() and counts is not None
        if passed:
            met += int(counts.group(2))
            good += 1
            print("PASS clean revision B with the clear check, %s: %s clear cycles, %s with a set" % (plusargs, counts.group(1),
                                                                                                 counts.group(2)))
        else:
            bad += 1
            failures = [line for line in output.splitlines() if re.search(r"\bFAIL\b|%Error", line)]
            print("FAIL clean revision B with the clear check, %s: exit %d, %s" % (plusargs, run.returncode,
                                                                                 failures[:3] or "no count printed"))
    if runs and met == 0:
        bad += 1
        print("FAIL clean revision B with the clear check: no run met a set and a clear in the same cycle")

for patch, bench, plusargs, text in (CASES_B if args.revision == "b" else CASES):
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
