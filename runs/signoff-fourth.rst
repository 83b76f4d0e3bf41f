Fourth whole sign-off run
=========================

The third run left three misses on the base, all after the ECO stage: one host read-data net
routed 4,090 um long for cells 254 um apart (setup -0.525 ns on three endpoints and one slew
pin) and one met3 wire into an SRAM pin over the antenna side-area ratio. Both came from the
ECO's incremental routes through full channels, not from placement or sizing.

The ECO stage now ends with a step of its own (``flow/detour_reroute.tcl``). It lists every
net whose wire is longer than three times its pins' half perimeter plus 300 um, and every net
that ``check_antennas`` names, removes their wires, bounds each detoured net to twice its span
plus 100 um where the router has such a setting, and routes them again with antenna repair at
a 15% margin. The layout came from the clean checkout ``ci10`` (8 threads), whose flow through
the GDS is unchanged; only the ECO stage ran again. ``make -k checks`` ran every own check on
the result, and the whole sign-off ran with ``--record``.

.. code-block:: text

   DETOURED NETS (over 3.0 times the pin span plus 300.0 um)
   _3031_                                     2323.4 um routed,   225.1 um span
   net17624                                   2346.8 um routed,   533.6 um span
   net19413                                   1102.7 um routed,   234.0 um span
   net19537                                   4089.9 um routed,   254.0 um span
   ANTENNA NETS: net12439

   DETOURED NETS AFTER THE REROUTE

   SIGNOFF OPEN sambre_snc (not signed off): 27 passed; open: goals; not applicable: lock,
   frozen, rebuilt, levels, faults, record
   OPEN  goals        die_area_um2: 4.4024e+06 (at most 3.8689e+06)

``rebuilt`` was not applicable because the views were not yet listed at that commit; the
views written from this layout are the committed ones. ``lock`` is not applicable in a clone
outside the project folder, as in CI.

.. list-table::
   :header-rows: 1

   * - class
     - third whole run
     - this run
   * - setup at ss, func
     - -0.525 ns (3 endpoints behind the detoured net)
     - +0.195 ns (``host_dq_in[2]`` into the command queue)
   * - setup at ss, shift
     - +0.710 ns
     - +0.710 ns
   * - recovery at ss, removal at ff
     - +0.454, +0.296 ns
     - +0.457, +0.296 ns
   * - hold at ff
     - +0.131 ns
     - +0.131 ns
   * - slew, capacitance, fanout
     - 1 slew pin (4.0 ns at ss)
     - none
   * - antenna
     - 1 net (ratio 535 against 400)
     - none
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - IR drop at the strap ends
     - 0.29% VDD, 0.30% VSS
     - 0.30% at most
   * - power on the workload (tt)
     - 114.8 mW
     - 114.8 mW
   * - wire length
     - 5,752,902 um
     - 5,744,557 um

The own checks on the same layout all passed: SCK insertion 2.72, 1.53 and 1.00 ns at ss, tt
and ff (limit 3.5), the host output path from the SCK pin +2.24 ns at ss, the CS# clear met at
ss and ff (gated flops +0.317 ns), scan shift on 16 of 16 chains, 364 of 364 spare groups on
every rule, the supply points equal to the strap ends, and the four-state reset simulation on
the RTL and the synthesis netlist.

What stays open is the die-area goal and the global-route overflow behind the detours (run
record "Routing margin at the present outline"). The detour step treats the symptom on the
routed database; the overflow itself was not reduced.
