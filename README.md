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

The routed and repaired base layout, 2,570 x 1,713 um, as `make routed-picture` draws it from
the layout of the fourth whole sign-off run: three rows of buffer macros against the west edge,
host logic in the west band, the two decoder lanes in the east column, the AHB logic in the
north band.

## Status

This drop is release 1.0.1. Release 1.0 was commit `671d7e1`; 1.0.1 changes no layout. It
renews the hand-off timing models with early and late arcs set from the block's own port
timing, adds a check of revision B's REFRESH clear exception to revision B's sign-off bench,
and completes the outline record.

Neither revision is signed off. Both whole sign-off runs end SIGNOFF OPEN with only the
die-area goal open. Closed: function, equivalence, timing in every mode and corner, electrical
rules, DRC, LVS, antennas, IR drop and the frozen layers of the respin. Open: the die-area goal
and the global-route overflow (below).

| Target (specification) | Limit | Base | Revision B | Run record (commit) |
|---|---|---|---|---|
| Lane service time per codeword | at most 1,150 core cycles | 1,128 in the workload, 1,131 at most | the same | Fourth whole sign-off run (layout `eee4ab0`); Whole sign-off of revision B against its ECO synthesis (respin `2c26aaf`, ECO synthesis `256238f`) |
| Bench, coverage, mutants | all runs; 90% lines and branches; 26 of 30 and 14 of 20 | 12 of 12 runs on the RTL and both netlists; 99.9% and 98.4%; 29 of 30, 20 of 20 | the same figures, with the REFRESH clear bus check beside the testbench | the same |
| Synthesized cells (planned 83,000) | about 83,000 | 73,689 | 73,710 (ECO synthesis) | the same |
| Die area at 55% starting utilization (goal) | at most 3,868,854 um2 | 4,402,410 um2: open, the 55% outline did not route | the same outline | Fixed outline at 55% starting utilization |
| Final netlist equal to the synthesis and to the RTL | proved | proved; 9,151 of 9,165 registers against the RTL, 14 by random runs | proved; 9,153 of 9,167, the same 14 by random runs | Fourth whole sign-off run; Whole sign-off of revision B against its ECO synthesis |
| Setup, every mode and corner | no negative slack | +0.195 ns (func, ss); shift +0.710 ns | +0.183 ns; shift +0.698 ns | the same |
| Hold at ff; recovery, removal | no negative slack | +0.131 ns; +0.457 and +0.296 ns | +0.126 ns; +0.448 and +0.294 ns | the same |
| Slew, capacitance, fanout; router, antennas, DRC, LVS | met; none | met; 0, 0, pass, pass | the same | the same |
| Static IR drop at the met5 strap ends | at most 3% a rail | 0.30% | 0.30% | the same |
| Power on the workload (typical corner) | reported | 114.8 mW | 114.8 mW | the same |
| Frozen layers and layer XOR (respin) | cells through li1 as the base | - | 6 of 6; no difference through li1 | Whole sign-off of revision B against its ECO synthesis; Respin of revision B |
| Spare cells a change (respin) | at most 30 | - | 12 and 24 | Respin of revision B (`2c26aaf`) |
| Hand-off models against the block | no port's slack better on the model | hold and setup equal at every port (written models: hold up to 0.112 ns better at ff, 0.319 ns at ss) | the same (0.112 and 0.319 ns) | Hand-off models with early and late arcs (`dd0e416`, layouts as above) |
| Global-route overflow | none | 23,389 to 28,420 tracks over: open | the same | Routing margin at the present outline |
| Own layout checks: SCK insertion, host output path, CS# clear, scan shift | at most 3.5 ns; 7 ns less 0.6; met; 16 chains | 2.72 ns at ss; +2.24 ns; met; 16 of 16 | 2.73 ns; +2.22 ns; met; 16 of 16 | Fourth whole sign-off run; Whole sign-off of revision B |

`make signoff` on a clean checkout of commit `e4c735f` (release 1.0.1's code; later commits change
documents and run records only) ran both whole sign-offs with every own check and ended as
release 1.0's: SIGNOFF OPEN with only the die-area goal, base 30 checks passed and revision B
31, `lock` and `rebuilt` passing, figures equal to these (run record "Both sign-offs from make
signoff on a clean checkout, release 1.0.1"). The run records are under `runs/`, listed in
`runs/runs.rst`.

Open items stand in `signoff/pending`, each with its reason:

- The die-area goal, for both revisions: the nine SRAMs take 59.6% of the 55% core and block
  met1 to met4, and the 55% outline did not route in three arrangements.
- Global route ends over capacity at the present outline. The ECO stage reroutes the nets
  that it sends on detours, but the overflow itself was not reduced.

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
  `equiv-synth-b`, `equiv-respin`, `bench-b` and `checks-b` check it.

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
