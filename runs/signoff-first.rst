First whole sign-off run
========================

The sign-off command ran whole, in both modes (``signoff run signoff/sambre_snc.toml -D
build=build/route``), on routing run 27: its final DEF and GDS, and the synthesis netlist the
layout started from. The RTL had moved on since that netlist (reset and host fixes), so the
checks that compare the layout with the RTL or with a newer synthesis were expected to fail,
and did. The run took 28 minutes on 6 cores.

.. code-block:: text

   PASS  lock, design, size, placement, grid, bench, coverage, parasitics, corners, routing,
         constrained, exceptions, clocks, sdc, macros, power, ir, lvs, mutants, drc, goals
   FAIL  structure    2 constant outputs (ahb_hreadyout, ahb_hresp) and 5 unread inputs not listed
   FAIL  antenna      1 net: u_buf1_hi.u_macro/din0[11] on met4, ratio 1716.53 (at most 400)
   FAIL  crossings    992 crossings with no [[crossing]] entry
   FAIL  electrical   slew: 73 pins over at ss (worst 2.461 ns, at most 1.5); capacitance: 21 pins
   FAIL  slack        recovery/func/ss -0.806 ns, rst_n to u_host.u_read_path.dq_enable[5]/RESET_B
                      setup/func/ss -8.163 ns, host_cs_n to u_host.u_cs_sync.stage1/D
                      setup/shift/ss -13.434 ns, rst_n to u_host.u_load_fifo.wr_bin[3]/D
   FAIL  gatesim      ahb_remap: table byte 3 reads 8016075b, expected 80000000 (bench of that hour)
   FAIL  equiv, rtl   the layout predates the RTL
   ERROR record       runs/signoff.csv has no row yet
   figures: synth_cells=72478 placed_cells=87869 utilisation_pct=71.7 power_mw=118.6
            macro_power_mw=86.1 ir_drop_pct=0.049 drc_violations=0 router_violations=0
            hold_slack_ns=0.134 clock_skew_ns=0.809 port_skew_ns=0.485 clock_slew_ps=112.8

Figures by class:

.. list-table::
   :header-rows: 1

   * - class
     - result
     - cause and what followed
   * - setup
     - -8.163 ns (func, ss); -13.434 ns (shift, ss)
     - ``host_cs_n`` enters its clk synchronizer 13 ns after the SCK edge by the host budget,
       against the 10 ns bound on a crossing: a conflict of the limits, listed as pending.
       The raw ``rst_n`` into the SCK side missed in both modes; the SCK side now takes the
       synchronized reset, and shift mode holds both resets by case analysis.
   * - hold
     - +0.134 ns (ff)
     - met
   * - electrical
     - 73 slew and 21 capacitance pins at ss
     - the flow repairs no design rules after routing yet; pending
   * - crossings
     - 992 unlisted
     - entries for the Gray pointers, the status snapshot, the queue words, CS# and the core
       reset into the SCK side are now in the configuration
   * - equivalence
     - fails against newer RTL
     - the project's own check proves the current layout netlist equal to the RTL
   * - gate simulation
     - 22 of 24
     - one bench check assumed a table entry started at zero; the bench now writes it first
   * - power and IR drop
     - 118.6 mW (86.1 mW in the SRAMs); 0.05% drop
     - fed over every top strap, so the drop says little until real supply points are given
   * - routing, antenna
     - 0 router violations; 1 antenna net
     - the SRAM pin's gate area reaches the repair, but one met4 run stayed long; pending
   * - DRC, LVS
     - pass, pass
     - the kit's SRAMs are black boxes in DRC, and density was not checked
