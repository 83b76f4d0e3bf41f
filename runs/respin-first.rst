Respin of revision B
====================

Revision B (``eco/revision_b.patch``: ten dummy cycles in octal fast read, and the sticky
REFRESH bit in STATUS) went onto the repaired base layout of the fourth whole sign-off run
with ``make respin``, in the clean checkout ``ci10`` with 8 threads. The stage starts from
``build/layout/eco.odb``, moves, adds and removes no cell, and writes
``build/respin/respin.{odb,def,v}``, the report ``respin.txt`` and, through the flow's own
report and merge steps, ``respin.gds``.

How the stage works
-------------------

- The changed and new registers are found by signature on revision B's synthesis and the
  base layout's netlist. ``ahb_hrdata[16]`` differs from the base only while REFRESH is 1, by
  a term that a base net already carries (the STATUS read decode), so its new function is the
  old data net or REFRESH and that term. The other cones are mapped onto the spare kinds
  (NAND2, NOR2, MUX2, inverter and the scan flop) by synthesis. A copy with one wrong input
  must be refused before the layout step, and is.
- Each gate first takes the nearest free spare, then moves to the spare of its kind that
  shortens the wires most. A net that a spare drives costs eight times more beyond 100 um, and
  a base net that a spare taps beyond 50 um, since a NOR2 drives at most 50 fF and a NAND2
  93 fF at ss. Nets still too long for their driver get spare muxes as buffers (select and
  other input on the group's low tie).
- A first run on placement parasitics writes the slack through each new cell. The routed run
  charges each wire by it, so the late set path of REFRESH stays short.
- REFRESH goes to the free ungated clk spare flop nearest (1300, 1370) um, between the page
  record (y about 1,080 um) and the AHB logic (y about 1,650 um). On the AHB side the set
  condition, which arrives about 7.9 ns into the cycle at ss, missed by 1.04 ns; on the page
  side the read clear and the read data missed by up to 6 ns.
- Only nets whose pins changed are routed again, on met1 to met4. Every other wire is fixed
  for the route, except wires over a spare cell in use, which may give way for pin access, and
  wires at a violation, which give way in a further pass.

Result
------

.. list-table::
   :header-rows: 1

   * - change
     - spare cells
     - worst new path, setup at ss
     - hold at ff
   * - 1, octal fast read with 10 dummy cycles
     - 10 gates and 2 mux buffers (12)
     - +4.90 ns
     - +1.00 ns
   * - 2, REFRESH in STATUS
     - 2 flops, 19 gates and 3 mux buffers (24)
     - +1.39 ns (read data), +1.42 ns (REFRESH set, and the read clear with two clk cycles)
     - +0.39 ns

Slack is the router's extraction in the respin report. 82 nets were routed again, 234 fixed
wires over the spare cells in use could give way, and the router left no violation and no
antenna violation. 362 flops, 346 NAND, 357 NOR, 359 mux and 360 inverter spares of 364 stay
free.

.. code-block:: text

   change 1: out_0 for u_host._0998_, 32 sinks compared, ok
   change 2: out_0 for u_ahb._1513_, 1 sinks compared, ok
   change 2: d_0 for hclk_phase/D, 1 sinks compared, ok
   change 2: d_1 for refresh/D, 1 sinks compared, ok
   respin eco: 4 of 4 mapped outputs agree with the revision

``make equiv-respin`` proved the patched netlist equal to revision B's RTL (EQUIVALENT,
exit 0, 25 s on four threads), and its self-test, with one spare input moved from ``refresh``
to ``hclk_phase``, was found different. ``make xor`` compared ``respin.gds`` with the base's
``eco.gds``:

.. code-block:: text

   67/44    mcon.drawing             routing        1178           4.3684              0/0  differs
   68/20    met1.drawing             routing       14955         638.0636              0/0  differs
   69/20    met2.drawing             routing       24991         898.9712              0/0  differs
   70/20    met3.drawing             routing       14835        1447.3189              0/0  differs
   71/20    met4.drawing             routing        6536        1577.9079              0/0  differs
   71/44    via4.drawing             routing           0           0.0000              0/0  same
   72/20    met5.drawing             routing           0           0.0000              0/0  same
   gds xor: clean, 51 layers compared, 8 routing layers differ

Findings
--------

- The first mapping, with 4,096 signature patterns, dropped the merge of a written bit into a
  read of the same word on ``ahb_hrdata[16]``. The proof found it; the patterns now include
  words where compared buses are equal, and the proof runs in CI.
- The router moved neighbouring wires wherever it was free to. With every other wire fixed,
  three spare outputs had no access at all; wires over the spare cells in use must give way.
- The weights come from placement parasitics, which read REFRESH's set path 2.3 ns better
  than the routed result did in an earlier trial, so a respin with other spares would need
  the same two runs checked again.
- Spare coverage is not judged on the respin layout: the groups in use no longer meet the
  base's rules by design.
