# Jicin-EC

Jicin-EC is a fractionally spaced echo canceller for one port of a
full-duplex coherent QAM link, taken from SystemVerilog RTL to GDS on ASAP7.
Receive and transmit-reference samples (14 bits, 31.25 MS/s) arrive on their
own clocks, a cubic Farrow interpolator resamples the reference onto the
receive timing, six tap engines of 64 taps each (384 taps, 13 SRAM macros)
form the echo estimate, and a timing loop steers the interpolator phase. The
residual leaves on a 16-bit valid/ready port at 1.0625 GHz. The block is flat,
with an L-shaped outline and a planned core_clk trunk that feeds one clock
gate per region. A second speed grade runs every clock 19/17 times faster
(core_clk at 1.1875 GHz) with the same cycles at the ports. A 320-tap
derivative, jicin_ec_320, is the same RTL with five engines on a smaller L
at grade 1.

![Routed layout of release 3.0 (commit ee3f685), without the supply grid: the L with its notch, the SRAM macros and the cells of each region](doc/images/jicin_ec_3_0_layout.png)

The picture is drawn from the layout of release 3.0, which releases 4.0
and 4.1 keep as the 384-tap block, the one layout of both speed grades, by `make
layout-image LAYOUT_IMAGE=doc/images/jicin_ec_3_0_layout.png` (layout c4 of
the grade-2 closure, whose final DEF the release runs of 3.0 and 4.0 rebuilt
byte for byte). The floorplan picture of release 2.0, with the regions,
gates, trunk and spare clusters, is doc/images/jicin_ec_floorplan.png, and
the derivative's is doc/images/jicin_ec_320_floorplan.png.

## Targets and results

Release 4.1 (`a23ca05`) is the current release. It holds two blocks: the
384-tap block of release 3.0, unchanged at both speed grades (same RTL
function, netlist, layout, views and ID 0x4A45_0605), and the 320-tap
derivative jicin_ec_320 (five engines, 11 macros, seven gates, ID
0x4A45_0505) on its own L of 133.056 x 88.560 um at grade 1, whose cell is
now named jicin_ec_320 in every view and whose ungated clock branch is
balanced below a root buffer. The table holds the specification's targets
against the release run on a clean clone of `a23ca05` with an empty build
folder and an empty HOME (runs/release_4_1.rst): `make release` rebuilt
both blocks side by side and judged them with `--record` (runs jicin_ec,
jicin_ec_sg2 and jicin_ec_320), and `--release` then judged each
configuration (runs release_4_1, release_4_1_sg2 and release_4_1_320). The
own checks are those of the same run. The 384-tap final DEF is release
3.0's (sha256 b80419d8...), the derivative's is that of run
jicin_ec_320_r41 (sha256 8f141c19..., runs/jicin_ec_320_r41.rst).

| Target | Specification | 384-tap, grade 1 | 384-tap, grade 2 | Derivative, grade 1 | Check |
|---|---|---|---|---|---|
| Setup, func, SS / TT / FF | >= 0 ps | +137.0 / +259.6 / +300.6 ps | +37.9 / +209.5 / +250.5 ps | +38.8 / +289.3 / +399.5 ps | sign-off slack |
| Hold, func, SS / TT / FF | >= 0 ps | +32.5 / +18.9 / +10.0 ps | +32.5 / +18.9 / +10.0 ps | +32.4 / +18.5 / +9.7 ps | sign-off slack |
| Setup and hold, shift | >= 0 ps | +3476 ps setup (SS), +10.0 ps hold (FF) | the same | +3458 ps setup (SS), +9.7 ps hold (FF) | sign-off slack |
| core_clk insertion delay | <= 350 ps | 264.4 to 283.3 ps at SS | the same layout and tree | 245.2 to 270.2 ps at SS | own clock report |
| core_clk skew | <= 80 ps (384), <= 30 ps over the block (320) | 18.9 ps over the block, 11.6 ps in a region | the same | 25.0 ps over the block, 10.3 ps in a region | own clock report |
| Gates on the trunk | all, none cloned | 8 of 8, no copies | the same | 7 of 7, no copies | own clock report |
| Enable slack, every gate, both modes, SS and FF | >= 0 ps | setup >= +616.4 ps, hold >= +75.8 ps | setup >= +517.3 ps, hold >= +75.8 ps | setup >= +624.6 ps, hold >= +85.2 ps | own enable check |
| SLVT share | <= 25% | 16.19% | the same | 8.92% | own SLVT check |
| Die area | <= 13,800 um2 (384), <= 11,900 um2 (320) | 13,549 um2 | the same | 11,783 um2 | sign-off goals |
| Utilization of the L | 53 +- 1% at the start | 53.33% | the same | 53.56% of 10,137.0 um2 | own layout check |
| Static IR drop | <= 3% per rail | 1.81% VDD, 1.56% VSS | 2.02% VDD, 1.74% VSS | 1.75% VDD, 1.69% VSS | sign-off ir |
| Macros on the M8 straps | each holds a strap of each net (derivative) | not applied, 11 of 13 | the same | 11 of 11 | own strap check |
| Throughput | <= 33 cycles per sample | 33.0 | 33.0 | 33.0 | bench, sign-off goals |
| Latency, sample visible to res_valid | <= 48 cycles | 47 | 47 | 47 | bench bound from the visible cycle, RTL assertion |
| Cells | 50,000 planned, ceiling 100,000 | 32,528 synthesized, 39,444 placed | the same | 27,889 synthesized, 33,916 placed | sign-off size, placement |
| Macros | 9 to 13 | 13 | 13 | 11 | sign-off macros |
| Spare cells | 0.5 to 1% of the cells, >= 2 clusters a region | 24 clusters, 288 cells (HUB:iface waived) | the same | 19 clusters, 228 cells | own spare check |
| DRC, LVS | clean | 0 markers, LVS pass | 0 markers, LVS pass | 0 markers, LVS pass | sign-off drc, lvs |
| Coverage | 90% lines and branches | 99.4% lines, 99.3% branches | 99.4%, 99.3% | 99.2%, 99.1% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | sign-off mutants |
| Planted faults | each fails the bench | 15 of 15 | 15 of 15 | 15 of 15 | sign-off faults |
| Power (workload, TT) | | 89.0 mW, 68.9 mW in the macros | 99.3 mW, 76.9 mW in the macros | 75.2 mW, 58.0 mW in the macros | sign-off power |

![Routed layout of the 320-tap derivative, run jicin_ec_320_r41 (release 4.1)](doc/images/jicin_ec_320_layout.png)

The derivative's picture is drawn from run jicin_ec_320_r41 by `make
layout-image BLOCK=jicin_ec_320`. It is not a drop-in for the 384-tap
block: its outline is smaller and its pins keep their names, layers, edges
and order. From release 4.1 its views name the cell jicin_ec_320, so one
library can hold both blocks (integration notes, section 13).

## Status

Releases 1.0, 1.1, 2.0, 2.1, 3.0, 4.0 and 4.1 are signed off at their
release commits (`7f4a14d`, `6db514f`, `2f74cab`, `3c54af4`, `ee3f685`,
`c2ceb82`, `a23ca05`). Release 4.1 is the current release. Its 384-tap block is
release 3.0 (same RTL function, final DEF b80419d8..., views and ID
0x4A45_0605), a drop-in for 2.1 at both grades. Its derivative
jicin_ec_320 is not a drop-in. Their records are
runs/release_1_0.rst to runs/release_4_1.rst. The RTL takes the engine
count from the define `EC_ENGINES` of the design file (six without it), and
the derivative's define `EC_CELL_320` selects its module line `module
jicin_ec_320`. The
lock holds the limits of every configuration (grade 1, grade 2 and the
derivative, with its die goal of at most 11,900 um2) and the case vectors
of both grades (tests/cases/*.hex, tests/cases/sg2/*.hex); the bench (tb/)
left the lock after release 3.0. `signoff lock` passes.

- Release 4.1 (runs/release_4_1.rst): on a clean clone of `a23ca05` with an
  empty build folder and an empty HOME, `make release` rebuilt and judged
  both blocks side by side with `--record` in 62 min (exit 0, `SIGNOFF
  PASS` for jicin_ec_sg2, jicin_ec and jicin_ec_320, 29 passed each, every
  own check passing and every failing case failing as expected, 13 and 14).
  The `--release` runs then gave `SIGNOFF PASS jicin_ec_320: 30 passed; not
  applicable: frozen, antenna, rebuilt, levels` (44.9 min at `-j 4`),
  `SIGNOFF PASS jicin_ec_sg2: 30 passed; not applicable: frozen, antenna,
  rebuilt, levels` (28.6 min) and `SIGNOFF PASS jicin_ec: 30 passed; not
  applicable: frozen, antenna, rebuilt, levels` (25.8 min). The mutant
  items of all three ran on the renamed top (30 of 30 and 19 of 20 each).
  `make handoff` wrote views equal to release 3.0's (the GDS apart from its
  date fields); `make handoff BLOCK=jicin_ec_320` wrote jicin_ec_320.*
  views that name the cell jicin_ec_320, with a manifest that fails on a
  LEF naming jicin_ec and a pin order comparison that passes.
- Derivative, release 4.1 layout (runs/jicin_ec_320_r41.rst): the cell name
  by a literal module line (`03aa193`; no wrapper, so every instance name
  stays), and a root buffer below the ungated branch's tap with balance
  steps that settle nearest the target (`e04946d`, derivative-only settings
  of the clock stage). The cause of 4.0's 54.0 ps skew was the tree
  builder's leaves on the tap net, so one balance step drove sixteen
  buffers and overshot by about 41 ps. The skew over the block is now
  25.0 ps at SS (at most 30, which the derivative's clock check holds) and
  the ungated branch 258.4 to 268.6 ps, inside the gated window. The
  384-tap clock stage with the changed script is byte-identical. The four
  reset rows of the exceptions rest on `make reset-sync-proof`, an
  induction proof on the synchronizer with three failing copies
  (runs/reset_sync_proof.rst), in `make checks` and CI.
- Release 4.0 (runs/release_4_0.rst): on a clean clone of `c2ceb82` with an
  empty build folder and an empty HOME, `make release` rebuilt and judged
  both blocks side by side with `--record` in 50 min (exit 0, `SIGNOFF
  PASS` for jicin_ec_sg2, jicin_ec and jicin_ec_320, 29 passed each, every
  own check passing and every failing case failing as expected). The
  `--release` runs then gave `SIGNOFF PASS jicin_ec_320: 30 passed; not
  applicable: frozen, antenna, rebuilt, levels` (40.8 min at `-j 4`) and
  `SIGNOFF PASS jicin_ec_sg2: 30 passed; not applicable: frozen, antenna,
  rebuilt, levels` (26.2 min) and `SIGNOFF PASS jicin_ec: 30 passed; not
  applicable: frozen, antenna, rebuilt, levels` (21.9 min). `make handoff`
  for both blocks wrote views equal to release 3.0's (the GDS apart from its
  date fields) and the derivative's views with their manifest. The 384-tap final DEF equals release 3.0's, the derivative's that
  of run jicin_ec_320_step2. The `--record` run rewrote only the
  derivative's row of runs/signoff.csv, committed after the release commit.
- Derivative, step 2 (runs/jicin_ec_320_step2.rst): every macro now holds
  the whole width of an M8 strap of each net (`e7a73b5`, set for the
  derivative only, since it would move two macros of release 3.0 that tie
  to a strap in their grid's halo instead). Three history macros moved, and
  the worst drop went from 1.94% VDD / 2.96% VSS (20.8 mV at E4's history
  macro) to 1.75% / 1.69%, with no macro standing out. The table of straps
  per macro is written from each floorplan DEF
  (doc/generated/macro_straps.rst, jicin_ec_320_macro_straps.rst). The
  name jicin_ec_320 for the derivative's cell was tried (`2b4fafc`) and
  reverted (`0b56919`), because the sign-off's mutant item could not judge a
  module named by a define (run cellname: `SIGNOFF FAIL jicin_ec_320: 29
  passed; failed: mutants`); release 4.1 takes the name by a literal
  module line instead. `make handoff BLOCK=jicin_ec_320` writes the
  derivative's views with a manifest and a pin order comparison against
  release 3.0's pins, and `make release` runs both blocks.
- 320-tap derivative, step 1 (runs/jicin_ec_320_layout.rst): the five-engine
  cases (tests/cases/e5), design file and configuration, the first
  synthesis at grade 1 (27,910 cells, 5,232.2 um2 with the macros at their
  Liberty area), an outline of 133.056 x 88.560 um sized from it (L of
  10,137.0 um2, start 53.56%), and a layout to GDS (run
  jicin_ec_320_step1g, `13493c6`). Its whole sign-off with `--record`
  gave `SIGNOFF PASS jicin_ec_320: 29 passed; not applicable: frozen,
  antenna, rebuilt, levels, record`, and every own check passed on it with
  each failing case failing as expected. The first whole run, on run
  jicin_ec_320_step1, failed `ir` (VSS 3.03% at E4's history macro, with
  the grid's east strap pair dropped) and `record` (no row yet). The
  bench passes 12 of 12 at five engines in Verilator and in the simulator,
  with reset-x. For the 384-tap block at the head, the bench passes 12 of 12
  at both grades in both simulators, reset-x at both grades, the fifteen
  faults fail at both grades, and the final DEF equals release 3.0's.
- Release 3.0: on a clean clone of `ee3f685`, `make signoff
  SIGNOFF_FLAGS="--record -j 8" THREADS=8` ended with exit 0 after 56
  minutes, with `SIGNOFF PASS jicin_ec_sg2: 29 passed; not applicable:
  frozen, antenna, rebuilt, levels, record` and `SIGNOFF PASS jicin_ec: 29
  passed; not applicable: frozen, antenna, rebuilt, levels, record`, every
  own check passing at both grades and each failing case failing as
  expected. The release bars then gave `SIGNOFF PASS jicin_ec_sg2: 30 passed; not
  applicable: frozen, antenna, rebuilt, levels` (23.5 min) and `SIGNOFF PASS
  jicin_ec: 30 passed; not applicable: frozen, antenna, rebuilt, levels`
  (26.5 min), each record check 16 of 16. `make handoff` wrote
  the views of both grades; the drop-in check against release 2.1 passed,
  one Liberty model per corner serves both grades, and every view equals
  that of layout c4 (the GDS apart from its date fields).

- Step 2, RTL: the changes of the plan in its order, each placed at grade 2
  before the next (runs/grade2_closure.rst, section 1). Coefficients are read
  newest-last without the coefficient delay registers (`5c19da3`), the tap
  mask goes ahead of the history read register with the selects a stage
  earlier (`e56bdef`), mu is recoded once a sample (`48a2178`), the span
  select is held in one flop per group (`b8365c0`), res_ready goes into one
  flop at the pin (`3e12908`), and the scan stage gates scan_in[0..4] with
  scan_en and res_ready with its inverse (`9d798ca`). The third
  multiply-accumulate stage and fewer spare clusters were not needed: no
  accumulate path fails after the tree, and the start of the L is 53.33%. The
  residual stays at 47 of 48 cycles. After each change the bench passed 12
  of 12 at both grades in Verilator and in the simulator, with reset-x at
  both grades, the 70 model tests and LOCK PASS. The fifteen planted faults
  were written again on the changed RTL as the same faults (`6ddfc4b`,
  `7ce805e`, `88cbdcc`).
- Step 2, layout: closed at both grades on layout c4 (tree of `88cbdcc`,
  build build/c4), built once with the grade-2 constraints. The flow's own
  estimate after the final stage was +27.9 ps at SS in func. Sign-off of the
  same routed database, each configuration with its own --out:
  `SIGNOFF PASS jicin_ec: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, record` (run c4_g1, with --record, about 24 min) and
  `SIGNOFF PASS jicin_ec_sg2: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, record` (run c4_sg2r, with --record, about 23 min);
  runs/signoff.csv holds the figures of both. Every own check passed at both grades on that layout (clock
  report per region, gates on the trunk, enable slack, SLVT, layout and
  utilization, spares, scan shift through all eight chains, four-state
  reset), and the failing cases of the clock, enable, SLVT and spare checks
  failed as expected.
- Merged sources at grade 1 before step 2 (`af1556d`) and the grade-2 trial
  (`adfa83a`) are recorded in runs/merged_grade1.rst and
  runs/grade2_trial.rst.

Open items and weaknesses:

- One mutant survives (the reset of engine 2's clear-write register, number
  93; 92 in the derivative's draw), at both grades and at five engines. It moves only a macro's address and data pins while
  its write enable is low, so no port or register shows it. It is listed in
  signoff/pending with the reason. The mutant bars are met with it.
- The SRAM macros are fakeram views with typical timing and power only and no
  layout, so every figure that rests on them (macro paths, macro power and
  the drop) is an estimate. The DRC deck ran on the windows that the
  sign-off command draws, not on the whole die.
- The core_clk scan inputs and res_ready are each timed in one mode only,
  through the gates of the scan stage. Their delay chains behind the pins
  grow until shift hold is met (20 rounds of cells on each scan input), and
  repair drove part of the scan_en tree from the res_ready gate's inverter
  through a second inverter, which the layout check follows.
- The equivalence check's failing case no longer sees the changed gate
  named: the check's diagnosis pairs registers from free start states, and
  the residual port's ready register has no reset, so it lists res_data
  first for any gate. The case now passes when the check names the gate or
  the output port that the gate's register drives (s_axi_rresp[0] on the
  grade-2 placement), and fails on a wrong gate and port. The proof is
  exact; only the diagnosis is affected.
- The interpolator's recoded mu (`48a2178`) showed no gain placed: the
  worst interpolator path starts at the Horner register, whose inverter
  drives 25 loads before repair. It moves no cycle and costs 10 flops.
- The history read register now takes masked samples, so a tap mask one slot
  early also changes the update of the tap two places newer; fault
  fill_mask_early is caught by 11 runs instead of 8. With correct RTL the
  masked words never reach an update, because adaptation needs the fill to
  exceed the span by two.
- The rtl check of the sign-off command proves 17,758 of its 18,735 compare
  points on layout c4; 977 engine accumulator bits rest on 20,000 random
  cycles, as its note says.
- The model's stamps follow how the bench places its streams (the first
  reference edge six periods of the slower stream after a falling core_clk
  edge), so a change of that placement needs new cases. Only the design
  files' exact periods are sure to pass: another period within 1% selects
  the grade but can move a stamp. At grade 2 the link-up of test=linkdown at
  sample 2245 is flushed 27.02 cycles ahead, the closest of any case, and at
  grade 1 a reference edge of test=resets_ctrl lies 5.7 ps from a core_clk
  edge.
- Some faults are caught by one run alone: MU_SHIFT or STEP taken live by
  test=bulk, res_valid during a core reset by test=regs, and a span mask one
  engine late by test=span and test=fullscale (the only runs with sessions
  at SPAN 6 and at SPAN 2). The latency bound from the visible cycle judges
  a residual only where the specification fixes its period start (no
  backlog), so test=backlog judges 16 residuals. Settings writes that take
  effect during a backlog are not made; the bench fails if a backlog forms
  around a write. The specification now says that an accepted residual
  counts as outstanding until the third core_clk edge after its transfer,
  as the RTL counts it.
- Derivative: its setup margin at SS (+38.8 ps, +51.6 ps at 4.0) rests on
  logic depth in the engines' products, the sequencer's period counter and
  the timing loop, which synthesis built for grade 1. Why it moved by
  12.8 ps with the clock tree is inferred from the SLVT share of the repair
  (8.92% against 13.55%) and was not timed path by path. The ungated
  branch's leaf of the far enable flops arrives 2 to 8 ps before the
  branch's other leaves; it was measured and left, because the branch lies
  inside the gated window (runs/jicin_ec_320_r41.rst).
- The spare check now asks for a spare flop of every clock that serves 8 or
  more flops placed in a region. Release 3.0's hub holds 173 flops of the
  interface branch and no spare flop on it, so the 384-tap block carries a
  written waiver (HUB:iface) in the Makefile; the derivative's hub has one.
- The four reset rows of the timing exceptions lie inside one clock and
  rest on the synchronizers' structure, which `make reset-sync-proof` proves
  by induction on the RTL with no delays, and on bench runs. A release
  inside the recovery window of the first stage is not covered by the proof
  and rests on the bound on the wire (integration notes, section 4).

## Layout of the repository

| Path | Content |
|---|---|
| doc/ | specification (speed grades, trunk as built), interface (port budgets of both grades), integration notes, design review |
| doc/generated/ | trunk, pin and clock pair tables (pair at each grade), floorplan picture and spare map, written from the release 3.0 layout by `make docs-generated` and `make spare-map`; each names the layout and its final DEF's sha256. The derivative's are written by the same targets with `BLOCK=jicin_ec_320` (pins_320.rst, trunk_320.rst, pair_320.rst, jicin_ec_320_spare_map.csv), from its release layout jicin_ec_320_r41. `make macro-straps` writes macro_straps.rst (release 3.0) and jicin_ec_320_macro_straps.rst from each floorplan DEF |
| rtl/ | RTL, one module per file, and the macro simulation models in rtl/models/ |
| tb/, bench.mk | self-checking testbench (twelve runs at either grade) and the four-state reset check |
| formal/, formal.mk | induction proof of the reset synchronizer, and its failing cases (runs/reset_sync_proof.rst) |
| dft/, scan.mk | scan shift simulation through every chain |
| model/ | bit-exact reference model with each grade's timeline, echo scenario generator and vector generator |
| tests/cases/ | vectors of grade 1, tests/cases/sg2 those of grade 2, tests/cases/e5 those of the five-engine derivative (grade 1), and the failing cases of the project's own checks |
| tests/faults/ | planted RTL faults that the bench must catch, and the script that runs them |
| constraints/ | SDC by mode (func, shift), with the grade's periods and budgets |
| flow/, Makefile, doc.mk | floorplan, spare clusters, grid, scan, placement, clock, routing, timing ECO, GDS, own checks and reports; flow/jicin_ec_320.mk and flow/regions_320.cfg hold the derivative's settings and regions |
| tools/ | tool commands, the synthesis script and notes on the tools and their versions |
| signoff/ | sign-off configurations of grade 1 (jicin_ec.toml), grade 2 (jicin_ec_sg2.toml) and the derivative (jicin_ec_320.toml), the shared settings, the planted faults, the locked limits and the pending list |
| design.json, design_sg2.json, design_320.json | design files of grade 1 and grade 2 (periods and cases), and of the derivative (grade 1, `EC_ENGINES` 5) |
| runs/ | run table, sign-off figures and records |

## Building and testing

The test command is `make ci`. It needs the installed sign-off command
(`signoff`, version 1.6d), the synthesis, layout, simulation and equivalence
tools named in tools/README.rst, Verilator, Yosys, KLayout, Python 3 with NumPy, and
the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`. `.ci/run`
installs what is missing from the Debian and Python package registries and
calls it.

| Command | Result |
|---|---|
| `make ci` | two lanes side by side. The 384-tap block: lock, design, bench, coverage and mutants at grade 1, a short bench run and lock, design and bench at grade 2, the flow through placement with the layout and spare checks, equivalence, early sign-off at both grades side by side, reset and scan simulations, the reset synchronizer proof, failing cases of the own checks. The derivative: model tests, the flow through placement with the layout and spare checks, equivalence, early sign-off, lock, design, bench, coverage and mutants, reset and scan simulations, failing cases of the own checks (`ci: 22 passed, 0 failed, 14 min` on a clean clone of `a23ca05` with an empty HOME, the two lanes side by side; the longest steps are the 384-tap mutant and bench items, 271 s) |
| `make bench` | the twelve bench runs in Verilator at grade 1 (`BENCH_GRADE=2` for grade 2, `BENCH_ENGINES=5` for the derivative; `make bench-sim` in the simulator) |
| `make bench-short BENCH_GRADE=2` | four bench runs at grade 2 |
| `python3 model/make_cases.py` | the cases of both grades (`--grade N` for one) |
| `tests/faults/run_faults.sh` | each planted fault through the twelve bench runs at both grades, with its failing runs and first message (about 30 min; `ENGINES=5` for the derivative at grade 1) |
| `make final` | every stage to GDS under build/flow, with the grade-2 constraints (`LAYOUT_GRADE=1` for grade 1's) |
| `make signoff` | a clean rebuild of the 384-tap block to GDS, the whole sign-off of both configurations on that layout (each with the planted faults), the own checks at both grades and their failing cases |
| `make release` | `make signoff` (eight threads) and `make signoff-320` (four threads) side by side with `--record`, with each verdict line |
| `make signoff-320` | the same for the derivative: a clean rebuild under build/flow_320, `signoff run signoff/jicin_ec_320.toml`, its own checks and their failing cases |
| `make final BLOCK=jicin_ec_320` | every stage of the derivative to GDS under build/flow_320, with grade 1's constraints; `BLOCK=jicin_ec_320` serves every layout, check and document target |
| `make checks` | the own checks of the final layout at `SPEED_GRADE` (default the layout's grade, 2), and the reset synchronizer proof |
| `make reset-sync-proof reset-sync-proof-test` | the induction proof of the reset synchronizer on the RTL, and its three failing copies (under a second each) |
| `make test-checks test-design-checks` | failing cases of the own checks; the second set is written from the block's final layout and reports after `make checks`, and shows that each check takes its counts from the design file (`BLOCK=jicin_ec_320` for the derivative) |
| `make class-report` | failing setup endpoints by path class at SS in func, placed (`CLASS_STAGE=5_clock` after the tree) |
| `make path-report` | the ten worst setup and hold paths of the final layout by class |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF, one model for both grades), netlist, SPEF, SDC for func at grade 1 and at grade 2 and for shift, and the spare map under build/handoff, with the drop-in check of the LEF against release 2.1 and its failing case |
| `make macro-straps` | the table of M8 straps per macro from the floorplan DEF (`BLOCK=jicin_ec_320` for the derivative, whose `make checks` also checks that every macro holds a strap of each net) |
| `make handoff BLOCK=jicin_ec_320` | the derivative's views under build/handoff_320, named jicin_ec_320.*: GDS, LEF, Liberty (SS, TT, FF, grade 1), netlist, SPEF, SDC for func and shift, spare map, pin, trunk and clock pair tables and a manifest with the final DEF's sha256; the LEF is compared with release 3.0's pin order, with its failing case (integration notes, section 13.8) |
| `make docs-generated` | the trunk, pin and clock pair tables and the floorplan picture from the final layout (`DOC_LAYOUT` names it in the headings; `BLOCK=jicin_ec_320` writes the derivative's *_320 tables) |

Layout c4 of the grade-2 closure was built and judged as follows (four
threads for the stages to the tree, eight for routing and sign-off):

    make final BUILD_DIR=build/c4 THREADS=8
    signoff run signoff/jicin_ec_sg2.toml --early build/c4/4_place.def --out build/signoff/c4_early_sg2
    signoff run signoff/jicin_ec.toml -D layout=build/c4 -j 8 --record --out build/signoff/c4_g1
    signoff run signoff/jicin_ec_sg2.toml -D layout=build/c4 -j 8 --record --out build/signoff/c4_sg2r
    make checks test-checks BUILD_DIR=build/c4 SPEED_GRADE=2
    make checks BUILD_DIR=build/c4 SPEED_GRADE=1

A release is built from its release commit, on a clean clone with an empty
build folder:

    git checkout a23ca05     # release 4.1, both blocks
    make release             # both blocks side by side, --record
    signoff run signoff/jicin_ec_320.toml --release -j 4 --out build/signoff/release_4_1_320
    signoff run signoff/jicin_ec_sg2.toml --release -j 8 --out build/signoff/release_4_1_sg2
    signoff run signoff/jicin_ec.toml --release -j 8 --out build/signoff/release_4_1
    make handoff
    make handoff BLOCK=jicin_ec_320

    git checkout c2ceb82     # release 4.0, both blocks
    make release             # both blocks side by side, --record
    signoff run signoff/jicin_ec_320.toml --release -j 4 --out build/signoff/release_4_0_320
    signoff run signoff/jicin_ec_sg2.toml --release -j 8 --out build/signoff/release_4_0_sg2
    signoff run signoff/jicin_ec.toml --release -j 8 --out build/signoff/release_4_0
    make handoff
    make handoff BLOCK=jicin_ec_320

    git checkout ee3f685     # release 3.0, both grades
    make signoff SIGNOFF_FLAGS="--record -j 8" THREADS=8
    signoff run signoff/jicin_ec_sg2.toml --release -j 8 --out build/signoff/release_3_0_sg2
    signoff run signoff/jicin_ec.toml --release -j 8 --out build/signoff/release_3_0
    make handoff

    git checkout 3c54af4     # release 2.1: rebuilds 2.0, then makes 2.1 on it
    make signoff SIGNOFF_FLAGS=--record
    make metal-handoff

The same holds for 2.0 (`2f74cab`), 1.1 (`6db514f`, then `make eco-handoff`)
and 1.0 (`7f4a14d`). The functional ECO scripts of release 1.1 (cone copy,
netlist change and frozen list) are kept in its commit `6db514f` and were
removed from the head, because later releases carry spare cells for
metal-only changes. The sign-off of an older commit compares the project
with the locked files of its own time. The lock now also holds the limits of
grade 2 and of the derivative, which no older commit has, so the lock item
of such a run fails unless it is given the lock of that release's time. The
checks of the layout do not depend on it.
