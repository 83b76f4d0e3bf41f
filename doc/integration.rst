Sambre-SNC integration notes
============================

Sambre-SNC (module ``sambre_snc``) is one flat hard block for the serial NAND die, with
its nine SRAM macros inside. It connects to the SPI pads on the west, the array sequencer
on the south, and the die's AHB-Lite fabric and scan on the north. The ports, registers
and protocols are in the Sambre-SNC interface. This note covers what chip integration
needs beyond them.

Ports and clocks
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 10 36 40

   * - Interface
     - Side
     - Clock
     - Budget at the block's pins
   * - Host
     - west
     - ``host_sck``, up to 50 MHz, asynchronous, stops between commands
     - 13 ns input and output delay, against the SCK pin
   * - Array
     - south
     - ``clk``, 100 MHz
     - 4.5 ns each way
   * - AHB-Lite
     - north
     - ``hclk``, 50 MHz
     - 8 ns each way
   * - Scan and test
     - north
     - every clock at 25 MHz in scan shift
     - 40% of the period
   * - Resets
     - south (``rst_n``), north (``hrst_n``)
     - synchronous to their clocks
     - 40% of the period

- ``hclk`` is ``clk`` divided by two outside the block, and its rising edges must
  coincide with every other rising edge of ``clk``. The two are timed as synchronous, so
  the divider's output and ``clk`` must reach the block's pins balanced, with the skew
  that the chip's timing allows between them.
- SCK insertion inside the block is at most 3.5 ns. The host port budget assumes that
  the package, the pad ring and the data-sheet clock-to-output use the other 7 ns of
  the SCK cycle.
- ``host_cs_n`` must be high at power-up and whenever the pad is not driven (a pull-up
  at the pad), and ``host_sck`` low.
- In functional mode ``scan_en`` and ``test_mode`` are tied to 0 by the chip's test
  controller. ``test_mode`` at 1 also holds off the CS# reset of the SCK side, so that
  ``host_cs_n`` plays no part in scan shift. ``scan_in`` and ``scan_out`` carry 16
  chains, each within one clock domain.

Pins
----

The pin placer chooses each pin's place within its span on every run, so positions are
fixed only by the run that makes the hand-off views. Pins on the north and south edges are
on met2 and those on the west edge on met3. The east edge has no pins.

.. list-table::
   :header-rows: 1
   :widths: 10 50 8 32

   * - Side
     - Ports
     - Pins
     - Span (um)
   * - West
     - ``host_sck``, ``host_cs_n``, ``host_dq_in[7:0]``, ``host_dq_out[7:0]``,
       ``host_dq_oe[7:0]``
     - 26
     - y 696.5 to 1,016.5
   * - South
     - ``arr_*``, ``clk``, ``rst_n``
     - 61
     - whole edge
   * - North
     - ``ahb_*``
     - 86
     - x 500 to 2,025.98
   * - North
     - ``hclk``, ``hrst_n``, ``scan_en``, ``test_mode``, ``scan_in[15:0]``,
       ``scan_out[15:0]``
     - 36
     - whole edge

The outline is 2,570 x 1,713 um for now. It is fixed at RTL freeze from the utilization
rule in the Sambre-SNC specification (section Outline), and the spans may move with it.

Reset sequence
--------------

#. Apply power with ``clk`` and ``hclk`` running, ``rst_n`` and ``hrst_n`` low and CS#
   high. The array sequencer is reset by the same ``rst_n``.
#. Hold ``rst_n`` low for at least 2 clk cycles and ``hrst_n`` for at least 4 hclk
   cycles. Both clocks must run during the reset, because the table is cleared by a
   synchronous sequence.
#. Release ``rst_n`` while CS# is high and SCK is idle, 30 ns clear of any SCK edge on
   either side. Release ``hrst_n`` in any order with it.
#. The sequencer loads ``TRIM_ID``, ``TRIM_CONFIG``, ``ECC_THRESHOLD`` and the bad-block
   table over AHB-Lite, then sets ``CONTROL.READY``. Each table entry that it makes
   valid is written as a whole word, because only the valid bits have a reset.
#. The core clears its page buffers within 600 clk cycles of the ``rst_n`` release.
   Once that is done and ``CONTROL.READY`` is set, OIP falls and the host may start.

Either reset may later be asserted alone. ``rst_n`` alone keeps the register file and
the table. ``hrst_n`` alone keeps the page buffers and core status, but resets
``CONTROL``, ``ECC_THRESHOLD`` and the trims and clears every valid bit of the table. The
core then stays busy until the sequencer has loaded them again and set
``CONTROL.READY``, as at power-up.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, brought out as its met5 straps.
Standard cells connect through ``VPWR`` and ``VGND``, and the SRAM macros through
``vccd1`` and ``vssd1``, which are tied to ``VDD`` and ``VSS`` inside the block by their
met4 rings and the met5 straps. The power pins are not in the RTL or the netlist's port
list. Signals use met1 to met4 only.

The block uses its whole static IR-drop budget of 3% per rail at its own level, taking
6 mW for each active SRAM. The chip's grid must keep its own drop to the block's met5
pins within the chip budget.

Supply connection
-----------------

The supply pins are the met5 straps of the block's grid, which run east to west across the
whole core, over the macros as well. Sky130 has no metal above met5, so the parent cannot
reach a strap from above. It joins every strap at both ends, on met5, at the west and east
edges.

.. list-table::
   :header-rows: 1
   :widths: 12 12 40 36

   * - Net
     - Straps
     - Centre lines (y, um)
     - Extent (x, um)
   * - ``VSS``
     - 62
     - 21.24 to 1,680.44, every 27.2
     - 5.52 to 2,564.04
   * - ``VDD``
     - 62
     - 34.84 to 1,694.04, every 27.2
     - 5.52 to 2,564.04

- Every strap is 1.6 um wide. ``VSS`` and ``VDD`` alternate 13.6 um apart, with ``VSS``
  lowest.
- The straps end 5.52 um inside the west edge and 5.96 um inside the east edge. The parent's
  met5 must cover that gap at the strap's full width, so the block's abstract must leave
  met5 open between the die edge and each strap end.
- All 248 ends must be joined. The drop below assumes that every end is fed.

Sign-off feeds each net at exactly these ends, with one point on each, half a strap width in
from the end. The sign-off configuration lists the points, which are generated from the
final layout by ``scripts/supply_points.py``. ``make supply-points`` fails when the layout
no longer gives the same list.

A strap has 2,558.5 / 1.6 = 1,599 squares of met5, or 45.6 ohm at the kit's 0.0285 ohm per
square. The workload draws 114.7 mW, which is 63.7 mA on each rail, or 1.03 mA for each of
the 62 straps of a net. Fed at both ends under an even load, a strap drops I R / 8 at its
middle, 5.9 mV or 0.33% of 1.8 V. The met4 straps spread the load between straps, and the
sign-off run on the repaired layout of routing run int3 gives 0.29% on ``VDD`` and 0.30% on
``VSS`` (run record "IR drop at the strap ends"), about a tenth of the budget, and the closure
layout the same (run record "Third whole sign-off run").

Hand-off views
--------------

The build makes the views below, in the default build folder. None of them is
committed, and none is signed off yet (the README gives the block's sign-off state).

.. list-table::
   :header-rows: 1
   :widths: 12 16 34 38

   * - View
     - Target
     - File
     - Content
   * - Netlist
     - ``make synth``
     - ``build/synth/sambre_snc.v``
     - Synthesized netlist, before scan, spare cells and layout.
   * - DEF
     - ``make place``
     - ``build/layout/placed.def``
     - Placed design.
   * - DEF
     - ``make final``
     - ``build/layout/final.def``
     - Routed design.
   * - GDS
     - ``make final``
     - ``build/layout/final.gds``
     - Routed layout with the standard-cell and SRAM layouts merged in.
   * - DEF, GDS, netlist, SPEF
     - ``make eco``
     - ``build/layout/eco.def``, ``eco.gds``, ``eco.v``, ``eco.spef``
     - Routed design after the ECO stage's repair of slew, load and timing. This is the
       layout that sign-off reads.
   * - SDC
     - none
     - ``constraints/sambre_snc.sdc``
     - Constraints for both modes, chosen by ``SIGNOFF_MODE`` (``func`` or ``shift``).
       Without it the file gives the layout's own mode, which is not for sign-off.

Each target runs the earlier steps as needed. The final netlist with scan and spare cells,
and an extraction of the routed block, are left among the layout flow's own results
(``6_final.v`` and ``6_final.spef`` under ``build/layout/results/``), but no target
delivers or checks them. The constraints take their port budgets from the sign-off
command's SDC helpers, so a tool that reads them needs that command installed.

LEF, Liberty and SPEF views are not built yet, and there is no hand-off target or folder.

Respin
------

A metal-only respin changes only layers above li1. It adds 2 dummy cycles to octal Read
From Cache and a REFRESH bit in ``STATUS[16]`` (see the interface note). Its layout
keeps the base's outline, pin positions and power pins.
