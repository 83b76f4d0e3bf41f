Continuous integration runs
===========================

``make ci`` is the test command (README, section Building and testing). Each run below started
from a clean clone of the repository with an empty build folder and an empty HOME, through
``.ci/run``, with 8 threads for the layout and sign-off steps.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - commit
     - time
     - notes
   * - ``2c26aaf``
     - 115 min
     - The machine otherwise idle. Its routed, repaired and respin DEF files were identical to
       those of clean checkout ``ci10``, from which the sign-off figures of the base and of
       revision B come.
   * - ``256238f``
     - 128 min
     - Adds revision B's ECO synthesis and its proof. A whole sign-off run shared the machine
       for the first 20 minutes. The routed, repaired and respin DEF files and the ECO synthesis
       netlist were identical to ``ci10``'s. This build (``ci13``) then ran ``make signoff``
       (run record "Both sign-offs from make signoff on a clean checkout").

   * - ``e4c735f``
     - 111 min
     - Release 1.0.1's code: the views rebuilt and compared with the block in the route gates,
       the comparison's self-tests, the REFRESH clear bus check and its unit bench. Run with an
       environment holding only PATH and the empty HOME. Its repaired and respin DEF files, the
       ECO synthesis netlist and all eight hand-off views were identical to those of ``ci13``
       and to the committed copies. This build (``ci14``) then ran ``make signoff`` (run record
       "Both sign-offs from make signoff on a clean checkout, release 1.0.1").

   * - ``7f4367e``
     - 33 min
     - Release 1.1's first trial (``ci15``). Stopped in ``make bench-bad-b``: the mutant whose
       ``hclk_running`` takes the core reset survived (34 caught, 1 not), which the bench
       ``refresh_reset_tb`` of ``a80e5db`` now catches.
   * - ``a80e5db``, then ``8477f04`` and ``21922c2`` pulled in before their steps ran
     - 115 min
     - A clean build from an empty folder, with a whole sign-off run of the main build sharing
       the machine for its last 40 minutes. Every step passed through the respin's route
       gate, its fabric reset check and the layer XOR, with DEF files, netlists and all eight
       views identical to the main build's and to the committed copies. It then stopped in
       ``make equiv-synth-b``: revision B's ECO synthesis was not proved within its 900 s
       budget, with ``u_fabric_reset.second_stage`` named as the suspect. The ECO synthesis
       feeds ``hclk_running`` from that stage, equal to the test-muxed fabric reset only with
       ``test_mode`` at 0, and this proof, unlike the respin's, left ``test_mode`` free. It now
       holds ``test_mode`` at 0 (``equiv.mk``), and the difference in test mode is listed in
       the integration notes. ``equiv-respin`` and its self-test did not run in this trial.

   * - ``926e419``
     - 50 min, stopped
     - Release 1.2's first trial (``ci16``), stopped by hand in the ECO stage after revision B's
       whole sign-off on the main build had failed ``electrical`` on the respin that this
       commit builds. Every step before it had passed.
   * - ``49b124c``
     - 92 min
     - Release 1.2's code (``ci16`` again, from an empty folder), with whole sign-off runs of the
       main build sharing the machine for 40 of its minutes. Every step passed. ``bench-bad``
       caught 9 of 9 and ``bench-bad-b`` 35 of 35. Synthesis, the repaired and respin DEF files,
       the ECO synthesis netlist and all eight views were identical to the main build's and to
       the committed copies. Layer XOR clean through li1. Proofs: synthesis 23 s, layout 23 s,
       revision B's ECO synthesis 19 s, respin 35 s, and both self-tests not equivalent (136 s,
       112 s, the respin's at ``ahb_hrdata[16]``). This build, with the
       later commits up to ``724861d`` (documents and records only) pulled in, then ran ``make
       signoff`` in 62 minutes: both revisions SIGNOFF OPEN with only the die-area goal, 30 and
       31 passed, ``record`` passing against the renewed figures.

Commits between ``256238f`` and release 1.0 (``671d7e1``) changed documents, run records and the
pending list only.
