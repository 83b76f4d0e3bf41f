Routing margin at the present outline
====================================

At 40% starting utilization the global route of the committed flow ends 22,000 to 26,000
tracks over capacity, and the detailed router clears the rest. The metal-only respin will
reroute in this layout, so we looked for the causes and tried to remove them in the floorplan
and the region plan. Three attempts missed, and the committed flow stays the best.

All runs started from the same synthesis netlist, ran with 5 threads to global route, and are
judged by the total of the final congestion report (GRT-0096) and by setup after the clock tree
at ss, with propagated clocks and placement parasitics.

What fills the saturated zones
------------------------------

A census of the congestion report traced each congested net through buffers to the units that
it joins and shared each gcell's overflow among its nets (``flow/crossing_census.py`` was not
kept). On the committed flow (run ``base``, 23,389 tracks over):

- East column, about 4,700: wiring inside the lanes only, in two corners (lane 1 north-east,
  lane 0 south-west). Cell density there is no higher than elsewhere in the lanes, but the
  Chien search's term registers sit there with three to four times the lanes' share of repair
  buffers.
- North band, about 5,700: the table, AHB slave and remap wiring (about 3,300), about 800 clock
  nets of the table's 64 gated clocks (about 1,000), spare flops on table clocks (about 400)
  and buffer 2's port-1 read data to the host (about 400).
- South band, about 4,000: the encoder's 224-bit parity bus to the program path (1,394).
- Gaps between the macro columns (about 1,200 and 950 in the worst two): buffer 2's port logic,
  spread over channel 1, the gaps and channel 2; about 6,400 um2 of page-controller cells in
  the gaps; buffer 0's port-1 read data on its way to the host.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow
     - worst setup after the tree
   * - base
     - committed flow
     - 23,389
     - sck +0.060
   * - a1
     - program path in the array region; page controller and buffer 2's port in a region in
       channel 2
     - 32,146
     - sck +0.036
   * - a2
     - program path in the array region only
     - 29,141
     - sck +0.149
   * - a3
     - macro rows 1 and 2 one step (6.9 um) lower, so the north band is 180.4 um tall; met5
       offset 22.3 um to keep the straps' vias
     - 24,008
     - sck +0.666

- a1 cut the south band from 4,003 to 820, but the client buses of all three ports and their
  read data back to the fix arbiter and the program path then crossed the lower rows through
  gap 2 (3,340 and 3,228 there). A buffer port has about 400 nets to its macros and about 400
  to its clients, so it crosses one macro row wherever it sits.
- a2 cut the south band to 2,286, but buffer 0's port and the fill path followed the program
  path south, and the lowest row's gap 2 rose from 37 to 2,901. The program path reads port 0
  of all three buffers (about 180 nets, shared with the fix arbiter), so the parity bus along
  the band is the cheaper cost.
- a3 took 6.9 um from channel 1, which carries the least overflow per um of height, for the
  north band. The band fell only from 5,713 to 5,416, within the spread of 22,083 to 26,336
  that runs f2, int1 and int2 gave on one flow.

Cause and what stays open
-------------------------

The crossings come from the data flow: three buffer ports each talk to their macros and to
every client, the program path reads all three, and the host's read mux mixes macros from its
first gate, so placement alone cannot shorten them. Changes outside the floorplan could lower
the overflow (clustering the table's gated clocks in the tree, spare flops off the table's
clocks, less rebuffering in the lanes); none was tried. Global route without overflow is not
reached, no second seed was routed, and the margin stays an open item.
