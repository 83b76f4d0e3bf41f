Whole sign-off of revision B
============================

Revision B's configuration (``signoff/sambre_snc_b.toml``) includes the same locked limits and
the settings it shares with the base, reads ``design_b.json`` (the patched RTL in the build
folder and the testbench with ``REVISION_B``), both SDC files, and the respin's DEF and GDS. Its
``[frozen]`` section holds the respin to the base's ``eco.def``: cells, placement, base layers,
pins, outline, and the wires of met5 and via4. ``files.synth`` is revision B's own synthesis.
The layout is the respin of the fourth whole sign-off run's layout in the clean checkout
``ci10`` (run record "Respin of revision B"); ``make -k checks-b`` ran the own checks on it, and
the whole sign-off ran twice with ``--record``.

The first run ended SIGNOFF FAIL with 28 checks passing:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 356 s
           error registers: 12 of 9167 registers' next states are undecided:
           u_lane[0].u_ecc.u_chien.stage_roots[2], ... [3] to [7], and the same in u_lane[1]
   FAIL  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 4.4024e+06 (at most 3.8689e+06)
   SIGNOFF FAIL sambre_snc_b (not signed off): 28 passed; failed: equiv, goals

The undecided registers sit in the Chien search of both decoder lanes, which revision B does not
touch. The respin keeps the lanes of the base synthesis, while revision B's own synthesis
restructured their GF(2^14) multiplier cones, and the proof's solver stops at its own limit on
them. A run of that check alone with ``patience = 16`` left the same 12 in 205 s. The proof of
the patched netlist against revision B's RTL (``make equiv-respin``) is equivalent, and the
``rtl`` check of this run, which compares the same netlist with the RTL, passes. The item stands
in ``signoff/pending`` as a ``tool:`` row with those two checks in its place, and the die-area
row covers both revisions.

The second run, with the renewed pending list, ended:

.. code-block:: text

   SIGNOFF OPEN sambre_snc_b (not signed off): 28 passed; open: equiv, goals; not applicable:
   lock, levels, faults, record

.. list-table::
   :header-rows: 1

   * - class
     - base (fourth whole run)
     - revision B
   * - setup at ss, func
     - +0.195 ns
     - +0.183 ns (the same host input path); shift +0.698 ns
   * - hold at ff
     - +0.131 ns
     - +0.126 ns (a scan data input in buffer 2's port)
   * - recovery, removal
     - +0.457 ns at ss, +0.296 ns at ff
     - +0.448 ns at ss, +0.294 ns at ff
   * - slew, capacitance, fanout
     - met
     - met
   * - antenna, router violations, DRC, LVS
     - none, 0, pass, pass
     - none, 0, pass, pass
   * - frozen layers and cells
     - -
     - 6 of 6 items (cells, placement, base layers, pins, outline, met5 and via4)
   * - bench, coverage, mutants
     - 12 of 12, 99.9% and 98.4%, 29 of 30 and 20 of 20
     - 12 of 12, 99.9% and 98.4%, 29 of 30 and 20 of 20
   * - IR drop, power on the workload
     - 0.30%, 114.8 mW
     - 0.30%, 114.8 mW
   * - hand-off views equal to a fresh build
     - 4 of 4
     - 4 of 4

The own checks on the respin layout passed (``make -k checks-b``): SCK insertion 2.73, 1.53
and 1.00 ns at ss, tt and ff, the host output path from the SCK pin +2.22 ns at ss, the CS#
clear met at ss and ff (gated flops +0.328 ns at ss), scan shift on 16 of 16 chains, the supply
points equal to the strap ends, and the four-state reset simulation on revision B's RTL and
synthesis netlist. Spare coverage was not run, since the respin takes spare cells.

A later run names revision B's ECO synthesis as ``files.synth`` and closes the equivalence row
(run record "Whole sign-off of revision B against its ECO synthesis").
