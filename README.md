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
(core_clk at 1.1875 GHz) with the same cycles at the ports.

![Routed layout of the merged sources at speed grade 1 (commit af1556d), without the supply grid: the L with its notch, the SRAM macros and the cells of each region](doc/images/jicin_ec_head_layout.png)

The picture is drawn from the layout of the closing run at grade 1 by `make
layout-image LAYOUT_IMAGE=doc/images/jicin_ec_head_layout.png`. That layout
is not a release. The floorplan picture of release 2.0, with the regions,
gates, trunk and spare clusters, is doc/images/jicin_ec_floorplan.png, and
the routed layout of release 2.0 is doc/images/jicin_ec_layout.png.

## Targets and results

Release 2.1 is the current release. The sources after it hold the 2.1
function in the RTL itself, and the model, bench and constraints serve both
speed grades. The table holds the specification's targets against release
2.1, against the layout of these sources at grade 1 (the closing run of
`make signoff` on a clean clone of `af1556d`, not a release) and against the
grade-2 trial of the same RTL, which was placed and taken through the clock
tree but not routed (runs/grade2_trial.rst). The figures of releases 1.0 to
2.0 are in their run records (runs/release_*.rst).

| Target | Specification | Release 2.1 (`3c54af4`) | Merged sources, grade 1 (`af1556d`) | Grade-2 trial (`adfa83a`), after the tree | Check |
|---|---|---|---|---|---|
| Setup, func, SS / TT / FF | >= 0 ps | +9.6 / +131.4 / +196.1 ps | +12.6 / +131.7 / +197.1 ps | +12.5 ps at SS (estimate, placement parasitics) | sign-off slack |
| Hold, func, SS / TT / FF | >= 0 ps | +32.0 / +18.5 / +9.7 ps | +29.6 / +17.6 / +9.8 ps | >= +10.0 ps at FF | sign-off slack |
| Setup and hold, shift | >= 0 ps | +3456 ps setup (SS), +4.7 ps hold (FF) | +3453 ps setup (SS), +4.0 ps hold (FF) | hold -54.1 ps at FF (scan_in[1]), -72.0 ps (res_ready) | sign-off slack |
| core_clk insertion delay | <= 350 ps | 256.1 to 288.7 ps at SS | 247.8 to 277.0 ps at SS | not routed | own clock report |
| core_clk skew | <= 80 ps | 32.6 ps over the block, 8.3 ps in a region | 29.2 ps over the block, 7.2 ps in a region | not routed | own clock report |
| Gates on the trunk | all, none cloned | 8 of 8, no copies | 8 of 8, no copies | not routed | own clock report |
| Enable slack, 8 gates, both modes, SS and FF | >= 0 ps | setup >= +610.2 ps, hold >= +77.9 ps | setup >= +621.2 ps, hold >= +83.6 ps | not run | own enable check |
| SLVT share | <= 25% | 14.9% | 15.15% | 18.3% after the tree | own SLVT check |
| Die area | <= 13,800 um2 | 13,549 um2 (frozen) | 13,549 um2 (same die and notch) | same floorplan | sign-off goals |
| Utilization of the L | 53 +- 1% at the start | the floorplan of 2.0 (53.84%) | 53.80% | 54.26%, outside the band | own layout check |
| Static IR drop | <= 3% per rail | 1.81% VDD, 1.56% VSS | 1.81% VDD, 1.69% VSS | not run | sign-off ir |
| Throughput | <= 33 cycles per sample | 33.0 | 33.0 at both grades | 33.0 (bench at grade 2) | bench, sign-off goals |
| Latency, sample visible to res_valid | <= 48 cycles | 47 | 47 | 47 (same RTL) | bench bound from the visible cycle (from `140c1ce`), RTL assertion |
| Cells | 50,000 planned, ceiling 100,000 | 32,155 synthesized, 38,741 placed | 32,155 synthesized, 39,190 placed | 32,598 synthesized, 38,711 after the tree | sign-off size, placement |
| Macros | 9 to 13 | 13 | 13, at the places of 2.0 | 13 | sign-off macros |
| Spare cells | 0.5 to 1% of the cells, >= 2 clusters a region | 10 of 288 used | 24 clusters, 288 cells, all free and tied | 24 clusters | own spare check |
| DRC, LVS | clean | 0 markers, LVS pass | 0 markers, LVS pass | not run | sign-off drc, lvs |
| Coverage | 90% lines and branches | 99.4% lines, 99.3% branches | 99.4% lines, 99.3% branches | 99.4% lines, 99.3% branches at grade 2 | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 at grade 2 | sign-off mutants |
| Power (workload, TT) | | 89.9 mW, 69.0 mW in the macros | 90.1 mW, 69.0 mW in the macros | not run | sign-off power |

## Status

Releases 1.0, 1.1, 2.0 and 2.1 are signed off at their release commits
(`7f4a14d`, `6db514f`, `2f74cab`, `3c54af4`). Release 2.1 is the current
release, a metal-only change on the 2.0 layout. Their records are
runs/release_1_0.rst to runs/release_2_1.rst.

The head is release 3.0 opened, ID 0x05, bench ready for its lock. The RTL,
model, bench and the cases of both grades read 0x4A45_0605 (`9fccd0f`), and
release 3.0 is not yet made. The sources merge the 2.1 function into rtl/,
tb/, model/ and the cases, which ended the 2.0 RTL freeze, and the
metal-only flow of 2.1 has left the head. The constraints take the speed
grade (`SPEED_GRADE` 1 or 2) from one file per mode,
signoff/jicin_ec_sg2.toml judges grade 2 with its locked limits, and the
bench takes its grade from the core_clk period that it is given and reads
the grade's own cases (tests/cases/sg2 at grade 2).

- Bench for the lock: closed at `88a1774`, whose tb/ and case vectors are
  the ones to lock. Each run bounds every residual at 48 cycles after the
  visible cycle of its sample, computed from the bench's own clock edges
  (`140c1ce`, the design measures 47 at both grades), and judges res_valid
  low from the first core_clk rise of a core reset, with one reset that
  falls while a residual is held (`d61bd4b`). test=backlog counts the
  residuals offered while res_ready is low and compares all of its
  residuals in order (`787d796`). RES_POWER is read on both sides of u(1)
  after one reset (`59a3ea0`), and held reads present the same register
  next as well as another one (`86eca8f`). test=bulk writes MU_SHIFT, STEP,
  both LOOP_GAIN fields, CTRL.ADAPT and CTRL.LOOP 36 times while periods
  run, from V(n), c0, c0 + 1 and inside a period, against the model
  (`12c6b6c`, `4185492`, rule in section 5.4 of the specification). The
  fifteen planted faults of step 2 (tests/faults, runs/bench_faults.rst)
  are `[[fault]]` entries of both configurations. On `88a1774`,
  `signoff run` with `--only lock,design,bench,coverage,mutants,faults`
  ended with `SIGNOFF PARTIAL (not signed off): 6 passed` for jicin_ec and
  for jicin_ec_sg2 (faults 15 of 15 in 425 s and 413 s, coverage 99.4%
  lines and 99.3% branches, mutants 30 of 30 and 19 of 20), and the bench
  passed 12 of 12 at both grades in Verilator and in the simulator, reset-x
  at both grades and 70 model tests. Since the ID word, only the bulk case
  files changed (parameter, expected residuals, RES_POWER, and the new
  writes file of both grades).
- Merged sources at grade 1: closed as a layout, not a release. The closing
  run `make signoff SIGNOFF_FLAGS=--record` on a clean clone of `af1556d`
  ended with exit 0 after `SIGNOFF PASS jicin_ec: 28 passed; not
  applicable: frozen, antenna, rebuilt, levels, faults, record`, every own
  check passing and each failing case failing as expected. The grade-2
  function checks of the same run (lock, design, bench, coverage, mutants)
  ended with `SIGNOFF PARTIAL jicin_ec_sg2 (not signed off): 5 passed`
  (runs/merged_grade1.rst). The commits after `af1556d` change documents,
  records and CI only.
  Shift hold first missed by 62.1 ps at SS (43.0 ps at FF) on 18 res_ready
  endpoints. The routed stage now pads such misses on their short branches.
- Grade 2: in progress. Step 1 (this state) has the bench, model, cases,
  constraints and configuration of both grades, and the trial of
  runs/grade2_trial.rst. The early run of the grade-2 configuration on the
  trial placement gave SIGNOFF PARTIAL with 5 passed, lock included, and no
  item failed. The trial found the
  synthesized netlist too large for the band (54.26% at the start, 30.0 um2
  over 54%), shift hold at FF missed at the core_clk scan inputs (-35.9 to
  -54.1 ps) and at res_ready (-72.0 ps), and setup met after the tree only
  by 93 um2 of repair and an SLVT share of 18.3%. Step 2 pipelines the RTL
  within the cycle budget (the record's section 9 proposes the changes, with
  their cycles and areas) under the bench of `88a1774`, once it is
  locked.

Open items and weaknesses:

- One mutant survives (the reset of engine 2's clear-write register, number
  93), at both grades. It moves only a macro's address and data pins while
  its write enable is low, so no port or register shows it. It is listed in
  signoff/pending with the reason. The mutant bars are met with it.
- The SRAM macros are fakeram views with typical timing and power only and no
  layout, so every figure that rests on them (macro paths, macro power and
  the drop) is an estimate. The DRC deck ran on the windows that the
  sign-off command draws, not on the whole die.
- The margins of the inputs timed in both modes are narrow at grade 1:
  +12.6 ps of func setup at SS on `scan_in[3]` and +4.0 ps of shift hold at
  FF on `scan_in[1]`. res_ready keeps +15.6 ps and +8.5 ps. It fans out to
  the output stage through a cone whose short and long branches differ by
  about four gates, and its shift hold is met only by the pads of the routed
  stage (57 cells). Step 2 registers res_ready at the pin.
- The rtl check of the sign-off command proves 19,492 of its 20,481 compare
  points; 989 engine accumulator bits rest on 20,000 random cycles, as its
  note says.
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
  around a write. The bench allows for the RTL counting an accepted
  residual as outstanding two cycles longer than the specification's
  wording, which is not yet reconciled.
- The grade-2 figures of the trial are placement estimates; no grade-2
  layout was routed or judged by a whole sign-off run.
- The scripts that copy a netlist's cones for a functional ECO
  (flow/eco_cones.py, flow/eco_function.tcl, flow/eco_frozen.py) were last
  run for release 1.1 and have no make rule at the head.

## Layout of the repository

| Path | Content |
|---|---|
| doc/ | specification (speed grades, trunk as built), interface (port budgets of both grades), integration notes, design review |
| doc/generated/ | tables and the spare map written from the release 2.0 layout by `make docs-generated` and `make spare-map` |
| rtl/ | RTL, one module per file, and the macro simulation models in rtl/models/ |
| tb/, bench.mk | self-checking testbench (twelve runs at either grade) and the four-state reset check |
| dft/, scan.mk | scan shift simulation through every chain |
| model/ | bit-exact reference model with each grade's timeline, echo scenario generator and vector generator |
| tests/cases/ | vectors of grade 1, tests/cases/sg2 those of grade 2, and the failing cases of the project's own checks |
| tests/faults/ | planted RTL faults that the bench must catch, and the script that runs them |
| constraints/ | SDC by mode (func, shift), with the grade's periods and budgets |
| flow/, Makefile, doc.mk | floorplan, spare clusters, grid, scan, placement, clock, routing, timing ECO, GDS, own checks and reports |
| tools/ | tool commands, the synthesis script and notes on the tools and their versions |
| signoff/ | sign-off configurations of grade 1 (jicin_ec.toml) and grade 2 (jicin_ec_sg2.toml), the shared settings, the locked limits and the pending list |
| design.json, design_sg2.json | design files of grade 1 and grade 2 (periods and cases) |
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
| `make ci` | model tests, lock, design, bench, coverage and mutants at grade 1, a short bench run and lock, design and bench at grade 2, the flow through placement with the layout and spare checks, equivalence, early sign-off at both grades side by side, reset and scan simulations, failing cases of the own checks (12 of 12 steps in 13.2 min on a clean clone of `88a1774` with an empty HOME) |
| `make bench` | the twelve bench runs in Verilator at grade 1 (`BENCH_GRADE=2` for grade 2; `make bench-sim` in the simulator) |
| `make bench-short BENCH_GRADE=2` | four bench runs at grade 2 |
| `python3 model/make_cases.py` | the cases of both grades (`--grade N` for one) |
| `tests/faults/run_faults.sh` | each planted fault through the twelve bench runs at both grades, with its failing runs and first message (about 30 min) |
| `make final` | every stage to GDS under build/flow, at grade 1 (`SPEED_GRADE=2` for the grade-2 constraints) |
| `make signoff` | a clean rebuild to GDS at grade 1, its whole sign-off (with the planted faults, about 7 min of it), the own checks and their failing cases, and the function checks and planted faults of the grade-2 configuration |
| `make checks` | the own checks of the final layout |
| `make path-report` | the ten worst setup and hold paths of the final layout by class |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF, SDC by mode and the spare map under build/handoff |
| `make docs-generated` | the trunk, pin and clock tables and the floorplan picture from the final layout |

The grade-2 function checks and the trial are run as follows:

    signoff run signoff/jicin_ec_sg2.toml --only lock,design,bench,coverage,mutants,faults --out build/signoff/sg2_early
    make place clock BUILD_DIR=build/sg2 SPEED_GRADE=2
    signoff run signoff/jicin_ec_sg2.toml --early build/sg2/4_place.def --out build/signoff/sg2_early_trial

A release is built from its release commit, on a clean clone with an empty
build folder:

    git checkout 3c54af4     # release 2.1: rebuilds 2.0, then makes 2.1 on it
    make signoff SIGNOFF_FLAGS=--record

The same holds for 2.0 (`2f74cab`), 1.1 (`6db514f`, then `make eco-handoff`)
and 1.0 (`7f4a14d`). The sign-off of an older commit compares the project
with the locked files of its own time. The lock now also holds the limits of
grade 2, which no older commit has, and after step 1 it will hold the bench,
so the lock item of such a run fails unless it is given the lock of that
release's time. The checks of the layout do not depend on it.
