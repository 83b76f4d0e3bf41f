Both sign-offs from make signoff on a clean checkout
====================================================

``make signoff`` on the clean checkout ``ci13`` at commit ``6a1bb34``, after ``make ci`` had
built it from an empty folder (commit ``256238f``, 128 minutes with an empty HOME; the later
commits change documents, run records and the pending list). The layout steps found their
results current. The target wrote the base's hand-off views, ran ``make -k checks`` and the
base's whole sign-off, then revision B's views, ``make -k checks-b`` and its whole sign-off,
and ended with exit 0 in 72 minutes. Both runs compared their figures with ``runs/signoff.csv``.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 184 s
   OPEN  goals        1 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN sambre_snc (not signed off): 29 passed; open: goals; not applicable: lock,
   frozen, levels, faults

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 210 s
   PASS  frozen       6 of 6 items passed, 411 s
   OPEN  goals        1 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN sambre_snc_b (not signed off): 30 passed; open: goals; not applicable: lock,
   levels, faults

The open item of each run is the die-area goal (4,402,410 um2 against 3,868,854). Setup +0.195
and +0.183 ns at ss in func, hold +0.131 and +0.126 ns at ff, shift +0.710 and +0.698 ns, IR
drop 0.30%, no router or DRC violation: the figures of run records "Fourth whole sign-off run"
and "Whole sign-off of revision B against its ECO synthesis", which ``record`` confirmed. Every
own check of ``make -k checks`` and ``make -k checks-b`` passed. ``lock`` had nothing to compare
in this checkout.
