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

Commits between ``256238f`` and release 1.0 (``671d7e1``) changed documents, run records and the
pending list only.
