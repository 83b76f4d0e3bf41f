GDS layer comparison
====================

The metal-only respin must leave every layer through li1 as the base has it, and the layer
comparison (``scripts/gds_xor.py``, ``make xor``) judges that on the two GDS files. Before any
respin GDS exists we timed it on the repaired GDS of a rebuild of the ci10 layout
(``eco.gds``, 180,659,104 bytes, 556 cells, 1,229,271 instances in the top cell, 2,570 x
1,713 um) and on copies of it, all with four workers in deep mode. The copies were made with
``tests/checks/xor_cases.py --full``.

.. list-table::
   :header-rows: 1

   * - compared with the base
     - layers
     - result
     - time of the comparison
   * - the same file (``make xor``)
     - 51
     - clean, exit 0
     - 117 s, 1.05 GB in the largest process
   * - a copy read and written again
     - 51
     - clean, exit 0
     - 126 s
   * - one logic cell moved 3 um
     - 51
     - exit 1, 18 frozen layers fail (diff 2 polygons, 1.80 um2)
     - 180 s
   * - one met2 rectangle added
     - 51
     - exit 0, met2 1 polygon, 0.70 um2, every other layer the same
     - 134 s
   * - the flow's GDS before the ECO stage against the one after it
     - 51
     - exit 1, 15 frozen layers fail (diff 2,044 polygons, 1,902 um2)
     - 216 s

The last pair was written ten minutes apart in one layout folder and may come from two builds,
so it serves only as a comparison with differences on most layers. Most of the time goes to
the routing layers (met1 and via each hold over a million polygons) and to the 6.6 million
labels on the text layer, which are compared one by one.

``make xor-test`` on a 240 x 200 um cut of the same GDS ran its 20 cases in 51 s, all
passing. Seven changed copies of the script, each in a scratch folder, were run through the
same cases, and each made at least one case fail: li1 taken as a routing layer, a one-sided
NOT in place of the XOR, labels counted in the respin only, no check of the database unit or
of the top cell name, an unknown layer read as the same, and a met5 difference failing.

Findings
--------

- The ci10 layout was rebuilt while these runs went on. A met2 copy made from the earlier GDS
  and compared with the later one showed 570 um2 of difference on met1 and changes on every
  routing layer up to met4, and none on the frozen layers. Flat regions gave the same met1
  area as deep mode (255.7 s against 35.8 s for that layer alone). We repeated the runs on a
  copy of the later GDS.
- Deep mode is checked against flat regions only on the cut that ``make xor-test`` uses and
  on that one full-size layer.

Not checked
-----------

- No respin GDS exists yet, so ``make xor`` with its defaults stops with "cannot compare".
- Labels are matched by text and position only. Their size and orientation, GDS properties,
  cell names and the hierarchy are not compared, and shapes are compared as merged areas.
- A GDS written with another database unit is refused (exit 2) even where its shapes would
  scale to the same geometry.
- Marker datatypes of the routing layers that the kit names (for example met3.fuse or the
  met1 option layers) count as routing, so a change there passes.
