First synthesis and the choice of LANES
=======================================

The first synthesis of the full RTL at LANES = 2 (``make synth``, slow corner ss_100C_1v60,
registers kept one for one, units kept apart) gave 70,534 cells, of which 8,906 are registers and
56,256 sit in the two lanes. This is the unit count that the synthesis step writes to
``build/synth/reports/unit_cells.txt``.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - ``u_lane[0]``
     - 28,203
     - 2,432
   * - ``u_lane[1]``
     - 28,053
     - 2,432
   * - ``u_table``
     - 2,471
     - 1,472
   * - ``u_host``
     - 2,089
     - 749
   * - ``u_remap``
     - 1,921
     - 107
   * - ``u_encoder``
     - 1,730
     - 224
   * - ``u_page_ctrl``
     - 1,204
     - 261
   * - ``u_fix``
     - 955
     - 372
   * - ``u_buf0_port`` to ``u_buf2_port``
     - 1,287
     - 342
   * - ``u_program``, ``u_fill``, ``u_array`` and the rest
     - 1,124
     - 415
   * - total
     - 70,534
     - 8,906

A lane is about 28,100 cells and the logic outside the lanes about 14,300, so the three legal
values give:

.. list-table::
   :header-rows: 1

   * - LANES
     - cells (estimate from this run)
     - distance from 83,000
   * - 1
     - 42,400
     - 40,600
   * - 2
     - 70,534 (synthesized)
     - 12,466
   * - 3
     - 98,600
     - 15,600

LANES = 2 comes nearest, and it is the plan's value, so it stays. The lanes came out near the
plan's 30,000 each, and the rest at about 60% of the plan's 23,000. After scan, spares, taps and
placement repair the placed design holds 83,596 instances (placed run, see the run table).
One lane alone also misses the throughput goal: a codeword every 1,056 cycles leaves the lane
no time to take the next syndromes before its search ends, and its figure saturates.
