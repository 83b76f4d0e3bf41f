Both sign-offs from make signoff on a clean checkout, release 1.0.1
===================================================================

``make signoff`` on the clean checkout ``ci14`` at commit ``e4c735f``, beside the locked
limits' folder, after ``make ci`` had built it from an empty folder (111 minutes, run record
"Continuous integration runs"). The layout steps found their results current. The target wrote
the base's hand-off views, ran ``make -k checks`` and the base's whole sign-off, then revision
B's views, ``make -k checks-b`` and its whole sign-off, with 8 threads, and ended with exit 0 in
54 minutes. Both runs compared their figures with ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        17 of 17 items passed, 122 s
   PASS  equiv        6 of 6 items passed, 159 s
   PASS  gatesim      24 of 24 items passed, 661 s
   PASS  mutants      2 of 2 items passed, 793 s
   OPEN  goals        1 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN sambre_snc (not signed off): 30 passed; open: goals; not applicable: frozen,
   levels, faults

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        17 of 17 items passed, 55 s
   PASS  equiv        6 of 6 items passed, 154 s
   PASS  frozen       6 of 6 items passed, 295 s
   PASS  gatesim      24 of 24 items passed, 769 s
   PASS  mutants      2 of 2 items passed, 884 s
   OPEN  goals        1 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN sambre_snc_b (not signed off): 31 passed; open: goals; not applicable: levels,
   faults

The open item of each run is the die-area goal (4,402,410 um2 against 3,868,854). Setup
+0.195 and +0.183 ns at ss in func, hold +0.131 and +0.126 ns at ff, power 114.82 and 114.84 mW,
no router or DRC violation, LVS passed: the figures of run records "Fourth whole sign-off run"
and "Whole sign-off of revision B against its ECO synthesis", which ``record`` confirmed. Every
own check of ``make -k checks`` and ``make -k checks-b`` passed.

Against release 1.0's run on ``ci13`` (run record "Both sign-offs from make signoff on a clean
checkout"): ``lock`` now compares the project with the locked files and passes, so each run has
one more passed check; ``rebuilt`` passes on the renewed Liberty models, which the views build
also compared with the block at every port (784 and 840 port arcs within 0.001 ns at each
corner); revision B's ``design``, ``bench``, ``gatesim``, ``coverage`` and ``mutants`` ran its
bench top with the REFRESH clear bus check beside the testbench.
