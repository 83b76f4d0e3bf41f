Respin dry run
==============

Every layer through li1 freezes with the base, so the spares must already serve both changes
of the metal-only respin. We mapped revision B (``eco/revision_b.patch``) onto the spare cells
of a scratch copy of the closure layout, the repaired database of the third whole sign-off run,
with ``make respin-dryrun``. The full report is ``respin-dryrun.txt`` in this folder.

The target synthesizes revision B like the base, takes the fan-in cones of the registers that
changed, maps each cone onto the spare kinds (flop, NAND2, NOR2, MUX2, inverter) and picks the
nearest free spares. It refuses a mapping with one wrong connection before the layout step
(self-test), and fails when a change needs more than 30 cells. Timing uses placement
parasitics for every net.

.. list-table::
   :header-rows: 1

   * - change
     - spare cells
     - distance to the logic joined
     - worst new path, setup at ss
     - hold at ff
   * - 1, octal fast read with 10 dummy cycles
     - 10 gates
     - 6 to 127 um
     - +7.81 ns
     - +0.86 ns
   * - 2, REFRESH in STATUS
     - 2 flops, 22 gates
     - 4 to 177 um
     - -6.16 ns with the base constraints; +3.16 ns with two clk cycles from the AHB inputs
     - +0.38 ns

After the dry run 362 flops, 345 NAND, 356 NOR, 364 mux and 359 inverter spares of 364 stay
free. REFRESH sits on ``spare_347_flop``, one of the two flops that the base keeps on the
ungated clk tree and the core reset next to the AHB pins, on leaf ``clknet_leaf_181_clk``.

Findings
--------

- With hclk aligned to clk, an AHB read of STATUS is seen on two clk edges, and only the
  second is the hclk edge that loads ``ahb_hrdata``. One clk flop cannot both return REFRESH
  on the read and let a set in the same cycle win. Revision B adds ``hclk_phase``, a second
  spare flop that toggles on every clk edge from the fabric reset, and clears REFRESH only in
  the hclk phase.
- The path from the AHB address inputs to REFRESH is then a two-cycle path of clk. It has no
  bench assertion yet, which the rules ask for before its multicycle exception may stand; this
  is open work of the respin.
- After scan shift without an ``hrst_n`` reset the phase flop can be wrong, so the first
  STATUS read could clear on the wrong edge.
- The patched netlist is not equal to revision B's RTL. ``make equiv-respin``, with revision
  B's synthesis stages as hints, found a difference at ``ahb_hrdata[16]`` in the patched
  netlist of a later routed respin trial, which holds the same two mapped changes. A short
  simulation of a write of ``0x0001_0000`` to TRIM_ID with a read of TRIM_ID right behind it
  confirmed it on both patched netlists: they return 0, while the RTL and the base layout
  netlist return ``0x0001_0000``.
- Change 2 hands the loads of ``u_ahb._0836_`` to a new function, but that base net also holds
  the merge of ``ahb_hwdata[16]`` into a read of the word being written, and the new function
  lacks it. The signature comparison missed it, because the merge needs two equal 10-bit word
  addresses at a writable word. With the input of ``spare_290_inv`` moved from
  ``respin_2_17`` to ``u_ahb._0836_``, which keeps the base function and adds the REFRESH term,
  the same proof passes. The figures are in Tools, section Respin proof.
- Revision B's synthesis is proved equal to its RTL (``make equiv-synth-b``).
- The new nets were not routed, and no sign-off subset ran on the patched copy.
