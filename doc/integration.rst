Sambre-SNC integration notes
============================

Sambre-SNC (module ``sambre_snc``) is one flat hard block for the serial NAND die, with
its nine SRAM macros inside. It connects to the SPI pads on the west, the array sequencer
on the south, and the die's AHB-Lite fabric and scan on the north. The ports, registers
and protocols are in the Sambre-SNC interface. This note covers what chip integration
needs beyond them.

Ports and clocks
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 10 36 40

   * - Interface
     - Side
     - Clock
     - Budget at the block's pins
   * - Host
     - west
     - ``host_sck``, up to 50 MHz, asynchronous, stops between commands
     - 13 ns input and output delay, against the SCK pin
   * - Array
     - south
     - ``clk``, 100 MHz
     - 4.5 ns each way
   * - AHB-Lite
     - north
     - ``hclk``, 50 MHz
     - 8 ns each way
   * - Scan and test
     - north
     - every clock at 25 MHz in scan shift
     - 40% of the period
   * - Resets
     - south (``rst_n``), north (``hrst_n``)
     - synchronous to their clocks
     - 40% of the period

- ``hclk`` is ``clk`` divided by two outside the block, and its rising edges must
  coincide with every other rising edge of ``clk``. The two are timed as synchronous, so
  the divider's output and ``clk`` must reach the block's pins balanced, with the skew
  that the chip's timing allows between them.
- SCK insertion inside the block is at most 3.5 ns. The host port budget assumes that
  the package, the pad ring and the data-sheet clock-to-output use the other 7 ns of
  the SCK cycle.
- ``host_cs_n`` must be high at power-up and whenever the pad is not driven (a pull-up
  at the pad), and ``host_sck`` low.
- In functional mode ``scan_en`` and ``test_mode`` are tied to 0 by the chip's test
  controller. ``test_mode`` at 1 also holds off the CS# reset of the SCK side, so that
  ``host_cs_n`` plays no part in scan shift. ``scan_in`` and ``scan_out`` carry 16
  chains, each within one clock domain.

Reset sequence
--------------

#. Apply power with ``clk`` and ``hclk`` running, ``rst_n`` and ``hrst_n`` low and CS#
   high. The array sequencer is reset by the same ``rst_n``.
#. Hold ``rst_n`` low for at least 2 clk cycles and ``hrst_n`` for at least 4 hclk
   cycles. Both clocks must run during the reset, because the table is cleared by a
   synchronous sequence.
#. Release ``rst_n`` while CS# is high and SCK is idle, 30 ns clear of any SCK edge on
   either side. Release ``hrst_n`` in any order with it.
#. The sequencer loads ``TRIM_ID``, ``TRIM_CONFIG``, ``ECC_THRESHOLD`` and the bad-block
   table over AHB-Lite, then sets ``CONTROL.READY``. Each table entry that it makes
   valid is written as a whole word, because only the valid bits have a reset.
#. The core clears its page buffers within 600 clk cycles of the ``rst_n`` release.
   Once that is done and ``CONTROL.READY`` is set, OIP falls and the host may start.

Either reset may later be asserted alone. ``rst_n`` alone keeps the register file and
the table. ``hrst_n`` alone keeps the page buffers and core status, but resets
``CONTROL``, ``ECC_THRESHOLD`` and the trims and clears every valid bit of the table. The
core then stays busy until the sequencer has loaded them again and set
``CONTROL.READY``, as at power-up.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, brought out as its met5 straps.
Standard cells connect through ``VPWR`` and ``VGND``, and the SRAM macros through
``vccd1`` and ``vssd1``, which are tied to ``VDD`` and ``VSS`` inside the block by their
met4 rings and the met5 straps. The power pins are not in the RTL or the netlist's port
list. Signals use met1 to met4 only.

The block uses its whole static IR-drop budget of 3% per rail at its own level, taking
6 mW for each active SRAM. The chip's grid must keep its own drop to the block's met5
pins within the chip budget.

Hand-off views
--------------

``make handoff`` rebuilds the block and writes the views to ``build/handoff/``:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - File
     - Content
   * - GDS
     - ``sambre_snc.gds``
     - Layout with the SRAM and standard-cell layouts merged in.
   * - LEF
     - ``sambre_snc.lef``
     - Abstract: outline, pins by side, met1 to met4 obstructions, met5 supply pins.
   * - Liberty
     - ``sambre_snc_ss_100C_1v60.lib``, ``sambre_snc_ff_n40C_1v95.lib``
     - Timing model per corner, from the routed block with its parasitics.
   * - Netlist
     - ``sambre_snc.v``
     - Final gate-level netlist with scan and spare cells, without power pins.
   * - SPEF
     - ``sambre_snc_max.spef``, ``sambre_snc_min.spef``
     - Extracted parasitics.
   * - SDC
     - ``sambre_snc_func.sdc``, ``sambre_snc_shift.sdc``
     - Constraints for each mode, as used for sign-off.

None of these files is committed. They are made from a clean checkout by ``make
handoff``, which runs the flow through routing first when its database is missing. The
block's sign-off state is given in the README; until ``make signoff`` passes, the views
come from the best routed database and are not signed off.

Respin
------

A metal-only respin changes only layers above li1. It adds 2 dummy cycles to octal Read
From Cache and a REFRESH bit in ``STATUS[16]`` (see the interface note). Its views are
made the same way and keep the base's LEF, pin positions and power pins.
