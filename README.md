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

![Floorplan of jicin_ec release 2.0 as built: the L with its notch, the SRAM macros, the placement regions, the eight regional gates, the core_clk trunk and, in purple, the 24 spare clusters](doc/images/jicin_ec_floorplan.png)

The picture is drawn from the release 2.0 layout by `make
doc-floorplan-image`, with the spare cells in their own colour. The routed
layout is doc/images/jicin_ec_layout.png (`make layout-image`), and that of
release 2.1 is doc/images/jicin_ec_2_1_layout.png (`make layout-image
BUILD_DIR=build/metal LAYOUT_IMAGE=doc/images/jicin_ec_2_1_layout.png`).

## Targets and results

Release 1.0 is the first layout. Release 1.1 added one register, RES_POWER,
a running mean of the squared residual, as a functional ECO on the routed
release 1.0 layout with its placement frozen. Release 2.0 is the next base:
the 1.1 function in the sources with a sequential square, laid out again in
the same outline with the same pins, pin order, macros, modes, clocks, trunk
and eight gates, and carrying 24 spare clusters for metal-only fixes.
Release 2.1 is the first metal-only change on the routed 2.0 layout: it adds
RES_POWER[31] VALID and reads ID 0x4A45_0604, with ten of the spare cells
connected in M1 to M7 and no cell added, moved or resized. The
table holds the specification's targets against the figures of each
release's closing run and of the project's own checks on the same layout.
Each release was built and signed off by `make signoff` with `--record` on
a clean clone of its commit, and `--release` then judged the same build
(runs/release_1_0.rst, runs/release_1_1.rst, runs/release_2_0.rst,
runs/release_2_1.rst). Release 2.1 was made and judged in the same build as
the 2.0 layout that it changes.

| Target | Specification | Release 1.0 (`7f4a14d`) | Release 1.1 (`6db514f`) | Release 2.0 (`2f74cab`) | Release 2.1 (`3c54af4`) | Check |
|---|---|---|---|---|---|---|
| Setup, func, SS / TT / FF | >= 0 ps | +13.1 / +131.6 / +196.0 ps | +12.7 / +131.0 / +195.3 ps | +9.6 / +131.4 / +196.1 ps | +9.6 / +131.4 / +196.1 ps | sign-off slack |
| Hold, func, SS / TT / FF | >= 0 ps | +33.4 / +19.4 / +11.2 ps | +33.4 / +19.4 / +11.2 ps | +32.0 / +18.5 / +9.7 ps | +32.0 / +18.5 / +9.7 ps | sign-off slack |
| Setup and hold, shift | >= 0 ps | +3507 ps setup (SS), +10.2 ps hold (FF) | +3507 ps setup (SS), +10.2 ps hold (FF) | +3456 ps setup (SS), +4.7 ps hold (FF) | +3456 ps setup (SS), +4.7 ps hold (FF) | sign-off slack |
| core_clk insertion delay | <= 350 ps | 256.5 to 282.3 ps at SS | 256.5 to 282.2 ps at SS | 256.1 to 288.7 ps at SS | 256.1 to 288.7 ps at SS (tree of 2.0) | own clock report |
| core_clk skew | <= 80 ps | 25.7 ps over the block, 8.8 ps in a region | 25.8 ps over the block, 13.7 ps in a region | 32.6 ps over the block, 8.3 ps in a region | 32.6 ps over the block, 8.3 ps in a region | own clock report |
| Gates on the trunk | all, none cloned | 8 of 8, no copies | 8 of 8, no copies | 8 of 8, no copies | 8 of 8, no copies | own clock report |
| Enable slack, 8 gates, both modes, SS and FF | >= 0 ps | setup >= +621 ps, hold >= +81.8 ps | setup >= +619 ps, hold >= +81.9 ps | setup >= +610.2 ps, hold >= +77.9 ps | setup >= +610.2 ps, hold >= +77.9 ps | own enable check |
| SLVT share | <= 25% | 11.9% | 12.2% | 14.9% | 14.9% | own SLVT check |
| Die area | <= 13,800 um2 | 13,549 um2 | 13,549 um2 (frozen) | 13,549 um2 (same die and notch) | 13,549 um2 (frozen) | sign-off goals |
| Utilization of the L | 53 +- 1% at the start | 53.6% at the floorplan | the floorplan of 1.0 | 53.84% at the floorplan, spares included | the floorplan of 2.0 | own layout check |
| Static IR drop | <= 3% per rail | 1.81% VDD, 1.57% VSS | 1.81% VDD, 1.57% VSS | 1.81% VDD, 1.57% VSS | 1.81% VDD, 1.56% VSS | sign-off ir |
| Throughput | <= 33 cycles per sample | 33.0 | 33.0 | 33.0 | 33.0 | bench, sign-off goals |
| Latency, sample visible to res_valid | <= 48 cycles | 47 | 47 | 47 | 47 | RTL assertion |
| Cells | 50,000 planned, ceiling 100,000 | 33,347 synthesized, 39,773 placed | 33,851 synthesized, 40,655 placed | 32,159 synthesized, 38,741 placed (288 of them spares) | 32,155 synthesized from the patched sources, 38,741 placed (those of 2.0) | sign-off size, placement |
| Macros | 9 to 13 | 13 | 13 | 13, at the places of 1.0 | 13, as 2.0 | sign-off macros |
| Spare cells | 0.5 to 1% of the cells, >= 2 clusters a region | none | none | 24 clusters, 288 cells (0.74% of the placed cells), 2 to 7 a region | 10 of 288 used, 278 free and tied | own spare check |
| DRC, LVS | clean | 0 markers, LVS pass | 0 markers, LVS pass | 0 markers, LVS pass | 0 markers, LVS pass | sign-off drc, lvs |
| Coverage | 90% lines and branches | 99.4% lines, 99.3% branches | 99.4% lines, 99.3% branches | 99.4% lines, 99.3% branches | 99.4% lines, 99.3% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | sign-off mutants |
| Power (workload, TT) | | 90.0 mW, 69.1 mW in the macros | 90.1 mW, 69.1 mW in the macros | 90.2 mW, 69.1 mW in the macros | 89.9 mW, 69.0 mW in the macros (workload of the 2.1 bench) | sign-off power |
| ECO: cells moved | 0 | | 0 | | | sign-off frozen, goals |
| ECO: cells added | at most twice the estimate (2,200) | | 1,071 (189 removed, 0 resized) | | | sign-off frozen, goals |
| Metal-only change: cells added, moved, resized | 0 each, M8 and M9 unchanged | | | | 0, 0, 0; M8, M9 and their vias unchanged | sign-off frozen, goals |

## Status

All four releases are signed off. Release 2.1 (`3c54af4`) is the current
release, and release 2.0 (`2f74cab`) the current base. The closing run of
2.1 on a clean clone of `3c54af4`, `make signoff SIGNOFF_FLAGS=--record`,
built 2.0 from nothing and judged it, then made 2.1 on that layout and
judged it with signoff/jicin_ec_2_1.toml. It ended with exit 0 after
`SIGNOFF PASS jicin_ec: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record` and `SIGNOFF PASS jicin_ec_2_1: 29 passed; not
applicable: antenna, rebuilt, levels, faults, record`, with every own check
passing on both layouts and each failing case failing as expected.
`signoff run --release` on the same build then gave `SIGNOFF PASS jicin_ec:
29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` and
`SIGNOFF PASS jicin_ec_2_1: 30 passed; not applicable: antenna, rebuilt,
levels, faults`, each record check within the recorded figures. The 2.0
layout of that build is the released one, byte for byte (DEF sha256
8815db62...). `make metal-handoff` writes the 2.1 views and the marked
spare map under build/metal/handoff, and its LEF has the size and the 182
pins of 2.0's, shape for shape (runs/release_2_1.rst).

The 2.0 figures in the table are those of its own release run at
`2f74cab`. That closing run on a clean clone, `make signoff
SIGNOFF_FLAGS=--record`, ended with exit 0 after `SIGNOFF PASS jicin_ec: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`,
with every own check passing on the 2.0 layout and each of their failing
cases failing as expected. `signoff run --release` on the same build then
gave `SIGNOFF PASS jicin_ec: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`, its record check within the recorded figures.
`make handoff` writes the 2.0 views and the spare map under build/handoff;
the LEF's size and its 182 pins equal release 1.0's
(runs/release_2_0.rst). The figures of 1.0 and 1.1 are those of their own
release runs (runs/release_1_0.rst, runs/release_1_1.rst). The status of
each release is as follows.

- Release 1.0: closed; open only the common items below. It has no spare
  cells, so any change needs base layers.
- Release 1.1: closed; its bench checked RES_POWER against its own sum after
  the first event of a run, and its layout changed base layers. Release 2.0
  replaces it in place.
- Release 2.0: closed against every target of the table; open are the
  common items below. Release 2.1 replaces it in place.
- Release 2.1: closed against every target of the table and the goals of a
  metal-only change (no cell added, moved or resized; M8, M9 and their vias
  unchanged); open are the common items below and its own weaknesses.

The own scripts are the clock report per region (with the spare flops among
the sinks), the enable slack at every gate, the SLVT share, the layout check
of the floorplan, outline and scan targets on the routed DEF, the spare
check of the routed DEF against the committed spare map, the scan shift
simulation through every chain of the final netlist and the four-state reset
simulation. Each ran on the layout of its release in the closing run. On
the 2.1 layout the spare check compares against the 2.0 map marked with
the ten used spares and the ECO list, and the four-state reset runs on the
patched sources.

RTL freeze for release 2.0 is declared at commit `e939ca9`: the layout
called for no RTL change after it, and rtl/ and design.json have not changed
since. Release 2.1 keeps that freeze: its change is eco/release_2_1.patch,
applied by make to a copy of the sources under build/metal/src, with the
model, bench and vectors of 2.1.

Open items and weaknesses, in every release unless named:

- One mutant survives (the reset of engine 2's clear-write register, number
  93 in the 2.0 and 2.1 draws): it moves only a macro's address and data pins while
  its write enable is low, so no port or register shows it. It is listed in
  signoff/pending with the reason. The mutant bars are met with it.
- The SRAM macros are fakeram views with typical timing and power only and no
  layout, so every figure that rests on them (macro paths, macro power and
  the drop) is an estimate. The DRC deck ran on 36 of the die's 150 windows
  in each closing run, as the sign-off command draws them.
- The margin is narrowest on the inputs timed in both modes. In releases
  2.0 and 2.1 that is +9.6 ps of setup at SS on `scan_in[1]` and +4.7 ps of
  hold at FF in shift on `scan_in[0]` (release 1.1: +12.7 ps on `scan_in[0]`
  and +10.2 ps on `scan_in[4]`); the rebuilt tree's later mean arrival, from
  which the port budgets count, took 5.5 ps of that hold. The trunk runs at twice the spacing but not twice the
  width, which the kit's M5 and M6 width tables do not allow.
- The bench compares the residuals and RES_POWER with the model over whole
  runs, through link events, receive gaps and every reset alone, and fails a
  run in which any RES_POWER read is judged against anything else. The model
  takes each event at the receive sample where the bench places it, so an
  event moved in the bench fails the run until the model is given the new
  sample (tests/cases/README.rst, section 3).
- Release 1.1 changed base layers, because release 1.0 carries no spare
  cells. Release 2.1 is the first metal-only change, on release 2.0. The
  ECO scripts that copy a netlist's cones (flow/eco_cones.py,
  flow/eco_function.tcl, flow/eco_frozen.py) are kept for a change that
  needs new cells and were last run for release 1.1.
- Release 2.1: VALID is held in a spare flop that no scan chain reaches, so
  scan tests do not cover it or its three set gates (integration notes,
  section 11). The bench reads RES_POWER at u(1) after one core reset and
  at u(1) + 1 after another in every run, never both after one reset,
  because the slave takes one read at a time and two accepts are at least
  four core_clk edges apart; a steady-state read that happens to fall on
  u(1) also satisfies the per-reset check. Held reads always present a
  different next address, and a held STATUS read is checked for stability
  and response, not for its value. Three of the bench's bookkeeping guards
  were not seen to fail on a bad input (the register test's parameter tag,
  the first update's edge after a core reset, the end of the held reads of
  the register test). The mapping's functions are proved by a lane
  simulation and by sign-off equiv and rtl; its choice of the nearest
  cluster counts the distance to the gate that it feeds, not the routed
  length.

## Layout of the repository

| Path | Content |
|---|---|
| doc/ | specification (with the trunk as built), interface, integration notes (pins, exceptions, views), design review |
| doc/generated/ | tables written from the final layout by `make docs-generated`, the spare map by `make spare-map`, and the 2.1 map marked with the used spares by `make metal-spare-map` |
| rtl/ | RTL, one module per file, and the macro simulation models in rtl/models/ |
| tb/, bench.mk | self-checking testbench (twelve runs) and the four-state reset check |
| dft/, scan.mk | scan shift simulation through every chain |
| model/ | bit-exact reference model, echo scenario generator and vector generator |
| tests/cases/ | vectors and the failing cases of the project's own checks |
| constraints/ | SDC by mode (func, shift) |
| flow/, Makefile, doc.mk | floorplan, spare clusters, grid, scan, placement, clock, routing, timing ECO, GDS, own checks and reports, and the cone-copy scripts kept for a later functional ECO |
| tools/ | tool commands, the synthesis script and notes on the tools and their versions |
| signoff/ | sign-off configurations of releases 2.0 and 2.1, the shared settings, the locked limits and the pending list |
| eco/, metal.mk | release 2.1: the patch of the sources, and the rules that make and judge the metal-only change on the 2.0 layout |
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
| `make ci` | model tests, lock, design, bench, coverage and mutants, the flow through placement with the layout check and the spare check, equivalence without the spares, early sign-off, reset and scan simulations, failing cases of the own checks (the spare check's two among them), the bench on the patched 2.1 sources, the 2.1 mapping's failing case and the mapping applied to the placed 2.0 layout with the spare check |
| `make bench` | the twelve bench runs in Verilator (`make bench-sim` in the simulator) |
| `make final` | every stage to GDS under build/flow |
| `make signoff` | a clean rebuild of 2.0 to GDS, its whole sign-off, the own checks and their failing cases, then 2.1 made on that layout, its whole sign-off and its own checks |
| `make metal-bench` | the patched copy of the sources under build/metal/src, its model tests and the twelve bench runs |
| `make metal-synth` | synthesis of the patched copy (build/metal/synth.v) |
| `make metal-layout` | release 2.1 under build/metal: the mapping onto spares (eco_list.csv) and the connections routed on the 2.0 layout, with the path report of the new nets |
| `make metal-checks` | the own checks of the 2.1 layout and the four-state reset of the patched sources |
| `make metal-handoff` | the 2.1 views and the marked spare map under build/metal/handoff, and the LEF compared with 2.0's |
| `make metal-spare-map` | doc/generated/spare_map_2_1.csv, the spare map with a used column |
| `make checks` | the own checks of the final layout, the spare check among them |
| `make path-report` | the ten worst setup and hold paths of the final layout by class |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF, SDC by mode and the spare map under build/handoff |
| `make docs-generated` | the trunk, pin and clock tables and the floorplan picture from the final layout |
| `make spare-map` | the spare map from the final DEF |

The release bars are judged on the same build after the closing run:

    make signoff SIGNOFF_FLAGS=--record
    signoff run signoff/jicin_ec.toml --release --out build/signoff/release
    signoff run signoff/jicin_ec_2_1.toml --release --out build/signoff/release_2_1
    make handoff metal-handoff

Release 2.0 alone is built from its release commit in the same way
(`git checkout 2f74cab`, then the first two commands).

Releases 1.0 and 1.1 are built from their release commits with the same
locked limits (signoff/jicin_ec.limits.toml has not changed since 1.0), each
on a clean clone with an empty build folder:

    git checkout 7f4a14d     # release 1.0
    make signoff SIGNOFF_FLAGS=--record
    make handoff

    git checkout 6db514f     # release 1.1: rebuilds 1.0, then its ECO
    make signoff SIGNOFF_FLAGS=--record
    signoff run signoff/jicin_ec_1_1.toml --release --out build/signoff/release_1_1
    make eco-handoff

