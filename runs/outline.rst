Fixed outline at 55% starting utilization
=========================================

The plan fixes the outline at RTL freeze from a starting utilization of 55%, counted as the
standard-cell area with scan, spare and tap cells, before the clock tree and repair, over the
core less the SRAMs and their halos, in a 3:2 rectangle. The supply-grid hook of the flow now
writes these figures for every run (``starting_utilization.txt`` in the layout reports).

Arithmetic
----------

Figures from the floorplan of routing run int2 (frozen RTL, present outline of 2,570 x
1,713 um):

.. list-table::
   :header-rows: 1

   * - item
     - um2
   * - standard cells with scan and spare cells, without taps
     - 723,509
   * - tap cells (1.67% of the free rows)
     - 31,435
   * - SRAMs (six 683.1 x 416.54, three 479.78 x 397.5)
     - 2,279,368
   * - their 10 um halos
     - 188,194
   * - core (2,558.52 x 1,700.00)
     - 4,349,484
   * - starting utilization: 754,944 / (4,349,484 - 2,467,562)
     - 40.1%

At 55% the free area F must satisfy 0.55 F = 723,509 + 0.0167 F, so F = 1,356,700 um2 and
the cells with their taps come to 746,200 um2. The core is then F + 2,467,562 = 3,824,200
um2. The flow keeps 5.52 um at the east and west and 5.44 um at the north and south between
core and die, so a die of W = 1.5 H needs (1.5 H - 11.04)(H - 10.88) = 3,824,200, which gives
H = 1,605.8 um and W = 2,408.7 um. On the row and site grid:

- die 2,409 x 1,606 um, 3,868,854 um2 (3.87 mm2), core 2,397.96 x 1,595.24 um.

The layout trials below used 2,411 x 1,607 um (3,874,477 um2, core 2,399.96 x 1,596.12), from
the same arithmetic on the netlist before the last RTL change (757,529 um2 of cells); the two
differ by 0.15%.

This outline is below the 3.98 mm2 at which, by the plan's estimate, three rows of macros
still fit with their channels. Of the 1,596 um of core height, the three rows take 1,249.6 um
and leave 346.5 um for the south band, two channels and the north band, against 463.5 um
today. Every vertical cut through the middle of the rows crosses all three macros, which
block met1 to met4 entirely, so horizontal wires pass only in those bands.

Attempts
--------

Three arrangements were tried, each judged at global route on the same netlist with the
same flow otherwise. Overflow is global-route tracks over capacity; the committed flow at the
present outline ends global route with 22,083 to 26,336 (runs f2, int1, int2), which the
detailed router clears.

Three rows with re-derived bands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The present arrangement (one row a buffer, [256x32][512x32][512x32], all MY) with the band
heights, the lane, fabric, host and array regions and the met5 strap offset derived again
for the smaller die. The lanes need about 775,000 um2 at 63% and the fabric logic about
145,000 um2, while the east column holds about 590,000 um2, so about 330,000 um2 of lane or
fabric logic has to sit in bands 40 to 107 um high.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow
   * - A1
     - bands S 88.0, C1 73.4, C2 101.0, N 95.1; middle row flipped (MX); lanes in the east
       column with arms of 961 um into the bands; fabric over the whole north band
     - 109,201
   * - A3
     - A1 with all rows MY
     - 103,462
   * - A4
     - lane 1 in a west column, lane 0 in the east column
     - 101,493
   * - A2
     - fabric at the top of the east column, lane arms to x = 373
     - 172,922
   * - A5
     - A3 with the global-route layer adjustments halved
     - 79,832
   * - A6
     - A3 with a taller north band (S 88.0, C1 59.6, C2 87.2, N 122.7)
     - 75,329
   * - A7
     - A6 with the south band at 74.2 um
     - 99,023
   * - N1
     - A6 with the lane utilization at 0.632 instead of 0.63
     - 84,670

Placed timing met in every group on A6 (clk +0.53 ns). Global-route capacity fell by 25%
against the present outline (1,238,694 against 1,655,652), and demand rose by 10% (911,426
against 830,748), from the lane arms and the fabric spread along thin bands. Between 1,042
and 1,745 nets cross each vertical cut from x = 700 to 1,600, against about 1,010 tracks.
N1 shows that a trivial change moves the total by about 10,000.

Rearranged rows
~~~~~~~~~~~~~~~

Rows of mixed macros, the middle row shortest, so that the lanes get a block of 658 x 681 um
east of it and narrower areas beside the other rows. The south row (the three 512x32 ``lo``
macros) is mirrored about the x axis (MX), so channel 1 carries port 0 of the two lower rows,
and channel 2 port 0 of the north row, the host logic at its west end and the fabric logic.
The south and north bands are soft-blocked and carry wires only.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow
   * - E1
     - spare macros in the middle row, narrow lane areas beside the outer rows
     - 85,251
   * - E2
     - north row mixed so that its lane area is 449 um wide
     - 45,834
   * - E3
     - channel 1 94 um, channel 2 184 um
     - 71,023
   * - E4
     - bands soft-blocked, channel 1 115 um, channel 2 163 um
     - 47,701
   * - E6
     - E4 rows, channel 1 101 to 120 um, channel 2 184 um
     - 35,354
   * - E7
     - macros grouped by buffer in each row
     - 37,440
   * - E10
     - middle-row gaps of 40 and 20 um
     - 34,694
   * - E11
     - E10 with a region holding the north row's port-0 capture registers by their pins
     - 35,987
   * - E12
     - lane area widened; the same with placement seed 1
     - 38,284
   * - E13
     - E10 gaps with the rows from x = 35
     - 46,175

Placed timing met at ss in every run timed (E12: clk +1.30, hclk +2.18, sck +1.62 ns). The
global-route database of an E6-like run (34,845 tracks over) was taken through detailed
routing: the router stopped after 14 minutes with 5,741 violations, falling from 136,598 but
no longer improving. About 480 nets cross the middle row through a 34.5 um west band and two
gaps (the buffer port nets to each buffer's north-row macro, 96 port-1 read data of the south
row to the host, the page controller to the host and fabric); the narrow lane areas beside the
outer rows and channel 1 under ``u_buf2_hi`` make the rest.

Columns around a central region
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The six 512x32 macros in two columns of three against the east edge, the three 256x32 spare
macros in a column against the west edge, and the lanes in the 494 to 504 um wide region
between them, so that each channel is a short corridor between two macros. The arithmetic
did not allow channels that carry pins alone: the lanes fill the central region at about 64%,
so the other 254,000 um2 of logic (core logic and the AHB slave, table and remap) must sit in
the channels at 40 to 50%.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow
   * - c1
     - middle data row flipped, lanes in the central region, fabric in the north band
     - 90,508
   * - c2
     - data columns next to the spare column, lanes at the east edge
     - 103,647
   * - c3
     - guide regions holding the core logic in the channels
     - 139,795
   * - c5
     - spare column aligned with the data channels, host channel above spare 1
     - 73,220
   * - c7
     - soft keep-out (15%) over the south band
     - 65,692
   * - c8
     - c7 with the north band 14 um taller
     - 153,248
   * - c9
     - c7 with placement seed 1
     - 65,692
   * - c11
     - east and west strips of 5 um, central region 504 um wide
     - 69,369
   * - c13
     - c11 with the core reset synchronizer held by channel 1 and the south-band keep-out
     - 62,967

Global route had 1.23 million tracks against 1.65 million at the present outline for about
the same demand (0.80 to 0.85 million), so average usage was 65 to 69%. On c13 about 10,000
tracks of overflow lie in the north band (fabric logic), 8,500 and 6,000 in the west halves of
channels 1 and 2, 15,000 over the middle rows from vertical traffic that only the 20 um gap
between the data columns carries, and 7,000 at the lane corners. A 14 um move of one row took
the overflow from 66,000 to 153,000 (c8).

Result
------

No arrangement came near routing at 55%. The best global route was 34,694 tracks over (E10),
and an E6-like run stopped in detailed routing with 5,741 violations, while the present
outline ends global route 22,000 to 26,000 tracks over and routes clean. The cause is the
same in all three: the nine macros take 59% of the core and block every signal layer, and at
55% starting utilization (about 64% after the tree and repair) the bands and channels left
between them cannot carry both the cells and the wires that cross the macro rows.

The 55% outline (2,409 x 1,606 um, 3,868,854 um2) therefore stands as a missed target with
these three attempts, and the layout stays on the present outline of 2,570 x 1,713 um
(4,402,410 um2), where the starting utilization is 40.1%. Not tried: rotated macros (their
pins lie on met4 along the long edges), a fourth routing layer over the macros (met5 carries
the grid), and any outline between the two.

Why no further round
--------------------

After release 1.0 three changes on the design side were weighed against the 55% outline, each
removing nets that cross the macro rows. Their budget, against the worst vertical cut of the
three-row runs above and against the census of run record "Routing margin at the present
outline":

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - item
     - figure
     - source
   * - nets across the worst vertical cut (x = 700 to 1,600 um), three-row runs at 55%
     - 1,745
     - Three rows with re-derived bands, above
   * - horizontal tracks across that cut (met1 to met4 in the bands and channels)
     - about 1,010
     - the same
   * - the encoder's 224-bit parity sent at the array's width of 16 bits
     - at most 208 fewer
     - 224 - 16
   * - the host's byte of port-1 read data selected beside each buffer (8 of 32 bits, three
       buffers)
     - at most 72 fewer
     - 3 x (32 - 8)
   * - the table's 64 gated clocks grouped into fewer gates
     - at most 110 fewer
     - an estimate from the 64 clock nets, not recomputed from a layout
   * - nets left across that cut
     - at least 1,355, 34% over the tracks
     - 1,745 - 208 - 72 - 110, against 1,010

The cut argument alone rules the round out: with every one of the three changes the worst cut
still carries a third more nets than it has tracks.

The same changes against the census at the present outline (23,389 tracks over): the south
band, where the parity bus runs, holds about 4,000 (the parity bus's own share 1,394), the
table's gated clocks about 1,000, and buffer 2's port-1 read data about 400, together about
5,400 tracks (23%). Buffer 0's port-1 read data crosses the gaps between the macro columns,
whose census (about 1,200 and 950) does not separate it from buffer 2's port logic and the
page-controller cells there. Taking 23% off the best 55% run (34,694, E10) leaves about 26,700
tracks. That is above 26,336 (int2), the highest overflow in the run table on a layout that then
routed clean, but below the 28,420 that the routing-margin pending row quotes for the present
outline, a figure that no run record holds; counting both gaps whole as well (7,550 tracks, 32%)
would leave about 23,600. So the overflow figures do not rule the round out, and a proportional
cut of overflow is only an estimate; the vertical-cut budget above does.

The cause is the macros' share of the core: at 55% starting utilization the nine SRAMs
(2,279,368 um2) take 59.6% of the 3,824,200 um2 core (64.5% with their halos), against 52.4%
at the present outline, and they block met1 to met4, so every horizontal wire between the west
and east halves runs in the bands and channels between the macro rows.

This section was written from the figures of the runs above and of run record "Routing margin
at the present outline"; no new layout was run for it.

