Sambre-SNC design review
========================

The plan was reviewed against the customer's requirements before design work, by
working concrete cases through it: ordinary operation, limits, errors and mode changes,
and the budgets. Findings R1 to R12 come from that review, R13 to R17 from a second
review of the specification's own hazards, R18 to R26 from the closure of the base layout,
R27 to R31 from the metal-only respin, and R32 and R33 from the hand-off of release 1.0. Each fix is part of the Sambre-SNC specification,
of its interface note or of the flow.

Bench runs are named by their plusargs (``+test=NAME``). Layout runs are recorded in
``runs/``. A run marked planned has no recorded result yet, and a result names the record it comes from.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 32 25

   * - #
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - high
     - In a continuous read, page N + 1 is corrected long before the host finishes
       page N. Switching to it when it is corrected splices two pages in one stream;
       waiting for CS# instead never frees page N's buffer, so the read stalls for
       good.
     - A READY role between LOADING and HOST. The core publishes the next buffer and a
       ready flag in advance, the SCK side switches at the column wrap and returns a
       page-done count, and a wrap with no ready page gives FFh and CRNR.
     - ``+test=workload`` (four pages, every byte across every wrap), ``+test=review``
       (slow array that misses the wrap). Passed (run record "Bench run").
   * - R2
     - high
     - Status crossing on a single toggle: during tR with SCK stopped, OIP rises and
       falls again, the SCK side sees no change and reports the old state, and a
       following read streams the previous page. WEL and P_FAIL are lost after a 10h
       the same way.
     - Held status fields that cross together as one state, in two copies that a
       select bit names, so that any number of updates shows as a change.
     - ``+test=crossings`` (13h and 10h polled with SCK stopped, and polled straight
       after the command), ``+test=review`` (one poll after 13h with SCK stopped),
       ``+test=program``. Passed (run record "Bench run").
   * - R3
     - high
     - A synchronizer on SCK has no edges before a command begins, so an octal 0Fh C0h
       sent 30 ns after 13h reads OIP = 0, and an octal opcode right after the Set
       Feature that selects x8 is decoded as x1.
     - SCK-side busy flag set on the busy command's own last edge and cleared by the
       core's completion count. The I/O mode lives in the SCK domain. Get Feature has
       2 dummy cycles in x8 to leave room for the synchronizer.
     - ``+test=crossings`` (back-to-back commands at the shortest CS# high time in x1,
       x4 and x8), ``+test=reset_host`` (Get Feature straight after 13h),
       ``+test=review`` (octal 06h right after the Set Feature that selects x8).
       Passed (run record "Bench run").
   * - R4
     - high
     - No reset reaches the SCK half of the crossings. Reset by CS#, a 13h that ends
       just before CS# rises is lost. Reset by nothing, a core reset alone replays the
       last command (a second program) and restarts the load queue's read pointer
       against a write pointer that kept counting, so stale bytes land in the cache.
     - Persistent SCK state (counts, queue pointers, busy flag, I/O mode) is reset by
       ``rst_n`` and released while CS# is high. Only per-command state is reset by CS#.
       ``rst_n`` forces the SCK side busy.
     - ``+test=reset_core``, ``+test=reset_all`` (first command after each reset
       checked), ``+test=crossings`` (``rst_n`` right after 13h, 06h and 84h),
       four-state simulation after reset. Passed (run record "Bench run").
   * - R5
     - high
     - An erased page (all ones) is not a codeword, because the order of alpha
       (16,383) does not divide 8,448, so its syndromes are not zero and it reads as
       uncorrectable or with bits changed.
     - Stored parity carries a constant offset that makes all ones a codeword. The
       decoder removes it before the syndromes.
     - ``+test=erased`` (0, 16 and 17 flips per codeword), model self-check of the
       offset. Passed (run record "Bench run").
   * - R6
     - medium
     - An octal 06h has a single SCK edge, so a decoder that acts one edge late never
       sets WEL. A 13h whose last edge is 3 ns before CS# rises may be taken for an
       aborted one if the CS# synchronizer fires first.
     - Every command completes on its own last edge. The CS# synchronizer to clk has
       one stage more than the command count.
     - ``+test=reset_host`` (one-edge octal commands, CS# right after the last edge),
       ``+test=crossings`` (CS# swept across the clk phases), ``+test=review``.
       Passed (run record "Bench run").
   * - R7
     - medium
     - Codeword 0's corrections come out while the page is still filling, and with
       back-to-back reads a correction meant for page N can land in page N - 1's
       buffer. A lane can have 32 corrections waiting.
     - Every correction carries its buffer index. Fill writes and corrections share
       the LOADING buffer's port 0, corrections first. The queue holds 2t entries, and
       a full queue stalls the Chien search, counted in the lane time.
     - ``+test=review`` (back-to-back page reads with 16 errors in every codeword),
       ``+test=workload``. Passed (run record "Bench run").
   * - R8
     - high
     - The east column (424 x 1,713 um, 0.73 mm2) cannot hold the lanes: at the 55%
       rule it would be 128% full, and still 80% at 8.76 um2 a cell.
     - The macro rows moved to the west edge, which widens the east column to 524 um
       with the 70 um gaps, and each lane takes one box of it, 0.423 mm2. No lane region
       above 65% after synthesis.
     - Placed run (``runs/``): density per region from the floorplan check.
       Routed run (``runs/``): congestion at global route. Run 27 with one box per lane
       routes with no violations, but global route is still 6,790 tracks over
       capacity, and run f2 on the present floorplan 22,083, open (record "First
       routing: congestion at global route"). Density of the present boxes not yet
       recorded.
   * - R9
     - medium
     - The macro rows need about 1,630 um of height, leaving 83 um spare, so channels
       cannot grow, and a 55% outline below 3.98 mm2 cannot hold the rows at all.
     - The rows sit 524.4 and 503.7 um apart, which leaves channels of 107.86 and
       87.16 um, and the bands take the rest of the height (south 94.86 um, north
       173.5 um for the AHB logic). Taller channels routed worse. If the 55% outline is
       too small, the macros are rearranged or rotated and the rule is kept.
     - Placed run (``runs/``) at the frozen outline, with global-route overflow. Runs 27
       and f2 fit the rows in the first outline and route with no violations (record
       "First routing: congestion at global route"). The 55% outline is 2,409 x 1,606 um
       (3.87 mm2), below 3.98 mm2. Three rows, rearranged rows and columns were placed
       and globally routed at it, and none routed (best 34,694 tracks over, 5,741 router
       violations; record "Fixed outline at 55% starting utilization"). Open: the layout
       keeps the first outline.
   * - R10
     - medium
     - The throughput check divided the page time after the last beat by the
       codewords per lane. The fill overlap hides a slow lane: one lane at 1,560
       cycles a codeword would pass.
     - The testbench reports ``lane_cycles``, one lane on one codeword from the solver
       taking the syndromes to the last correction written, and the limits hold its
       largest value over all runs to 1,150.
     - ``+test=workload`` (16 errors in every codeword, ``FIGURE lane_cycles``).
       Passed (run record "Bench run").
   * - R11
     - low
     - With the macros mirrored, two port-1 address pins of each 512x32 and four of
       each 256x32 end up on the south edge, near the west end, in the channel meant for
       the row above's port 0.
     - They are fed through the 70 um gaps between macros, which also carry the
       request buses and the host read path across the rows.
     - Placed run and routed run (``runs/``): pin access and global route around the
       macros. Runs 27 and f2 route with no violations. At global route, run 27's
       busiest gap has about 205 nets for 160 tracks, and run f2 has a hot spot at
       ``data_lo``'s south-west corner in row 0, where its port-1 address pins meet the
       array region, open (record "First routing: congestion at global route").
   * - R12
     - none
     - The cell limit is 166,000, twice the planned 83,000, so the size check would
       pass far above the plan.
     - No change. The ceiling is twice the estimate on purpose, because synthesis
       settings alone move the count by about half. The planned size is met through
       LANES, chosen at the first synthesis.
     - Synthesis cell count recorded in ``runs/``. 70,534 cells at LANES = 2 (run record "First synthesis and the choice of LANES").
   * - R13
     - high
     - The host raises CS# right on the last SCK edge of a 13h. The CS# reset reaches
       the phase counter before the delayed SCK edge reaches the queue write flop,
       which then samples the counter already cleared, so the command is lost.
     - Per-command state is reset through ``cs_reset_delay``, longer than SCK insertion
       plus hold at every corner. A hold check of the paths from ``host_cs_n`` through
       the reset pins and reset-to-Q arcs to the flops they feed, at both corners, by
       the project's own script.
     - Routed run (``runs/``): the project's CS# hold check at the slow and fast
       corners. ``+test=reset_host`` for the function, which passes (run record "Bench run"). The layout check fails on the first clock-tree trial, open (run record "Placed design").
   * - R14
     - high
     - ``hrst_n`` falls while a D8h's row is being remapped. An asynchronous clear
       changes the entry between match and spare-block select, and the erase goes to
       a wrong block; a command after the clear goes to the bad block itself.
     - The fall is synchronized to clk, new array commands are blocked, a remap in
       progress finishes, then the valid bits and registers clear synchronously. The
       core stays blocked until ``CONTROL.READY`` is set again. ``hrst_n`` is at least
       4 hclk cycles, one more than the sequence needs.
     - ``+test=reset_fabric`` (``hrst_n`` during a remapped erase, at its minimum
       length), ``+test=reset_all``, ``+test=ahb_remap``. Passed (run record "Bench run").
   * - R15
     - high
     - An octal 13h ends and the core finishes it while SCK is stopped. The host's
       one-edge 06h then meets an SCK busy flag that has had no edge to clear. If that
       flag rejected it, WEL would stay 0 and the following 10h would be ignored.
     - Short commands always go to the core, which accepts or ignores them by its own
       busy state. Only Read From Cache tests the flag, at its first dummy edge, after
       enough edges of its own.
     - ``+test=reset_host`` (one-edge octal 06h after a busy command with SCK
       stopped), ``+test=crossings``. Passed (run record "Bench run").
   * - R16
     - high
     - Continuous read over an uncorrectable page followed by a clean prefetched page.
       If ECCS followed the last corrected page, the clean prefetch would replace the
       uncorrectable report at CS# rise and the host would take bad data as good.
     - ECCS is the worst over the pages actually streamed since the 13h, held after
       CS# rises until the next read, and a dropped prefetch never counts.
     - ``+test=review`` (uncorrectable middle page, clean prefetched page),
       ``+test=workload`` (ECCS after CS# rises). Passed (run record "Bench run").
   * - R17
     - medium
     - The respin's REFRESH bit compared with ``ECC_THRESHOLD``. A sequencer that sets
       another threshold for the host's ECCS would move the refresh point away from 14
       corrections.
     - REFRESH decodes 14 or more directly from the page's largest sector count,
       independent of the threshold, and is cleared by a ``STATUS`` read.
     - Respin bench with the patch applied (``+test=page_read`` at counts 13, 14 and
       15) and equivalence checking of the ECO. Planned, after base sign-off.
   * - R18
     - high
     - CS# into its clk synchronizer. The host budget lets CS# arrive 13 ns after the SCK
       edge, and the crossing bound of one core period (10 ns) counted from that edge, so
       no layout could meet it (-4.15 ns in func and -9.18 ns in shift at ss).
     - The bound on ``host_cs_n`` into clk counts from the SCK edge and is one SCK period
       (20 ns), which leaves 7 ns inside the block in func and 4 ns in shift. Layout keeps
       the shift share. Every crossing inside the block keeps its 10 ns bound.
     - Setup in both modes at every corner (run record "Third whole sign-off run").
   * - R19
     - high
     - The core reset reaches 1,432 reset pins from one synchronizer. Repair strung about
       40 buffers along one net across the die (9.2 ns), and recovery missed by 0.35 ns
       at ss. A tree that the ECO stage was allowed to repair got chains again (-3.45 ns).
     - A flow script builds each synchronized reset as a placed tree after global
       placement: sinks halved by location down to groups of 20 pins within 240 um, a
       buffer at each group's centre, repeaters every 800 um on branches over 300 um. Its
       nets and buffers are kept from every later repair.
     - Recovery and removal at ss, tt and ff (run record "Third whole sign-off run").
   * - R20
     - medium
     - Setup at ss after the ECO stage: the program path's beat to ``beat_data``
       (-0.467 ns) and the solver's ``update_phase`` to ``delta`` (-0.101 ns). The first
       ran through two nets of 2.5 mm that join cells 250 um apart: the router had laid
       them around the crowded south band.
     - No change of its own. Both paths met in the layout with the reset trees, where the
       reset no longer takes repair's buffers and wires across the die.
     - Setup at ss: both paths met; the worst miss is now R21's (run record "Third whole
       sign-off run").
   * - R21
     - high
     - Detours after the ECO stage. ECO repair buffers a net, and the new net is rerouted
       around the macros when the row channel is full: one host read-data net joins cells
       240 um apart with 4,090 um of wire. Its load sees 4.0 ns of slew at ss, three host
       read-data endpoints miss setup by up to 0.525 ns, and a met3 wire rerouted into
       ``u_buf1_hi`` breaks the antenna side-area ratio (535 against 400). Repair cannot
       buffer a routed detour, so six rounds leave it.
     - Not fixed. ECO reroutes with the full tracks of met1 to met4, in place of the
       flow's pin-access reserve, ended worse (-0.296 ns and six slew pins on a trial at
       five threads) and were dropped. The cause is the overflow of R23.
     - Listed in the pending list (run record "Third whole sign-off run"). Open.
   * - R22
     - medium
     - The respin's REFRESH flop must be a clk spare near the STATUS logic on the core
       reset and an ungated leaf. In routing run int3 the three clk spares there had their
       reset tied high, as their neighbours had none. With aligned hclk a STATUS read is
       seen on two clk edges, so one flop cannot clear REFRESH on the read and let a set in
       the same cycle win.
     - The two spare groups nearest the middle of the AHB pins keep their flops on the
       ungated clk tree, the core reset and a clk chain. Revision B adds a phase flop on the
       second spare and clears REFRESH only in the hclk phase.
     - Spare coverage check (kept rule); respin dry run: 10 spare cells for the octal
       dummy count, 24 for REFRESH (run record "Respin dry run"). The phase flop's
       multicycle path has no bench assertion yet: open for the respin.
   * - R23
     - medium
     - Global route ends 23,000 to 28,500 tracks over at the present outline, and the
       detailed router lays some nets several mm long around the macros, which costs
       setup and slew after every ECO.
     - Three placements of the program path, the page controller and buffer 2's port and
       a taller north band moved the crossings without removing them: each buffer port has
       about 400 nets to its macros and 400 to its clients.
     - Run record "Routing margin at the present outline" (best 23,389). Open.
   * - R24
     - low
     - IR drop fed over every met5 strap along its length read 0.05%, while the parent
       can join the straps only at their ends.
     - Sign-off feeds each strap at its two ends, from points that a check holds to the
       layout's straps.
     - 0.29% (VDD) and 0.30% (VSS) on run int3 (run record "IR drop at the strap ends")
       and on the closure layout (run record "Third whole sign-off run").
   * - R25
     - medium
     - A FREE buffer stuck in READY and buffer 2 kept out of READY were not tested, and
       the page-done mutant survived.
     - A dropped READY page is tested from the ports, every buffer must take the READY
       role in the page-control bench, and the surviving mutant is proved equal to its
       module at the module's ports.
     - ``+test=program``, ``core_page_ctrl_tb``, ``make bench-bad`` and
       ``make equiv-mutants`` (Sambre-SNC verification plan, sections Buffer roles and
       Mutants).
   * - R26
     - high
     - After the ECO stage one host read-data net was routed 4,090 um for cells 254 um apart
       (setup -0.525 ns, one slew pin) and one met3 wire into an SRAM pin broke the antenna
       ratio. Both came from incremental routes through full channels.
     - The ECO stage ends by rerouting every net over three times its pin span plus 300 um,
       bounded in length, and every net with an antenna violation, with repair at a 15%
       margin.
     - Fourth whole sign-off run: no detoured net left, setup +0.195 ns, no slew or antenna
       miss; the base ends SIGNOFF OPEN with only the die-area goal.
   * - R27
     - high
     - The respin mapping dropped the merge of a written bit into a read of the same word on
       ``ahb_hrdata[16]``: 4,096 signature patterns almost never make two 10-bit addresses
       equal.
     - The signatures gain words in which every bus bit takes one value. A register that
       differs only while one new register is 1, by a term a base net carries, is rebuilt
       as the old net or that term (three gates). The proof of the patched netlist runs in
       CI.
     - ``make equiv-respin``: equivalent in 25 s; its self-test with one moved input is
       found different (run record "Respin of revision B").
   * - R28
     - medium
     - Spare gates drive 50 to 93 fF at ss, and REFRESH's set condition arrives 7.9 ns into
       the cycle 600 um from the AHB logic. The first respin trials missed setup by up to
       1 ns and broke slew and load limits on spare and tapped base nets.
     - Gates move to the spares that shorten wires most, with steep charges on long
       spare-driven nets and base taps, weighted by slack from a first run; spare muxes
       buffer long nets; REFRESH sits between the page record and the AHB logic.
     - Respin: worst new path +1.39 ns at ss, hold +0.39 ns at ff, 12 and 24 spare cells.
   * - R29
     - medium
     - The router moved about 1,500 unchanged nets' wires when it rerouted the respin's
       nets; with every other wire fixed, three spare outputs had no access.
     - Every wire is fixed for the respin's route except those over a spare cell in use and
       those at a violation, which give way in a further pass.
     - Respin: 82 nets routed, 234 wires free to give way; frozen check and layer XOR clean
       through li1, met5 and via4 unchanged.
   * - R30
     - medium
     - The two-cycle exception on the REFRESH read clear had no assertion (R22).
     - A checker bound into the testbench asserts that a clear acts only in a clk cycle
       ending on a rising hclk edge, with the AHB inputs held since the hclk edge before.
     - ``make bench-bad-b``: 12 revision B runs pass with it bound in, and a copy with the
       phase register starting at 1 fails it; 21 mutants of the patched lines caught.
   * - R31
     - high
     - Revision B's sign-off equivalence proof left 12 Chien-search registers undecided: the
       respin keeps the base synthesis's lanes, and revision B's full synthesis restructured
       their multipliers.
     - Revision B's sign-off names its ECO synthesis: the base synthesis with the changed
       registers' cones copied from the full synthesis, the old net kept whole where a new
       register only adds a term. It is proved equal to revision B's RTL in CI.
     - ``make equiv-synth-b``: equivalent in 25 s; the sign-off's ``equiv`` proves all 9,167
       registers, and revision B ends SIGNOFF OPEN with only the die-area goal (run record
       "Whole sign-off of revision B against its ECO synthesis").
   * - R32
     - high
     - The hand-off timing models were written without the block's derates: early
       clock-to-output within 2 ps of late, so a parent signing off hold at ff on them reads
       up to 0.112 ns (ss: 0.319 ns) better than the block and can miss a real violation.
     - Each written model's port arcs are moved to the block's own derated port timing in
       one port context, and the views build fails unless every port compares within
       0.001 ns. Revision B's parent gets the two-cycle path on the REFRESH decode's inputs.
     - Hold and setup equal the block's at every port and corner, both revisions; the written
       models fail the comparison (run record "Hand-off models with early and late arcs").
   * - R33
     - medium
     - The REFRESH clear check (R30) ran only outside sign-off, and it reads internal signals,
       which the gate-level and mutant runs of sign-off cannot build.
     - Revision B's sign-off bench holds a check of the exception's port-level assumptions
       (hclk toggling with clk, decode inputs held through the clk edge between hclk edges);
       the internal part stays in ``make bench-bad-b``.
     - ``make refresh-check-test``: the good case passes, both bad cases fail; revision B's
       bench, gate-level runs and mutants pass with it (run record "Both sign-offs
       from make signoff on a clean checkout, release 1.0.1").

