Sambre-SNC verification plan
============================

The block is verified in simulation by one top-level testbench, which drives it at its ports
only, and by unit benches of the core and the host side, which also see the signals between
units. Mutants drawn by the sign-off command show how well the testbench tells a changed RTL
from the real one. A mutant that no run can catch gets a better test, or else a proof that it
changes no output. Layout checks and the equivalence of the netlists are described with their
scripts and tools, and the review cases with the design review.

Testbench runs
--------------

The sign-off command builds the testbench in Verilator and runs it once for each entry of
``bench.plusargs`` in ``design.json``, with ``+period_ns=10`` added. Twelve runs is the most
that the command takes, so a new case joins the run whose subject it shares.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Covers
   * - ``+test=workload``
     - Power-up load by the sequencer, a continuous x8 read of five pages with 16 errors in
       every codeword across a remapped block, ECCS and CRNR after CS# rises, the lane time
       figure.
   * - ``+test=program``
     - 02h, 84h, 10h and D8h in x1, x4 and x8 with write stalls and remapped rows, parity
       with its offset, P_FAIL, E_FAIL and WEL. Buffer 2 as HOST and as LOADING, copy-back
       after a cancelled continuous read, and dropped READY pages (see Buffer roles).
   * - ``+test=page_read``
     - Every read case with its record columns and ECCS, the three column wraps, 03h, x4 and
       x1 reads, ECCS against ``ECC_THRESHOLD``, lane times of chosen error patterns.
   * - ``+test=erased``
     - Erased pages with 0, 16 and 17 flips per codeword.
   * - ``+test=dummy``
     - Dummy edges of every read command in every mode, and reads while busy.
   * - ``+test=ahb_remap``
     - Registers, byte and halfword writes, every table entry, and the timing of a table
       write against a remap.
   * - ``+test=reset_core``
     - ``rst_n`` during a fill, a continuous read and a program.
   * - ``+test=reset_fabric``
     - ``hrst_n`` at its minimum and swept across a remapped erase.
   * - ``+test=reset_host``
     - Commands cut by CS# before and after their last edge, one-edge octal commands.
   * - ``+test=reset_all +seed=3``
     - Both resets at their minimum from six random states.
   * - ``+test=crossings +seed=5``
     - SCK phase and CS# swept against clk, resets right after commands, polls with SCK
       stopped, commands while busy, continuous reads ended by FFh and by cut reads,
       octal Read IDs tSTATUS after TRIM_ID writes made with SCK stopped, and octal Get
       Feature and Read ID with a second update crossing at their first edges, 1 us after
       a first one.
   * - ``+test=review``
     - Review cases R1, R2, R3, R6, R7 and R16, and the wrap from row 1FFFFh to row 0.

Unit benches
------------

``make unit`` builds and runs each unit bench in Verilator. A bench passes when its last
line is ``PASS``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Bench
     - Covers
   * - ``ecc_lane_tb``
     - One decoder lane on vectors from the model.
   * - ``bch_encoder_tb``
     - The encoder's parity on vectors from the model.
   * - ``host_if_tb``
     - The SCK side and its crossings, with copies in motion at the status bridges.
   * - ``core_page_read_tb``, ``core_program_tb``
     - Page reads and programs through the core's datapath.
   * - ``core_page_ctrl_tb``
     - ``page_ctrl`` with the core's datapath and real lanes: commands while busy,
       continuous reads, cancels, the fabric reset, program and erase, and the buffer roles
       (see Buffer roles).
   * - ``refresh_reset_tb`` (``make refresh-reset-test``)
     - Revision B's REFRESH through ``hrst_n``: set, then three STATUS reads while the fabric
       is in reset, then it must still read 1 after the release and clear on that read. It
       runs on revision B's RTL, not in ``make unit``.
   * - ``ahb_tb``, ``ahb_sram_model_tb``
     - The AHB-Lite slave and the table, and the SRAM simulation model.

Buffer roles
------------

The roles of the three page buffers are not visible at the block's ports (Sambre-SNC
specification, section Roles), so the testbench checks what they lead to, and the unit
bench of ``page_ctrl`` checks the roles themselves.

A READY page that is dropped must go back to FREE and be cleared, and must not be offered
at a later wrap. ``+test=program`` drops a READY prefetch twice after ``rst_n``, once by the
CS# rise of a Read From Cache and once by FFh. After each drop we check the following:

- A Read From Cache across the wrap, without a new 13h, streams the HOST page, then FFh, and
  sets CRNR.
- A 13h with CONT = 0, then a 512-byte 02h as soon as OIP falls, reads back every loaded
  byte. A buffer kept READY leaves two buffers to rotate, so this 02h finds no clean
  buffer, waits for a clear and drops the bytes that overflow the 16-entry load queue. A
  second such drop would leave no FREE buffer for a page read.
- A later continuous read wraps to its new page in a refilled buffer, with CRNR 0.

In ``core_page_ctrl_tb`` a monitor checks in every cycle after reset that a buffer holds the
READY role while it is the published next buffer (``next_ready`` and ``next_buffer``) and at
no other time. At the end, every buffer must have held the READY role. A continuous read
from buffer 0 with buffer 2 just freed puts the prefetch into buffer 2, which no other step
of the sequence does.

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 more in control logic, and
needs 26 and 14 of them caught. The draw is fixed by the RTL text and is not changed here.
The figures below come from the base's whole sign-off run of release 1.2 (run record
"Repairs of release 1.2").

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Limit
     - Measured
   * - Mutants over all modules
     - 26 of 30
     - 28 of 30 (one more proved equivalent)
   * - Mutants in control logic
     - 14 of 20
     - 19 of 20
   * - Line and branch coverage
     - 90% each
     - 99.87% (1,540 of 1,542) and 98.38% (666 of 677)

Two survivors are in the status bridge. Mutant 12 holds bit 2 (E_FAIL) at 1 whenever copy
0 is loaded, and control mutant 107 inverts the select bit's test, so that an update loads
the named copy in place and then names the stale one. In both the bridge mends itself with
the next update, 4 cycles later, so the wrong state can be seen only by an SCK edge inside
that window, and in the simulator an in-place load is never caught in motion. No run of the
testbench has an edge there. ``host_if_tb``, which models copies in motion, fails on both (bad copies
``status_bridge_copy0_bit2`` and ``status_bridge_named_copy`` below).

The survivor mutant 27, inverts bit 1 of ``src_bin`` at the input of the increment in
``gray_count_sync`` (``u_host.u_page_done``, WIDTH = 2). The count then runs 0, 3, 2, 1 and
its Gray copy 00, 10, 11, 01, which is the true Gray sequence with its two bits swapped. One
bit still changes per event, and the destination pulses on any change, so ``pulse`` is the
same for every input sequence. No test can catch it. The sign-off command's own proof cuts
the synchronizer instance out and cannot decide it, so the command still lists it as a
survivor.

``make equiv-mutant-page-done`` proves it instead, at the module's ports. The patch in
``tests/mutants`` is applied to a copy of the module and its synchronizer, the copy is
synthesized, and the netlist is proved equal first to the mutated RTL and then to the RTL.
Both clocks tick in any order and every input is free after the reset, both resets
included. Since the module meets the rest of the block only at its ports, this covers the
block's outputs too. ``make equiv-mutant-selftest`` applies a mutant that holds bit 0 of the
Gray copy at 0, so that every other event is lost, and passes only when the designs are
found different at ``pulse``. The tools and the claim are described in the tools note
(Tools, section Equivalence).

A proof of the same mutant on the whole block (synthesis netlist of the mutated RTL against
the RTL) ended without an answer after 726 s, because no relation between the registers was
found. The unmutated netlist is proved in 24 s with the same job.

Bad copies
----------

Each new check was seen to fail on a copy of the RTL broken by a patch in ``tests/mutants``.
``make bench-bad`` repeats the top-level and unit bench cases and fails if any of them
passes.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Copy
     - Change
     - Result
   * - ``page_ctrl_ready_kept``
     - A dropped READY page keeps its role.
     - ``+test=program`` fails: "02h right after the page read after drop 0: column 16 reads
       00, loaded 56". ``core_page_ctrl_tb`` fails its role monitor and "FREE buffers after
       FFh". ``+test=review`` hangs on a later page read (OIP still 1).
   * - ``page_ctrl_no_ready2``
     - Buffer 2 never takes the READY role and stays LOADING until it is switched to or
       dropped, as a mutant of the constant in ``to_ready`` did in an earlier draw.
     - All twelve testbench runs pass. ``core_page_ctrl_tb`` fails: "buffer 2 has role 1
       while next_ready is 1 for buffer 2" and "buffer 2 held the READY role is 0".
   * - ``page_ctrl_still_offered``
     - ``next_ready`` is not cleared by a cancel, so a dropped page stays published.
     - ``+test=crossings`` fails: "CRNR after FFh ended the continuous read".
       ``+test=program`` fails in its copy-back case, before the dropped READY pages. With
       the earlier cases of that run cut out of a copy of the testbench, it fails: "CRNR at
       the wrap after drop 0: the dropped page was offered".
   * - ``page_done_gray_bit0``
     - Bit 0 of the page-done Gray copy held at 0.
     - ``make equiv-mutant-selftest``: different at ``pulse``.
   * - ``status_bridge_select_early``
     - The select bit flips in the cycle that loads the copy.
     - ``host_if_tb`` fails: "snapshot 83c5 was never published".
   * - ``status_bridge_keeps_old``
     - The SCK side keeps its old snapshot for one edge when the sampled select bit changed.
     - ``host_if_tb`` fails: "status snapshot_next 1 is not the state named at its sampling
       edge".
   * - ``status_bridge_copy0_bit2``
     - Sign-off mutant 12: bit 2 of copy 0 held at 1.
     - ``host_if_tb`` fails: "snapshot 0204 was never published".
   * - ``status_bridge_named_copy``
     - Sign-off mutant 107: the update loads the named copy.
     - ``host_if_tb`` fails: "ID snapshot 12a288 was never published".

Fabric reset check
------------------

The fabric reset may enter the clk domain asynchronously only through its two-flop
synchronizer in ``bbt_remap`` (Sambre-SNC specification, section The clear under hrst_n).
The check is a timing check of every path from ``hrst_n`` through the reset pins that it
reaches and their reset-to-Q arcs, with ``hrst_n`` at its input delays against hclk. It
is made by the project's own script (``make fabric-reset-check``) at the slow and the
fast corner with preset and clear arcs enabled (``sta_preset_clear_arcs_enabled``), which
sign-off leaves off. It fails if such a path reaches a clk register other than the first
stage of that synchronizer, or any SCK register, or if a path into an hclk register
misses setup or hold. With the arcs off, ``hrst_n`` must reach no data pin at all. The
hclk registers that the fabric reset also clears through their own reset pins are
reported only. The check is part of ``make checks`` and ``make checks-b``, ``make ci`` runs
it on both layouts, and ``make checks-test`` runs it on a good test layout and on a bad one
whose data-phase flop takes the reset on its reset pin.

SRAM pin slew check
-------------------

Sign-off waives the 0.04 ns slew limit of the SRAM address and mask pins, which no kit cell
meets, and then holds them to the constraints' design-wide 1.5 ns, because the timer takes a
slew limit on the design, clocks and ports only. The layout holds these 192 pins to the
macro's own ``default_max_transition`` (0.5 ns) through its copy of the macro Liberty, and
``make sram-pin-slew`` measures them at the slow corner against the value that it reads from
the kit's macro Liberty. It is part of ``make checks``, and ``make checks-test`` runs it on a
one-macro layout with a driver beside each pin and on one with a single weak driver far away.

Revision B
----------

Revision B, the metal-only respin (Sambre-SNC specification, section Metal-only respin), is
verified by the same testbench built with the define ``REVISION_B``. ``design_b.json`` is
written from ``design.json`` by ``scripts/design_b.py`` and differs from it in two places: the
RTL files are the patched copy in ``build/revision_b``, and the bench sets the define.
``signoff/sambre_snc_b.toml`` runs the sign-off groups on it, and ``make bench-b`` runs the
testbench, coverage and mutant groups after it has built the copy and checked that
``design_b.json`` follows ``design.json``. The sign-off command takes twelve runs at most, so
revision B keeps the twelve runs of the base with their plusargs, and its cases join the runs
whose subjects they share. Without the define the testbench runs as before.

With the define, every Read From Cache in x8 expects its first byte on edge A + 10, and the
other modes and commands keep their counts. The vectors carry the REFRESH bit that each page
sets in revision B, computed by the model with its revision switch (bit 16 of the third word of
each ``.ecc.hex`` file). Two runs gain cases:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Revision B cases
   * - ``+test=dummy``
     - 0Bh and 03h launch on A + 10 in x8 and on A + 8 in x1 and x4, with DQ disabled on
       every dummy edge. Get Feature and Read ID keep 2 and 1 dummy edges in x8.
   * - ``+test=review``
     - R17: counts 14 and 16 set REFRESH under thresholds 20 and 31, where ECCS is 01, and
       count 13 does not under threshold 4, where ECCS is 11. Counts 0, 6, 11, 12 and 13 leave
       it clear, counts 14, 15 and 16 set it, and so does page_err17, whose largest
       correctable count is 16. A page whose codewords are all uncorrectable does not set it.
       A clean page, a read of another register, a write to ``STATUS`` and idle, busy and
       unselected cycles at its address keep it, and one read returns and clears it.
       ``hrst_n`` keeps it and ``rst_n`` clears it. Back-to-back ``STATUS`` reads across a
       page that sets it return it exactly once, in four trials with the core reset and the
       first array beat on either hclk phase. A prefetch dropped by FFh does not set it.

The clear of REFRESH depends on the read decode of the address phase, which the respin's
constraints give two clk cycles. That holds only if the flop can take the clear in no clk
cycle but one that ends on a rising hclk edge, and if the inputs of the decode (HSEL, HREADY,
HTRANS[1], HWRITE, HADDR[11:2]) do not change at the clk edge in between. The check in
``tb/refresh_clear_check.sv`` tests both in every clk cycle where ``status_read`` and
``hclk_phase`` are high, and that hclk toggles with every clk edge. It reads nets inside the
design, which the sign-off command does not allow in the testbench because the gate-level
runs reuse it. ``make bench-bad-b`` therefore binds it into revision B's testbench itself and
runs all twelve runs with it.

The part of that check that lies at the block's ports is in revision B's sign-off testbench:
``tb/refresh_clear_bus_check.sv``, instantiated by revision B's bench top
``tb/sambre_snc_b_tb.sv`` beside the testbench, on the testbench's own signals at the top's
ports; ``design_b.json`` names that top. The sign-off command's design check refuses any
``bind``, into the design or into the testbench, as reaching inside the design, so the check is
instantiated rather than bound. In every clk cycle with both resets high it checks that hclk
toggles with clk, and in every cycle that ends on a rising hclk edge that the 14 inputs of the
read decode equal those of the cycle before. It reads only signals at the top's ports, so the
sign-off command runs it with every bench run on the RTL, in the gate-level runs on both
netlists and in the mutant runs. Its unit bench (``make refresh-check-test``) passes a master
that launches from hclk and fails one address phase launched at the clk edge in between, and an
hclk held for one clk cycle. That the flop takes the clear only in the cycle that ends on the
hclk edge is left to the testbench's REFRESH cases, which read ``STATUS`` at the ports.

Mutants of revision B
~~~~~~~~~~~~~~~~~~~~~

The sign-off command's draw of 50 mutants takes none from the lines that the patch changes.
``make bench-bad-b`` applies each patch ``tests/mutants/revb_*.patch`` on top of revision B and
needs the named run to fail with the named text. Together they change every line of the patch
that carries logic.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Mutant
     - Change
     - Run that must fail
   * - ``revb_fetch_edge_9``, ``revb_fetch_edge_11``
     - x8 fetch at dummy count 6 or 8
     - ``+test=dummy``
   * - ``revb_fetch_mode_inverted``, ``revb_fetch_every_mode``
     - the x8 fetch edge in the other modes
     - ``+test=dummy``
   * - ``revb_status_bit_lost``
     - ``STATUS[16]`` reads 0
     - ``+test=review``
   * - ``revb_clear_on_write``, ``revb_clear_without_transfer``, ``revb_clear_other_word``
     - the read decode without HWRITE, without the transfer, or at ``ECC_SECTORS``
     - ``+test=review``
   * - ``revb_set_on_drop``, ``revb_set_any_cycle``
     - the set without the drop term, or in every cycle
     - ``+test=review``
   * - ``revb_count_bit1`` to ``revb_count_bit4``
     - one bit of the count left out of the decode
     - ``+test=review``
   * - ``revb_phase_inverted``, ``revb_phase_stuck``
     - ``hclk_phase`` inverted, or held at 1 (``hclk_phase_n`` following ``hclk_running``
       alone)
     - ``+test=review``
   * - ``revb_phase_core_reset``
     - ``hclk_running`` taken from the core reset
     - ``refresh_reset_tb``
   * - ``revb_clear_any_phase``, ``revb_clear_wins``
     - the clear without ``hclk_phase``, or ahead of the set
     - ``+test=review``
   * - ``revb_refresh_fabric_reset``, ``revb_refresh_reset_lost``
     - REFRESH on the fabric reset, or kept through ``rst_n``
     - ``+test=review``

The clear check is also run on ``revb_phase_inverted``, where it must fail with "clear enabled
in a clk cycle that ends on a falling hclk edge" and with "AHB inputs changed at the clk edge
before the clear".

In release 1.0.1's run (run record "Revision B bench") the sign-off groups passed on revision B
with the base's figures: 12 of 12 runs, lines 99.87%, branches 98.38%, 29 of 30 and 20 of 20
mutants, with the same survivor 27, and every mutant of ``make bench-bad-b`` failed. The present
patch and its mutants ran in the run record "Repairs of release 1.1".

Open points
-----------

- Buffer 2 in the READY role has no effect at the block's ports that we know of. READY and
  LOADING differ only in which port-0 requests the buffer accepts, and none target a buffer
  whose page is complete. The unit bench catches the change, the testbench cannot, and a
  proof at the block's ports ended without an answer after 681 s.
- The cut testbench above was a one-off run and is not repeated by ``make bench-bad``.
- The page-done proof is of RTL behaviour. Metastability is outside it, but the mutant keeps
  the one-bit change per event on which the synchronizer relies.
- The REFRESH clear check on ``hclk_phase`` runs only in ``make bench-bad-b``, because the
  sign-off testbench must not reach inside the design; the sign-off bench carries its port
  part only. Its held-input vector is 13 bits wide for 14 inputs and leaves ``ahb_hsel`` out.
- Both checks cover the testbench's AHB master, which changes its outputs 1 ns after each hclk
  edge. The two-cycle exception also needs every master on the die's AHB to launch them from
  hclk, which is not checked here.
- A set meets an enabled clear in only two cycles of one run, both in the four trials of
  ``+test=review``.
- After scan shift without an ``hrst_n`` reset, ``hclk_phase`` can be wrong (run record "Respin
  dry run"). No run covers that case.
- A ``STATUS`` read whose address phase is sampled on the first hclk edge after ``hrst_n``
  falls clears REFRESH and returns 0 (Sambre-SNC specification, section Metal-only respin).
  ``refresh_reset_tb`` reads from the third hclk edge after the fall on, so no run reads on
  the first.
