Sambre-SNC specification
========================

Sambre-SNC is the host interface and on-die ECC controller of a stand-alone serial NAND
die. It sits between the SPI pins and the die's array sequencer, in sky130 (``sky130hd``
cells) at 100 MHz, as one flat block with about 83,000 standard cells and nine SRAM
macros. The host reads and programs 4,352-byte pages through three page buffers that
rotate between filling from the array, correcting and serving the host. Every page
written to the array is BCH-encoded on the way out, and every page read back is
corrected in its buffer before the host may read it. The die's sequencer configures the
block over AHB-Lite at power-up.

What is seen at the ports and in the registers is given in the Sambre-SNC interface,
which is the reference for pin timing and for the outcome of requests that meet. This
note gives the structure, the rules the RTL follows and the physical plan. The findings
of the design review and their fixes are kept in the Sambre-SNC design review.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 54 16

   * - Unit
     - Clock
     - Content
     - Cells (estimate)
   * - ``ecc_lane`` x LANES
     - clk
     - Syndromes (16 odd syndromes of 14 bits, 16 bits a cycle), inversionless
       Berlekamp-Massey solver for t = 16, Chien search over 8 positions a cycle with
       the shortened-code start, root count and verdict, correction queue of 32
       entries.
     - 30,000 each
   * - ``host_if``
     - sck, clk
     - Command decoder (opcode, address, dummy and data phases in x1, x4 and x8), I/O
       mode feature, SCK busy flag, port-1 reads of the buffers, lane mux and output
       registers, and both halves of every crossing between sck and clk.
     - 3,000
   * - ``page_ctrl``
     - clk
     - Buffer roles, page read, continuous read, program execute, erase, status and
       feature fields, background clear.
     - 3,000
   * - ``fill_path``
     - clk
     - Array read channel into the LOADING buffer, syndrome feed to the lanes.
     - 1,500
   * - ``bch_encoder``, ``program_path``
     - clk
     - Program stream from the HOST buffer in array order, 224-bit remainder at 16
       bits a cycle, parity inserted inline on the array write channel.
     - 4,000
   * - ``fix_arbiter``, ``buffer_port`` x3
     - clk
     - Corrections as read-modify-write on the LOADING buffer's port 0, port-0
       multiplexers.
     - 3,000
   * - ``array_if``, ``bbt_remap``
     - clk
     - Array port registers, command channel, block remap of every command.
     - 3,000
   * - ``ahb_slave``, ``bad_block_table``
     - hclk
     - Register file and the 64-entry table in flops.
     - 6,000

The logic outside the lanes is about 23,000 cells, so LANES = 2 gives about 83,000.
LANES (1 to 3) is fixed after the first synthesis at the value that comes nearest
83,000. Codeword i goes to lane i mod LANES.

A page read flows as follows:

#. ``page_ctrl`` takes a 13h from the command queue, takes a FREE buffer into LOADING
   and sends a read request through ``bbt_remap`` to ``array_if``.
#. ``fill_path`` writes the 2,176 array beats into the buffer as 32-bit words and feeds
   each codeword's 528 beats to its lane as they pass.
#. The lane finishes its syndromes on the codeword's last beat, solves, searches and
   hands its corrections, tagged with buffer and codeword, to ``fix_arbiter``, which
   flips the bits in place through the buffer's port 0. Fixes have priority over fill
   writes, and ``fill_path`` holds ``arr_rd_ready`` low meanwhile.
#. When all four verdicts are in and ``fix_arbiter`` is idle for the buffer,
   ``page_ctrl`` writes the ECC record (spare words 64 and 65), and the buffer becomes
   READY, then HOST.
#. ``host_if`` reads the HOST buffer through port 1 on SCK, with no other crossing on
   the data path.

A program execute reads the HOST buffer through port 0 in array stream order, passes
the 514 message beats of each codeword through ``bch_encoder``, inserts the 14 parity
beats and then the 64 beats of unprotected spare.

Unit interfaces
~~~~~~~~~~~~~~~

All signals are on clk unless stated.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Between
     - Signals
   * - ``host_if`` to ``page_ctrl``
     - Command queue read side: ``cmd_valid``, ``cmd_ready``, ``cmd_opcode[7:0]``,
       ``cmd_addr[23:0]``, ``cmd_data[7:0]``. Load queue read side: ``load_valid``,
       ``load_ready``, ``load_kind[1:0]``, ``load_value[12:0]``. ``page_done`` (one
       pulse per wrap switch), ``cs_high`` (level, synchronized).
   * - ``page_ctrl`` to ``host_if``
     - Held status fields: ``st_oip``, ``st_wel``, ``st_efail``, ``st_pfail``,
       ``st_eccs[1:0]``, ``st_cont``, ``host_buffer[1:0]``, ``next_buffer[1:0]``,
       ``next_ready``, ``done_count[3:0]``, ``id_bytes[23:0]``.
   * - ``host_if`` to the SRAMs (sck)
     - Port 1 of the nine macros: read select per buffer, one shared word address per
       macro size, ``dout1`` of every macro.
   * - ``fill_path`` to ``ecc_lane``
     - ``syn_valid``, ``syn_ready``, ``syn_data[15:0]``, ``syn_first``, ``syn_last``,
       ``syn_buffer[1:0]``, ``syn_codeword[1:0]``. Beats are raw as read. The lane
       removes the parity offset itself.
   * - ``ecc_lane`` to ``fix_arbiter``
     - ``fix_valid``, ``fix_ready``, ``fix_buffer[1:0]``, ``fix_codeword[1:0]``,
       ``fix_bit[13:0]`` (stream bit position p).
   * - ``ecc_lane`` to ``page_ctrl``
     - ``done_valid`` (pulse), ``done_buffer[1:0]``, ``done_codeword[1:0]``,
       ``done_count[4:0]``, ``done_fail``, ``done_cycles[10:0]``. Raised only after
       every fix of the codeword has been accepted.
   * - ``program_path`` to ``bch_encoder``
     - ``start`` (clears the remainder), ``in_valid``, ``in_data[15:0]``, and back
       ``parity[223:0]`` (remainder with the offset applied, MSB first, valid after the
       last message beat).
   * - ``page_ctrl`` to ``bbt_remap`` to ``array_if``
     - Request ``{op[1:0], row[16:0]}`` with valid and ready at each step.
   * - ``bbt_remap`` to ``page_ctrl``, ``ahb_slave`` and the table
     - ``remap_block`` (``hrst_n`` seen low on clk), ``fabric_clear`` (synchronous
       clear of the registers and valid bits, sampled on hclk).
   * - ``ahb_slave`` to the core
     - ``CONTROL.READY``, ``ECC_THRESHOLD``, ``TRIM_ID``, ``TRIM_CONFIG``, the clear
       strobe of ``LANE_CYCLES``. Back from the core the ``STATUS`` fields,
       ``ECC_SECTORS`` and ``LANE_CYCLES``.

Command queue entries are ``{opcode[7:0], addr[23:0], data[7:0]}``, 4 deep. The address
bytes are right-aligned: three bytes for 13h, 10h and D8h, ``{00h, column}`` for 0Bh,
03h, 02h and 84h, and ``{00h, 00h, feature}`` for 1Fh, whose data byte goes in
``data``. The SCK side writes an entry on these edges:

- FFh, 06h and 04h on their opcode edge.
- 13h, 10h and D8h on their last address edge.
- 1Fh on the last edge of its data byte.
- 0Bh and 03h on their busy test edge (A + 1), and only when not busy. This is the
  stream-start entry.
- 02h and 84h on their last column edge, as a marker that the core takes without
  effect. Their start entry goes into the load queue on the same edge.

0Fh, 9Fh and unknown opcodes are never written. A command that finds the queue full is
dropped, and a dropped busy-making command does not advance the SCK busy count. The host
spacing keeps the queue from filling (see Minimum lengths).

Load queue entries are ``{kind[1:0], value[12:0]}``, 16 deep, with kind 01 for the start
of a 02h with its column, 10 for the start of an 84h with its column and 11 for a data
byte in ``value[7:0]``. The two queues cross separately, so the order between them is
free. The core serves the load queue first (see Command handling).

Bad-block remap
~~~~~~~~~~~~~~~

``bbt_remap`` is a two-stage pipeline on clk. Stage 1 registers the match of the
request's block against every valid entry, and stage 2 picks the lowest matching entry,
puts its spare block into the row and passes the command to ``array_if``. The table is
on hclk and changes only on the edge that ends the data phase of a write. Stage 1 takes
no request while such a data phase is open, so the table never changes between the two
stages and a command uses one whole version of an entry. The interface note gives the
resulting order at the pins.

Page buffers
------------

Each buffer has two ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros (``data_lo`` for
columns 0 to 2,047, ``data_hi`` for 2,048 to 4,095) and one
``sky130_sram_1kbyte_1rw1r_32x256_8`` (``spare``), each behind a wrapper (``sram_512x32``,
``sram_256x32``). Port 0 is on clk and port 1, read only, on sck. Read data leave a
macro after the falling edge of its clock and are captured at the next rising edge.

Word map, 32-bit words, little endian (column c at bits [8(c mod 4) + 7 : 8(c mod 4)]):

.. list-table::
   :header-rows: 1
   :widths: 32 22 46

   * - Columns
     - Macro
     - Word
   * - 0 to 2,047
     - ``data_lo``
     - c / 4
   * - 2,048 to 4,095
     - ``data_hi``
     - (c - 2,048) / 4
   * - 4,096 to 4,351
     - ``spare``
     - (c - 4,096) / 4, words 0 to 63
   * - sector bytes
     - ``spare``
     - word 64: byte i = codeword i
   * - page record
     - ``spare``
     - word 65: byte 0; bytes 1 to 3 are 0
   * - unused
     - ``spare``
     - words 66 to 255

The unified 11-bit buffer word address is 0 to 511 for ``data_lo``, 512 to 1,023 for
``data_hi`` and 1,024 to 1,279 for ``spare``.

Roles
~~~~~

Each buffer has one role: FREE, LOADING, READY or HOST. After ``rst_n`` buffer 0 is HOST
and buffers 1 and 2 are FREE. All three are cleared in parallel, in 512 cycles, and the
core reports OIP = 1 until the clear is done.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - From
     - To
     - When
   * - FREE
     - LOADING
     - The core sends an array read (13h or a continuous-read prefetch). It takes a
       FREE buffer that is not clean if there is one, so that a clean buffer stays for
       the next 02h. A clear in progress on that buffer stops.
   * - LOADING
     - READY
     - All four verdicts are in, ``fix_arbiter`` is idle for the buffer and the ECC
       record is written.
   * - LOADING
     - FREE
     - A dropped prefetch, once its fill and correction are done.
   * - READY
     - HOST
     - At once in a plain page read, while OIP is 1. At the wrap switch in a
       continuous read (``page_done``).
   * - READY
     - FREE
     - A dropped prefetch.
   * - HOST
     - FREE
     - Another buffer becomes HOST.
   * - FREE (clean)
     - HOST
     - The core takes the start entry of a 02h.

A buffer that becomes FREE is cleared in the background: every word of its three macros
is written to FFFF_FFFFh, the three macros in parallel, in 512 cycles. The buffer is
clean once the clear is done, and the core allows 520 cycles for it. The core
waits for a clean buffer before it acts on a 02h start entry. The host rule that keeps
this wait away (5.2 us between such commands) is in the interface note.

Port use by role:

- LOADING: fill writes, correction read-modify-writes (priority), ECC record writes.
- HOST: program-load byte writes (byte mask), program-execute reads, and port 1 reads.
- READY: port 1 reads ahead of a wrap switch.
- FREE: clear writes.

Page format and BCH code
------------------------

A page is 4,096 data bytes and 256 spare bytes, carried as four codewords and 128
unprotected spare bytes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Parameter
     - Value
   * - Field
     - GF(2^14), primitive polynomial x^14 + x^5 + x^3 + x + 1 (402Bh), alpha = x
   * - Correction
     - t = 16
   * - Codeword
     - n = 8,448 bits, shortened from 16,383
   * - Message
     - k = 8,224 bits: 1,024 data bytes and 4 metadata bytes
   * - Generator g(x)
     - LCM of the minimal polynomials of alpha^1 to alpha^31, degree 224
   * - Parity
     - 224 bits, 28 bytes
   * - Encoding
     - Systematic: c(x) = m(x) x^224 + r(x), r(x) = m(x) x^224 mod g(x)

Codeword i (i = 0 to 3) holds data columns 1,024i to 1,024i + 1,023, spare bytes 4i to
4i + 3 as metadata and spare bytes 16 + 28i to 43 + 28i as parity. Spare bytes 128 to
255 are not protected.

Array stream of a page, 2,176 beats of 16 bits: for each codeword, 512 data beats, 2
metadata beats and 14 parity beats (528 beats, 8,448 bits), then 64 beats of spare bytes
128 to 255. Each codeword's syndromes are therefore complete at its own last beat. In a
beat, bits [7:0] hold the byte at the lower (even) offset.

Bit order: bytes in stream order, each MSB first. The first bit of a codeword (byte 0,
bit 7) is the coefficient of x^8447 and the last parity bit is the coefficient of x^0.
Within a beat, bits enter in the order [7] to [0], then [15] to [8]. Stream bit position
p = 8 x (byte offset in the codeword) + (7 - bit in the byte), and its degree is
8,447 - p. The parity bytes carry r(x) MSB first, so the first parity byte's bit 7 is
r_223.

Erased pages
~~~~~~~~~~~~

An erased page reads as all ones. All ones is not a codeword, because the order of alpha
(16,383) does not divide 8,448, so the syndromes of an erased page are not zero. The
stored parity is therefore offset:

- P_OFF = r(all-ones message) XOR (224 ones).
- Stored parity = r(m) XOR P_OFF. ``bch_encoder`` outputs the stored parity.
- The lane XORs P_OFF into the 14 parity beats (beats 514 to 527 of the codeword) before
  the syndromes.

An all-ones codeword then decodes clean, and an erased page with up to 16 flipped bits
per codeword reads FFh with the flips corrected. P_OFF is computed by the reference model
(``model/bch.py``), and the RTL computes it with constant functions.

Decoding
~~~~~~~~

- The verdict is uncorrectable when the solver's degree L is above 16 or the Chien root
  count differs from L.
- An uncorrectable codeword is left exactly as read. Its sector byte is 80h, and its
  corrections are flushed from the queue, never written.
- A correctable codeword has every root flipped in the buffer, parity and metadata bits
  included, and its sector byte is the number of flips (0 to 16).
- The page record byte is the largest sector count over the correctable codewords in
  [4:0], with [7] set when any codeword is uncorrectable.

ECCS is derived from the page record and ``ECC_THRESHOLD`` when the record is written:
10 when [7] is set, 00 when the count is 0, 01 below the threshold, 11 at or above it.

Host command set
----------------

The command set is SPI NAND in SDR, mode 0. The device samples DQ and launches outputs on
rising SCK edges, and the host samples outputs on the next rising edge. The I/O mode
feature sets the lane width of every phase. Pin timing, edge tables and the column map
are in the interface note.

.. list-table::
   :header-rows: 1
   :widths: 10 22 12 18 38

   * - Opcode
     - Command
     - Address bytes
     - Dummy x1 / x4 / x8
     - Where it is executed
   * - FFh
     - Reset
     - 0
     -
     - Core. Clears WEL, ends a continuous read. Taken while busy.
   * - 9Fh
     - Read ID
     - 1 (ignored)
     - 1 / 1 / 1
     - SCK side, from ``id_bytes``.
   * - 06h, 04h
     - Write Enable, Disable
     - 0
     -
     - Core.
   * - 0Fh
     - Get Feature
     - 1
     - 1 / 1 / 2
     - SCK side, from its copy of the held status fields.
   * - 1Fh
     - Set Feature
     - 1
     -
     - D0h on the SCK side, B0h in the core.
   * - 13h
     - Page Read
     - 3
     -
     - Core. Busy-making.
   * - 0Bh, 03h
     - Read From Cache
     - 2
     - 8 / 8 / 8 (8 / 8 / 10 in revision B)
     - SCK side through port 1. A stream-start entry goes to the core.
   * - 02h, 84h
     - Program Load, Random Program Load
     - 2
     -
     - Core, through the load queue.
   * - 10h
     - Program Execute
     - 3
     -
     - Core. Busy-making, needs WEL.
   * - D8h
     - Block Erase
     - 3
     -
     - Core. Busy-making, needs WEL.

Dummy rule: with A the edge that samples the last address bit and D the dummy count, the
first output is launched on edge A + D. The 8 dummy cycles of Read From Cache in x8 fix
the buffer-to-pin latency: the first byte leaves at most 8 SCK cycles after the last
address bit, so no stage may be added on that path.

Features are A0h (not implemented, reads 00h), B0h (configuration, [0] CONT), C0h
(status: OIP, WEL, E_FAIL, P_FAIL, ECCS, CRNR) and D0h (I/O mode). Their bits are listed
in the interface note.

Command handling
~~~~~~~~~~~~~~~~

- The core takes command queue entries in order, and serves the load queue ahead of the
  command queue. A Program Load that starts less than tSTATUS after an earlier
  command's last edge may therefore act before that command. A host that polls OIP in
  between never meets this.
- The core takes a command queue entry every 2 cycles, busy or not, as long as it holds
  no load queue entry. A 02h start entry that waits for a clean buffer therefore holds
  up the command queue.
- While busy (OIP = 1), the core executes only FFh and ignores every other entry. For
  an ignored busy-making command it still advances ``done_count``, so that the SCK busy
  flag cannot stick. Load bytes taken while busy are dropped.
- The core is busy during a busy-making operation, during the reset clear, and while
  ``CONTROL.READY`` is 0.
- A 10h or D8h with WEL at 0 is ignored the same way. An executed one clears its fail
  bit when taken, and at its response writes the fail bit, clears WEL, clears OIP and
  advances ``done_count`` in one cycle.
- A continuous read ends at the first ``cs_high`` after a stream-start entry, or when
  the core executes FFh, 13h, 10h, D8h, 02h or 84h.

Continuous read
~~~~~~~~~~~~~~~

With CONT = 1 when a 13h is taken, the core reads page P as usual. Once P is HOST, it
fetches P + 1 into a READY buffer and publishes ``next_buffer`` and ``next_ready``. One
page is fetched ahead at a time.

The SCK side takes CONT from its status snapshot at the busy test edge of each Read
From Cache. With CONT = 1, every wrap of the column counter to 0 is a page wrap, whether
it comes after column 4,351, 4,359 or 8,191. The SCK side decides on the edge that
addresses column 0, two edges before its launch, from the ``next_ready`` of its
snapshot. If it is set, the SCK side switches to the published buffer and advances the
page-done count. ``page_ctrl`` then makes that buffer HOST, frees the old HOST, clears
``next_ready`` and fetches the next page. A page takes far longer to stream than the
cleared ``next_ready`` takes to come back, so one publication never causes two switches.

If ``next_ready`` is not set at the wrap, the SCK side sends FFh for the rest of the
command and sets CRNR. CRNR is kept on the SCK side and cleared by the next 13h's last
edge.

ECCS in a continuous read (review case R16) is the worst, in the order 10, 11, 01, 00,
over the pages streamed since the 13h: page P and each page that became HOST at a wrap.
A prefetched page that is dropped never counts. The value is held after CS# rises until
the next 13h. ``ECC_SECTORS`` follows every page that becomes READY, prefetched pages
included.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 44 20

   * - Clock
     - Port
     - Period
     - Relation
     - Uncertainty hold / setup
   * - clk
     - ``clk``
     - 10 ns
     - Core clock.
     - 0.05 / 0.3 ns
   * - hclk
     - ``hclk``
     - 20 ns
     - clk divided by two outside the block, rising edges aligned with every other clk
       edge. Timed as synchronous with clk.
     - 0.05 / 0.3 ns
   * - sck
     - ``host_sck``
     - 20 ns
     - Asynchronous to both, stops between commands. Insertion at most 3.5 ns.
     - 0.05 / 0.6 ns

There are two modes. ``func`` has ``scan_en`` and ``test_mode`` at 0. ``shift`` has
every clock at 40 ns (25 MHz) and ``scan_en`` and ``test_mode`` at 1.

Clock trees
~~~~~~~~~~~

clk enters on the south edge and its tree covers the whole die. sck enters on the west
edge and feeds the host logic and the nine port-1 clock pins. hclk enters on the north
edge and feeds the AHB logic. Clock nets are routed on met3 and met4. Clock gating uses
the ``clock_gate`` wrapper around ``sky130_fd_sc_hd__sdlclkp_1``, with ``test_mode`` on
its test enable, on each lane's wide register groups, each table entry and the wide core
registers, plus the gates that synthesis infers.

The trees are built once the lane regions have been dropped (see Placement regions).
hclk is then balanced to clk, because the two are timed together and the clk tree comes
out deeper through its cascaded clock gates. Clock buffers (``sky130_fd_sc_hd__clkbuf_2``)
are added at the ``hclk`` pin until the mean clock latency of the hclk registers at the
slow corner is within 0.1 ns of that of the clk registers, and the flow stops if the two
end more than 0.2 ns apart. Without the balance, hold repair between the two clocks put
buffers on setup-critical paths. The port budgets count from the registers' mean clock
arrival, which exists only after the tree, so the constraints are read again before
timing repair.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - From, to
     - What
     - Scheme
   * - sck to clk
     - Commands
     - Command queue of 4 entries, Gray pointers, two-flop synchronizers. Written on
       the edges listed under Unit interfaces.
   * - sck to clk
     - Program-load bytes
     - Load queue of 16 entries, Gray pointers. The core writes one entry a cycle,
       faster than the host's 50 MB/s.
   * - sck to clk
     - Wrap switches
     - Gray page-done count, two-flop synchronizer.
   * - clk to sck
     - Status, completion count, next READY buffer, ID bytes
     - Two held copies and a select bit (see Status bridge). Any number of updates
       while SCK is stopped shows at the first edges of the next command.
   * - host_cs_n to clk
     - End of a command
     - Three-flop synchronizer to ``cs_high``, one stage more than the command
       count, so a command completed on the edge before CS# rises is never taken for
       an aborted one.
   * - clk and hclk
     - Registers, table, status
     - Synchronous, timed by STA. The hclk side registers the core's outputs once.
   * - rst_n, hrst_n
     - Resets
     - ``reset_sync``: asynchronous assertion, release after two edges.

The command queue write pointer is the command request count of the plan. The
implementation plan (section Crossings) carried status with a Gray-coded update count.
The status bridge serves the same purpose, because any number of updates while SCK is
stopped shows as a change, and the core's ``done_count`` travels inside it. Every
synchronizer is a ``sync_2ff`` or ``sync_3ff`` whose first stage feeds only its second.
Crossing paths are bounded at one clk period by a maximum-delay constraint without
hold checks. CS# into its clk synchronizer is the exception (review case R18): the host
may launch it 13 ns after an SCK edge, so its bound counts from that edge and is one SCK
period (20 ns), which leaves 7 ns inside the block in ``func`` and 4 ns in ``shift``.

Resets
~~~~~~

Each synchronized reset (``u_core_reset`` and ``u_fabric_reset``) reaches its flops
through a buffer tree that the flow builds after global placement (review case R19). The
sinks are halved by location down to groups of at most 20 pins within 240 um, each group
gets a buffer at its centre, and a branch longer than 300 um gets repeaters every 800 um.
The tree is kept from every later repair, since repair strung chains of buffers along the
reset nets whenever it was allowed to.

Status bridge
~~~~~~~~~~~~~

The status fields cross together as one 16-bit word (OIP, WEL, E_FAIL, P_FAIL, ECCS,
CONT, ``host_buffer``, ``next_buffer``, ``next_ready``, ``done_count``), so every
sample on the SCK side is a state that the core held. The ID bytes cross the same way
in a second bridge of their own (``u_id_bytes``), which only a ``TRIM_ID`` write updates.

Each bridge keeps two copies of its fields (``held0``, ``held1``) and a select bit
(``held_select``) that names the copy holding the published state. When the fields
differ from the published copy, the core side loads them into the other copy, flips the
select bit two cycles later and leaves both copies alone for two more cycles. An update
thus takes 4 cycles from its load to the next possible one, and a change that comes
during an update is carried by the next. Both copies and the select bit pass a two-flop
synchronizer on sck, and on every edge the SCK side takes the copy that the synchronized
select bit names. A copy stays still from 20 ns before the select bit names it until
20 ns after the select bit leaves it, more than the 10 ns bound on the crossing paths, so
a sample whose select bit resolves either way takes a complete state, and a copy in
motion is never the one named. No update in progress holds a field back: each edge's
sample is the state published at that edge or the one being published then. The main
bridge registers the named copy once more in its snapshot register, which resets to
OIP = 1.

A field that changes on a clk edge is published (select bit flipped) 30 ns later when
the bridge is idle, and at most 60 ns later when an update has just loaded the old value.
With the 10 ns bound it reaches the SCK synchronizer within 70 ns. The SCK side then
needs three edges (two synchronizer stages and the snapshot register), so a byte launched
on the fourth edge of a command whose first edge came after that shows the change.

The ID bytes are loaded from the synchronizer's named copy, the value that the snapshot
register would take on the same edge, so they need one edge less. A Read ID byte launched
on the third edge of its command shows a ``TRIM_ID`` published before the command's first
edge. The x8 Read ID launches its first byte on that edge (opcode on edge 1, address byte
on edge 2, D = 1). Every other field comes from the main snapshot register.

SCK busy flag (review cases R3 and R15)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SCK stops between commands, so a value synchronized into the SCK domain is only as
fresh as the edges of the current command allow. The SCK side therefore keeps a 4-bit
count of issued busy-making commands, advanced on each one's last edge, and compares it
with the core's ``done_count`` from the status snapshot. The flag is busy when they
differ. The SCK side's OIP is the flag OR the snapshot's OIP, and the snapshot holds
OIP = 1 while ``rst_n`` is low.

A stale flag must not reject a command. The rules are:

- Short commands (one-edge x8 commands included) always go to the core, which accepts
  or ignores them by its own busy state.
- Only Read From Cache acts on the SCK side's OIP, at its first dummy edge A + 1. That
  edge is at least the fourth of the command (x8: opcode 1, address 2 and 3, test 4),
  which leaves two edges for the synchronizer and one to take the snapshot.
- Get Feature reports the same OIP. Right after a 13h, with no SCK edge in between, OIP
  reads 1 because the flag was set on the 13h's own last edge.

Get Feature in x8 has D = 2 for the same reason: the status byte is launched on edge 4,
after the synchronizer (edges 1 and 2) and the capture (edge 3).

Status latency
~~~~~~~~~~~~~~

tSTATUS (200 ns) in the interface note is the time from a command's last edge until a
Get Feature sees its effect:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Time
   * - SCK insertion and clock-to-output of the queue pointer
     - 4 ns
   * - Two-flop synchronizer on clk, with one edge lost to metastability
     - 30 ns
   * - Core registers the entry and takes it in its command cycle
     - 30 ns
   * - Bridge update that has just loaded the old value runs out
     - 40 ns
   * - Bridge update of this change, to the select flip
     - 20 ns
   * - Crossing path to the SCK synchronizer (bounded)
     - 10 ns
   * - Setup at the first edge of the Get Feature
     - 4 ns
   * - Total
     - 138 ns

We round this up to 200 ns.

CS# reset of the SCK side (review case R13)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Per-command SCK state (phase, bit and dummy counters, opcode, address, column counter,
output and enable registers) is reset asynchronously while ``host_cs_n`` is high,
through ``cs_reset_delay``, a chain of ``sky130_fd_sc_hd__dlygate4sd3_1`` cells marked
dont_touch. Persistent SCK state (I/O mode, CRNR, busy count, queue pointers, page-done
count, status copy) is reset by ``rst_n`` only. The CS# reset is held off while
``test_mode`` is 1, so that scan shift in the SCK domain does not depend on
``host_cs_n``.

A CS# rise right after the last edge must not clear the per-command state before that
edge has been captured by the persistent flops it feeds (the queue write, the busy
count, the I/O mode). The delay is therefore longer than the SCK insertion plus hold at
every corner. The check is a hold (minimum delay) timing check of the paths from
``host_cs_n`` through the delay, the reset pins of the per-command flops and their
reset-to-Q arcs to the flops they feed, with ``host_cs_n`` at its 0 ns minimum input
delay against sck. It is made by the project's own script at the slow and the fast
corner with preset and clear arcs enabled (``sta_preset_clear_arcs_enabled``), and it
passes when every such path has positive hold slack.

The same paths have an upper bound. A CS# rise 7 ns (tCHS) before an edge must exclude
that edge, and the CS# fall 7 ns (tSU) before the first edge must release the state in
time. Both are setup and recovery checks against sck with the 13 ns input delay. The
number of delay cells is chosen so that both bounds hold at both corners.

Resets
------

Each reset alone
~~~~~~~~~~~~~~~~

- ``rst_n`` resets the core (clk domain) and the persistent SCK state through the core
  reset synchronizer (``u_core_reset``), which asserts at once and releases on the
  second clk edge after ``rst_n`` rises. In test mode ``rst_n`` drives the reset
  directly. The SCK side is forced busy and takes no command, and the array port
  drives no valid and no ready. After release the core clears all three buffers in
  parallel (512 cycles) with OIP = 1. CONT follows ``TRIM_CONFIG[0]`` during the clear
  and whenever ``CONTROL.READY`` is 0. The register file and the table are not touched,
  so the block resumes with the same remaps.
- ``hrst_n`` resets the AHB interface through ``reset_sync`` on hclk. By the sequence
  below it then clears ``CONTROL.READY``, ``TRIM_ID``, ``TRIM_CONFIG`` and the valid bit
  of every table entry, and sets ``ECC_THRESHOLD`` to 14. The bad-block and
  spare-block fields have no reset. They keep their contents and are undefined after
  power-up until written. The core keeps its buffers and status, finishes any array
  operation in progress, and is busy until the sequencer sets ``CONTROL.READY`` again.
  Meanwhile CONT follows ``TRIM_CONFIG[0]``. A continuous read in progress starts no
  new prefetch while ``CONTROL.READY`` is 0, so it misses at the first wrap that finds
  no page ready.
- ``host_cs_n`` high resets the per-command SCK state and ends the command. Nothing else
  is reset.

The persistent SCK flops are released by the synchronizer's output, which has no timing
relation to sck, so CS# must be high and SCK idle around that release. ``rst_n`` changes
within 4 ns after a clk edge, so the second clk edge that samples it high comes 16 to
20 ns after it rises. The release then reaches the SCK flops within the 10 ns bound of
the clk to sck crossing paths, 16 to 30 ns after the rise. The interface note asks for
CS# high and no SCK edge from the rise of ``rst_n`` until 40 ns after it. With SCK
insertion of at most 3.5 ns, every SCK edge then reaches the flops at least 12.5 ns
before the earliest release or 10 ns after the latest.

The clear under hrst_n (review case R14)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``hrst_n`` alone must never send a command to the wrong block. Clearing the table
asynchronously could change an entry in the middle of a lookup, and a command after the
clear would go to the bad block itself. The sequence is:

#. The fall of ``hrst_n`` passes a two-flop synchronizer on clk and raises
   ``remap_block``.
#. ``page_ctrl`` raises no new request while ``remap_block`` is high or
   ``CONTROL.READY`` is 0. A request raised on the edge where ``remap_block`` rises is
   still taken, and it finishes with the table as it was.
#. The remap counts as in progress while a request waits or sits in either stage, that
   is until the command has been taken into the array port register. That register is
   always free when a request arrives, since only one array operation is outstanding,
   and it then holds the command for ``arr_cmd_ready`` without the table.
#. Once the remap is idle, ``bbt_remap`` raises ``fabric_clear``, a clk flop that stays
   high while the synchronizer sees ``hrst_n`` low. The next hclk edge clears the valid
   bits and the four registers synchronously. The bad-block and spare-block fields are
   not cleared, since no lookup can use an entry whose valid bit is 0.
#. From then ``CONTROL.READY`` is 0, so the core stays blocked until the sequencer has
   reloaded the table and set it again.

The synchronizer and ``fabric_clear`` have no reset, so that ``rst_n`` alone never looks
like a fabric reset and a power-up with both resets low still clears the table. While
``rst_n`` is low no request is in the remap, so the clear goes ahead within the same
bound.

An hclk register that feeds the clk domain takes the fabric reset only on an hclk edge,
never asynchronously. An asynchronous clear of ``table_write`` would change ``req_ready``
of the remap in the middle of a clk cycle, and the flops of ``page_ctrl`` and
``bbt_remap`` that it steers could each resolve it differently. The data-phase registers
of ``ahb_slave`` (``data_write``, ``data_word``, ``data_byte_enable``) are therefore
cleared synchronously, on the first hclk edge that sees the fabric reset low. A write
whose data phase is open when ``hrst_n`` falls lands on that edge as without the reset,
and the clear above then acts on its entry or register as on any other. Transfers whose
address phase is sampled while the fabric reset is asserted are ignored. ``ahb_hrdata``
keeps its asynchronous reset, because it feeds only the port, so a read whose data phase
is open returns 0. The only asynchronous path of the fabric reset into the clk domain is
its two-flop synchronizer in ``bbt_remap``. The layout check that holds the design to
this is described in the Sambre-SNC verification plan, section Fabric reset check.

Minimum lengths
~~~~~~~~~~~~~~~

``rst_n``, 2 clk cycles. Its assertion is asynchronous on every flop of the clk and SCK
domains, so it acts within a gate delay and has no pipeline to drain. It must still be
seen on clock edges by two kinds of synchronous logic: the array sequencer, which resets
with it and samples it on clk (one edge), and the hclk registers that copy core state
(``STATUS``, ``ECC_SECTORS``, ``LANE_CYCLES``), which must take the reset values at least
once (one hclk edge). hclk edges come every 2 clk cycles, so 2 clk cycles (20 ns) covers
both.

``hrst_n``, 4 hclk cycles. Let H be the last hclk edge before ``hrst_n`` falls, and count
clk edges from it, so that hclk edges are H + 2, H + 4 and so on. ``hrst_n`` changes
within 8 ns of an hclk edge, so the first clk edge after the fall is H + 1. The worst
case is a request that ``page_ctrl`` raises on the edge where ``remap_block`` rises:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - clk edge
   * - Synchronizer first stage samples ``hrst_n`` low
     - H + 1
   * - ``remap_block`` rises, and the last request is raised on the same edge
     - H + 2
   * - The request enters stage 1
     - H + 3
   * - Stage 2 passes it to ``array_if``
     - H + 4
   * - ``array_if`` takes it, and the remap is idle
     - H + 5
   * - ``fabric_clear`` rises
     - H + 6
   * - The next hclk edge clears the valid bits and registers
     - H + 8

A metastable first stage delays the steps from ``remap_block`` on by one clk cycle, so
``fabric_clear`` rises on H + 7, and the clear still lands on H + 8. With no request in
the remap it lands on H + 4, or H + 6 after a metastable first stage. The clear thus
lands between the second and the fourth hclk edge after the fall.

``fabric_clear`` is computed again on every clk edge from the synchronizer, so it is
still high for H + 8 only if the synchronizer sampled ``hrst_n`` low on clk edge H + 5.
``hrst_n`` changes only just after hclk edges, so it must stay low through hclk edge
H + 6, which is 3 hclk cycles (60 ns). We state 4 hclk cycles (80 ns), so that the
clear lands on an edge that still samples ``hrst_n`` low and one cycle of margin is
left. The first transfer after the reset then already sees the cleared registers. Its
release takes 2 more hclk edges through ``reset_sync``, and the first transfer is taken
on the third.

``host_cs_n`` high, 30 ns. Three needs are covered:

- ``cs_high`` must see every high period, because it ends a continuous read. CS# is
  asynchronous to clk, so at least one clean sample and one that may go metastable need
  2 clk periods. With the skew between the rise and fall paths of the delay line added,
  we take 3 clk periods, 30 ns.
- The per-command reset passes the delay line (a few ns at the slow corner) and must
  hold every per-command flop in reset before CS# falls again, well within 30 ns.
- The command queue. The closest commands are one-edge commands, tCSH + tSU = 37 ns
  from edge to edge. The SCK side sees the queue's read pointer through a two-flop
  synchronizer on sck, so on each edge it knows the reads made up to two edges
  earlier, at least 74 ns before. An entry leaves the queue within 64 ns of its edge
  (the first three steps of the status latency), so the SCK side sees at most three
  entries and the 4-entry queue never appears full.

Throughput
----------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step (core cycles)
     - Cycles
   * - Page fill, 2,176 beats of 16 bits
     - 2,176
   * - Syndromes, during the fill
     - 0 after the codeword's last beat
   * - Berlekamp-Massey, 16 iterations
     - at most 40
   * - Chien search, 8,448 positions at 8 a cycle
     - 1,056
   * - Hand-off of 16 corrections and start-up
     - at most 16
   * - Last correction written, 16 read-modify-writes at one every 2 cycles
     - at most 36
   * - Lane time per codeword with LANES 2 and 3 (limit 1,150)
     - at most 1,148
   * - Host streaming one page, x8 at 50 MHz (4,352 x 20 ns)
     - 8,704

The lane time runs from the solver taking the syndromes to the last correction written,
or to the uncorrectable verdict, and includes any stall on the correction queue. The
testbench prints it as ``FIGURE lane_cycles N`` and the sign-off limit holds the largest
over all runs to 1,150.

The lane hands over its last correction at most 1,112 cycles after taking the syndromes,
and the one correction writer serves the lane whose codeword took its syndromes first. A
lane alone is therefore done by about 1,131. The worst case is a younger codeword whose
last root came early, so that its corrections are already queued ahead when the older
codeword's verdict arrives: the queue is first in, first out, and the older codeword's
last write slips by up to 17 cycles, to about 1,148. That leaves 2 cycles of margin; the
bench's pages with both lanes handing over at once read 1,128 and 1,143.

With LANES = 2 and the array sending a beat a cycle, codeword 1 ends at beat 1,056 and
its lane is done by 1,060 + 1,150 = 2,210. Codeword 3 ends at beat 2,112 and is taken by
its lane by cycle 2,210 at the latest, so it is done by 3,360. The last beat is 2,176,
and with the record writes the page is READY by 2,176 + 1,194. The status bridge
publishes it within 6 more cycles, inside the 1,250 cycles of the interface note.
Array stalls only spread the codewords further apart.

A continuous read then fetches the next page in about 5 + 2,176 + 1,194 = 3,375 cycles
against 8,704 for streaming a page, so the array may send its beats at down to about 30%
of the clk rate (7,444 cycles a page) before the host sees a miss. A stream that starts
right after the 13h at a column above about 2,660 reaches its first wrap before page
P + 1 can be ready.

With LANES = 1 the four codewords share one lane, and the limit of 1,150 does not apply.
The solver takes a codeword's syndromes while the Chien search still serves the codeword
before it, and the lane time runs on while the result waits, so ``LANE_CYCLES`` includes
that wait and can saturate. While the solver holds codeword 1, the lane cannot take
codeword 2's syndromes, and ``fill_path`` holds ``arr_rd_ready`` low for about 38 cycles
near beat 1,590. The Chien search serves one codeword at a time, 1,059 cycles each with
its take and verdict, and the solver and the correction writes of a codeword overlap the
searches of its neighbours. Each codeword is therefore done at most 1,150 cycles after
the one before it. The lane takes codeword 0 at beat 528, so with the array at a beat a
cycle codeword 3 is done by 528 + 4 x 1,150 = 5,128, which is 2,952 cycles after the
last beat at 2,176. With the record writes and the status bridge the page is ready about
2,970 cycles after its last beat, inside the 3,000 cycles of the interface note and still
within the streaming time. Array stalls only spread the codewords further apart.

Timing budgets
--------------

- Host output: 20 ns less the 13 ns output delay leaves 7 ns from the SCK edge at the
  pin, less 0.6 ns of uncertainty. SCK insertion (at most 3.5 ns), clock-to-output and
  the wire to the west edge fit in 6.4 ns. The output and enable registers sit beside
  their pins with the lane mux ahead of them and only wire after them.
- Host input: data arrive 13 ns after the edge and are captured 7 ns later. With a
  minimum input delay of 0, each input needs hold delay equal to the insertion delay.
- Array: 4.5 ns of 10 ns each way, so the array port is registered at the south edge
  with no logic between pin and register.
- AHB-Lite: 8 ns of 20 ns each way, registered at the north edge.
- SRAM reads on clk: data leave about 5.5 ns after the rising edge, which leaves about
  4 ns for the wire and the capture register. Every port-0 read lands in a register in
  the channel below the macro. The macros' Liberty is typical only, so their paths carry
  a 10% derate and their figures are estimates.
- Corners: ss at 1.60 V and 100 C for setup, with hold also at ff, and 5% on-chip
  variation.

Floorplan
---------

The block is one flat level. The nine macros take 52% of the outline, and hard lanes of
about 0.5 mm2 each would strand most of the channel area, so the lanes are placed flat in
regions. The macro rows stand 60 um from the west edge, and the two lanes share the east
column beside the port-0 corners of the rows.

Outline
~~~~~~~

The outline is a 3:2 rectangle, fixed at RTL freeze from a starting utilization of 55%.
Utilization counts the standard-cell area with scan, spare and tap cells, before the clock
tree and repair, over the core less the macros and their halos. On the frozen netlist that
rule gives a die of 2,409 x 1,606 um (3,868,854 um2), derived in the run record "Fixed
outline at 55% starting utilization". None of three macro arrangements routed at that size,
so the layout keeps the first outline, 2,570 x 1,713 um (4.40 mm2), at 40.1% starting
utilization, and the 55% outline stands as a missed target. The core holds 625 rows of 5,562
sites, from (5.52, 5.44) to (2,564.04, 1,705.44) um, and the margin outside it keeps the
cells clear of the pins.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Item
     - Size
   * - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 683.1 x 416.54 um, 0.285 mm2
   * - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 479.78 x 397.5 um, 0.191 mm2
   * - Nine macros, 3 x (2 x 0.285 + 0.191)
     - 2.28 mm2
   * - Row width, 479.78 + 70 + 683.1 + 70 + 683.1
     - 1,985.98 um
   * - Width, 60 (west band) + 1,985.98 + 524.02 (east column)
     - 2,570 um
   * - Height, 94.86 (south band) + 3 x 416.54 + 107.86 + 87.16 (channels) + 173.5
       (north band)
     - 1,713 um
   * - Core less the macros and their 10 um halos, 4.349 - 3 x (2 x 0.307 + 0.209)
     - 1.88 mm2, 1.04 mm2 of cells at 55%
   * - Cells with scan, spare and tap cells on the frozen netlist
     - 0.755 mm2, 40.1%

The bands, rows and channels take the whole height.

Macro rows
~~~~~~~~~~

Each page buffer has one row, buffer 0 at the south next to the array pins. From west to
east a row holds ``spare`` (256x32), ``data_hi`` and ``data_lo`` (512x32), with 70 um
gaps. Every macro is mirrored about its vertical axis (MY), so port 1's data and clock
pins face north with its address pins at the west end, and port 0's data pins face south
with its address and control pins at the east end. The three macros of a row share their
top edge.

.. list-table:: Lower-left corners (um)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Macro
     - x
     - y, buffer 0
     - y, buffer 1
     - y, buffer 2
   * - ``spare``
     - 60
     - 113.9
     - 638.3
     - 1,142.0
   * - ``data_hi``
     - 609.78
     - 94.86
     - 619.26
     - 1,122.96
   * - ``data_lo``
     - 1,362.88
     - 94.86
     - 619.26
     - 1,122.96
   * - Row top
     -
     - 511.4
     - 1,035.8
     - 1,539.5

Each row top sits 0.8 um above a multiple of 6.9 um (74, 150 and 223 steps), an offset at
which these SRAMs are known to route. The rows are 524.4 and 503.7 um apart, which leaves
channels of 107.86 and 87.16 um under the data macros and of 126.9 and 106.2 um under the
spare macros. The north band is the tallest space because it holds the AHB logic. Every
macro has a 10 um halo that holds no cell, row or tap, and global placement blocks the
same 10 um.

After MY, a few port-1 address pins sit on the south edge of each macro near its west end
(``addr1[8:7]`` of the 512x32, ``addr1[7:4]`` of the 256x32). They are fed through the
70 um gaps. The gaps and the west band also carry every other net that crosses the rows,
mainly the request buses that go to all three buffers and the host read path. East of
the first gap, every vertical cut outside the second gap crosses all three rows, so
horizontal wires pass only in the bands and channels, about 1,311 tracks in all. The
guide regions below keep the larger units from spreading across that stretch.

Areas
~~~~~

Placement is free outside the regions below. The table gives what each area is planned
for.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Area
     - Place (um)
     - Content
   * - West band
     - x 0 to 60
     - Host pins at mid-height, host logic (output registers, command decoder) beside
       rows 1 and 2, read mux from the three buffers.
   * - Macro rows
     - x 60 to 2,045.98
     - One row per buffer, as above.
   * - South band
     - y 0 to 94.86
     - Array pins, array registers and encoder in the east part, fill path, port-0
       logic of buffer 0.
   * - Channels
     - 107.86 (channel 1) and 87.16 (channel 2) between rows
     - Port 1 of the row below (sck, towards the west) and port 0 of the row above
       (clk, towards the east). The west end of channel 2 holds the host logic.
   * - North band
     - y 1,539.5 to 1,713
     - AHB pins, AHB slave, table and remap, port 1 of buffer 2, scan pins.
   * - East column
     - x 2,045.98 to 2,570
     - The two lanes, beside the port-0 corners of the rows.

Placement regions
~~~~~~~~~~~~~~~~~

The regions are exclusive. Their members stay inside and no other cell enters. The two
lane regions hold the lanes until the clock tree, and the three guide regions steer their
units through placement only.

.. list-table::
   :header-rows: 1
   :widths: 10 36 12 24 18

   * - Region
     - Box (um)
     - Area
     - Members
     - Held through
   * - lane0
     - x 2,065.98 to 2,564.04, y 5.44 to 855.44
     - 0.423 mm2
     - ``u_lane[0]``
     - placement
   * - lane1
     - x 2,065.98 to 2,564.04, y 855.44 to 1,705.44
     - 0.423 mm2
     - ``u_lane[1]``
     - placement
   * - fabric
     - x 500 to 2,065.98, y 1,549.5 to 1,705.44
     - 0.244 mm2
     - ``u_ahb``, ``u_table``, ``u_remap``
     - detailed placement
   * - host
     - x 5.52 to 570, y 1,035.8 to 1,122.96, and x 5.52 to 60, y 619.26 to 1,539.5
     - 0.099 mm2
     - ``u_host``
     - detailed placement
   * - array
     - x 1,363 to 2,065.98, y 5.44 to 84.86
     - 0.056 mm2
     - ``u_encoder``, ``u_array``
     - detailed placement

The lane boxes split the column at the middle of the core rows, lane 0 to the south. They
start 20 um east of the macros, which leaves the 10 um halo and a 10 um strip along the
macros' east edges open to other logic, for the port-0 pins there and the wires between
the channels. The lane regions may not pass 65% after synthesis, and the floorplan check
holds them to it on the placed design. The guide regions' fill is printed at the
floorplan but is not checked.

The fabric box lies in the north band under the AHB pins, because the AHB slave, the
table and the remap share the table's 1,472 wires. The host box takes the west end of
channel 2, up to the first gap, and the west band beside the two upper rows, next to the
host pins. Spread over both channels, the host's own wiring crossed the middle row. The
array box takes the south band east of the ``data_lo`` macros' west edge, where the array
pins gather, away from buffer 0's port-0 logic under the middle macros.

Global placement is routability- and timing-driven at a target density of 0.45. Repair
buffers placed among a lane's cells join that lane before each legalization. The guide
regions are dropped after the repair that follows detailed placement, and the lane
regions before the clock tree, since the tree's new buffers belong to no region and would
be pushed out of the lanes. Later legalizations move cells by a few sites only, so every
unit stays where it was placed.

Changes from the first floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first placed design on the plan's floorplan met placed timing but overflowed at
global route by 102,229 tracks. The causes were found one run at a time, and each change
below was judged at global route. A second round on later netlists moved the rows again
and added the guide regions. The runs and their figures are in the run record "First
routing: congestion at global route", and the run names below that start with a letter are
from its section Second round.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Item
     - First floorplan
     - Now
     - Reason
   * - Macro rows
     - From x 180
     - From x 60
     - The lane regions were L-shaped and 70% full, with an arm under the port-0 pins of
       buffer 0. The rows moved west to widen the east column from 424 to 544 um.
   * - Lane regions
     - East column, east part of the south band and channel ends
     - One box of the east column each
     - As above.
   * - Lane regions at the clock tree
     - Kept
     - Dropped before the tree
     - The fences pushed lane 0's leaf buffers into channel 1, with leaf wires up to
       1.2 mm and 3.0 ns of skew on clk.
   * - Halo in global placement
     - 40 um, the platform's default
     - 10 um
     - The 40 um halo hid 45% of the free rows and packed the rest at 62%.
   * - Gaps and east strip
     - 60 um gaps, 30 um strip
     - 70 um gaps, 10 um strip
     - More room for the wires between the channels at the middle gap. The lane boxes
       did not move (r9).
   * - AHB slave, table and remap
     - Top of the east column
     - North band from x 500
     - Without a region they drifted across the die, away from their shared wires.
   * - AHB pins
     - Anywhere on the north edge
     - x 1,130 to 1,430
     - Spread over the band, the pins drew the slave's registers apart, and its decode
       and read mux wires filled the band (r4).
   * - Host logic
     - Free
     - West end of channel 2 and west band
     - It had drifted east into channel 2, and its wiring crossed the middle rows (r1,
       r7).
   * - Encoder and array registers
     - Free
     - South band east of x 1,363
     - The encoder had settled in the middle of the south band (r1, r3).
   * - Bands and channels
     - South 160 um, channels 110 um, north 83 um
     - South 94.86 um, channels 107.86 and 87.16 um, north 173.5 um
     - The rows follow the 6.9 um rule. The AHB logic overflowed a 139 um north band by
       1,100 to 11,600 tracks, and a 173.5 um band by 76 to 845 (r6, r8). Taller
       channels routed worse.
   * - Placement density
     - 0.55
     - 0.45
     - Overflow fell from 15,771 to 9,631 tracks, and detailed routing finished for the
       first time (runs 12 and 15). Density 0.47 failed detailed routing (p1).
   * - hclk tree
     - Built alone
     - Balanced to clk
     - See Clock trees. Setup WNS after the tree, before repair, went from -1.25 to
       -0.89 ns (runs 15 and 21).
   * - met5 strap offset
     - Not set
     - 15.8 um
     - Other offsets left straps partly over the met4 ends at the first rows' macro
       edges, with no room for a via (see Power grid).

Pins by side
~~~~~~~~~~~~

The pin placer chooses each pin's place within its span on every run. The east edge has
no pins.

.. list-table::
   :header-rows: 1
   :widths: 12 54 8 26

   * - Side
     - Ports
     - Pins
     - Span (um)
   * - West
     - ``host_sck``, ``host_cs_n``, ``host_dq_in[7:0]``, ``host_dq_out[7:0]``,
       ``host_dq_oe[7:0]``
     - 26
     - y 696.5 to 1,016.5, mid-height
   * - South
     - ``arr_*``, ``clk``, ``rst_n``
     - 61
     - whole edge
   * - North
     - ``ahb_*``
     - 86
     - x 1,130 to 1,430, over the middle of the north band
   * - North
     - ``hclk``, ``hrst_n``, ``scan_en``, ``test_mode``, ``scan_in[15:0]``,
       ``scan_out[15:0]``
     - 36
     - whole edge

Power grid
~~~~~~~~~~

Standard cells take power from met1 rails, and met4 and met5 straps form the grid above
them. The met5 straps are the block's ``VDD`` and ``VSS`` pins. Each SRAM has its own ring
on met3 and met4 for ``vccd1`` and ``vssd1``, and the met5 straps cross every macro and
connect to the ring's met4 sides.

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 14 14

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
     - Offset (um)
   * - met1
     - Rails along the rows
     - 0.48
     - row
     -
   * - met4
     - Vertical straps, joined to met1
     - 1.6
     - 27.14
     - 13.57
   * - met5
     - Horizontal straps, joined to met4 and to the macro rings
     - 1.6
     - 27.2
     - 15.8

The met4 straps and the rings' met4 sides end near each macro's top and bottom edge. A
met5 strap that overlaps such an end by a fraction of its width leaves no room for a via,
and for the first rows only offsets from 15.7 to 15.9 um kept every strap clear. The rows
have moved since, and 15.8 um still gives a connected grid (run f2), but the range has not
been searched again. A move of the rows can need a new offset. Signals use met1 to met4
and clock nets met3 and met4, so met5 carries the grid alone.

Static IR drop is at most 3% per rail, 54 mV at 1.8 V, with 6 mW taken for each SRAM
(54 mW, 30 mA for the nine). The block is flat, so the whole 3% belongs to this level, and
the chip shares out its own budget above it. The grid has been checked for connectivity
only (clean on both nets in run 27, connected in run f2). IR drop has not been analysed yet.

Test and spare cells
~~~~~~~~~~~~~~~~~~~~

- Full scan, 16 chains, stitched by location and kept within one clock domain, spare
  flops included. No chain ends on the first stage of a synchronizer.
- Spare groups (flop, NAND, NOR, mux, inverter) sit on a grid, so that no cell is more
  than 100 um from one, for 2 to 3% of cell area. Each group's flop is on the clock net
  and a scan chain of the logic around it, and on the reset of most of its neighbours
  (tied off where most have none), so that a flop used by an ECO clocks and resets like
  them. Its data input stays tied low until an ECO uses it.
- The two groups nearest the middle of the AHB pins are the exception. Their flops are on
  the ungated clk tree, the core reset and a clk chain, for the respin's REFRESH register
  and ``hclk_phase_n``. The AHB logic around them is on hclk and gated clocks, and
  ``hclk_running`` takes a spare flop of that hclk logic.

Metal-only respin
-----------------

After base sign-off everything through li1 is frozen. The respin uses spare cells only,
moves none, and makes two changes of at most 30 gates each. Both revisions ship, so the
base RTL and scripts stay as they are; the respin is a patch and an ECO script with its
own sign-off under the same limits.

#. Octal fast read takes 10 dummy cycles instead of 8. In the base, Read From Cache
   addresses its first byte when the 4-bit dummy counter reads 5 (edge A + 6), two
   edges before the launch on A + 8, in every mode. In the respin this happens at
   counter value 7 in x8 only, so the first byte is launched on A + 10. x1, x4 and
   every other command keep their dummy counts, and the busy test stays at A + 1.
#. Sticky REFRESH bit, ``STATUS[16]`` (review case R17). It is set when a page becomes
   READY and its page record count [4:0] is 14 or more. The compare is decoded directly
   from the count (``count[4] | count[3] & count[2] & count[1]``, since the count is at
   most 16) and does not use ``ECC_THRESHOLD``, so a threshold set by the sequencer
   cannot move it. An uncorrectable codeword does not set it. An AHB read of
   ``STATUS`` returns it and clears it, and a page that sets it in the same cycle wins.
   The flop is a clk spare near the AHB logic and is cleared by ``rst_n``. The base
   ``STATUS`` read decode is reused.

   A clk register sees the address phase of the read on two clk edges, and only the second
   is an hclk edge that loads ``ahb_hrdata``. A clear on the first would lose the bit, so
   the read clears REFRESH only where ``hclk_phase`` is high. An hclk spare,
   ``hclk_running``, takes the fabric reset on every hclk edge, so it changes only just
   after hclk edges. A second clk spare, ``hclk_phase_n``, holds the inverse of the phase:
   it takes the NAND of ``hclk_running`` and itself, so it toggles on every clk edge while
   ``hclk_running`` is high and is held high otherwise. ``hclk_phase`` is then high in the
   clk cycles that end on an hclk edge. Neither register takes the fabric reset
   asynchronously, so the reset reaches the clk domain only as a path from an hclk
   register. The read decode therefore has 20 ns to REFRESH, which the respin's
   constraints must state as two clk cycles from the AHB inputs.

The two revisions differ only in the following. Everything else in this specification holds
for both.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Behaviour
     - Base
     - Revision B
   * - Read From Cache dummy cycles, x1 / x4 / x8
     - 8 / 8 / 8
     - 8 / 8 / 10
   * - First byte of Read From Cache in x8
     - launched on edge A + 8
     - launched on edge A + 10
   * - ``STATUS[16]``
     - reads 0
     - REFRESH
   * - Spare flops in use
     - none
     - ``refresh``, ``hclk_phase_n`` and ``hclk_running``

.. list-table:: ``STATUS[16]`` REFRESH in revision B
   :header-rows: 1
   :widths: 35 65

   * - Event
     - Effect
   * - A page becomes READY with a record count of 14 to 16
     - Set, whatever ``ECC_THRESHOLD`` and the record's uncorrectable bit hold.
   * - A page becomes READY with a count of 13 or less, or a prefetch is dropped
     - No change. REFRESH stays set until it is read.
   * - AHB read of ``STATUS`` (a transfer with HWRITE low)
     - Returns REFRESH, then clears it on the hclk edge that ends the address phase.
   * - Set and clear in the same clk cycle
     - Set. The read returns the old value and the next read returns 1.
   * - Writes, idle or busy cycles and reads of other registers
     - No change.
   * - ``rst_n``
     - Cleared.
   * - ``hrst_n``
     - No change. A ``STATUS`` read whose address phase is sampled on the first hclk edge
       after ``hrst_n`` falls still clears it and returns 0, and later reads clear nothing
       until ``hclk_phase`` restarts after the release. An AHB-Lite master issues no
       transfer while its own reset is asserted.

Each change is proven equivalent to the changed RTL and signed off again.
