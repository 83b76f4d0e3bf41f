# Sambre-SNC

Sambre-SNC is the SPI NAND host interface and on-die BCH ECC controller of a stand-alone
serial NAND die. It sits between the SPI pins (x1, x4 and x8 SDR, SCK up to 50 MHz) and the
die's array sequencer, and holds three rotating page buffers of 4,352 bytes in nine SRAM
macros. Every page written to the array is BCH-encoded (t = 16 over GF(2^14), four 1,028-byte
codewords with 28 bytes of parity each), and every page read back is corrected in its buffer
before the host may read it. The die's sequencer configures it over AHB-Lite. It is one flat
sky130hd block, `sambre_snc`, at 100 MHz with two decoder lanes.

![Routed layout](doc/images/routed.png)

The routed layout (routing run 27): three rows of buffer macros (256x32, 512x32, 512x32 from
west to east) against the west edge, host logic in the west band, the two decoder lanes in the
east column, the AHB logic in the north band.

## Status

Not signed off. The RTL, the testbench, the constraints and the flow are in place, and the
design has been routed to GDS and through one whole sign-off run; the RTL is not frozen and the
outline is still the plan's first one. Figures come from the runs named in the last column,
each recorded under `runs/`; the commit that last updated this table is the one that holds it.

| Target (specification) | Limit | Measured | Run record |
|---|---|---|---|
| Lane service time per codeword (`bench_max_lane_cycles`) | at most 1,150 core cycles | 1,128 in the workload, 1,131 at most | Bench run |
| Bench runs | all pass | 12 of 12, 16 s together | Bench run |
| Line and branch coverage | 90% each | 100% and 98.8% | First whole sign-off run |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | First whole sign-off run |
| Synthesized cells (planned 83,000; at most 1.5 x 166,000) | about 83,000 | 73,760 at LANES = 2 (70,534 at the first synthesis) | First synthesis and the choice of LANES; Placed design |
| Placed setup WNS at ss, clk / hclk / sck (SCK insertion estimated) | within about 5% of the period | +1.060 / +1.996 / +0.444 ns, recovery +1.408 ns | Placed design |
| Floorplan and scan targets | all met | 25 of 25 | Placed design |
| Early sign-off on the placed DEF | PARTIAL, no failure | passes | Placed design |
| Routed setup at ss, flow's own timing | 0 | clk +0.02, hclk +1.66, sck +0.44 on the current RTL (second round); sign-off adds the CS# crossing, which cannot meet | First routing |
| Routed hold at ff | 0 | +0.134 ns (sign-off, run 27); +0.10 ns (flow, second round) | First whole sign-off run; First routing |
| Router violations, DRC, LVS | none | 0, pass, pass | First whole sign-off run |
| Static IR drop | at most 3% a rail | 0.05% (every top strap fed) | First whole sign-off run |
| SCK insertion delay | at most 3.5 ns | 1.98 ns mean at ss (run 27); 2.56 ns worst on a clock-tree trial | First whole sign-off run |
| Global-route overflow | none | 22,083 on the current RTL (second round), which the router clears to 0 violations; not robust | First routing |

Open items stand in `signoff/pending`, each with its figure. The main ones: the CS# synchronizer
path cannot meet the 10 ns crossing bound with the host's 13 ns input budget (a conflict of the
limits), global routing is not robust to netlist changes, design-rule repair after routing, one
antenna net at an SRAM pin, and the spare flops' clock, chain and reset.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the SRAM simulation models |
| `model/` | Python reference model of the code, the page and the host view |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `tests/unit/`, `tests/checks/`, `tests/check_floorplan/` | unit benches, and the bad inputs that each own check must fail on |
| `doc/` | specification, interface, design review, integration notes |
| `constraints/` | SDC for the `func` and `shift` modes and the layout |
| `flow/` | layout settings and hook scripts (OpenROAD commands) |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits, the pending list |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools; `tools/README.rst` gives their versions and which tool runs each step |
| `runs/` | run table and run records |

## Building and testing

The test command is

    make ci

It runs the model's self-check, the unit benches, the own checks against their bad inputs,
a four-state reset simulation, the testbench with coverage and mutants under the sign-off
command, synthesis and placement at full size, the early sign-off run on the placed DEF, the
floorplan check, and equivalence checking of the placed netlist against the RTL with its
self-test. It takes about 12 to 15 minutes on 8 cores. `make` alone builds the placed layout and its
picture; `make signoff` builds the layout to GDS and runs the own checks and the whole
sign-off (about an hour and 30 GB).

The project needs the `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed
off), OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A kit in `$PDK_ROOT`, OpenROAD, Verilator,
Python 3, and the four tools named in `tools/README.rst`. `build/` holds every result and is
never committed.
