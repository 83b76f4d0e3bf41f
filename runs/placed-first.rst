Placed design
=============

Synthesis and placement of the full RTL at LANES = 2 with the current flow (``make place``,
ss_100C_1v60, ideal clocks, placement parasitics, scan flops swapped in and stitched, spare
groups and taps in, 5% derates and 10% on the SRAMs, the locked uncertainties).

.. code-block:: text

   group            wns_ns     tns_ns    failing
   clk               1.060      0.000          0
   hclk              1.996      0.000          0
   sck               0.444      0.000          0
   asynchronous      1.408      0.000          0
   path_delay        2.152      0.000          0

This is the floorplan of the routing record's second round (guide regions for the host, the
encoder and the AHB logic, 70 um gaps, a 173.5 um north band). Synthesis gave 73,760 cells.
The floorplan check met 25 of 25 targets: lane regions at 59.4% and 58.9% of their free area
(63.3% and 63.2% with the placement repair), spare groups at 2.76% of the cell area in 364
groups with no cell more than 68.4 um from one,
16 chains holding all 9,529 flops, each chain in one clock domain and none ending on a
synchronizer's first stage. The early sign-off run on the placed DEF passed its four checks
(placement taps, constrained, exceptions, sdc).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - placement
     - clk
     - hclk
     - sck
     - recovery
   * - first, plan's floorplan
     - -0.099 (``hrst_n`` pin into a clk flop)
     - +2.469
     - +3.156
     - +0.212
   * - current flow, ideal SCK
     - +1.067
     - +3.646
     - -1.668 (16 endpoints)
     - -1.283 (153 endpoints)
   * - first round's floorplan, SCK insertion taken
     - +1.380
     - +3.220
     - +0.604
     - +1.188
   * - second round's floorplan (current)
     - +1.060
     - +1.996
     - +0.444
     - +1.408

The first placement's one miss was the ``hrst_n`` pin driving a clk flop with 2 ns left after
its 8 ns budget; the remap now takes the fabric reset from its hclk synchronizer. Keeping the
CS# clear delay in the layout (it had been removed by the flow's buffer removal) put 4.8 ns of
delay cells on the paths from the CS# pin to the SCK flops. With ideal clocks these paths lose
the SCK insertion that the capturing flops get, and read 1.7 ns short; the layout now times
SCK with the 2 ns insertion of the first tree before the tree exists, and leaves that latency
out of the host port delays, which count from the pin.
