#!/usr/bin/env python3
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "..", "scripts", "check_floorplan.py")

work = tempfile.TemporaryDirectory(prefix="check_floorplan_")
folder = work.name
subprocess.run([sys.executable, os.path.join(HERE, "make_case.py"), folder], check=True)

# The check must pass the layout that meets the targets and fail the one with a macro flipped.
cases = [("meets", 0, None), ("flipped", 1, "macros MY and fixed")]
passed = failed = 0
for name, status, miss in cases:
    run = subprocess.run([sys.executable, CHECK, os.path.join(folder, name + ".def")], capture_output=True, text=True)
    misses = [line for line in run.stdout.splitlines() if line.endswith("MISS")]
    good = run.returncode == status and (miss is None and not misses or miss is not None and len(misses) == 1 and misses[0].startswith(miss))
    print("%s %s: exit %d, %d misses" % ("PASS" if good else "FAIL", name, run.returncode, len(misses)))
    if not good:
        print(run.stdout + run.stderr)
    passed += good
    failed += not good
print("%d passed, %d failed" % (passed, failed))
work.cleanup()
sys.exit(1 if failed else 0)
