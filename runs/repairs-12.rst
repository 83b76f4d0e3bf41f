Repairs of release 1.2
======================

Two faults of release 1.1 (commit ``04868ff``) with one cause, in the status bridges, were
repaired in the RTL, and both layouts were built again by the flow from the repaired RTL with
8 threads. The figures below come from the build of ``/work/main`` at the commits named, and
from the clean clone named.

Status bridges
--------------

The SCK side of each status bridge took a new snapshot only on an edge whose synchronized
begin and end toggles agreed, and otherwise kept its snapshot register. With SCK stopped that
register holds what the previous command saw, so an octal Get Feature or Read ID whose first
edges met a second update in progress showed a state from before the host's own earlier
command. The locked testbench's crossings run now ends with a sweep of 48 steps, the first
edge 10 to 128 ns after the second update's address phase. On the RTL of ``04868ff`` it fails:

.. code-block:: text

   1199626.2 ns  FAIL  octal Read ID byte 0 b1, TRIM_ID 6e9b8d then 916472 1 us later, first
   edge 31.25 ns after the second

Each bridge now keeps two copies and a select bit (``9a69cb3``). The core side loads the copy
that is not named and flips the select bit two cycles later; the SCK side takes the named copy
on every edge. Dummy counts and edges are unchanged. On the new RTL all twelve runs of the
testbench pass in the simulator outside sign-off, and the crossings run also passes with seeds
1 to 9; the sign-off bench passed 17 of 17 on both revisions (below).

The unit bench ``host_if_tb`` now models the new bridge's hazards: random bits in the copy
that the sampled select bit does not name, a random select bit within 10 ns of its flip, and
random changed bits in a copy loaded within 10 ns. It checks that every sample is a published
state and the copy named at its sampling edge. Its core model could leave ``cmd_ready`` low for
many cycles, slower than the core's one command every second cycle, and so dropped a command for
some simulator seeds (seed 22: "command 30: got 04 000000 00, expected 06 000000 00"). With
``cmd_ready`` high at least every second cycle, seeds 1 to 300 pass.

.. list-table::
   :header-rows: 1

   * - bad copy
     - ``host_if_tb`` fails with
   * - select bit flipped in the load cycle
     - "snapshot 83c5 was never published"
   * - old snapshot kept for one edge when the sampled select bit changed
     - "status snapshot_next 1 is not the state named at its sampling edge, 201"
   * - sign-off mutant 12, bit 2 of copy 0 held at 1
     - "snapshot 0204 was never published"
   * - sign-off mutant 107, the update loads the named copy
     - "ID snapshot 12a288 was never published"

``make bench-bad`` caught the first two before the last two were added (7 of 7).

Mutants 12 and 107 survive the testbench in the base's whole sign-off: each bridge mends itself
with the next update, 4 cycles later, and no testbench run has an SCK edge in that window.

Layout
------

Synthesis gave 72,460 cells (71,558 in release 1.1) with 9,262 registers. The whole flow and
the ECO stage ran with the settings of release 1.1. Global route ended 17,231 tracks over
capacity (18,782 in release 1.1), the detailed router left no violation, and the ECO stage ran
all six rounds (773, 88, 17, 7, 3 and 2 nets changed).

The respin of revision B took 13 gates for change 1 and, in its first form, 22 gates and 3
flops for change 2. Revision B's first whole sign-off, on the respin built at ``926e419``, then
failed ``electrical``:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 3 pins over; worst spare_337_flop/D 1.681 ns (at most 1.5)
   fail capacitance/func/ss_100C_1v60: 1 pins over; worst load_slew13364/X 219.8 fF (at most 198.7)

On the new base the fabric reset synchronizer sits in the west band at (485, 1651) um, about
800 um from the AHB logic. ``hclk_running`` had taken the hclk spare flop next to the AHB logic
and tapped the synchronizer's buffered copy ``net13364``, which grew to 900 um behind a buf_2.
``hclk_running`` now takes the hclk spare flop nearest the synchronizer (``flow/respin_config.mk``,
commit ``1acb28c``), and its own output net gets the respin's repeaters (two spare muxes).
Change 2 then takes 26 gates and 3 flops (limit 30 gates each), with 94 nets of changed pins
routed again and 218 neighbouring nets allowed to give way. The respin's worst new path rose
from -0.064 ns (``ahb_haddr[3]`` into ``u_ahb.ahb_hrdata[16]``, through a REFRESH NAND 139 um
from its logic) to +0.614 ns at ss, since that NAND is now a spare 25 um away.

The hand-off views were written again from both layouts; each model compares with the block
within 0.001 ns at every port arc (784 base, 840 revision B, at ss, tt and ff). Against the
port budgets (``make views-budgets``, ``views-budgets-b``) the smallest setup slack is +0.168
ns at the host inputs at ss (revision B +0.158) and the smallest hold slack +0.117 ns at the
host inputs at ff (+0.113). Revision B's STATUS read decode inputs read -7.372 ns at ss without
the parent's multicycle path and +1.050 ns with it.

SRAM pin slew, tried again
--------------------------

With signoff 1.6 on this machine, the timer was asked again to hold the SRAM address pins to a
limit of their own, on the routed base with its parasitics at ss. It refused each form:

.. code-block:: text

   set_max_transition 0.05 [get_pins u_buf0_hi.u_macro/addr0*]    Error 100: unsupported object type Pin.
   set_max_transition 0.05 [get_cells u_buf0_hi.u_macro]          Error 100: unsupported object type Instance.
   set_max_transition 0.05 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
                                                                  Error 100: unsupported object type LibertyCell.

The row ``sram-pin-slew`` of ``signoff/pending`` therefore stays, still starting with "tool:".
The own check ``make sram-pin-slew`` reads 0 of 192 pins over 0.5 ns at ss, worst 0.342 ns.

Sign-off
--------

Both whole sign-off runs ran on ``/work/main`` beside the locked limits' folder with 8 threads
and ``--record``, which renewed ``runs/signoff.csv``: the base at ``926e419``, revision B at
``49b124c`` (respin with ``hclk_running`` next to the synchronizer). A clean-clone CI trial
shared the machine with the second.

.. code-block:: text

   SIGNOFF OPEN sambre_snc (not signed off): 29 passed; open: goals; not applicable: frozen,
   levels, faults, record
   figures: bench_lane_cycles=1128 synth_cells=72460 cell_area_um2=8.1794e+05
            wire_length_um=5.4906e+06 power_mw=115.12 setup_slack_ns=0.31455 hold_slack_ns=0.08515

   SIGNOFF OPEN sambre_snc_b (not signed off): 30 passed; open: goals; not applicable: levels,
   faults, record
   figures: bench_lane_cycles=1128 synth_cells=72483 cell_area_um2=8.1794e+05
            wire_length_um=5.4969e+06 power_mw=115.14 setup_slack_ns=0.31664 hold_slack_ns=0.082015

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1, base / B
     - release 1.2, base / B
   * - setup at ss, func
     - +0.805 / +0.636 ns
     - +0.315 / +0.317 ns (``u_fix.write_valid`` into an SRAM data pin, an estimate)
   * - setup at ss, shift
     - +0.133 / +0.126 ns
     - +0.725 / +0.714 ns (``host_cs_n`` into its clk synchronizer)
   * - hold at ff
     - +0.080 / +0.080 ns
     - +0.085 / +0.082 ns (``host_dq_in[5]`` into the load queue)
   * - recovery at ss, removal at ff
     - +1.094 and +0.257 / +1.094 and +0.255 ns
     - +1.387 and +0.310 / +1.392 and +0.311 ns
   * - clock-pin slew at tt
     - met, worst 135.8 ps
     - met, worst 119.6 ps
   * - registers proved against the RTL
     - 9,160 of 9,174 / 9,162 of 9,177
     - 9,248 of 9,262 / 9,251 of 9,265 (the rest by random runs)
   * - mutants, all and control
     - 29 of 30, 19 of 20 (both revisions)
     - 28 of 30, 19 of 20 (both revisions; survivors 12, 27 and 107)
   * - synthesized cells
     - 71,558 / 71,581
     - 72,460 / 72,483
   * - power on the workload, IR drop
     - 114.3 mW, 0.30%
     - 115.1 mW, 0.30%
   * - endpoints under exceptions
     - 1,158 / 1,162
     - 1,454 / 1,458

Every own check of ``make -k checks`` passed on the base (CS# clear, fabric reset with 16 hclk
endpoints at +3.126 ns setup and +4.843 ns hold, SRAM pin slew, SCK insertion 2.35 ns at ss,
spare coverage 12 of 12, supply points, scan shift 16 of 16, four-state reset checks) and of
``make -k checks-b`` on revision B after the second respin (17 hclk endpoints, +2.913 and
+2.770 ns; SCK insertion 2.36 ns). ``make xor`` on that respin: no difference through li1, 8
routing layers differ. ``make bench-bad`` caught 7 of 7 before the two survivor copies were
added.

A second whole run of revision B without ``--record``, at ``724861d`` on the same build (only
documents and records changed since ``49b124c``), ended SIGNOFF OPEN with 31 passed, ``record``
among them, against the renewed figures. The base had no such second run on this build.

``make signoff`` then ran on the clean clone of the CI trial (``ci16``) at ``724861d``, in 62
minutes: views, own checks and a whole sign-off for each revision, without ``--record``. Both
ended SIGNOFF OPEN with only the die-area goal (base 30 passed, revision B 31), ``record``
passing, and the base's figures equal to those above.

The project's own equivalence proofs ran in the CI trial of ``49b124c`` (run record "Continuous
integration runs"): ``make equiv`` (synthesis 23 s, layout 23 s, self-test not equivalent as it
must be), ``equiv-synth-b`` 19 s, ``equiv-respin`` 35 s, whose self-test finds the difference at
``ahb_hrdata[16]`` (112 s).
