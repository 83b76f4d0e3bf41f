Whole sign-off of revision B against its ECO synthesis
======================================================

The run record "Whole sign-off of revision B" ended SIGNOFF OPEN with the die-area goal and a
``tool:`` row: the equivalence proof left 12 Chien-search registers undecided between the respin
netlist and revision B's full synthesis. The respin keeps the base synthesis's lanes, while the
full synthesis of revision B restructured their GF(2^14) multipliers.

``files.synth`` of ``signoff/sambre_snc_b.toml`` now names revision B's ECO synthesis (``make
synth-b-eco``, ``scripts/eco_synth.py``): the base synthesis with the fan-in cones of the changed
registers copied in from the full synthesis and the gates left without loads swept. The
unchanged lanes then keep the base's gates on both sides of the proof. The layout is the same
respin as before: the run's input hashes of ``respin.def`` and ``respin.gds`` (``1ef551e0...``,
``24607f7d...``) equal those of the earlier run.

Build: the clean checkout ``ci10`` (its respin built at commit ``2c26aaf``), updated to commit
``de0d19f``, with the files of commit ``256238f`` (Makefile, ``scripts/eco_synth.py``,
``scripts/respin_eco.py``, ``signoff/sambre_snc_b.toml``, ``tools/equiv.mk``) and the pending list
without the equivalence row. ``make synth-b-eco equiv-synth-b``, then the whole run with 8
threads and ``--record``.

ECO synthesis
-------------

.. code-block:: text

   change 1: 25 registers changed, 0 new registers, 4 revision gates copied, 0 inverters and 0 gates added, 1 nets replaced
   change 2: 1 registers changed, 2 new registers, 13 revision gates copied, 2 inverters and 2 gates added, 1 nets replaced
   swept: 2 base gates left without loads
   loads moved onto new functions: 11
   check: 11414 sinks compared with the revision, 0 differ or lack
   eco synthesis: the written netlist agrees with the revision

The self-test copy (one cone input of change 1 moved) differed at 26 sinks and failed, as it
must. ``make equiv-synth-b`` proved the ECO netlist equal to revision B's RTL (EQUIVALENT, 25 s
on four threads).

The way there, on the same build:

- The first ECO netlist cut the cone of ``ahb_hrdata[16]`` at base nets matched by signature
  and replaced ``u_ahb._0836_``, whose function also holds the merge of ``ahb_hwdata[16]`` into
  a read of the word being written. The signatures agreed at every sink. The sign-off's
  ``equiv`` alone found ``u_ahb.ahb_hrdata[16]``'s next state different from the respin netlist
  (69 s), and ``make equiv-synth-b`` on two threads ended without an answer at that point after
  591 s. The same fault as the respin's first mapping (run record "Respin dry run").
- The first netlist also named the new registers' outputs ``eco2.refresh`` and
  ``eco2.hclk_phase``; with the revision's names kept, the same cut still differed (90 s).
- With the old net kept whole and or-ed with ``refresh`` and the STATUS-read term, as the respin
  does, the sign-off's ``equiv`` passed 6 of 6 items in 38 s.

Result
------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 210 s
   PASS  rtl          7 of 7 items passed, 857 s
           note: not a full proof: 14 of 28114 compare points rest on 20000 random cycles
           (u_lane[0].u_ecc.u_chien.stage_roots[1], ... and 11 more)
   PASS  frozen       6 of 6 items passed, 410 s
   OPEN  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 4.4024e+06 (at most 3.8689e+06) [open: the 55% outline ...]
   SIGNOFF OPEN sambre_snc_b (not signed off): 29 passed; open: goals; not applicable: lock,
   levels, faults, record

``equiv``: 88 of 88 outputs, 9,167 of 9,167 registers' next states, clocks and edges, resets
and sets, and 525 of 525 macro inputs proved equal to the ECO synthesis. ``rtl`` proved 9,153 of
9,167 registers' next states and every output, clock, reset and macro input equal to revision
B's RTL; the other 14 (Chien-search ``stage_roots`` registers) had no difference in 64 random
runs of 20,000 cycles. The base's fourth whole run gives the same note for 14 of its 9,165
registers. ``lock`` had nothing to compare in this checkout.

Every other figure equals the earlier run's, the layout being the same:

.. list-table::
   :header-rows: 1

   * - class
     - revision B
   * - setup at ss
     - +0.183 ns in func, +0.698 ns in shift
   * - hold at ff
     - +0.126 ns
   * - slew, capacitance, fanout; antenna; router violations; DRC; LVS
     - met; none; 0; pass; pass
   * - frozen layers and cells
     - 6 of 6 items
   * - bench, coverage, mutants
     - 17 of 17 bench items; 3 of 3 coverage items; 2 of 2 mutant items (survivor 27)
   * - IR drop, power on the workload
     - 0.30%, 114.8 mW
   * - hand-off views equal to a fresh build
     - 4 of 4
   * - synthesized cells (the ECO synthesis)
     - 73,710 (73,390 logic cells, 9,167 registers)

Own checks: the four-state reset simulation of ``make checks-b`` now takes the ECO synthesis
netlist and passed on it (20,937 samples, no miss). The layout checks of ``make checks-b`` were
not run again, since the layout did not change (run record "Whole sign-off of revision B").
