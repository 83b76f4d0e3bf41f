Sambre-SNC interface
====================

Sambre-SNC (module ``sambre_snc``) connects the SPI pins of a serial NAND die to its
array sequencer. It has three ports: the host port on SCK, the array port on the core
clock and the AHB-Lite port on the fabric clock. This note gives what is seen at those
ports and in the registers, and the outcome wherever two requests meet on one address
or resource. The internal structure is in the Sambre-SNC specification.

Ports
-----

``LANES`` (default 2, range 1 to 3) is the only parameter. It changes no port.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 100 MHz.
   * - ``rst_n``
     - in
     - 1
     - clk
     - Core reset, active low (see Resets).
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock, ``clk`` divided by two outside the block. Its rising edges
       coincide with every other rising edge of ``clk``.
   * - ``hrst_n``
     - in
     - 1
     - hclk
     - Fabric reset, active low (see Resets).
   * - ``host_sck``
     - in
     - 1
     -
     - SPI clock, up to 50 MHz, asynchronous to ``clk``. Low when idle (mode 0).
       It may stop at any time between commands.
   * - ``host_cs_n``
     - in
     - 1
     - sck
     - Chip select, active low. High ends every command.
   * - ``host_dq_in``
     - in
     - 8
     - sck
     - DQ inputs, sampled on rising ``host_sck``.
   * - ``host_dq_out``
     - out
     - 8
     - sck
     - DQ outputs, launched on rising ``host_sck``. Meaningful only where
       ``host_dq_oe`` is 1. Reads 0 while CS# is high.
   * - ``host_dq_oe``
     - out
     - 8
     - sck
     - Output enable per DQ line, 1 = driven. 0 while CS# is high or ``rst_n`` is low.
   * - ``arr_cmd_op``
     - out
     - 2
     - clk
     - 0 read, 1 program, 2 erase. 3 is never sent.
   * - ``arr_cmd_row``
     - out
     - 17
     - clk
     - Row after remap: block in [16:6], page in [5:0].
   * - ``arr_cmd_valid``
     - out
     - 1
     - clk
     - Command valid.
   * - ``arr_cmd_ready``
     - in
     - 1
     - clk
     - Sequencer takes the command.
   * - ``arr_rd_data``
     - in
     - 16
     - clk
     - Page data from the array, one beat.
   * - ``arr_rd_valid``
     - in
     - 1
     - clk
     - Read beat valid.
   * - ``arr_rd_ready``
     - out
     - 1
     - clk
     - Block takes the read beat.
   * - ``arr_wr_data``
     - out
     - 16
     - clk
     - Page data to the array, one beat.
   * - ``arr_wr_valid``
     - out
     - 1
     - clk
     - Write beat valid.
   * - ``arr_wr_ready``
     - in
     - 1
     - clk
     - Sequencer takes the write beat.
   * - ``arr_rsp_valid``
     - in
     - 1
     - clk
     - One-cycle pulse that ends a program or an erase.
   * - ``arr_rsp_fail``
     - in
     - 1
     - clk
     - With ``arr_rsp_valid``: 1 when the program or erase failed.
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - AHB-Lite slave select.
   * - ``ahb_haddr``
     - in
     - 12
     - hclk
     - Byte address.
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - Transfer type. NONSEQ and SEQ are transfers, IDLE and BUSY are not.
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - 1 = write.
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - 0 byte, 1 halfword, 2 or more word.
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - Write data, in the data phase.
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - Previous transfer done. An address phase counts only with ``ahb_hready`` at 1.
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - Read data, in the data phase. 0 while ``hrst_n`` is low.
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - Always 1 (no wait states).
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - Always 0 (OKAY).
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. 0 in functional mode.
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode: clock gates open, scan clocking, CS# reset of the SCK side held off.
       0 in functional mode.
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs. Unused in the RTL.
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs. Tied to 0 in the RTL, driven by the chains after scan
       insertion.

Resets
------

Each of the three resets can be asserted alone. The table gives what it does and the
shortest assertion that the block must handle. The lengths are derived in the
specification (section Resets). Both ``clk`` and ``hclk`` run throughout every reset.
``rst_n`` and ``hrst_n`` are timed as synchronous inputs, so they change within 40% of
a period after a rising edge of their clock.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Reset
     - Minimum
     - Effect
   * - ``rst_n`` low
     - 2 clk cycles (20 ns)
     - Asynchronous. The array port drops ``arr_cmd_valid``, ``arr_wr_valid`` and
       ``arr_rd_ready`` at once, and any array transfer in progress is abandoned by
       both sides (the sequencer is reset with ``rst_n``). The SCK side is held busy
       and takes no command, with ``host_dq_oe`` at 0. Core state returns to its
       reset values: buffer 0 is HOST, buffers 1 and 2 are FREE, OIP 1, the other
       status fields 0, I/O mode x1, CRNR 0, ``LANE_CYCLES`` and ``ECC_SECTORS`` 0. The AHB registers
       and the bad-block table keep their contents.
   * - ``rst_n`` release
     -
     - CS# must be high, and SCK must have no rising edge, from the rise of ``rst_n``
       until 40 ns after it. The core then clears all three buffers to FFh in
       parallel and reports OIP = 1 until the clear is done, at most 600 clk cycles
       after the release. Until then CONT follows ``TRIM_CONFIG[0]``.
   * - ``hrst_n`` low
     - 4 hclk cycles (80 ns)
     - The AHB interface is reset at once: ``ahb_hreadyout`` = 1, ``ahb_hresp`` = 0 and
       ``ahb_hrdata`` = 0, so a read whose data phase is open returns 0. A write whose
       data phase is open when ``hrst_n`` falls is taken on the hclk edge that ends that
       data phase, as without the reset. Every transfer whose address phase is sampled
       on a later hclk edge is ignored, up to the release. New array commands are held
       back and a remap already in progress finishes with the table as it was. Then, on
       one hclk edge between the second and the fourth after the fall, ``CONTROL``,
       ``TRIM_ID`` and ``TRIM_CONFIG`` go to 0, ``ECC_THRESHOLD`` to 14 and the valid
       bit of every table entry to 0. The bad-block and spare-block fields keep their
       contents. From then the core is busy because ``CONTROL.READY`` is 0, and CONT
       follows ``TRIM_CONFIG[0]``.
   * - ``hrst_n`` release
     -
     - Let R be the first hclk edge that samples ``hrst_n`` high. Address phases on
       edges R and R + 1 are ignored. The first transfer taken is the one whose
       address phase is sampled on edge R + 2.
   * - ``host_cs_n`` high
     - 30 ns
     - Ends the command (see Host port). Resets the per-command state of the SCK side
       through a delay line, so that the last SCK edge of the command is always
       captured first. This reset is held off while ``test_mode`` is 1. Persistent
       SCK-side state (I/O mode, CRNR, crossing counts) is kept.

When ``rst_n`` and ``hrst_n`` are asserted together, each has the effect above. The
valid bits are cleared within the same bound, because no remap is in progress while
``rst_n`` is low.

Host port
---------

Timing at the pins
~~~~~~~~~~~~~~~~~~

Every figure is at the block's pins and refers to the rising edge of ``host_sck``.
SCK insertion inside the block is at most 3.5 ns.

.. list-table::
   :header-rows: 1
   :widths: 14 56 15

   * - Symbol
     - Parameter
     - Value
   * - tSCK
     - SCK period
     - at least 20 ns
   * - tSU
     - ``host_dq_in`` and CS# fall before the rising edge that samples them
     - at least 7 ns
   * - tH
     - ``host_dq_in`` hold after the rising edge
     - at least 0 ns
   * - tV
     - ``host_dq_out``, ``host_dq_oe`` valid after the launch edge
     - at most 7 ns
   * - tHO
     - previous ``host_dq_out``, ``host_dq_oe`` held after the next launch edge
     - at least 0 ns
   * - tCHH
     - CS# rise after the last rising edge of a command
     - at least 0 ns
   * - tCHS
     - CS# rise before a rising edge that is not to count
     - at least 7 ns
   * - tCSH
     - CS# high time
     - at least 30 ns
   * - tDIS
     - ``host_dq_oe`` at 0 after CS# rises
     - at most 15 ns
   * - tSTATUS
     - last edge of a command (or the CS# rise that ends a continuous read) to the
       first edge of a Get Feature that must show its effect on WEL, CONT, ECCS,
       E_FAIL or P_FAIL
     - at least 200 ns

Edges are counted from 1, the first rising edge after CS# falls. SCK edges while CS# is
high have no effect.

Lanes and modes
~~~~~~~~~~~~~~~

The I/O mode feature (D0h) selects the lane width for every phase of every command,
opcode included. It is changed by Set Feature D0h and takes effect from the next
command.

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 16 30

   * - Mode
     - Input lines
     - Output lines (``host_dq_oe``)
     - Edges a byte
     - Order
   * - x1 (00)
     - DQ0
     - DQ1 (``8'b0000_0010``)
     - 8
     - bit 7 first
   * - x4 (01)
     - DQ[3:0]
     - DQ[3:0] (``8'b0000_1111``)
     - 2
     - bits [7:4] first
   * - x8 (10)
     - DQ[7:0]
     - DQ[7:0] (``8'b1111_1111``)
     - 1
     - whole byte

Input lines outside the mode are ignored. In an output phase ``host_dq_oe`` rises on the
launch edge of the first output and stays at the mode's value until CS# rises.

Commands
~~~~~~~~

A command is an opcode byte, its address bytes, then dummy cycles and output data, or
input data. Let E be the edges per byte. A is the edge that samples the last address
bit, and D is the dummy count. The first output bit, nibble or byte is launched on edge
A + D and sampled by the host on edge A + D + 1. Output byte k is launched on edges
A + D + kE to A + D + kE + E - 1.

.. list-table::
   :header-rows: 1
   :widths: 8 20 10 16 18 28

   * - Opcode
     - Name
     - Address bytes
     - Dummy D (x1/x4/x8)
     - Data
     - Notes
   * - FFh
     - Reset
     - 0
     -
     -
     - Clears WEL and ends a continuous read. Served while busy.
   * - 9Fh
     - Read ID
     - 1, ignored
     - 1 / 1 / 1
     - out: ``TRIM_ID`` bytes [7:0], [15:8], [23:16], repeated
     - Served by the SCK side, busy or not. A ``TRIM_ID`` write shows in every byte of a
       Read ID whose first edge is tSTATUS or more after the write's data phase.
   * - 06h
     - Write Enable
     - 0
     -
     -
     - Sets WEL.
   * - 04h
     - Write Disable
     - 0
     -
     -
     - Clears WEL.
   * - 0Fh
     - Get Feature
     - 1, feature
     - 1 / 1 / 2
     - out: feature byte, repeated
     - Served while busy. Each byte, repeats included, carries the feature's value at
       its launch edge.
   * - 1Fh
     - Set Feature
     - 1, feature
     -
     - in: 1 byte
     - Further bytes are ignored.
   * - 13h
     - Page Read to cache
     - 3, row in [16:0]
     -
     -
     - Busy-making.
   * - 0Bh, 03h
     - Read From Cache
     - 2, column in [12:0]
     - 8 / 8 / 8
     - out: bytes from the column
     - 03h is the same command as 0Bh.
   * - 02h
     - Program Load
     - 2, column in [12:0]
     -
     - in: bytes from the column
     - Unloaded columns read FFh afterwards.
   * - 84h
     - Random Program Load
     - 2, column in [12:0]
     -
     - in: bytes from the column
     - Other columns keep their contents.
   * - 10h
     - Program Execute
     - 3, row in [16:0]
     -
     -
     - Busy-making. Needs WEL.
   * - D8h
     - Block Erase
     - 3, row in [16:0]
     -
     -
     - Busy-making. Needs WEL.

Address bits above the stated field are ignored. An opcode not in the table makes the
rest of the command do nothing, with ``host_dq_oe`` at 0.

The edges that follow from the table are listed below for checking. "Last" is the edge
on which the command completes.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Command
     - x1
     - x4
     - x8
   * - FFh, 06h, 04h: last
     - 8
     - 2
     - 1
   * - 9Fh: A, first launch
     - 16, 17
     - 4, 5
     - 2, 3
   * - 0Fh: A, first launch
     - 16, 17
     - 4, 5
     - 2, 4
   * - 1Fh: last
     - 24
     - 6
     - 3
   * - 13h, 10h, D8h: last
     - 32
     - 8
     - 4
   * - 0Bh, 03h: A, busy test, first launch
     - 24, 25, 32
     - 6, 7, 14
     - 3, 4, 11
   * - 02h, 84h: A, last edge of data byte k
     - 24, 32 + 8k
     - 6, 8 + 2k
     - 3, 4 + k

Completion and CS#
~~~~~~~~~~~~~~~~~~

- A command completes on its own last edge. A CS# rise at or after that edge (tCHH)
  leaves it complete.
- A CS# rise before the last edge aborts the command, which then has no effect at all.
- A Read From Cache has taken effect once its busy test edge (A + 1) has passed. CS#
  rise ends it at any later point.
- In a Program Load each data byte completes on its own last edge and is written. A
  byte cut short by CS# is dropped.
- Set Feature completes on the last edge of its data byte.

Features
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 62

   * - Address
     - Name
     - Access
     - Content
   * - A0h
     - (protection)
     -
     - Not implemented. Reads 00h, writes ignored.
   * - B0h
     - Configuration
     - RW
     - [0] CONT (continuous read). Other bits read 0. Follows ``TRIM_CONFIG[0]``
       while ``CONTROL.READY`` is 0 and during the buffer clear after ``rst_n``.
   * - C0h
     - Status
     - RO
     - [0] OIP, [1] WEL, [2] E_FAIL, [3] P_FAIL, [5:4] ECCS, [6] CRNR, [7] 0.
   * - D0h
     - I/O mode
     - RW
     - [1:0] 00 x1, 01 x4, 10 x8. A write of 11 is ignored. Other bits read 0.
       Written on the SCK side, busy or not. Reset to x1 by ``rst_n`` only.
   * - others
     -
     -
     - Read 00h, writes ignored.

Status bits:

- OIP is 1 from the last edge of a busy-making command (13h, 10h, D8h) until the core
  has finished it or ignored it. It is also 1 while the core is busy for another
  reason: the reset clear, or ``CONTROL.READY`` at 0.
- WEL is set by 06h and cleared by 04h, by FFh, and at the end of every executed 10h or
  D8h.
- P_FAIL is cleared when an executed 10h starts and set at its end from
  ``arr_rsp_fail``. E_FAIL does the same for D8h. Both are otherwise kept.
- ECCS: 00 no error, 01 corrected with the largest sector count below
  ``ECC_THRESHOLD``, 11 corrected with the largest count at or above it, 10
  uncorrectable. A page with no correction is 00 whatever the threshold. It is cleared
  to 00 when a 13h is taken and written when the 13h completes. In a continuous read it
  is the worst over the pages streamed (see Continuous read). Severity order is 10, 11,
  01, 00.
- CRNR is set when a continuous read reaches a wrap with the next page not ready. It is
  cleared by the last edge of the next 13h and by ``rst_n``.

Column map
~~~~~~~~~~

Columns 0 to 4,095 are the data bytes and 4,096 to 4,351 the spare bytes. Columns 4,352
to 4,359 give the ECC record of the page in the HOST buffer. Codeword i covers data
columns 1,024i to 1,024i + 1,023, metadata columns 4,096 + 4i to 4,099 + 4i and parity
columns 4,112 + 28i to 4,139 + 28i. Spare columns 4,224 to 4,351 are not protected. The
buffer holds the codeword as it is stored (parity with its offset), after correction.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Column
     - Read From Cache returns
   * - 0 to 4,351
     - The page byte.
   * - 4,352 + i
     - Sector byte of codeword i (i = 0 to 3): [4:0] corrected bits 0 to 16, [7] 1
       when uncorrectable (then [4:0] is 0), [6:5] 0.
   * - 4,356
     - Page record: [4:0] the largest sector count, [7] 1 when any codeword is
       uncorrectable, [6:5] 0.
   * - 4,357 to 4,359
     - 00h.
   * - 4,360 to 8,191
     - FFh.

The record columns read FFh after the buffer has been cleared (after a reset, or in a
new HOST buffer taken by 02h). The column counter moves up by one per byte and goes to
0 after 4,351, 4,359 and 8,191. In a Read From Cache with CONT = 1, each of these wraps
goes to column 0 of the next page (see Continuous read).

A Program Load uses the same counter. Bytes addressed to columns 4,352 and above are
dropped.

Busy handling
~~~~~~~~~~~~~

The SCK side sees OIP as its own busy flag OR the core's OIP from the last status it
took. The flag is set on the last edge of every busy-making command and cleared when the
core's completion count catches up. Only Read From Cache acts on this OIP, and only at
its busy test edge A + 1, which in every mode comes after enough edges of the same
command to take the core's latest status. When OIP is 1 there, the command leaves
``host_dq_oe`` at 0 for the rest of the command and is not passed to the core. Get
Feature and Read ID are served by the SCK side alone. Every other command, the one-edge
octal commands included, is passed to the core, which decides by its own state:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Command while the core is busy
     - Outcome
   * - 0Fh, 9Fh
     - Served.
   * - FFh
     - Clears WEL and ends a continuous read. The array operation in progress finishes
       normally.
   * - 1Fh D0h
     - Applied (the I/O mode lives on the SCK side).
   * - 13h, 10h, D8h
     - Ignored. OIP stays 1 for the running operation only.
   * - 06h, 04h, 1Fh B0h, 02h, 84h
     - Ignored. Load bytes are dropped.
   * - 0Bh, 03h
     - Not served: ``host_dq_oe`` stays 0 for the whole command.

A 10h or D8h taken while WEL is 0 is ignored in the same way. OIP can then read 1 for up
to tSTATUS after that command's last edge.

A Read From Cache is served whenever a Get Feature issued after the busy-making command
has returned OIP = 0.

The core serves the program-load queue ahead of the command queue. A command and a later
Program Load therefore take effect in the host's order when the load starts at least
tSTATUS after the command's last edge, which a host that polls OIP between them always
meets. Commands in the command queue always take effect in order.

Continuous read
~~~~~~~~~~~~~~~

With CONT = 1, a 13h of row P reads page P as usual. Once P is in the HOST buffer and OIP
has fallen, the core fetches row P + 1 (the row address plus one, across block
boundaries, wrapping from 1FFFFh to 0, each remapped) into a READY buffer. The next Read
From Cache streams from its column. CONT is taken at its busy test edge, and with
CONT = 1 every wrap of the column counter (after 4,351, 4,359 or 8,191) is a page wrap.
When the next page is ready, the stream continues with column 0 of that page on the
next launch edge without a gap, and the core then fetches the page after it. One page
is prefetched at a time. A page is ready at the latest 1,250 clk cycles after its last
array beat with LANES 2 and 3, and 3,000 with LANES = 1.

- The wrap edge is the edge that would launch column 0 of the next page. The next page
  is switched to when its last array beat came at least 1,250 clk cycles (3,000 with
  LANES = 1) plus 8 SCK periods before the wrap edge. It is a miss when its last array
  beat has not come by the wrap edge. Between the two, the outcome is free.
- The edge that addresses column 0 comes two edges before the wrap edge. A CS# rise
  after it and before the wrap edge may leave either page as HOST, and ECCS counts the
  page left as HOST.
- If the next page is not ready at the wrap, every later byte of the command is FFh,
  the HOST buffer stays as it is, and CRNR is set.
- The continuous read ends at the first CS# rise after its Read From Cache has passed
  its busy test edge, or when the core executes FFh, 13h, 10h, D8h, 02h or 84h. A page
  prefetched and not yet switched to is then dropped. Its array read still runs to the
  end. A Read From Cache that is not served does not end it.
- A later Read From Cache, without a new 13h, streams the HOST page and meets a miss at
  its wrap (FFh and CRNR) when its first edge comes at least tSTATUS after the CS# rise
  or the last edge of the command that ended the continuous read. Before that, the
  outcome of its first wrap is free.
- ECCS is the worst over the pages streamed since the 13h: page P and every page
  switched to at a wrap. A dropped page never counts. The value is held after CS# rises
  until the next 13h is taken.

Array port
----------

Every output of the array port comes straight from a flop, and every input is
registered before any logic.

Handshake rules
~~~~~~~~~~~~~~~

- A command or beat moves on a rising ``clk`` edge with valid and ready both 1.
- On ``arr_rd_*`` the sequencer raises valid without waiting for ready and keeps valid
  and the data steady until the beat moves. ``arr_rd_ready`` may change at any time.
- On ``arr_cmd_*`` and ``arr_wr_*`` the block samples the ready pin into a register
  before using it. It offers a command or beat with valid at 1 for exactly one cycle,
  drops valid for the next cycle while it checks whether the item moved, and then
  offers the next item, or the same one again unchanged. The sequencer must take an item
  only on an edge where valid is 1, and must not rely on valid staying high. A program
  therefore sends at most one beat every two cycles.
- ``arr_rsp_valid`` is a one-cycle pulse without ready.
- At most one array operation is outstanding. The block sends the next command only
  after the last read beat, or after the response of a program or erase.
- A program offers its first write beat only after the sequencer has taken the
  command.

Operations
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Operation
     - Sequence
   * - Read (op 0)
     - One command, then exactly 2,176 beats on ``arr_rd_*``. The block can take one
       beat a cycle. It may hold ``arr_rd_ready`` low while corrections or the ECC record
       use the buffer, and with LANES = 1 while the lane still holds an earlier
       codeword.
   * - Program (op 1)
     - One command, then exactly 2,176 beats on ``arr_wr_*``, then one response.
   * - Erase (op 2)
     - One command, then one response. The page bits of the row are sent as the host
       gave them.

Beat order of a page: for each codeword i = 0 to 3, 512 data beats, 2 metadata beats and
14 parity beats (528 beats); then 64 beats of spare columns 4,224 to 4,351. In each
beat, bits [7:0] hold the byte at the even column and bits [15:8] the next one. A
program sends the parity computed from the HOST buffer's data and metadata (with the
offset applied) in place of the buffer's spare columns 4,112 to 4,223.

Remap
~~~~~

The block field of every command's row is looked up in the bad-block table. The first
valid entry (lowest index) whose bad block equals row[16:6] replaces row[16:6] with its
spare block. Without a match the row is sent unchanged. Page bits [5:0] are never
changed. No array command is sent while ``CONTROL.READY`` is 0.

A table write and a command's lookup can meet (see Requests that meet). A lookup sees
one version of every entry, because no lookup starts during the data phase of a table
write, so a command uses the whole old entry or the whole new one.

AHB-Lite port
-------------

The slave has no wait states. An address phase counts when ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` are all 1. Write data are taken in the following
data phase, and read data are driven from a register in the data phase. Registers sit
on word addresses (``ahb_haddr[11:2]``). A halfword write writes the lanes chosen by
``ahb_haddr[1]``, a byte write the lane chosen by ``ahb_haddr[1:0]``. Reads return the
whole word. A read whose address phase falls in the data phase of a write to the same
register returns the written value. Writes to read-only bits and unused offsets are
ignored, and unused offsets and bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 12 50

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 000h
     - ``ID``
     - RO
     - 5343_0100h
     - Block identifier.
   * - 004h
     - ``CONTROL``
     - RW
     - 0
     - [0] READY. Set by the sequencer once trims and table are loaded. The core starts
       no array command and reports busy while it is 0.
   * - 008h
     - ``STATUS``
     - RO
     - see content
     - Core view: [0] OIP, [1] WEL, [2] E_FAIL, [3] P_FAIL, [5:4] ECCS, [8] READY.
       [6] reads 0, since CRNR is kept on the SCK side (Get Feature C0h bit 6).
       Reads OIP = 1 during a core reset.
   * - 00Ch
     - ``ECC_THRESHOLD``
     - RW
     - 0000_000Eh
     - [4:0] threshold for ECCS 01 or 11.
   * - 010h
     - ``ECC_SECTORS``
     - RO
     - 0
     - Sector bytes of the page that last became READY: byte i = codeword i, [4:0]
       count, [7] uncorrectable.
   * - 014h
     - ``LANE_CYCLES``
     - RO, write clears
     - 0
     - [10:0] the largest lane time per codeword in clk cycles since ``rst_n`` or the
       last write (any data), saturating at 2,047.
   * - 020h
     - ``TRIM_ID``
     - RW
     - 0
     - [23:0] Read ID bytes: manufacturer [7:0], device [15:8], device 2 [23:16].
   * - 024h
     - ``TRIM_CONFIG``
     - RW
     - 0
     - [0] power-up value of CONT. [1] reserved, reads 0.
   * - 100h to 1FCh
     - ``BBT[0..63]``
     - RW
     - [31] 0
     - Entry n at 100h + 4n: [31] valid, [26:16] bad block, [10:0] spare block. The
       block fields have no reset and are undefined after power-up until written.

``hrst_n`` resets the RW registers and the table's valid bits (see Resets). The
sequencer must write every entry that it validates as a whole word, because the block
fields of an entry are undefined until written. ``rst_n`` resets ``ECC_SECTORS``,
``LANE_CYCLES`` and the core fields of ``STATUS``, which are core state, and nothing
else on this port. ``STATUS`` and ``ECC_SECTORS`` follow the core with a lag of at most
2 hclk cycles. ``STATUS[8]`` is ``CONTROL.READY`` itself, without that lag. After a write
to ``LANE_CYCLES``, every read whose address phase is 3 or more hclk cycles after that
write's data phase returns the cleared value or a later figure.

Lane time is counted per codeword from the cycle the solver takes the syndromes to the
cycle the lane's last correction has been written, or to the uncorrectable verdict. With
LANES 2 and 3 its limit is 1,150 clk cycles. With LANES = 1 the solver can take a
codeword's syndromes while the Chien search still serves the codeword before it, and the
count runs on while the result waits, so the figure includes that wait and can saturate.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - AHB write to a table entry while a command that uses it is remapped
     - Let A be the clk edge (an hclk edge) that samples the write's address phase.
       The entry changes on clk edge A + 2, where the data phase ends. The command uses
       the whole old entry when ``arr_cmd_valid`` first rises for it on or before
       A + 2, and the whole new entry otherwise. A command that would have risen on
       A + 3 or A + 4 is held back and rises on A + 5 or later. Every table write holds
       commands back this way, whichever entry it writes. Writes to other registers hold
       nothing back.
   * - ``hrst_n`` falls while an array command is being remapped
     - The remap finishes with the table as it was and the command is sent with that
       row. The table is cleared afterwards. A command that had not yet entered the
       remap waits until ``CONTROL.READY`` is set again and is remapped with the new
       table. No command ever goes out with a half-cleared or empty table.
   * - Program Load and Read From Cache on the HOST buffer
     - Both use the HOST buffer. A read whose first edge is at least tSTATUS after the
       load's CS# rise returns the loaded bytes, FFh in unloaded columns after 02h, and
       the old contents in unloaded columns after 84h. An earlier read may return old,
       new or undefined data at a column being written.
   * - Two 02h in a row, or 02h right after a continuous read
     - 02h takes a cleared FREE buffer as the new HOST. A buffer takes 520 clk cycles to
       clear after it is freed. A 02h must start at least 5.2 us after the CS# rise that
       ends the previous 02h, and at least 5.2 us after the CS# rise that ends a
       continuous read. If no cleared buffer is ready, the core waits for one, and bytes
       that overflow the 16-entry load queue meanwhile are dropped.
   * - A command while busy
     - See Busy handling.
   * - Continuous-read wrap with the next page not ready
     - FFh for the rest of the command and CRNR set. The page is not switched to and
       does not count in ECCS.
   * - CS# rise on or right after a command's last edge
     - The command completes (tCHH = 0). The CS# reset of the SCK side reaches its
       flops only after the last edge has been captured.
   * - CS# rise before a command's last edge
     - No effect at all (abort).
   * - One-edge octal 06h right after a busy command, with SCK stopped in between
     - Passed to the core. Accepted when the core has finished the busy command, so WEL
       becomes 1. Ignored when the core is still busy. A stale SCK busy flag has no
       part in this.
   * - Get Feature C0h right after 13h, with no SCK edge in between
     - OIP reads 1. The SCK busy flag is set on the 13h's own last edge.
   * - Get Feature C0h after a continuous read
     - ECCS is the worst over the streamed pages, with the prefetched page excluded, as
       soon as tSTATUS has passed after the CS# rise.
   * - Get Feature while the core updates status
     - Every byte shows one state that the core held, before or after the update, never
       a mix of the two. A byte shows the update when the update came tSTATUS or more
       before the command's first edge, or when three SCK edges of the command fall
       between 70 ns after the update and the byte's launch edge. Otherwise it may show
       the state before the update.
   * - Commands faster than the core takes them
     - The command queue holds 4 entries, and the core takes one every 2 clk cycles,
       busy or not, while no Program Load entry is waiting. At the closest spacing that
       tCSH and tSU allow (one-edge commands, 37 ns apart) the queue never fills. A
       command that finds it full is dropped. A 02h that waits for a cleared buffer
       holds the queue up (see the 02h case above).

Metal-only respin
-----------------

The respin changes two things that are visible here. Everything else is as above.

- Read From Cache (0Bh, 03h) in x8 takes D = 10, so its first launch edge is 13. x1 and
  x4 keep D = 8.
- ``STATUS[16]`` REFRESH: set when a page becomes READY with a page record count [4:0]
  of 14 or more, whatever ``ECC_THRESHOLD`` holds. An uncorrectable codeword does not
  set it. An AHB read of ``STATUS`` returns it and then clears it; a page that sets it
  in the same cycle wins. ``rst_n`` clears it.
