Repairs of release 1.1
======================

Three faults of release 1.0.1 (commit ``db8e198``) were repaired in the RTL and the flow, and
both layouts were built again by the flow from the repaired RTL with 8 threads. The figures
below come from the build of ``/work/main`` at the commits named, and from the clean clones
named; the layout of release 1.0.1 was rebuilt from ``db8e198`` in this session for the
"before" figures.

Fabric reset into the clk domain
--------------------------------

The AHB slave's data-phase registers took the fabric reset on their asynchronous clears, so an
``hrst_n`` fall 6 to 8 ns after the hclk edge of a table write's address phase dropped
``table_write`` and the remap's ``req_ready`` part-way through a clk cycle. Revision B's
``hclk_phase`` was a clk flop cleared by the same reset. The data-phase registers now take the
fabric reset on an hclk edge only. Revision B's phase register, ``hclk_phase_n``, is held by
``hclk_running``, the fabric reset taken on hclk.

The new own check (``make fabric-reset-check``) times every path from ``hrst_n`` through reset
pins and their reset-to-Q arcs, with preset and clear arcs enabled:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0.1 layout (ECO result)
     - this layout (``423cdd4``)
   * - clk registers reached through the reset arcs
     - 91 at ss and ff (worst ``u_remap.lookup_match[6]``, setup -10.461 ns at ss)
     - none
   * - hclk registers, setup at ss
     - 1,212 of 1,596 negative, worst -2.869 ns (table entries behind ``table_write``)
     - 16, worst +5.055 ns
   * - hclk registers, hold at ff
     - met
     - 16, met
   * - registers whose reset pins ``hrst_n`` reaches
     - 49
     - 34

The first form of revision B's repair (``hclk_toggle`` and ``hclk_seen`` with an XNOR into the
clear) took 37 spare cells for the REFRESH change, and left REFRESH at -0.929 ns. Holding a
toggling ``hclk_phase`` with ``hclk_running`` took 34; keeping the phase inverted took 30 cells
with REFRESH on the kept clk spare 140 um from ``ahb_hrdata[16]``, where the routed OR into that
bit missed by 1.248 ns. REFRESH now takes the kept spare 32 um from the read data.

The first CI trial (clean clone ``ci15`` at ``7f4367e``) stopped in ``make bench-bad-b`` after
33 minutes: the mutant whose ``hclk_running`` takes the core reset survived (34 caught, 1 not),
because any reset taken on hclk keeps the phase aligned. It differs only in STATUS reads while
``hrst_n`` alone is low, which the locked testbench does not make. The new bench
``refresh_reset_tb`` makes them, passes on revision B and fails on the mutant with "REFRESH 0
after STATUS reads during hrst_n, 1 expected".

Octal Read ID
-------------

The locked testbench's crossings run now ends with three TRIM_ID writes in x8, each followed
tSTATUS later by a Read ID. On the RTL of ``db8e198`` it failed:

.. code-block:: text

   fail run/test=crossings,seed=5: Assertion failed in sambre_snc_tb.fail: octal Read ID
   2c 20 f5 tSTATUS after TRIM_ID was written to f520e4 with SCK stopped

With the ID bytes in a bridge of their own, read from the value that its snapshot takes on the
loading edge, the sign-off bench passed 17 of 17 on both revisions.

SRAM address and mask pin slew
------------------------------

The new own check (``make sram-pin-slew``) measures the 192 address and mask pins at ss against
the macro Liberty's ``default_max_transition`` of 0.5 ns. The flow's copy of the macro Liberty
now holds the pins to that value instead of deleting their 0.04 ns limit.

.. list-table::
   :header-rows: 1

   * - layout
     - pins over 0.5 ns at ss
     - worst
   * - release 1.0.1, routed
     - 137
     - 1.292 ns (``u_buf0_lo.u_macro/wmask0[1]``)
   * - release 1.0.1, ECO result
     - 137
     - 1.011 ns
   * - this layout, ECO result
     - 0
     - 0.321 ns (``u_buf2_spare.u_macro/addr1[4]``)

A design-wide limit in the constraints, which sign-off would hold, would bind far more than
these pins: on the release 1.0.1 routing at ss, 78,220 pins were over 0.5 ns and 13,059 over
0.75 ns. The timer refuses ``set_max_transition`` on pins (STA-0100), so the pins stay in
``signoff/pending`` with a reason that starts with "tool:".

Layout
------

Synthesis, the whole flow and the ECO stage ran on the repaired RTL with the flow settings of
release 1.0.1. Global route ended 18,782 tracks over capacity (the earlier runs 23,389 to
28,420), and the detailed router left no violation. The first whole sign-off of this layout
failed ``clocks``: four register clock pins at 152.8 ps at the typical corner (limit 150),
behind ``clkbuf_leaf_1_u_encoder__0007_``, with many pins a few ps below. The ECO stage now
moves the driver of every clock net with a register pin over 0.19 ns at ss one size up, and
the driver ahead of it where its input is over the same slew (23 drivers in round 1, 3 more in
round 2; two buf_16 leaves have no larger size). With this the stage ran all six rounds, and
sign-off's ``clocks``, ``slack``, ``electrical`` and ``routing`` passed on the result.

The respin of revision B took 11 gates for change 1 and 28 gates (4 of them repeaters) and 3
flops for change 2, with 93 nets of changed pins routed again and 249 neighbouring nets allowed
to give way. Its worst new path ends at REFRESH, +0.415 ns at ss in the respin's own report
(+0.636 ns in sign-off, from ``u_page_ctrl.largest[3]``). The requirement limits each change to 30 gates; the respin now counts
gates against it and gives the flops besides (it counted both before).

The hand-off views were written again from both layouts; each model compares with the block
within 0.001 ns at every port arc (784 base, 840 revision B, at ss, tt and ff).

Sign-off
--------

Both whole sign-off runs ran on ``/work/main`` beside the locked limits' folder with 8 threads
and ``--record``, which renewed ``runs/signoff.csv``: the base at ``423cdd4`` (ECO stage with the
clock-pin repair), revision B at ``e7e24b4`` (respin tapping the buffered AHB inputs).

.. code-block:: text

   SIGNOFF OPEN sambre_snc (not signed off): 29 passed; open: goals; not applicable: frozen,
   levels, faults, record
   figures: bench_lane_cycles=1128 synth_cells=71558 cell_area_um2=8.1487e+05
            wire_length_um=5.655e+06 power_mw=114.25 setup_slack_ns=0.13254 hold_slack_ns=0.079742

   SIGNOFF OPEN sambre_snc_b (not signed off): 30 passed; open: goals; not applicable: levels,
   faults, record
   figures: bench_lane_cycles=1128 synth_cells=71581 cell_area_um2=8.1487e+05
            wire_length_um=5.6604e+06 power_mw=114.27 setup_slack_ns=0.12631 hold_slack_ns=0.079901

The first whole run of revision B, on the respin before ``e7e24b4``, failed ``electrical``
(port_buffers: ``ahb_haddr[2]``, ``ahb_haddr[5]``, ``ahb_hsel`` and ``ahb_htrans[1]`` reached
spare gates directly); the respin now passes over a port's own net.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0.1, base / B
     - release 1.1, base / B
   * - setup at ss, func
     - +0.195 / +0.183 ns
     - +0.805 / +0.636 ns
   * - setup at ss, shift
     - +0.710 / +0.698 ns
     - +0.133 / +0.126 ns (``host_cs_n`` into its clk synchronizer)
   * - hold at ff
     - +0.131 / +0.126 ns
     - +0.080 / +0.080 ns (``scan_in[12]`` into a spare flop)
   * - recovery at ss, removal at ff
     - +0.457 and +0.296 / +0.448 and +0.294 ns
     - +1.094 and +0.257 / +1.094 and +0.255 ns
   * - clock-pin slew at tt
     - met
     - met, worst 135.8 ps
   * - registers proved against the RTL
     - 9,151 of 9,165 / 9,153 of 9,167
     - 9,160 of 9,174 / 9,162 of 9,177 (the rest by random runs)
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 19 of 20 (both revisions)
   * - synthesized cells
     - 73,689 / 73,710
     - 71,558 / 71,581
   * - power on the workload, IR drop
     - 114.8 mW, 0.30%
     - 114.3 mW, 0.30%

A second whole run of the base, without ``--record``, ran on the same build at ``21922c2``
(started through the recipe of ``make signoff``, whose line holds ``$(MAKE)`` and so runs even
under ``make -n``): SIGNOFF OPEN with only the die-area goal, and ``record`` passed against the
renewed figures. No such second run was made for revision B, and ``make signoff`` was not run
on a clean checkout of release 1.1.

The CI trial on the clean clone ``ci15`` (run record "Continuous integration runs") built
synthesis, both layouts, the respin and all eight views byte-identical to this build, and
stopped in ``equiv-synth-b``: the ECO synthesis feeds ``hclk_running`` from the fabric reset
synchronizer's second stage, equal to the test-muxed reset only with ``test_mode`` at 0, and
that proof left ``test_mode`` free. It now holds ``test_mode`` at 0 like the respin's proof and
is EQUIVALENT in 22 s on this build, and ``equiv-respin`` is EQUIVALENT in 40 s (scan_en and
test_mode at 0); its self-test, with a spare gate moved from ``refresh`` to ``hclk_phase_n``,
finds the difference at ``ahb_hrdata[16]`` (427 s).

Every own check of ``make -k checks`` passed on the base (CS# clear, fabric reset, SRAM pin slew,
SCK insertion 2.43 ns at ss, spare coverage 12 of 12, supply points, scan shift 16 of 16,
four-state reset checks) and of ``make -k checks-b`` on revision B. ``make checks-test`` ran 43
cases as expected.

Not run: the STATUS read on the first hclk edge after ``hrst_n`` falls, which the design answers
with 0 while it clears REFRESH; scan shift followed by a STATUS read without ``hrst_n``.
