# Sambre-SNC

Sambre-SNC is the SPI NAND host interface and on-die BCH ECC controller of a stand-alone
serial NAND die. It sits between the SPI pins (x1, x4 and x8 SDR, SCK up to 50 MHz) and the
die's array sequencer, and holds three rotating page buffers of 4,352 bytes in nine SRAM
macros. Every page written to the array is BCH-encoded (t = 16 over GF(2^14), four 1,028-byte
codewords with 28 bytes of parity each), and every page read back is corrected in its buffer
before the host may read it. The die's sequencer configures it over AHB-Lite. It is one flat
sky130hd block, `sambre_snc`, at 100 MHz with two decoder lanes.

![Routed layout](doc/images/routed.png)

The routed and repaired layout (third whole sign-off run, after the ECO stage): three rows of buffer
macros (256x32, 512x32, 512x32 from west to east) against the west edge, host logic in the west
band, the two decoder lanes in the east column, the AHB logic in the north band.

## Status

Not signed off. The last whole sign-off run ended SIGNOFF OPEN with 24 checks passing and
antenna, slack, electrical and the die-area goal open on listed rows (run record "Third whole
sign-off run"). The RTL is frozen at commit `ad360a7`. `make` builds the layout from the
committed files through routing and an ECO stage to a repaired database and GDS. `make signoff`
on that layout ran every own check green and the whole sign-off, and a second whole run on the
same layout, with the renewed pending list, wrote the record. What stays open is one
host read-data net that the router lays 4 mm long after the ECO stage (setup -0.525 ns on three
endpoints and one slew pin), one antenna wire into an SRAM pin, the die-area goal from the 55%
rule, and the routing overflow that causes the first two. Figures come from the runs named in
the last column, each recorded under `runs/`; the commit that last updated this table holds
them.

| Target (specification) | Limit | Measured | Run record |
|---|---|---|---|
| Lane service time per codeword (`bench_max_lane_cycles`) | at most 1,150 core cycles | 1,128 in the workload, 1,131 at most | Third whole sign-off run |
| Bench runs | all pass | 12 of 12 on the RTL, and on the synthesis and final netlists from four starts | Third whole sign-off run |
| Line and branch coverage (no exclusions) | 90% each | 99.9% and 98.4% | Third whole sign-off run |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30 (the survivor proved equal at its module's ports), 20 of 20 | Third whole sign-off run; Bench run |
| Synthesized cells (planned 83,000; at most 1.5 x 166,000) | about 83,000 | 73,689 at LANES = 2 | Third whole sign-off run |
| Die area at 55% starting utilization (goal) | at most 3,868,854 um2 | 4,402,410 um2 (2,570 x 1,713 um, 40.1%); the 55% outline did not route in three arrangements | Fixed outline at 55% starting utilization |
| Setup, every mode and corner | 0 | -0.525 ns at ss in func, 3 host read-data endpoints behind one detoured net; shift +0.710 ns (CS# into its synchronizer, 20 ns bound) | Third whole sign-off run |
| Recovery and removal | 0 | recovery +0.454 ns at ss (core reset tree), removal +0.296 ns at ff | Third whole sign-off run |
| Hold at ff | 0 | +0.131 ns | Third whole sign-off run |
| Slew, capacitance, fanout | Liberty and SDC limits | 1 slew pin (4.0 ns at ss, on the detoured net), capacitance and fanout met | Third whole sign-off run |
| Router violations, antennas, DRC, LVS | none | 0, 1 net (met3 wire into an SRAM pin, ratio 535 against 400), pass, pass | Third whole sign-off run |
| Static IR drop, fed at the met5 strap ends | at most 3% a rail | 0.29% VDD, 0.30% VSS | Third whole sign-off run |
| Power on the workload | reported | 114.8 mW (typical corner) | Third whole sign-off run |
| Global-route overflow | none | 23,389 to 28,420 tracks over; three attempts missed | Routing margin at the present outline |
| SCK insertion delay (own check) | at most 3.5 ns | 2.72 ns at ss, 1.53 at tt, 1.00 at ff | Third whole sign-off run |
| Host output path from the SCK pin (own check) | 7 ns less 0.6 ns | +2.24 ns at ss | Third whole sign-off run |
| CS# clear against SCK (own check) | no negative slack | met at ss and ff (gated flops +0.317 ns at ss) | Third whole sign-off run |
| Scan shift (own check) | every chain | 16 of 16 chains on the repaired layout | Third whole sign-off run |
| Spare groups (own check) | 2 to 3% of cell area, 100 um reach, neighbours' clock, chain, reset | 2.60%, 68.9 um, 364 of 364 (2 kept on the ungated clk tree for the respin) | Third whole sign-off run |
| Four-state reset simulation (own check) | no unknown control output | passes on the RTL and the synthesis netlist | Third whole sign-off run |
| Respin readiness (dry run) | at most 30 spare cells a change | 10 and 24 | Respin dry run |

Open items stand in `signoff/pending`, each with its figure:

- One net of the host's port-1 read path joins cells 240 um apart in the channel between the
  lower macro rows and is routed 4,090 um long after the ECO stage. It costs three host
  read-data endpoints up to 0.525 ns at ss and leaves one slew pin; ECO repair cannot buffer a
  routed detour.
- One met3 wire that an ECO reroute made into `u_buf1_hi`'s `web0` breaks the antenna
  side-area ratio (535 against 400).
- The die-area goal: the 55% outline did not route.
- Global route ends over capacity at the present outline, which forces the detours above.

Known weaknesses, not yet covered by a check:

- Timing after routing moves with small changes to the flow, and the ECO stage ran all six
  rounds without clearing the detoured net. A trial that gave the ECO's reroutes the full
  tracks ended worse and was dropped.
- SRAM power and timing rest on typical-only views and are estimates, so the IR drop is one too.
- The met5 straps, which are the supply pins, stop 5.52 um and 5.96 um short of the west and east
  die edges. An abstract that blocks met5 over the whole outline would leave the parent no way
  to them.
- Buffer 2 kept out of the READY role is caught by the unit bench of `page_ctrl` only. No effect
  at the block's ports is known, and a proof that there is none ended without an answer. The
  surviving mutant 27 (page-done counter) is proved equal to the RTL at its module's ports, not
  on the whole block. See the Sambre-SNC verification plan, sections Buffer roles and Mutants.
- The spare check accepts either side of a distance tie at a spare flop's eighth neighbour; no
  test input exercises such a tie.
- The respin's REFRESH clear needs a second spare flop and a two-cycle path that has no bench
  assertion yet. The patched netlist of the dry run is not equal to revision B: a read right
  behind a write to the same word loses the written bit 16 (run record "Respin dry run").
- The respin's REFRESH clear needs a second spare flop and a two-cycle path. A check bound into
  revision B's testbench runs holds that path to two cycles (`make bench-bad-b`), but the sign-off
  runs do not carry it, and the patched netlist's equivalence with revision B did not decide (run
  record "Respin dry run").
- A make target that needs the ECO layout runs the layout flow first whenever a committed input
  is newer than its results.
- The hand-off timing models hold early clock-to-output times within about 2 ps of the late
  ones, so hold at the array and AHB outputs reads 0.1 to 0.6 ns better on them than in the
  block, and they leave out the crossing bounds (run record "Hand-off views from the closure
  layout"). The abstract has not been read at a parent level.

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
| `views/` | hand-off views: block LEF and Liberty at ss, tt and ff, written by `make views` |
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
and the layout flow at full size through detailed routing, the GDS and the ECO stage, the early
sign-off run on the placed DEF, the floorplan check, the sign-off command's constraint, macro,
supply, routing, slack and electrical checks on the repaired layout, the own layout checks on
it, and equivalence checking of the final netlist against the RTL with its self-test. It takes
about 75 minutes on 8 cores (72 minutes on a clean checkout of commit `90b7b97`).
`make` alone builds the layout through the ECO stage and both pictures; `make signoff` builds
the same and runs the own checks and the whole sign-off (about 25 minutes more).

`make views` writes the block LEF and a Liberty model at each sign-off corner from
`build/layout/eco.odb` (or `VIEWS_DB`) into `build/views_out/sambre_snc/`, and checks the LEF
against the layout. The copies in `views/` must equal them (sign-off check `rebuilt`), and
`make signoff` builds them first. `make views-budgets` reports each model against the port
budgets. The Sambre-SNC integration notes, section Hand-off views, describe them.

`make respin-dryrun` maps revision B onto the spare cells of a copy of the layout
(`RESPIN_BASE_DB`, by default `build/layout/eco.odb`) and writes `build/respin/dryrun.txt`.
`make equiv-synth-b` proves the synthesis of revision B against its RTL, and `make equiv-respin`
proves the patched netlist (`EQUIV_RESPIN_NETLIST`, by default `build/respin/patched.v`) against
the same RTL. On the patched netlist of the respin so far it finds a real difference and fails.
`make equiv-respin-selftest` passes only if a copy of the patched netlist with one spare gate input
moved is found different.
None of them is part of `make ci`.
compares the patched netlist with it, which does not decide yet. `make bench-b` runs the testbench,
coverage and mutant groups of the sign-off command on revision B (`signoff/sambre_snc_b.toml`,
`design_b.json`), and `make bench-bad-b` runs revision B's testbench on mutants of every changed
line and with the REFRESH clear check bound in. None of them is part of `make ci`.

The project needs the `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed
off), OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A kit in `$PDK_ROOT`, OpenROAD, Verilator,
Python 3, and the four tools named in `tools/README.rst`. `build/` holds every result and is
never committed.
