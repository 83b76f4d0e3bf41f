First routing: congestion at global route
=========================================

The first placed design (plan's floorplan: macro rows from x = 180, lane regions in the east
column with arms into the south band and the channel ends, density 0.55) met placed timing
but overflowed at global route by 102,229 tracks, with 35% of the die over capacity and the
worst spot at the port-0 corner of ``u_buf0_lo``. Twenty-eight runs on one frozen netlist
(synthesis of 12:04) found the causes one at a time; each was judged at global route.

Causes and fixes
----------------

- The lane regions acted as fences for the clock tree. New clock buffers belong to no
  region's group, so the legalizer put lane 0's leaf buffers in channel 1, with leaf wires up
  to 1.2 mm. The clk tree had 3,521 buffers, 5.0 to 8.0 ns of latency and 3.0 ns of skew.
  The regions are now removed before the tree: 3.3 to 3.6 ns latency and 247 ps skew.
- The flow's macro placer soft-blocks a 40 um halo around every fixed macro by default. That
  hid 45% of the free rows (the west band, 80 of each channel's 108 um, most of each gap)
  and packed the rest at 62%. The halo is now the macros' own 10 um.
- The lanes were L-shaped and at 70% density, with an arm under buffer 0's port-0 pins. The
  macro rows moved to the west edge and each lane now takes one box of the east column.
- The AHB slave, the table and the remap share the table's 1,472 wires but drifted across
  the die. A region in the north band holds them together during placement.
- What remains is vertical traffic through the rows: the request buses broadcast to all
  three buffer ports and the host read path cross each row through the west band or the
  60 um gaps, where the busiest gap carries about 205 nets for about 160 tracks.

Runs
----

WNS and TNS are the flow's figures after the tree and before repair, over all path groups.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - reached
     - WNS / TNS (ns)
     - overflow
   * - 0
     - plan's floorplan on the new netlist
     - global route fails
     - -4.46 / -373
     - 120,510
   * - 1
     - lane regions removed before the tree; tie-cell padding; antenna hook
     - global route fails
     - -2.17 / -36
     - 44,931
   * - 2
     - macros at x = 60; lanes take the whole column
     - global route fails
     - -2.70 / -29
     - 37,311
   * - 3
     - 160 um AHB space at the column top
     - global route fails
     - -1.38 / -13
     - 28,908
   * - 6
     - AHB logic held in the north band
     - global route fails
     - -11.55 / -42
     - 25,266
   * - 11
     - macro placer halo 10 um
     - global route fails
     - -2.73 / -46
     - 25,659
   * - 12
     - gaps back to 60 um
     - global route fails
     - -1.40 / -24
     - 15,771
   * - 15
     - placement density 0.55 to 0.45
     - detailed route, 0 violations
     - -1.25 / -12
     - 9,631
   * - 21
     - hclk balanced to clk after the tree
     - global route
     - -0.89 (3 endpoints)
     - 8,991
   * - 27
     - met5 offset 15.8 um (no partial via overlaps at the macro edges)
     - GDS, 0 violations
     - see below
     - 6,790

Runs that made things worse and were dropped: a 250 um AHB space (34,664), lowered rows
(59,395), regions for the buffer ports' port-0 logic (53,509 and 64,470), soft blockages over
the gaps (21,666), density 0.40 (12,464), taller channels (22,669), a south-band region for the
array side (30,342), a routability target of 0.8 (13,028) and no routability-driven placement
(14,285).

Run 27
------

.. code-block:: text

   global route   6,790 tracks over adjusted capacity on 5,319 gcell edges, 47.7% usage
   detailed route 0 violations, 5.36 m of wire, 726,420 vias
   antennas       457 after global route, repaired with 101 diodes and 59 repeaters; 0 after
   setup (ss)     clk +0.055, hclk +1.421, sck +0.017; rst_n paths -0.464 (307 endpoints)
   hold (ff)      clk +0.133, hclk +0.170, sck +0.160; 580 hold buffers
   area           3,120,590 um2 of cells and macros, 72% of the core
   grid           check_power_grid clean on VDD and VSS

The raw ``rst_n`` reached the SCK side's 307 reset pins at 7.55 ns against the 10 ns
crossing bound; the SCK side now takes the synchronized core reset instead (RTL). The CS#
clear's delay cells were removed by the flow's buffer removal before placement; they are
now kept. Global-route overflow is not zero, though the router cleared it; the request
buses through the gaps are the next target. Run 27 predates those two changes.

Second round
------------

Later netlists of the current RTL routed far worse on the committed flow: global route
ended 26,295 tracks over capacity (r0), and small changes to the input moved the figure by
thousands. The free space is thin bands between three full-width macro rows. Every
vertical cut from x = 600 to 2,026, except at the two gaps, crosses all three rows, so
horizontal wires pass only in the bands and channels, about 1,311 tracks. From x = 600 to
1,300 between 1,278 and 1,592 nets crossed each cut, against under 650 west of x = 540 and
500 to 1,000 east of x = 1,400.

At x = 1,269.6 (1,554 nets) about half were wiring inside units smeared across the line:
the AHB slave, table and remap about 260, the encoder about 150, the clock 140, the host
138 and the page controller about 110. The buffer ports' port-0 macro wiring added about
200, ``data_lo``'s ``dout1`` to the host 32, the fill and fix broadcasts about 50 and
host-to-core nets about 20. The host had drifted east into channel 2 and the encoder to
the middle of the south band. The AHB logic overflowed the 139 um north band by 1,100 to
11,600 tracks depending on small input changes, the largest source of this variation.

The fix keeps the units out of the middle of the rows with guide regions, which are
released after placement: the host in the west end of channel 2 and the west band beside
the two upper rows, the encoder and array registers in the south band east of x = 1,363,
and the AHB slave, table and remap in the north band east of x = 500 under AHB pins
confined to x = 1,130 to 1,430. All rows moved down, by 13.8, 13.8 and 34.5 um, which
gives a 173.5 um north band. The gaps grew to 70 um and the east strip shrank to 10 um, so
the lane boxes kept their place. Global routing may now end with overflow, and the hook
after detailed routing stops the flow on any violation that remains or a missing report.

Overflow is at global route. All runs are on netlists of the current RTL.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow
   * - r0
     - flow as committed (3,855 edges short); placed slack sck -1.65, asynchronous -1.29
     - 26,295
   * - r0b
     - r0 with the layer adjustments halved, global route only
     - 14,900
   * - r1
     - host and encoder regions
     - 14,021
   * - r2
     - regions for the port-0 logic of buffers 0 and 2 (dropped)
     - 59,751
   * - r3
     - r1 with ``u_array`` in the encoder region (north band overflow from 1,100 to
       11,600)
     - 31,484
   * - r4
     - AHB pin window; seed 1 gave the same result
     - 28,309
   * - r5
     - fabric region also in the east of channel 2 (dropped)
     - 45,123
   * - r6
     - row 2 three steps lower
     - 23,315
   * - r7
     - host region in channel 2 and the west band
     - 23,604
   * - r8
     - all rows two more steps lower, north band 173.5 um (north band 92)
     - 21,130
   * - r9
     - host pins back to mid-height, 70 um gaps, 10 um strip
     - 20,634
   * - r9b
     - r9 with the layer adjustments halved
     - 11,250
   * - r10
     - regions for the fix and fill logic and the page controller in the east
       (dropped)
     - 27,046
   * - r11
     - fabric region west of the middle gap (dropped)
     - 25,986
   * - r12
     - row 2 one step higher (dropped)
     - 21,862
   * - f2
     - final flow on the current RTL
     - 22,083
   * - p1
     - f2 at density 0.47; detailed route stopped at 73 violations after about 43
       iterations
     - 28,039

Run f2
~~~~~~

.. code-block:: text

   global route   22,083 tracks over capacity, 372 gcell edges short
   detailed route 0 violations after about 32 iterations, 11.6 min
   setup (ss)     clk +0.02, hclk +1.66, sck +0.44, asynchronous +0.92, TNS 0
   hold (ff)      clk +0.12, hclk +0.10, sck +0.19; 339 hold buffers
   design rules   47 max-slew and 8 max-cap violations
   antennas       0
   grid           connected
   area           3,133,612 um2 of cells and macros, 72% of the core

The 47 max-slew and 8 max-cap violations are open. The result is not robust: the same
flow gave 14,695, 20,634 and 22,083 tracks of overflow with only the constraints or the
netlist changed, and the placement seed changes nothing. The north band sits on a cliff,
with 5,700 tracks of overflow there at 166.6 um and 76 to 845 at 173.5 um. A hot spot
stays at ``data_lo``'s south-west corner in row 0 (1,366, 97 um), where its port-1
address pins meet the array region's edge, and the lanes add 2,300 to 4,200 tracks of
overflow at the far east corners. Global-route overflow is left for the detailed router
to clear, which it did in f2 but not at density 0.47 (p1).

A clean clone of the committed flow reproduced f2 exactly: ``make final`` took 14 min 40 s on
6 cores, global route ended with 22,083 over capacity, detailed routing reached 0 violations
after 30 iterations, and the flow's final report gave a worst setup slack of +0.02 ns with no
negative slack (clk meets 9.98 ns, hclk 18.05 ns, sck 19.56 ns).
