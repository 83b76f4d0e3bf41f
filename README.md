# Sambre-SNC

Sambre-SNC is the SPI NAND host interface and on-die BCH ECC controller of a stand-alone
serial NAND die. It sits between the SPI pins (x1, x4 and x8 SDR, SCK up to 50 MHz) and the
die's array sequencer, and holds three rotating page buffers of 4,352 bytes in nine SRAM
macros. Every page written to the array is BCH-encoded (t = 16 over GF(2^14), four 1,028-byte
codewords with 28 bytes of parity each), and every page read back is corrected in its buffer
before the host may read it. The die's sequencer configures it over AHB-Lite. It is one flat
sky130hd block, `sambre_snc`, at 100 MHz with two decoder lanes.

![Routed layout](doc/images/routed.png)

The routed and repaired layout (fourth whole sign-off run, after the ECO stage): three rows of
buffer macros (256x32, 512x32, 512x32 from west to east) against the west edge, host logic in
the west band, the two decoder lanes in the east column, the AHB logic in the north band.

## Status

Release 1.0 holds two revisions of the block, both built from this repository by `make`:

- `sambre_snc`, the base, whose layers through li1 are frozen.
- `sambre_snc_b`, revision B, the metal-only respin of the specification's section Metal-only
  respin: octal fast read with 10 dummy cycles, and the sticky REFRESH bit in STATUS. It is the
  RTL with `eco/revision_b.patch` applied in the build, put onto the base layout with spare
  cells only (`make respin`).

Neither is signed off. Both whole sign-off runs end SIGNOFF OPEN with only the die-area goal
open: the base's (run record "Fourth whole sign-off run") and revision B's (run record "Whole
sign-off of revision B against its ECO synthesis"). `make signoff` on a clean checkout of
commit `6a1bb34` ran both again with every own check and ended the same, with equal figures
(run record "Both sign-offs from make signoff on a clean checkout"). Revision B's sign-off proves the respin
against its ECO synthesis (`make synth-b-eco`): the base synthesis with the fan-in cones of
revision B's changed registers copied in from revision B's full synthesis, proved equal to
revision B's RTL by `make equiv-synth-b`. The base's layout routes with global-route overflow,
and the ECO stage reroutes the nets that the overflow sends on detours. The RTL of the base is
frozen at commit `ad360a7`. Figures come from the runs named in the last column, each recorded
under `runs/`: the base's from its layout as built at commit `eee4ab0`, revision B's from its
respin built at commit `2c26aaf`, signed off with the ECO synthesis of commit `256238f`. Later
commits change neither layout (the CI run of a clean checkout at commit `2c26aaf` rebuilt the
routed, repaired and respin DEF files identical to these).

| Target (specification) | Limit | Base | Revision B | Run record |
|---|---|---|---|---|
| Lane service time per codeword (`bench_max_lane_cycles`) | at most 1,150 core cycles | 1,128 in the workload, 1,131 at most | 1,128 in the workload, 1,131 at most | Fourth whole sign-off run; Whole sign-off of revision B against its ECO synthesis |
| Bench runs | all pass | 12 of 12 on the RTL, and on the synthesis and final netlists from four starts | 12 of 12, the same runs with the revision-B cases | the same |
| Line and branch coverage (no exclusions) | 90% each | 99.9% and 98.4% | 99.9% and 98.4% | the same |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30 (the survivor proved equal at its module's ports), 20 of 20 | 29 of 30, 20 of 20; 21 of 21 own mutants of the patched lines caught | the same; Revision B bench |
| Synthesized cells (planned 83,000; at most 1.5 x 166,000) | about 83,000 | 73,689 at LANES = 2 | 73,710 (the ECO synthesis; 73,518 in revision B's full synthesis) | the same |
| Die area at 55% starting utilization (goal) | at most 3,868,854 um2 | 4,402,410 um2 (2,570 x 1,713 um); the 55% outline did not route in three arrangements | the same outline | Fixed outline at 55% starting utilization |
| Equivalence of the final netlist with the synthesis (sign-off `equiv`) | proved | proved | proved against the ECO synthesis (9,167 of 9,167 registers); against the full synthesis 12 Chien-search registers were undecided | Fourth whole sign-off run; Whole sign-off of revision B against its ECO synthesis |
| Final netlist against the RTL (sign-off `rtl`) | pass | 9,151 of 9,165 registers proved, the other 14 (Chien search) without a difference in 64 random runs of 20,000 cycles | 9,153 of 9,167 proved, the same 14 by random runs | the same |
| ECO synthesis against revision B's RTL (`make equiv-synth-b`, equivalence) | proved | - | equivalent (25 s) | Whole sign-off of revision B against its ECO synthesis |
| Setup, every mode and corner | 0 | +0.195 ns at ss in func; shift +0.710 ns | +0.183 ns at ss in func; shift +0.698 ns | Fourth whole sign-off run; Whole sign-off of revision B against its ECO synthesis |
| Recovery and removal | 0 | recovery +0.457 ns at ss, removal +0.296 ns at ff | recovery +0.448 ns at ss, removal +0.294 ns at ff | the same |
| Hold at ff | 0 | +0.131 ns | +0.126 ns | the same |
| Slew, capacitance, fanout | Liberty and SDC limits | met | met | the same |
| Router violations, antennas, DRC, LVS | none | 0, 0, pass, pass | 0, 0, pass, pass | the same |
| Static IR drop, fed at the met5 strap ends | at most 3% a rail | 0.30% | 0.30% | the same |
| Power on the workload | reported | 114.8 mW (typical corner) | 114.8 mW | the same |
| Frozen layers (revision B) | cells, placement, pins, outline, met5 and via4 as the base | - | 6 of 6 items | Whole sign-off of revision B against its ECO synthesis |
| Layer XOR against the base (own check) | no difference through li1 | - | none; met1 to met4 and their vias differ, met5 and via4 do not | Respin of revision B |
| Spare cells a change (respin) | at most 30 | - | 12 (octal dummy count) and 24 (REFRESH, 2 of them flops) | Respin of revision B |
| Patched netlist against revision B's RTL (equivalence) | proved | - | equivalent (25 s) | Respin of revision B |
| Hand-off views equal to a fresh build (`rebuilt`) | equal | 4 of 4 (check run alone on that layout) | 4 of 4 | Whole sign-off of revision B against its ECO synthesis |
| Global-route overflow | none | 23,389 to 28,420 tracks over; three attempts missed | the same | Routing margin at the present outline |
| SCK insertion delay (own check) | at most 3.5 ns | 2.72 ns at ss, 1.53 at tt, 1.00 at ff | 2.73 ns at ss, 1.53 at tt, 1.00 at ff | Fourth whole sign-off run; Whole sign-off of revision B |
| Host output path from the SCK pin (own check) | 7 ns less 0.6 ns | +2.24 ns at ss | +2.22 ns at ss | the same |
| CS# clear against SCK (own check) | no negative slack | met at ss and ff (gated flops +0.317 ns at ss) | met at ss and ff (gated flops +0.328 ns at ss) | the same |
| Scan shift (own check) | every chain | 16 of 16 chains | 16 of 16 chains | the same |
| Spare groups (own check) | 2 to 3% of cell area, 100 um reach, neighbours' clock, chain, reset | 2.60%, 364 of 364 | not judged (the respin takes spares) | Fourth whole sign-off run |
| Four-state reset simulation (own check) | no unknown control output | passes on the RTL and the synthesis netlist | passes on revision B's RTL and its ECO synthesis netlist | the same; Whole sign-off of revision B against its ECO synthesis |

Open items stand in `signoff/pending`, each with its figure:

- The die-area goal, for both revisions: the 55% outline did not route.
- Global route ends over capacity at the present outline. The ECO stage's last step reroutes
  the nets that it sends on detours (four in the fourth run) and the wire that broke the
  antenna rule, but the overflow itself was not reduced.

Known weaknesses, not yet covered by a check:

- Timing after routing moves with small changes to the flow. The committed views then no
  longer equal a rebuild, and the `rebuilt` check fails until they are renewed.
- SRAM power and timing rest on typical-only views and are estimates, so the IR drop is one too.
- The met5 straps, which are the supply pins, stop 5.52 um and 5.96 um short of the west and east
  die edges.
- Buffer 2 kept out of the READY role is caught by the unit bench of `page_ctrl` only, and the
  surviving mutant 27 (page-done counter) is proved equal to the RTL at its module's ports, not
  on the whole block (Sambre-SNC verification plan, sections Buffer roles and Mutants).
- The spare check accepts either side of a distance tie at a spare flop's eighth neighbour; no
  test input exercises such a tie.
- Revision B's REFRESH clear takes two clk cycles from the AHB inputs. The checker that asserts
  it is bound into the testbench by `make bench-bad-b`, not into the sign-off bench, and it
  covers only the testbench's AHB master. After scan shift without an `hrst_n` reset the phase
  register can be wrong.
- The respin mapping and the ECO synthesis rest on signatures, and the proofs hold them: the
  first respin mapping and the first ECO synthesis passed the signatures and lost the merge of
  a written bit into a read of the same word (run records "Respin of revision B" and "Whole
  sign-off of revision B against its ECO synthesis").
- The sign-off `rtl` check leaves 14 Chien-search registers of each revision to random runs.
  `make equiv` and `make equiv-respin` prove the whole layout netlists against the RTL, those
  registers included, with the scan inputs held at 0.
- The respin's route lets wires over the spare cells in use give way, so 82 changed nets and up
  to 234 neighbouring wires differ from the base on met1 to met4.
- The hand-off timing models hold early clock-to-output times within about 2 ps of the late
  ones, so hold at the array and AHB outputs reads 0.1 to 0.6 ns better on them than in the
  block, and they leave out the crossing bounds (run record "Hand-off views from the closure
  layout"). The abstract has not been read at a parent level.
- A make target that needs the ECO layout runs the layout flow first whenever a committed input
  is newer than its results.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the SRAM simulation models |
| `model/` | Python reference model of the code, the page and the host view |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `tests/unit/`, `tests/checks/`, `tests/check_floorplan/` | unit benches, and the bad inputs that each own check must fail on |
| `tests/mutants/` | RTL patches: mutants proved equal to the RTL, and broken copies that the benches must fail on |
| `doc/` | specification, interface, design review, integration notes, verification plan |
| `eco/` | revision B (metal-only respin) as a patch against `rtl/` |
| `constraints/` | SDC for the `func` and `shift` modes and the layout, and revision B's exception |
| `views/` | hand-off views of both revisions: block LEF and Liberty at ss, tt and ff, written by `make views` and `make views-b` |
| `flow/` | layout settings and hook scripts (OpenROAD commands) |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of both revisions, their shared settings, the locked limits, the pending list |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools; `tools/README.rst` gives their versions and which tool runs each step |
| `runs/` | run table and run records |

## Building and testing

The test command is

    make ci

It runs the model's self-check, the unit benches, the benches on broken RTL copies of both
revisions (with the REFRESH clear checker bound into revision B's), the own checks against their
bad inputs, a four-state reset simulation, the testbench with coverage and mutants under the
sign-off command for both revisions, the equivalence proof of the surviving mutant, synthesis and
the layout flow at full size through detailed routing, the GDS and the ECO stage, the early
sign-off run on the placed DEF, the floorplan check, the layer XOR's self-test, the sign-off
command's constraint, macro, supply, routing, slack and electrical checks on the repaired layout,
the own layout checks, equivalence of the final netlist with the RTL and its self-test, then the
respin of revision B, the same sign-off subset on it with the frozen layers, the layer XOR of the
respin against the base, revision B's ECO synthesis with its self-test and its proof against
revision B's RTL, and the proof of the patched netlist against the same RTL with its self-test. It takes about two hours on 8 cores: 128 minutes on a clean checkout of commit
`256238f` with an empty HOME, with a whole sign-off run sharing the machine for its first 20
minutes (115 minutes at commit `2c26aaf` alone). Its routed, repaired and respin DEF files and
the ECO synthesis netlist were identical to those the figures come from. Later commits change
documents, run records and the pending list.

`make` alone builds both layouts and the pictures. `make signoff` builds the same, writes each
revision's hand-off views, runs its own checks and its whole sign-off (about an hour more for both).

`make views` and `make views-b` write the block LEF and a Liberty model at each sign-off corner
from the base's and the respin's database into `build/views_out/sambre_snc/` and
`build/views_out/sambre_snc_b/`, and check the LEF against the layout. The copies in
`views/sambre_snc/` and `views/sambre_snc_b/` must equal them (sign-off check `rebuilt`).
`make views-budgets` reports each model against the port budgets. The Sambre-SNC integration
notes, section Hand-off views, describe them.

`make respin` puts revision B onto the spare cells of `RESPIN_BASE_DB` (by default
`build/layout/eco.odb`) and writes `build/respin/respin.{odb,def,v,gds}` with the report
`respin.txt`; its settings are in `flow/respin_config.mk`. `make xor` compares the respin's GDS
with the base's layer by layer. `make synth-b-eco` writes revision B's ECO synthesis (the netlist
that its sign-off names), `make equiv-synth-b` proves it against revision B's RTL and `make
equiv-respin` the patched netlist. `make bench-b` runs the testbench, coverage and
mutant groups on revision B (`signoff/sambre_snc_b.toml`, `design_b.json`), and `make checks-b`
the own layout checks on the respin.

The project needs the `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed
off), OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A kit in `$PDK_ROOT`, OpenROAD, KLayout,
Verilator, Python 3, and the four tools named in `tools/README.rst`. `build/` holds every result
and is never committed.
