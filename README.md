# Sambre-SNC

Sambre-SNC is the SPI NAND host interface and on-die BCH ECC controller of a stand-alone
serial NAND die. It sits between the SPI pins (x1, x4 and x8 SDR, SCK up to 50 MHz) and the
die's array sequencer, and holds three rotating page buffers of 4,352 bytes in nine SRAM
macros. Every page written to the array is BCH-encoded (t = 16 over GF(2^14), four 1,028-byte
codewords with 28 bytes of parity each), and every page read back is corrected in its buffer
before the host may read it. The die's sequencer configures it over AHB-Lite. It is one flat
sky130hd block, `sambre_snc`, at 100 MHz with two decoder lanes, in two revisions: the base,
and revision B, a metal-only respin (octal fast read with 10 dummy cycles, a sticky REFRESH
bit in STATUS) built on the base's spare cells.

![Routed layout](doc/images/routed.png)

The routed and repaired base layout, 2,570 x 1,713 um, as `make routed-picture` draws it: three
rows of buffer macros against the west edge, host logic in the west band, the two decoder lanes
in the east column, the AHB logic in the north band.

## Status

This drop is release 1.2. It repairs one fault of release 1.1 (commit `04868ff`) in both
revisions: an octal Get Feature or Read ID whose first edges met a second status update in
progress could show a state from before the host's own earlier command (WEL 0 about 1 us after
a 06h, or ID bytes of a TRIM_ID older than the last two writes). Each status bridge now keeps
two copies of its fields and a select bit, and the SCK side takes the named copy on every edge,
so no update in progress holds a field back. Dummy counts and edges are unchanged. The base was
laid out again by the flow from the repaired RTL, and revision B was put onto its spare cells
by the respin.

No ECO or metal change was carried over by hand: every ECO step (the ECO stage of the base,
the respin of revision B) runs in the flow, and none of the earlier scripts became unused.

Neither revision is signed off. Both whole sign-off runs end SIGNOFF OPEN with only the
die-area goal open (run record "Repairs of release 1.2", commits `926e419` for the base and
`49b124c` for revision B, 8 threads, `--record`). Closed: function, equivalence, timing in
every mode and corner, electrical rules, DRC, LVS, antennas, IR drop and the frozen layers of
the respin. Timing on the SRAM paths, IR drop and power rest on the SRAM macros' typical-only
views with a 10% derate, so those figures are estimates. Open: the die-area goal, the
global-route overflow and the SRAM pin slew limit that sign-off cannot hold (below).

The CI trial of `make ci` on a clean clone of `49b124c` passed in 92 minutes, with synthesis,
both layouts, the respin and all eight views identical to these, and `make signoff` on that
clone at `724861d` ended SIGNOFF OPEN for both revisions with only the die-area goal and
`record` passing (run records "Continuous integration runs" and "Repairs of release 1.2").

| Target (specification) | Limit | Base | Revision B | Run record |
|---|---|---|---|---|
| Lane service time per codeword | at most 1,150 core cycles | 1,128 in the workload, 1,131 at most in the bench runs; about 1,148 at worst by the specification's count | the same | Repairs of release 1.2 (whole sign-offs) |
| Bench, coverage, mutants | all runs; 90% lines and branches; 26 of 30 and 14 of 20 | 12 of 12 runs on the RTL and both netlists; 99.9% and 98.4%; 28 of 30, 19 of 20 | the same figures, with the REFRESH clear bus check beside the testbench | the same |
| Synthesized cells (planned 83,000) | about 83,000 | 72,460 | 72,483 (ECO synthesis) | the same |
| Die area at 55% starting utilization (goal) | at most 3,868,854 um2 | 4,402,410 um2: open, the 55% outline did not route | the same outline | Fixed outline at 55% starting utilization |
| Final netlist equal to the synthesis and to the RTL | proved | proved; 9,248 of 9,262 registers against the RTL, 14 by random runs | proved; 9,251 of 9,265, 14 by random runs | Repairs of release 1.2 |
| Setup, every mode and corner (estimate on the SRAM paths) | no negative slack | +0.315 ns (func, ss, into an SRAM); shift +0.725 ns | +0.317 ns; shift +0.714 ns | the same |
| Hold at ff (estimate on the SRAM paths); recovery, removal | no negative slack | +0.085 ns; +1.387 and +0.310 ns | +0.082 ns; +1.392 and +0.311 ns | the same |
| Slew, capacitance, fanout; router, antennas, DRC, LVS | met; none | met; 0, 0, pass, pass | the same | the same |
| SRAM address and mask pin slew (macro's limit, own check) | at most 0.5 ns at ss | 0.342 ns, 0 of 192 over | 0.342 ns, 0 of 192 over | the same |
| Static IR drop at the met5 strap ends (estimate) | at most 3% a rail | 0.30% | 0.30% | the same |
| Power on the workload (typical corner, estimate) | reported | 115.1 mW | 115.1 mW | the same |
| Frozen layers and layer XOR (respin) | cells through li1 as the base | - | 6 of 6; no difference through li1 | the same |
| Spare gates a change (respin) | at most 30 | - | 13 and 26 (and 3 flops) | the same |
| Hand-off models against the block | no port's slack better on the model | equal at every port arc (784) | equal at every port arc (840) | the same |
| Global-route overflow | none | 17,231 tracks over: open | the same layout below met5 but for the respin's nets | the same |
| Own layout checks: SCK insertion, host output path, CS# clear, scan shift, fabric reset | at most 3.5 ns; 7 ns less 0.6; met; 16 chains; no clk register through the reset arcs | 2.35 ns at ss; +2.61 ns; met; 16 of 16; none, hclk registers +3.126 ns | 2.36 ns; +2.61 ns; met; 16 of 16; none, hclk registers +2.913 ns | the same |

Open items stand in `signoff/pending`, each with its reason:

- The die-area goal, for both revisions: the nine SRAMs take 59.6% of the 55% core and block
  met1 to met4, and the 55% outline did not route in three arrangements.
- Global route ends over capacity at the present outline. The ECO stage reroutes the nets
  that it sends on detours, but the overflow itself was not reduced.
- tool: the SRAM address and mask pins are held to 0.5 ns by the layout's copy of the macro
  Liberty, and measured by the own check `make sram-pin-slew`. Sign-off waives their 0.04 ns
  Liberty limit and then holds them to the constraints' design-wide 1.5 ns, because its timer
  takes a slew limit on the design, clocks and ports only (tried again with signoff 1.6: pins,
  instances and library cells are refused); a design-wide 0.5 ns would bind 78,220 other pins.

The known weaknesses and limits of the block and its views are listed once, in the Sambre-SNC
integration notes (`doc/integration.rst`), section Open items.

## Building and testing

The test command is

    make ci

It runs the model's self-check, the unit benches, the benches on broken RTL copies, the own
checks against their bad inputs, the testbench with coverage and mutants under the sign-off
command for both revisions, synthesis and the layout flow at full size, the ECO stage, the
respin of revision B, sign-off subsets on both layouts with the hand-off views rebuilt and
compared, the model comparison's self-tests, the layer XOR, and the equivalence proofs with
their self-tests. It takes about two hours on 8 cores (run record "Continuous integration
runs").

- `make` builds both layouts and the pictures.
- `make signoff` builds the same, then for each revision its hand-off views, its own checks
  and its whole sign-off run (about an hour more for both).
- `make views`, `make views-b` write the block LEF and the Liberty models at ss, tt and ff into
  `build/views_out/`; the copies in `views/` must equal them (sign-off check `rebuilt`).
  `make views-budgets`, `views-budgets-b` report the models against the port budgets.
- `make respin` puts revision B onto the base's spare cells; `make xor`, `synth-b-eco`,
  `equiv-synth-b`, `equiv-respin`, `bench-b`, `refresh-reset-test` and `checks-b` check it.
- `make checks` runs the own layout checks on the base (`checks-b` on revision B), among them
  `fabric-reset-check` and `sram-pin-slew`.

The project needs the `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed
off), OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A kit in `$PDK_ROOT`, OpenROAD, KLayout,
Verilator, Python 3, and the four tools named in `tools/README.rst`, which also gives their
versions and which tool runs each step. `build/` holds every result and is never committed.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, the SRAM simulation models, revision B's REFRESH clear checks |
| `model/` | Python reference model of the code, the page and the host view |
| `tests/` | vectors, unit benches, the bad inputs of the own checks, mutants and broken RTL copies |
| `doc/` | specification, interface, design review, integration notes, verification plan |
| `eco/` | revision B (metal-only respin) as a patch against `rtl/` |
| `constraints/` | SDC for the `func` and `shift` modes and the layout, revision B's exception, and its parent's |
| `views/` | hand-off views of both revisions: block LEF and Liberty at ss, tt and ff |
| `flow/` | layout settings and hook scripts (OpenROAD commands) |
| `scripts/` | the project's own checks and view scripts |
| `signoff/` | sign-off configurations of both revisions, their shared settings, the locked limits, the pending list |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `runs/` | run table and run records |
