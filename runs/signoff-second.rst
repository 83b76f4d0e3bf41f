Second whole sign-off run
=========================

The sign-off command ran whole, in both modes, with ``--record`` (``signoff run
signoff/sambre_snc.toml -j 6 --record``), on routing run int3: the frozen RTL, synthesis and the
committed flow on 6 layout cores through the GDS, then the ECO stage (``make eco``) and the
GDS of its result. The run took 25 minutes. The project's own checks ran on the same layout.

.. code-block:: text

   PASS  design, size, structure, placement, crossings, grid, antenna, equiv, bench,
         parasitics, corners, coverage, exceptions, constrained, clocks, sdc, rtl, power, lvs,
         routing, macros, ir, gatesim, mutants, drc, goals
   OPEN  electrical   slew/func/ss: 1 pin over; load_slew22085/A 2.09 ns (at most 1.5)
   FAIL  slack        recovery/func/ss -0.352 ns, u_core_reset.second_stage to
                      u_buf0_port.clear_addr[5]/RESET_B; 5 of 1,728 endpoints, 1.241 ns in all
                      setup/func/ss -4.152 ns, host_cs_n to u_host.u_cs_sync.stage1/D (listed);
                      4 of 19,764 endpoints, 4.779 ns in all
                      setup/shift/ss -9.177 ns, the same CS# path (listed)
   FAIL  record       no earlier figures; this run wrote runs/signoff.csv
   figures: synth_cells=73689 cell_area_um2=827221 power_mw=114.75 hold_slack_ns=0.128

Figures by class:

.. list-table::
   :header-rows: 1

   * - class
     - result
     - cause and what follows
   * - setup
     - -4.152 ns (func, ss) and -9.177 ns (shift, ss) on the CS# crossing; -0.467 ns
       (``u_program.beat`` to ``beat_data``), -0.101 and -0.059 ns (``u_solver.update_phase``
       to ``delta``) at ss
     - The CS# path is the conflict of the limits, listed. Its row names whole setup items,
       so it also covers the three other paths, which the ECO stage left after six rounds.
   * - recovery
     - -0.352 ns at ss, 5 endpoints
     - The core reset from ``u_core_reset.second_stage`` runs through about 40 slew buffers
       in a chain (9.2 ns), which placement repair strings along the one long reset net.
       A buffer tree for the reset is the fix; listed.
   * - hold
     - +0.100 ns (ff)
     - met
   * - electrical
     - 1 slew pin at ss and none at tt or ff; capacitance met
     - down from 73 slew and 10 capacitance pins on run f2 before the ECO stage; listed
   * - clocks
     - pass
     - A first version of the spare flops' second connection pass moved 116 spare flops to
       other leaves after the tree and failed it (656 ps of clock slew on 136 pins, 0.66 ns of
       port skew, routing run int2); spare flops now keep the tree's leaf.
   * - crossings, structure
     - pass
     -
   * - equivalence, RTL, gate simulation
     - pass; gate simulation passes every run from three random starts and from all ones
     - The first whole run's failures came from ``test_mode``, which the layout ties to the
       test enable of the inferred clock gates, and not from the age of its layout. The
       comparison now holds ``test_mode`` low with ``scan_en``.
   * - power and IR drop
     - 114.7 mW at tt on the workload; 0.05% drop
     - fed over every top strap, so the drop says little until real supply points are given
   * - routing, antenna, DRC, LVS
     - pass; 0 router violations, 0 antenna nets
     -

Own checks on the same layout:

.. code-block:: text

   cs clear check: met at ss_100C_1v60 (gated kept flops +0.190 ns, hold +5.035 ns)
   cs clear check: met at ff_n40C_1v95
   sck insertion: met at ss (1.916 to 2.612 ns), tt (1.086 to 1.461), ff (0.724 to 0.947)
   host output path at ss: slack +2.606 ns (host_dq_out[7])
   scan shift: 16 of 16 chains shift their length
   xcheck: PASS (RTL and synthesis netlist)
   spare coverage: 10 of 11 met; 363 of 364 spare flops on their neighbours' clock net
     spare_173_flop on clock u_lane[0].u_ecc.clockgate$_171/GCLK, neighbours on
     u_lane[0].u_ecc.clockgate$_163/GCLK or u_lane[0].u_ecc.clockgate$_165/GCLK
   clock-path slew: skipped, the constraints set no clock-path slew limit

The spare flop's neighbours moved to other clock gates in the repairs after the tree. Not run on
this layout: nothing else of the own checks.

Earlier runs of this pass
-------------------------

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - result
   * - f2 (before this pass)
     - sign-off checks on the flow's routed layout
     - equiv and rtl failed on 5,265 registers behind inferred clock gates; with ``test_mode``
       held, both pass. Setup misses only on CS#; 73 slew and 10 capacitance pins; the CS#
       clear check misses at ss on 17 flops that the clear did not gate
   * - int1
     - spare flops on their neighbours' clock, chain and reset
     - global route 22,425 over, 0 router violations; 363 of 364 spare flops on their
       neighbours' clock net
   * - int2
     - RTL gating of the kept SCK registers by the delayed clear; spare pass after the tree
     - CS# clear check met at ss and ff; clocks failed on the spare flops' leaf wires
   * - int2 + ECO
     - ECO stage, whole sign-off run
     - 25 checks pass; clocks failed as above, 2 slew pins, setup only CS# and one path of
       0.02 ns
   * - int3 + ECO
     - spare flops keep the tree's leaf
     - this record
