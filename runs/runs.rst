Runs
====

One line a run that decided something. Timing is at ss_100C_1v60 for setup and ff_n40C_1v95
for hold, in ns; overflow is global-route tracks over capacity; DRC is the router's count;
area is cells and macros in um2. A dash means the run did not reach that figure.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS / TNS
     - hold WNS
     - overflow
     - DRC
     - area
     - record
   * - first synthesis, LANES = 2
     - synthesis
     - clk -1.48 (estimate)
     - -
     - -
     - -
     - 70,534 cells
     - ``synth-first-count.rst``
   * - bench
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - ``bench.rst``
   * - first placement
     - placement
     - clk -0.099 / -0.099, hclk +2.469, sck +3.156 (ideal clocks)
     - -
     - -
     - -
     - 83,596 instances
     - ``placed-first.rst``
   * - routing run 0 (plan's floorplan)
     - global route
     - -4.46 / -373 (after tree, before repair)
     - -
     - 120,510
     - -
     - -
     - ``routing-first.rst``
   * - routing run 27
     - GDS
     - clk +0.055, hclk +1.421, sck +0.017; rst_n paths -0.464 / -49.9
     - +0.133
     - 6,790
     - 0
     - 3,120,590
     - ``routing-first.rst``
   * - current RTL on run 27's flow
     - global route (fails)
     - -
     - -
     - 26,295
     - -
     - -
     - ``routing-first.rst``
