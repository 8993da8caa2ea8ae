# Jicin-EC

Jicin-EC is a fractionally spaced echo canceller for one port of a
full-duplex coherent QAM link, taken from SystemVerilog RTL to GDS on ASAP7.
Receive and transmit-reference samples (14 bits, 31.25 MS/s) arrive on their
own clocks, a cubic Farrow interpolator resamples the reference onto the
receive timing, six tap engines of 64 taps each (384 taps, 13 SRAM macros)
form the echo estimate, and a timing loop steers the interpolator phase. The
residual leaves on a 16-bit valid/ready port at 1.0625 GHz. The block is flat,
with an L-shaped outline and a planned core_clk trunk that feeds one clock
gate per region.

![Floorplan of jicin_ec as built: the L with its notch, the SRAM macros, the placement regions, the eight regional gates and the core_clk trunk over the placed cells](doc/images/jicin_ec_floorplan.png)

The picture is drawn from the final layout by `make doc-floorplan-image`. A
picture of the routed layout is in doc/images/jicin_ec_layout.png.

## Targets and results

The table holds the specification's targets against the figures of the
closing run, `make signoff` with `--record` on a clean clone of commit
`7f4a14d`, and of the project's own checks on the same layout. Release 1.0
is that commit and that layout. The runs and their records are in runs/
(runs/outline53_closure.rst, runs/release_1_0.rst).

| Target | Specification | Measured | Check |
|---|---|---|---|
| Setup, func, SS / TT / FF | >= 0 ps | +13.1 / +131.6 / +196.0 ps | sign-off slack |
| Hold, func, SS / TT / FF | >= 0 ps | +33.4 / +19.4 / +11.2 ps | sign-off slack |
| Setup and hold, shift | >= 0 ps | +3507 ps setup (SS), +10.2 ps hold (FF) | sign-off slack |
| core_clk insertion delay | <= 350 ps | 256.5 to 282.3 ps at SS, every region, SRAM pins included | own clock report |
| core_clk skew | <= 80 ps | 25.7 ps over the block at SS, 8.8 ps at most in a region | own clock report |
| Gates on the trunk | all, none cloned | 8 of 8 on the trunk, no copies | own clock report |
| Enable slack, 8 gates, func and shift, SS and FF | >= 0 ps | setup >= +621 ps, hold >= +81.8 ps | own enable check |
| SLVT share | <= 25% | 11.9% (4,735 of 39,773 cells) | own SLVT check |
| Die area | <= 13,800 um2 | 13,549 um2 (142.56 x 95.04 um box less the notch) | sign-off goals |
| Utilization of the L | 53% at the start | 53.6% at the floorplan, 62.5% routed (cells and macros) | own layout check |
| Static IR drop | <= 3% per rail | 1.81% VDD, 1.57% VSS | sign-off ir |
| Throughput | <= 33 cycles per sample | 33.0 | bench, sign-off goals |
| Latency, sample visible to res_valid | <= 48 cycles | 47 | RTL assertion |
| Cells | 50,000 planned, ceiling 100,000 | 33,347 synthesized, 39,773 placed | sign-off size, placement |
| Macros | 9 to 13 | 13 (six engines) | sign-off macros |
| DRC, LVS | clean | 0 markers, LVS pass | sign-off drc, lvs |
| Coverage | 90% lines and branches | 99.4% lines, 99.3% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | sign-off mutants |
| Power (workload, TT) | | 90.0 mW, 69.1 mW of it in the macros | sign-off power |

## Status

The block is signed off and released as 1.0 at commit `7f4a14d`. On a clean
clone of that commit, `make signoff` rebuilt every stage and the whole
sign-off command gave `SIGNOFF PASS jicin_ec: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record` (record written with
`--record`). The same build then passed the release bars:
`SIGNOFF PASS jicin_ec: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults`, its record check within the recorded figures.

The project's own scripts pass on the same layout: the clock report per
region, the enable slack at every gate, the SLVT share, the layout check of
the floorplan, outline and scan targets on the routed DEF, the scan shift
simulation through every chain of the final netlist and the four-state
reset simulation. `make handoff` writes every hand-off view from that build.

RTL freeze is declared at commit `a33553b`, and the RTL has not changed
since.

Open items and weaknesses:

- One mutant survives (the reset of engine 2's clear-write register): it
  moves only a macro's address and data pins while its write enable is low,
  so no port or register shows it. It is listed in signoff/pending with the
  reason. The mutant bars are met with it.
- The SRAM macros are fakeram views with typical timing and power only and no
  layout, so every figure that rests on them (macro paths, macro power and
  the drop) is an estimate. The DRC deck ran on 36 of the die's 150 windows
  in the closing run, as the sign-off command draws them.
- The margin is narrowest on the inputs timed in both modes: 13.1 ps of
  setup at SS on `scan_in[1]` and 10.2 ps of hold at FF in shift on
  `scan_in[4]`, set by the window between the functional budget and shift
  hold. The trunk runs at twice the spacing but not twice the width, which
  the kit's M5 and M6 width tables do not allow.

## Layout of the repository

| Path | Content |
|---|---|
| doc/ | specification (with the trunk as built), interface, integration notes (pins, exceptions, views), design review |
| doc/generated/ | tables written from the final layout by `make docs-generated` |
| rtl/ | RTL, one module per file, and the macro simulation models in rtl/models/ |
| tb/, bench.mk | self-checking testbench (twelve runs) and the four-state reset check |
| dft/, scan.mk | scan shift simulation through every chain |
| model/ | bit-exact reference model, echo scenario generator and vector generator |
| tests/cases/ | vectors and the failing cases of the project's own checks |
| constraints/ | SDC by mode (func, shift) |
| flow/, Makefile, doc.mk | floorplan, grid, scan, placement, clock, routing, ECO, GDS, own checks and reports |
| tools/ | tool commands, the synthesis script and notes on the tools and their versions |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| runs/ | run table, sign-off figures and records |

## Building and testing

The test command is `make ci`. It needs the installed sign-off command
(`signoff`, version 1.6d), the synthesis, layout, simulation and equivalence
tools named in tools/README.rst, Verilator, KLayout, Python 3 with NumPy, and
the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`. `.ci/run`
installs what is missing from the Debian and Python package registries and
calls it.

| Command | Result |
|---|---|
| `make ci` | model tests, lock, design, bench, coverage and mutants, the flow through placement with its checks, equivalence, early sign-off, reset and scan simulations, failing cases of the own checks |
| `make -f bench.mk bench` | the twelve bench runs in Verilator |
| `make final` | every stage to GDS under build/flow |
| `make signoff` | a clean rebuild to GDS, the whole sign-off and the own checks |
| `make checks` | the own checks of the final layout |
| `make path-report` | the ten worst setup and hold paths of the final layout by class |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC by mode under build/handoff |
| `make docs-generated` | the trunk, pin and clock tables and the floorplan picture from the final layout |
