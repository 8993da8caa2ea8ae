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

![Floorplan of jicin_ec release 1.1 as built: the L with its notch, the SRAM macros, the placement regions, the eight regional gates, the core_clk trunk and, in green, the cells that the ECO added](doc/images/jicin_ec_1_1_floorplan.png)

The picture is drawn from the release 1.1 layout by `make eco-image`, with
the cells of the ECO in green. The release 1.0 floorplan
(doc/images/jicin_ec_floorplan.png, `make doc-floorplan-image`) and its
routed layout (doc/images/jicin_ec_layout.png) are in doc/images.

## Targets and results

Release 1.1 adds one register, RES_POWER, a running mean of the squared
residual, as a functional ECO on the routed release 1.0 layout with its
placement frozen (runs/release_1_1.rst). The table holds the specification's
targets against the figures of each release's closing run and of the
project's own checks on the same layout. Release 1.0 is commit `7f4a14d`,
built and signed off by `make signoff` with `--record` on a clean clone of
it. Release 1.1 is commit `6db514f`: one `make signoff` with `--record` on
a clean clone rebuilt the release 1.0 database bit for bit, signed it off again, built
the ECO on it and signed off release 1.1, and `--release` of the 1.1
configuration then judged the same build. The runs and their records are in
runs/ (runs/release_1_0.rst, runs/release_1_1.rst).

| Target | Specification | Release 1.0 (`7f4a14d`) | Release 1.1 (`6db514f`) | Check |
|---|---|---|---|---|
| Setup, func, SS / TT / FF | >= 0 ps | +13.1 / +131.6 / +196.0 ps | +12.7 / +131.0 / +195.3 ps | sign-off slack |
| Hold, func, SS / TT / FF | >= 0 ps | +33.4 / +19.4 / +11.2 ps | +33.4 / +19.4 / +11.2 ps | sign-off slack |
| Setup and hold, shift | >= 0 ps | +3507 ps setup (SS), +10.2 ps hold (FF) | +3507 ps setup (SS), +10.2 ps hold (FF) | sign-off slack |
| core_clk insertion delay | <= 350 ps | 256.5 to 282.3 ps at SS | 256.5 to 282.2 ps at SS | own clock report |
| core_clk skew | <= 80 ps | 25.7 ps over the block, 8.8 ps in a region | 25.8 ps over the block, 13.7 ps in a region | own clock report |
| Gates on the trunk | all, none cloned | 8 of 8, no copies | 8 of 8, no copies | own clock report |
| Enable slack, 8 gates, both modes, SS and FF | >= 0 ps | setup >= +621 ps, hold >= +81.8 ps | setup >= +619 ps, hold >= +81.9 ps | own enable check |
| SLVT share | <= 25% | 11.9% | 12.2% | own SLVT check |
| Die area | <= 13,800 um2 | 13,549 um2 | 13,549 um2 (frozen) | sign-off goals |
| Utilization of the L | 53% at the start | 53.6% at the floorplan, 62.5% routed | the floorplan of 1.0 | own layout check |
| Static IR drop | <= 3% per rail | 1.81% VDD, 1.57% VSS | 1.81% VDD, 1.57% VSS | sign-off ir |
| Throughput | <= 33 cycles per sample | 33.0 | 33.0 | bench, sign-off goals |
| Latency, sample visible to res_valid | <= 48 cycles | 47 | 47 | RTL assertion |
| Cells | 50,000 planned, ceiling 100,000 | 33,347 synthesized, 39,773 placed | 33,851 synthesized, 40,655 placed | sign-off size, placement |
| Macros | 9 to 13 | 13 | 13 | sign-off macros |
| DRC, LVS | clean | 0 markers, LVS pass | 0 markers, LVS pass | sign-off drc, lvs |
| Coverage | 90% lines and branches | 99.4% lines, 99.3% branches | 99.4% lines, 99.3% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | sign-off mutants |
| Power (workload, TT) | | 90.0 mW, 69.1 mW in the macros | 90.1 mW, 69.1 mW in the macros | sign-off power |
| ECO: cells moved | 0 | | 0 | sign-off frozen, goals |
| ECO: cells added | at most twice the estimate (2,200) | | 1,071 (189 removed, 0 resized) | sign-off frozen, goals |

## Status

Both releases are signed off. In the release 1.1 run on a clean clone of
`6db514f`, `make signoff SIGNOFF_FLAGS=--record` ended with exit 0 after
`SIGNOFF PASS jicin_ec: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record` and `SIGNOFF PASS jicin_ec_1_1: 29 passed; not
applicable: antenna, rebuilt, levels, faults, record`, with the own scripts
passing on both layouts. The same build then passed the release bars of 1.1: `SIGNOFF PASS
jicin_ec_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults`,
its record check within the recorded figures. `make eco-handoff` writes the 1.1
views from that build under build/eco/handoff, and `make handoff` those of
1.0 under build/handoff.

The own scripts are the clock report per region, the enable slack at every
gate, the SLVT share, the layout check of the floorplan, outline and scan
targets on the routed DEF, the scan shift simulation through every chain of
the final netlist and the four-state reset simulation. They ran on both
layouts in the same run, on the patched RTL for release 1.1.

RTL freeze is declared at commit `a33553b`, and rtl/ has not changed since.
The release 1.1 change stands as a patch in eco/, which make applies to a
copy.

Open items and weaknesses, in both releases unless named:

- One mutant survives (the reset of engine 2's clear-write register): it
  moves only a macro's address and data pins while its write enable is low,
  so no port or register shows it. It is listed in signoff/pending with the
  reason. The mutant bars are met with it.
- The SRAM macros are fakeram views with typical timing and power only and no
  layout, so every figure that rests on them (macro paths, macro power and
  the drop) is an estimate. The DRC deck ran on 36 of the die's 150 windows
  in each closing run, as the sign-off command draws them.
- The margin is narrowest on the inputs timed in both modes: 12.7 ps (1.1)
  or 13.1 ps (1.0) of setup at SS on `scan_in[0]` and 10.2 ps of hold at FF
  in shift on `scan_in[4]`. The trunk runs at twice the spacing but not
  twice the width, which the kit's M5 and M6 width tables do not allow.
- Release 1.1 changes base layers, because the release 1.0 base has no spare
  cells; the specification (section 13.3) says what a later base should
  carry. The new square path is the tightest path of 1.1 without the ports,
  and its cells lie up to 12 um from their first choice, since the output
  region had little free room.
- The 1.1 bench checks RES_POWER against the model's values up to the first
  reset or link event of a run, and against its own sum of the transferred
  residuals after that.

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
| flow/, Makefile, doc.mk | floorplan, grid, scan, placement, clock, routing, timing ECO, functional ECO, GDS, own checks and reports |
| tools/ | tool commands, the synthesis script and notes on the tools and their versions |
| eco/, eco.mk | release 1.1: the patch of RTL, model, bench and cases, and the rules that apply it and run the ECO |
| signoff/ | sign-off configurations of both releases, the shared settings, the locked limits and the pending list |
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
| `make ci` | model tests, lock, design, bench, coverage and mutants, the 1.1 patch on a clean copy with its lock, design and bench, the flow through placement with its checks, equivalence, early sign-off, reset and scan simulations, failing cases of the own checks |
| `make -f bench.mk bench` | the twelve bench runs in Verilator |
| `make final` | every stage to GDS under build/flow |
| `make signoff` | a clean rebuild to GDS, the whole sign-off and the own checks, for release 1.0 and then release 1.1 |
| `make eco-layout` | release 1.1: the patched copy, its synthesis and the ECO on build/flow, under build/eco |
| `make eco-signoff` | the whole sign-off of release 1.1 and its own checks |
| `make eco-handoff` | the hand-off views of release 1.1 under build/eco/handoff |
| `make checks` | the own checks of the final layout |
| `make path-report` | the ten worst setup and hold paths of the final layout by class |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC by mode under build/handoff |
| `make docs-generated` | the trunk, pin and clock tables and the floorplan picture from the final layout |
