Hand-off views from the closure layout
======================================

``make views`` wrote the block LEF and the three Liberty models from the repaired database of
the third whole sign-off run (clean checkout ``ci10``), with 4 threads a session. The abstract
took 2 s and each corner about 13 s, with the kit's maximum, nominal and minimum RC rules at
ss, tt and ff. A second build into an emptied ``build/views_out`` gave files equal byte for
byte, and the copies under ``views/`` come from the first.

.. code-block:: text

   abstract check: met (209 signal pins as in the layout, VDD and VSS 62 of 62 straps,
                   0 straps under a met5 obstruction, 0 of 248 strap ends blocked)
   PASS  rebuilt      4 of 4 items passed
   FAIL  rebuilt      2 of 4 items passed  (copies with one LEF pin moved by 0.46 um and one
                      setup value of ahb_hwdata[8] changed from 1.84024 to 1.94024)

The second ``rebuilt`` line is the run with the two changed copies, which were restored after
it. The abstract as written covers every met5 strap with one obstruction. It is rewritten with
the gaps between the straps in its place, and the check fails on the written form (124 straps
covered).

Port budgets on the models
--------------------------

``make views-budgets`` loads each model in sta inside a wrapper that drives its inputs from
``sky130_fd_sc_hd__buf_2``, loads its outputs with 20 fF and sets the port budgets of the
sign-off limits. Slack in ns, worst port in brackets:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Group, check
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - host inputs, setup
     - +0.009 (``host_dq_in[1]``)
     - +3.194
     - +4.325
   * - host inputs, hold
     - +1.923
     - +0.822
     - +0.451 (``host_dq_in[6]``)
   * - host outputs, setup
     - +2.492 (``host_dq_out[1]``)
     - +4.283
     - +5.013
   * - host outputs, hold
     - +3.330
     - +1.776
     - +1.159 (``host_dq_oe[7]``)
   * - array inputs, setup
     - +3.645 (``arr_rsp_fail``)
     - +4.379
     - +4.680
   * - array inputs, hold
     - +0.332
     - +0.194
     - +0.131 (``arr_rd_data[5]``)
   * - array outputs, setup
     - +2.846 (``arr_cmd_row[11]``)
     - +3.976
     - +4.433
   * - array outputs, hold
     - +1.696
     - +0.819
     - +0.492 (``arr_wr_data[0]``)
   * - AHB inputs, setup
     - +1.504 (``ahb_haddr[2]``)
     - +6.566
     - +8.607
   * - AHB inputs, hold
     - +0.737
     - +0.351
     - +0.191 (``ahb_haddr[7]``)
   * - AHB outputs, setup
     - +9.253 (``ahb_hrdata[1]``)
     - +10.392
     - +10.875
   * - AHB outputs, hold
     - +1.128
     - +0.543
     - +0.336 (``ahb_hrdata[18]``)

The same ports were timed inside the block in a session of the layout tool on the same
database and extraction, in func mode, with the project's constraints at ss and with the copy
without the driving cell at ff:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - Corner
     - Model
     - Block
   * - ``ahb_haddr[2]`` setup
     - ss
     - +1.504
     - +1.225
   * - ``host_dq_in[1]`` setup
     - ss
     - +0.009
     - -0.005
   * - ``host_dq_out[1]`` output setup
     - ss
     - +2.492
     - +2.299 (sign-off: +2.233)
   * - ``ahb_hrdata[24]`` output hold
     - ss
     - +1.128
     - +0.852 (sign-off: +0.975)
   * - ``arr_wr_data[0]`` output hold
     - ss
     - +1.696
     - +1.120
   * - ``ahb_hrdata[24]`` output hold
     - ff
     - +0.336 at ``ahb_hrdata[18]``
     - +0.242
   * - ``arr_wr_data[0]`` output hold
     - ff
     - +0.492
     - +0.284
   * - ``arr_rd_data[5]`` hold
     - ff
     - +0.131
     - +0.113 (no driving cell)

The models read up to 0.28 ns more setup slack than the block at ss. At the AHB inputs
0.19 ns of it is the reference: the block counts the budget from one register near the mean
hclk arrival (3.911 ns), the wrapper from the mean itself (3.724 ns). Hold at the outputs reads
0.1 to 0.6 ns better on the models than in the block. The early clock-to-output tables of the
models differ from their late ones by about 2 ps, so the early derate and the early clock path
are not in them.

Not checked
-----------

* The models leave out path exceptions with ``-to`` or ``-through``, which are the
  crossing bounds between ``sck`` and the core clocks and the CS# bound into its clk
  synchronizer. The budget report cuts those clock pairs.
* The abstract was not read by a router at a parent level, and no parent was built on it.
* Revision B has no database yet, so its views were not built.

Later
-----

The models were later rewritten with their early and late port arcs set from the block's own
derated port timing, which closes the hold difference above; the model-against-block tables
for every port group are in run record "Hand-off models with early and late arcs".
