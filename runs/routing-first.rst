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
