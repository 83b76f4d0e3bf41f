Runs
====

One line a run that decided something. Timing is at ss_100C_1v60 for setup and ff_n40C_1v95
for hold, in ns; overflow is global-route tracks over capacity; DRC is the router's count;
area is cells and macros in um2. A dash means the run did not reach that figure. The last
column gives the title of the run's record in this folder.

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
     - First synthesis and the choice of LANES
   * - bench
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - Bench run
   * - bench groups with the dropped READY pages (tb_final)
     - RTL simulation, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - Bench run
   * - first placement (plan's floorplan)
     - placement
     - clk -0.099 / -0.099, hclk +2.469, sck +3.156 (ideal clocks)
     - -
     - -
     - -
     - 83,596 instances
     - Placed design
   * - current flow
     - placement
     - clk +1.060, hclk +1.996, sck +0.444, recovery +1.408
     - -
     - -
     - -
     - 73,760 cells
     - Placed design
   * - routing second round, f2
     - GDS
     - clk +0.02, hclk +1.66, sck +0.44, TNS 0
     - +0.10
     - 22,083
     - 0
     - 3,133,612
     - First routing
   * - first whole sign-off run (on routing run 27)
     - sign-off
     - -8.163 (CS# crossing), -13.434 (shift, rst_n)
     - +0.134
     - -
     - 0, DRC and LVS pass
     - 809,787 um2 of cells, 71.7%
     - First whole sign-off run
   * - routing run 0 (plan's floorplan)
     - global route
     - -4.46 / -373 (after tree, before repair)
     - -
     - 120,510
     - -
     - -
     - First routing
   * - routing run 27
     - GDS
     - clk +0.055, hclk +1.421, sck +0.017; rst_n paths -0.464 / -49.9
     - +0.133
     - 6,790
     - 0
     - 3,120,590
     - First routing
   * - current RTL on run 27's flow
     - global route (fails)
     - -
     - -
     - 26,295
     - -
     - -
     - First routing
   * - 55% outline, three rows (A6)
     - global route
     - placed clk +0.53
     - -
     - 75,329
     - -
     - -
     - Fixed outline at 55% starting utilization
   * - 55% outline, rearranged rows (E10; E6-like through detailed routing)
     - global route; detailed route stopped
     - placed clk +1.10
     - -
     - 34,694; 34,845
     - 5,741
     - -
     - Fixed outline at 55% starting utilization
   * - 55% outline, columns (c13)
     - global route
     - placed clk -0.97
     - -
     - 62,967
     - -
     - -
     - Fixed outline at 55% starting utilization
   * - routing run int2 (frozen RTL) with the ECO stage
     - GDS after ECO; whole sign-off run
     - func ss: CS# -4.19, one more path -0.02
     - +0.100
     - 26,336
     - 0
     - 819,332 um2 of cells
     - Second whole sign-off run
   * - routing run int3 with the ECO stage
     - GDS after ECO; whole sign-off run with --record
     - func ss: CS# -4.15, three more paths to -0.467; recovery -0.352
     - +0.128
     - -
     - 0
     - 827,221 um2 of cells
     - Second whole sign-off run
   * - routing run int3 with the ECO stage, fed at the strap ends
     - power and IR checks only (0.29% VDD, 0.30% VSS)
     - -
     - -
     - -
     - -
     - -
     - IR drop at the strap ends
   * - routing margin, runs base, a1, a2, a3 (5 threads, to global route)
     - clock tree and global route
     - after the tree: sck +0.060, +0.036, +0.149, +0.666
     - -
     - 23,389; 32,146; 29,141; 24,008
     - -
     - -
     - Routing margin at the present outline
   * - ci10: clean checkout with the reset trees, ECO allowed to repair them
     - GDS after ECO; CI steps
     - func ss: recovery -3.445 (chains strung on the reset trees), setup -0.301
     - -
     - 25,899
     - 0
     - -
     - Third whole sign-off run
   * - ci10 with the reset trees kept from ECO repair
     - GDS after ECO; make signoff, then a whole run with --record
     - func ss: -0.525 (one detoured net); recovery +0.454
     - +0.131
     - 25,899
     - 0
     - 827,476 um2 of cells
     - Third whole sign-off run
   * - ci10 ECO with full tracks for the reroutes (5 threads, not kept)
     - ECO stage
     - ECO's own estimate -0.296, 6 slew pins
     - +0.068
     - -
     - 0
     - -
     - Third whole sign-off run
   * - respin dry run on the ci10 layout
     - spare mapping and placement timing
     - change 1 +7.81; change 2 +3.16 with two clk cycles
     - +0.38
     - -
     - -
     - 10 and 24 spare cells
     - Respin dry run
   * - hand-off views from the ci10 layout (4 threads a session)
     - LEF and Liberty at ss, tt, ff
     - model at ss: host inputs +0.009, AHB inputs +1.504 against the port budgets
     - model at ff: +0.131 at the array inputs
     - -
     - -
     - -
     - Hand-off views from the closure layout
   * - GDS layer comparison on a rebuild of the ci10 GDS and copies of it
     - GDS
     - -
     - -
     - -
     - -
     - -
     - GDS layer comparison
   * - revision B bench groups (bench_b)
     - RTL simulation, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - Revision B bench
   * - fourth whole sign-off, ECO stage with the detour step (ci10, 8 threads)
     - whole sign-off, SIGNOFF OPEN (die-area goal only)
     - +0.195 / 0
     - +0.131
     - -
     - 0
     - 827,476 um2 of cells
     - Fourth whole sign-off run
   * - respin of revision B on that layout (ci10, 8 threads)
     - routed respin, GDS, XOR, proof
     - +1.387 (new paths, router's extraction)
     - +0.385
     - -
     - 0
     - 12 and 24 spare cells
     - Respin of revision B
   * - whole sign-off of revision B on the respin (ci10, 8 threads)
     - whole sign-off, SIGNOFF OPEN (die-area goal, tool row on equiv)
     - +0.183 / 0
     - +0.126
     - -
     - 0
     - 827,476 um2 of cells
     - Whole sign-off of revision B
   * - whole sign-off of revision B against its ECO synthesis (ci10, 8 threads)
     - whole sign-off, SIGNOFF OPEN (die-area goal only)
     - +0.183 / 0
     - +0.126
     - -
     - 0
     - 827,476 um2 of cells
     - Whole sign-off of revision B against its ECO synthesis
   * - make signoff on the clean checkout ci13 (8 threads)
     - both whole sign-offs and own checks, SIGNOFF OPEN (die-area goal only) for each
     - +0.195 and +0.183 / 0
     - +0.131 and +0.126
     - -
     - 0
     - 827,476 um2 of cells
     - Both sign-offs from make signoff on a clean checkout
   * - hand-off models with early and late arcs, both revisions (ci13 build, 4 threads a session)
     - Liberty at ss, tt, ff, compared with the block port by port
     - written models at ss up to 0.31 ns better than the block at the outputs; adjusted equal
     - written models at ff up to 0.112 ns better; adjusted equal within 0.001 at every port
     - -
     - -
     - -
     - Hand-off models with early and late arcs
   * - make signoff on the clean checkout ci14, release 1.0.1 (8 threads)
     - both whole sign-offs and own checks, SIGNOFF OPEN (die-area goal only) for each
     - +0.195 and +0.183 / 0
     - +0.131 and +0.126
     - -
     - 0
     - 827,476 um2 of cells
     - Both sign-offs from make signoff on a clean checkout, release 1.0.1
   * - release 1.0.1 layout rebuilt from ``db8e198`` (8 threads), own checks of release 1.1 on it
     - ECO result
     - fabric reset: 91 clk registers through the reset arcs, hclk -2.869 at ss
     - -
     - -
     - 0
     - SRAM pins: 137 of 192 over 0.5 ns at ss, worst 1.011 ns
     - Repairs of release 1.1
   * - release 1.1 base, first ECO result (``2940a24``, 8 threads)
     - slack, electrical, clocks subsets
     - +0.138 / 0
     - +0.102
     - 18,782
     - 0
     - clocks failed: 4 register clock pins at 152.8 ps at tt
     - Repairs of release 1.1
   * - release 1.1 base with the clock-pin repair (``423cdd4``), whole sign-off with ``--record``
     - whole sign-off, SIGNOFF OPEN (die-area goal only)
     - +0.133 (shift) and +0.805 (func) / 0
     - +0.080
     - 18,782
     - 0
     - 814,872 um2 of cells
     - Repairs of release 1.1

   * - release 1.1 revision B on the new base (``e7e24b4``), whole sign-off with ``--record``
     - whole sign-off, SIGNOFF OPEN (die-area goal only)
     - +0.126 (shift) and +0.636 (func) / 0
     - +0.080
     - -
     - 0
     - 11 and 28 spare gates, 3 spare flops
     - Repairs of release 1.1
   * - release 1.2 base with the two-copy status bridges (``926e419``), whole sign-off with ``--record``
     - whole sign-off, SIGNOFF OPEN (die-area goal only)
     - +0.315 (func) and +0.725 (shift) / 0
     - +0.085
     - 17,231
     - 0
     - 817,944 um2 of cells
     - Repairs of release 1.2
   * - release 1.2 revision B, first respin (``926e419``), whole sign-off with ``--record``
     - whole sign-off, SIGNOFF FAIL (electrical)
     - +0.309 / 0
     - +0.080
     - -
     - 0
     - slew 1.681 ns at ``spare_337_flop/D``; 13 and 22 spare gates, 3 spare flops
     - Repairs of release 1.2
   * - release 1.2 revision B, respin with ``hclk_running`` next to the synchronizer (``49b124c``), whole sign-off with ``--record``
     - whole sign-off, SIGNOFF OPEN (die-area goal only)
     - +0.317 (func) and +0.714 (shift) / 0
     - +0.082
     - -
     - 0
     - 13 and 26 spare gates, 3 spare flops
     - Repairs of release 1.2
