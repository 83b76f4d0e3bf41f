Bench run
=========

The top-level testbench runs twelve times under the sign-off command
(``signoff run signoff/sambre_snc.toml --only lock,design,bench``), in Verilator, with
``+period_ns=10`` added to each run. All twelve runs passed in 38 s together, and the
workload gave the throughput figure:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        17 of 17 items passed, 38 s
   figures: bench_lane_cycles=1128

``lane_cycles`` is 1,128 against the limit of 1,150, so a lane has 22 cycles of margin
on a codeword with 16 errors. The lane alone reports 1,109 to 1,112 cycles from taking the
syndromes to its verdict; the rest is the wait until its last correction is written.

Before this run the bench found these faults in the RTL, each fixed at its cause:

- A Get Feature or a stream in progress was still served while ``rst_n`` was low, because
  only CS# cleared the SCK command state. A core reset now clears it too.
- An SCK edge while CS# was high could queue an octal one-edge opcode (a D8h cut before
  its last edge, then one edge, cleared WEL). Queue pushes now wait for the delayed CS#
  clear to fall.
- OIP read 0 during the buffer clear after ``rst_n``, and a 02h right after power-up lost
  bytes. The core now reports busy until the clear ends.

Two bench expectations were corrected to the interface note: the table's block fields
have no reset (only the valid bits clear on ``hrst_n``), and ``TRIM_CONFIG[1]`` reads 0.

Not exercised by the bench: a CS# rise exactly on the last SCK edge (zero-delay
simulation orders the events arbitrarily; the project's CS# clear check covers the
timing), metastability, SCK below 50 MHz, and the respin's behaviour.

Mutants and probes
------------------

The first mutant run caught 22 of 30 mutants over all modules and 14 of 20 in control logic,
so the bench gained checks for each survivor (every table entry through every byte lane, every
spare bit through an erase, read-back right after each register write, a fill into buffer 2,
two lanes handing over in the same cycles, continuous-read notices cut at their last edge). The
next run caught 29 of 30 and 20 of 20, with lines at 100% and branches at 98.8%. The one
survivor inverts a bit of the page-done counter's binary copy; the counter then runs 0, 1, 0, 1,
which still changes one Gray bit per event, so no output can differ.

Probes written while hardening the bench found three faults in the RTL, each now a bench check
that failed before its fix: a lane time of 1,158 cycles when both lanes handed over 16
corrections at once (the fix arbiter now serves the older codeword first; 1,128 after), a
codeword's lane time lost from LANE_CYCLES (632 read for about 1,124; 1,128 after), and CRNR set
one SCK edge before the wrap. With these checks the bench takes 20.6 s of runs under load.

Mutants and buffer roles
------------------------

The bench groups ran again with the checks on dropped READY pages in ``+test=program``
(``signoff run signoff/sambre_snc.toml -j 3 --only lock,design,bench,coverage,mutants``,
output folder ``build/signoff/tb_final``). All twelve runs passed, in 16.1 s of simulation
together.

.. code-block:: text

   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        17 of 17 items passed, 80 s
   PASS  coverage     3 of 3 items passed, 116 s
   PASS  mutants      2 of 2 items passed, 378 s
           note: survivor 27 (all): rtl/gray_count_sync.sv:18: u_host.u_page_done.src_bin[1]
           inverted in 'src_bin + 1'b1'
   figures: bench_lane_cycles=1128

.. list-table::
   :header-rows: 1

   * - figure
     - before (run ``tb_mut``, same command without coverage)
     - after (run ``tb_final``)
   * - mutants over all modules
     - 29 of 30, survivor 27
     - 29 of 30, survivor 27
   * - mutants in control logic
     - 20 of 20
     - 20 of 20
   * - lines, branches
     - not run
     - 99.87% (1,538 of 1,540), 98.37% (662 of 673)
   * - lane cycles, smallest and largest over the runs
     - 1,128 in the workload
     - 1,128 in the workload, 1,121 to 1,131

Mutant 27 cannot be caught at the ports. ``make equiv-mutant-page-done`` proves it equal to the
RTL at the ports of ``gray_count_sync`` in under a second, and ``make equiv-mutant-selftest``
finds its broken mutant different at ``pulse``. With the self-test's patch put in place of
mutant 27, ``make equiv-mutant-page-done`` failed with "not proved equivalent". Proofs of
mutant 27 and of the buffer 2 copy on the whole block (mutated synthesis netlist against the
RTL, ``equiv-synth``'s job with a 900 s budget) ended without an answer after 726 s and
681 s, while the unmutated netlist passed the same job in 24 s.

``make bench-bad`` caught all five of its cases (2 min 46 s on 3 cores). The copy that keeps
buffer 2 out of the READY role passes all twelve testbench runs, the new checks included, and
is caught only by ``core_page_ctrl_tb``. Not run for this record: gate-level simulation and the
layout checks.
