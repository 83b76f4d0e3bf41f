Revision B bench
================

We ran the testbench, coverage and mutant groups of the sign-off command on revision B, the RTL
with ``eco/revision_b.patch`` applied, and the same groups on the base to show that the
testbench's revision define leaves the base runs as they were:

.. code-block:: text

   make bench-b SIGNOFF_CORES=4
   signoff run signoff/sambre_snc.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench -j 4

Both ended SIGNOFF PARTIAL, with every group that ran passing. The lock group had nothing to
compare in the working copy where they ran, and says N/A.

.. code-block:: text

   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        17 of 17 items passed, 56 s
   PASS  coverage     3 of 3 items passed, 65 s
   PASS  mutants      2 of 2 items passed, 294 s
           note: survivor 27 (all): ../wt_revb_build/revision_b/rtl/gray_count_sync.sv:18: u_host.u_page_done.src_bin[1]
           inverted in 'src_bin + 1'b1'
   figures: bench_lane_cycles=1128

.. list-table::
   :header-rows: 1

   * - figure
     - base (``build/signoff/bench``)
     - revision B (``build/signoff/bench_b``)
   * - bench runs
     - 12 of 12
     - 12 of 12
   * - lines
     - 1,538 of 1,540 (99.870%)
     - 1,552 of 1,554 (99.871%)
   * - branches
     - 662 of 673 (98.366%)
     - 670 of 681 (98.385%)
   * - mutants over all modules
     - 29 of 30, survivor 27
     - 29 of 30, survivor 27
   * - mutants in control logic
     - 20 of 20
     - 20 of 20
   * - lane cycles (workload, least, most)
     - 1,128, 1,121, 1,131
     - 1,128, 1,121, 1,131
   * - simulation time of the twelve runs
     - 15.4 s
     - 14.3 s

The base figures equal those of the run record "Bench run", section "Mutants and buffer roles".
Revision B's uncovered lines and branches are the base's own, so every line and branch that the
patch adds is reached. Revision B draws the same 50 mutants as the base, with the same verdicts,
and none of them lies on a patched line.

``make bench-bad-b`` then ran the twelve runs of revision B with the REFRESH clear check bound
in, the 21 mutants of the patched lines and the check on a copy whose phase flop starts at 1
(output folder ``build/bad_b``). All twelve runs passed with the check. It saw 12,842 enabled
clears in ``+test=review``, 2 of them in a cycle with a set, 2,331 in ``+test=crossings``, 1,709
in ``+test=reset_host`` and 21 in the other runs. Each mutant failed its named run, and the
check failed on the broken copy with both of its messages:

.. code-block:: text

   1050830.0 ns  FAIL  refresh clear check: clear enabled in a clk cycle that ends on a falling hclk edge
   1050830.0 ns  FAIL  refresh clear check: AHB inputs changed at the clk edge before the clear, 1395 to 1802

Not run: gate-level simulation of revision B, which needs its synthesis and respin layout, and
the rest of its sign-off. The clear check does not run under the sign-off command.
