Third whole sign-off run
========================

This run closes the base layout by class. The locked limits now bound CS# into its clk
synchronizer by one SCK period from the launching edge and add the die-area goal. The flow
builds the synchronized resets as placed buffer trees, keeps two spare flops on the ungated
clk tree for the respin, and the ECO stage reconnects spare flops after the last legalization.
Every figure comes from a clean checkout (``ci10``) built by the CI steps with 8 threads:
synthesis, the flow through the GDS and the ECO stage. ``make signoff`` then ran the own checks
and the whole sign-off, and a second whole run with ``--record`` renewed ``runs/signoff.csv``
on the same layout.

.. code-block:: text

   PASS  design, size, structure, bench, grid, placement, crossings, equiv, parasitics,
         corners, coverage, macros, constrained, clocks, exceptions, sdc, power, rtl, ir,
         routing, gatesim, mutants, lvs, drc
   FAIL  antenna      net12439 on met3 at u_buf1_hi.u_macro/web0 (ratio 534.80, at most 400.00)
   OPEN  electrical   slew/*: 1 pin over; load_slew21370/A 4.009 ns at ss (at most 1.5)
   FAIL  slack        setup/func/ss_100C_1v60: -0.52499 ns, u_buf0_lo.u_macro/dout1[28] to
                      u_host.u_read_path.dq_out[0]/D; 3 of 19764 endpoints miss, 1.065 ns in all
   OPEN  goals        die_area_um2: 4.4024e+06 (at most 3.8689e+06)
   FAIL  record       the constraint change moved max_delays_ns, exceptions and the setup
                      slack; the run with --record wrote the new figures
   figures: synth_cells=73689 cell_area_um2=827476 power_mw=114.84 hold_slack_ns=0.1306
            setup_slack_ns=-0.52499 wire_length_um=5752902 ir_drop_pct=0.300

Before the pending list was renewed the verdict was SIGNOFF FAIL with 24 checks passing. The
three misses besides the goal all come from one cause and now stand in ``signoff/pending``.
The second whole run on the same layout, with the renewed list and ``--record``, ended:

.. code-block:: text

   SIGNOFF OPEN sambre_snc (not signed off): 24 passed; open: antenna, slack, electrical,
   goals; not applicable: lock, frozen, rebuilt, levels, faults, record

Figures by class
----------------

.. list-table::
   :header-rows: 1

   * - class
     - second whole run (int3)
     - this run
     - cause and fix
   * - setup, CS# crossing
     - -4.152 ns (func), -9.177 (shift)
     - met; shift +0.710 ns is the worst setup of that mode
     - The bound counts from the SCK edge and is one SCK period (20 ns).
   * - setup, other
     - -0.467 (program beat), -0.101 (solver)
     - both met; -0.525 ns on three host read-data endpoints
     - The new miss runs through one net that joins cells 240 um apart and is routed
       4,090 um long after the ECO stage. Listed.
   * - recovery, removal
     - -0.352 ns at ss
     - +0.454 ns at ss, removal +0.296 ns at ff
     - Reset trees (``flow/reset_tree.tcl``). A first ECO stage that was allowed to repair
       the trees strung chains of slew buffers on their branches and missed by 3.445 ns;
       the trees are now kept from it.
   * - hold
     - +0.128 ns (ff)
     - +0.131 ns (ff)
     -
   * - electrical
     - 1 slew pin
     - 1 slew pin (the detoured net), no capacitance or fanout pin
     - Listed.
   * - antenna
     - pass
     - 1 net
     - A met3 wire into an SRAM pin made by an ECO reroute; no row for a diode near it.
       Listed.
   * - spare coverage (own)
     - 363 of 364
     - 364 of 364
     - Spare flops are reconnected in the ECO stage's first round. The check's eighth
       neighbour of ``spare_308_flop`` was a distance tie that the flow and the check broke
       differently; the check accepts either side now.
   * - IR drop
     - 0.05% (every strap fed along its length)
     - 0.29% VDD, 0.30% VSS, fed at the strap ends only
     -

The own checks on the same layout: SCK insertion 2.72 ns at ss, 1.53 at tt and 1.00 at ff;
host output path +2.24 ns at ss from the SCK pin; CS# clear met at ss and ff; scan shift 16
of 16 chains; four-state reset pass; spare coverage 12 of 12 rules; supply points match the
layout.

The ECO stage
-------------

.. code-block:: text

   ROUND 1, ROUTED WIRES   slew violations 37, capacitance violations 11, worst slack max -0.142
   ROUND 2, ROUTED WIRES   slew violations 21, capacitance violations 7,  worst slack max  0.011
   ROUND 6, ROUTED WIRES   slew violations 1,  capacitance violations 0,  worst slack max  0.061
   ECO RESULT              load_slew21370/A  1.500  3.006  -1.506 (VIOLATED)

The last slew pin survives every round: repair does not buffer a net whose extracted wire is
a detour. A trial that gave the ECO's reroutes the full tracks of met1 to met4 (at 5 threads)
ended at -0.296 ns with six slew pins, and was dropped.

Not run or not met
------------------

- The die-area goal (run record "Fixed outline at 55% starting utilization").
- Global route without overflow (run record "Routing margin at the present outline").
- No second placement seed was routed.
