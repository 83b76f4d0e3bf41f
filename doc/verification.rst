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
       stopped, commands while busy, continuous reads ended by FFh and by cut reads.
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
     - The SCK side and its crossings.
   * - ``core_page_read_tb``, ``core_program_tb``
     - Page reads and programs through the core's datapath.
   * - ``core_page_ctrl_tb``
     - ``page_ctrl`` with the core's datapath and real lanes: commands while busy,
       continuous reads, cancels, the fabric reset, program and erase, and the buffer roles
       (see Buffer roles).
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
Our last run of the bench groups gave the figures below (run record "Bench run", section
"Mutants and buffer roles").

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Limit
     - Measured
   * - Mutants over all modules
     - 26 of 30
     - 29 of 30
   * - Mutants in control logic
     - 14 of 20
     - 20 of 20
   * - Line and branch coverage
     - 90% each
     - 99.87% (1,538 of 1,540) and 98.37% (662 of 673)

The one survivor, mutant 27, inverts bit 1 of ``src_bin`` at the input of the increment in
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

Open points
-----------

- Buffer 2 in the READY role has no effect at the block's ports that we know of. READY and
  LOADING differ only in which port-0 requests the buffer accepts, and none target a buffer
  whose page is complete. The unit bench catches the change, the testbench cannot, and a
  proof at the block's ports ended without an answer after 681 s.
- The cut testbench above was a one-off run and is not repeated by ``make bench-bad``.
- The page-done proof is of RTL behaviour. Metastability is outside it, but the mutant keeps
  the one-bit change per event on which the synchronizer relies.
