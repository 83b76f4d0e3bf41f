# Sambre-SNC

Sambre-SNC is the SPI NAND host interface and on-die BCH ECC controller of a stand-alone
serial NAND die. It sits between the SPI pins (x1, x4 and x8 SDR, SCK up to 50 MHz) and the
die's array sequencer, and holds three rotating page buffers of 4,352 bytes in nine SRAM
macros. Every page written to the array is BCH-encoded (t = 16 over GF(2^14), four 1,028-byte
codewords with 28 bytes of parity each), and every page read back is corrected in its buffer
before the host may read it. The die's sequencer configures it over AHB-Lite. It is one flat
sky130hd block, `sambre_snc`, at 100 MHz with two decoder lanes.

![Routed layout](doc/images/routed.png)

The routed and repaired layout (routing run int3, after the ECO stage): three rows of buffer
macros (256x32, 512x32, 512x32 from west to east) against the west edge, host logic in the west
band, the two decoder lanes in the east column, the AHB logic in the north band.

## Status

Not signed off. The RTL is frozen at commit `ad360a7` ("Hold the persistent SCK registers and
the port-1 reads while the delayed CS# clear is high"); from there on an RTL change needs a
reason from a report, a review or a failing test. `make` builds the layout from the committed
files through routing and an ECO stage to a repaired database and GDS, and the last whole
sign-off run, on that layout (run record "Second whole sign-off run"), ended SIGNOFF FAIL with
26 checks passing: slack failed on a reset recovery that was not yet listed, the record had no
earlier figures, and one slew pin stayed open. Every miss of that run now stands in the pending
list. The outline from the 55% rule did not route and the
layout keeps the first outline (run record "Fixed outline at 55% starting utilization").
Figures come from the runs named in the last column, each recorded under `runs/`; the commit
that last updated this table is the one that holds it.

| Target (specification) | Limit | Measured | Run record |
|---|---|---|---|
| Lane service time per codeword (`bench_max_lane_cycles`) | at most 1,150 core cycles | 1,128 in the workload, 1,131 at most | Bench run; Second whole sign-off run |
| Bench runs | all pass | 12 of 12 on the RTL, and on the synthesis and final netlists from four starts | Second whole sign-off run |
| Line and branch coverage (no exclusions) | 90% each | 99.9% and 98.4% | Second whole sign-off run |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | Second whole sign-off run |
| Synthesized cells (planned 83,000; at most 1.5 x 166,000) | about 83,000 | 73,689 at LANES = 2 | Second whole sign-off run |
| Outline at 55% starting utilization | 2,409 x 1,606 um, 3,868,854 um2 | not routed in three arrangements; layout at 2,570 x 1,713 um, 40.1% | Fixed outline at 55% starting utilization |
| Setup at ss, func | 0 | -4.15 ns CS# crossing (limit conflict); -0.47, -0.10, -0.06 ns on three more paths | Second whole sign-off run |
| Recovery at ss, func | 0 | -0.35 ns, core reset into buffer 0's port (5 endpoints) | Second whole sign-off run |
| Hold at ff | 0 | +0.128 ns | Second whole sign-off run |
| Slew and capacitance | Liberty and SDC limits | 1 slew pin at ss (2.09 ns against 1.5), capacitance met | Second whole sign-off run |
| Router violations, antennas, DRC, LVS | none | 0, 0, pass, pass | Second whole sign-off run |
| Static IR drop, fed at the met5 strap ends | at most 3% a rail | 0.29% VDD, 0.30% VSS | IR drop at the strap ends |
| Power on the workload | reported | 114.7 mW (typical corner) | Second whole sign-off run |
| SCK insertion delay (own check) | at most 3.5 ns | 2.61 ns at ss, 1.46 at tt, 0.95 at ff | Second whole sign-off run |
| CS# clear against SCK (own check) | no negative slack | met at ss and ff (gated flops +0.19 ns at ss) | Second whole sign-off run |
| Scan shift (own check) | every chain | 16 of 16 chains on the repaired layout | Second whole sign-off run |
| Spare groups (own check) | 2 to 3% of cell area, 100 um reach, neighbours' clock, chain, reset | 2.60%, 69.4 um, 363 of 364 on their neighbours' clock net | Second whole sign-off run |
| Four-state reset simulation (own check) | no unknown control output | passes on the RTL and the synthesis netlist | Second whole sign-off run |

Open items stand in `signoff/pending`, each with its figure:

- The CS# synchronizer path cannot meet the 10 ns crossing bound with the host's 13 ns input
  budget, a conflict of the limits. Its row names the setup items by mode and corner, so it
  also covers the three other setup paths at ss above, which are open work.
- The core reset reaches its far flops through a chain of about 40 slew buffers that placement
  repair builds on one long net, which misses recovery at ss. The reset needs a buffer tree.
- One slew pin after the ECO stage.
- The 55% outline.
- One spare flop whose neighbours moved to other clock gates after the tree.

Known weaknesses, not yet covered by a check:

- Global-route overflow at the present outline is 22,000 to 26,000 tracks, which the detailed
  router clears; timing after routing moves with small changes to the flow, and the ECO stage
  converges in four to six rounds.
- SRAM power and timing rest on typical-only views and are estimates, so the IR drop is one too.
- The met5 straps, which are the supply pins, stop 5.52 um and 5.96 um short of the west and east
  die edges. An abstract that blocks met5 over the whole outline would leave the parent no way
  to them.
- Buffer 2 kept out of the READY role is caught by the unit bench of `page_ctrl` only. No effect
  at the block's ports is known, and a proof that there is none ended without an answer. The
  surviving mutant 27 (page-done counter) is proved equal to the RTL at its module's ports, not
  on the whole block. See the Sambre-SNC verification plan, sections Buffer roles and Mutants.
- CI gates the flow's routed layout before the ECO stage; sign-off reads the layout after it.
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
| `constraints/` | SDC for the `func` and `shift` modes and the layout |
| `flow/` | layout settings and hook scripts (OpenROAD commands) |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits, the pending list |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools; `tools/README.rst` gives their versions and which tool runs each step |
| `runs/` | run table and run records |

## Building and testing

The test command is

    make ci

It runs the model's self-check, the unit benches, the benches on broken RTL copies, the own
checks against their bad inputs, a four-state reset simulation, the testbench with coverage and
mutants under the sign-off command, the equivalence proof of the surviving mutant, synthesis
and the layout flow at full size through detailed routing and the GDS, the early sign-off run
on the placed DEF, the floorplan check, the sign-off command's constraint,
macro, supply, routing and slack checks on the routed layout, and equivalence checking of the
final netlist against the RTL with its self-test. It takes about 30 minutes on 8 cores. `make`
alone builds the layout through the ECO stage and both pictures; `make signoff` builds the same
and runs the own checks and the whole sign-off (about an hour).

`make respin-dryrun` maps revision B onto the spare cells of a copy of the layout
(`RESPIN_BASE_DB`, by default `build/layout/eco.odb`) and writes `build/respin/dryrun.txt`.
`make equiv-synth-b` proves the synthesis of revision B against its RTL, and `make equiv-respin`
compares the patched netlist with it, which does not decide yet. None of them is part of `make ci`.

The project needs the `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed
off), OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A kit in `$PDK_ROOT`, OpenROAD, Verilator,
Python 3, and the four tools named in `tools/README.rst`. `build/` holds every result and is
never committed.
