..
   ===========================================================================
   release_3_0.rst : release 3.0, one layout for both speed grades
   ===========================================================================

=============
Release 3.0
=============

1 Release
=========

Release 3.0 is commit ``ee3f685``. It holds the 2.1 function pipelined for
speed grade 2 (core_clk at 842.11 ps) under the bench locked at
``88a1774``, and one layout judged at grade 1 and at grade 2. It replaces
release 2.1 at both grades as a drop-in: same outline, pins, pin order and
LEF size. ID reads 0x4A45_0605. The RTL changes, the placed runs that chose
them and the closure of the layout are recorded in "Speed grade 2 closure"
(run grade2_closure). The commits after ``ee3f685`` add documents, records
and the run table only.

2 Run
=====

The release commit was cloned into an empty folder, beside nothing but the
locked files, and built once::

   make signoff SIGNOFF_FLAGS="--record -j 8" THREADS=8

That rebuilt every stage from synthesis to GDS with the grade-2
constraints, ran the whole sign-off of signoff/jicin_ec_sg2.toml and then of
signoff/jicin_ec.toml on the one routed database, each with its own --out,
and then the own checks at grade 2 with their failing cases and at grade 1.
The make run ended with exit 0 after 56 minutes (rebuild to GDS in about 5
minutes at eight threads). The verdicts were::

   SIGNOFF PASS jicin_ec_sg2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS jicin_ec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Both --record runs wrote 14 figures each into runs/signoff.csv, the same
values, byte for byte, as the file committed from the closure runs of
layout c4, so the committed file holds the figures of both configurations
of this build. Every own check passed at both grades, and the failing cases
of the clock, enable, SLVT and both spare checks failed as expected.

The final DEF of this build is the file of layout c4, byte for byte (sha256
b80419d8...), on which the closure was judged.

The same build was then judged with the release bars, one configuration at
a time::

   signoff run signoff/jicin_ec_sg2.toml --release -j 8 --out build/signoff/release_3_0_sg2
   signoff run signoff/jicin_ec.toml --release -j 8 --out build/signoff/release_3_0

The first took 23.5 minutes and ended with ``SIGNOFF PASS jicin_ec_sg2:
30 passed; not applicable: frozen, antenna, rebuilt, levels``, the second
26.5 minutes with ``SIGNOFF PASS jicin_ec: 30 passed; not applicable:
frozen, antenna, rebuilt, levels``. Each record check passed 16 of 16
figures against those of runs/signoff.csv. The pending list holds one row of
the project's own, the surviving mutant, which the mutant bars allow, and
the release bars raised no open item. The faults item caught 15 of 15 in
both (310 s at grade 2), and the mutants item passed with survivor 93.

3 Figures at both grades
========================

Slack per mode and corner, from the sign-off runs, in ps. Shift runs at
100 MHz on every clock at both grades, so its figures are the same.

.. table:: Worst slack by mode and corner

   ==============  ==========  ==========  ==========  ==========
   Check           Grade 1     Grade 1     Grade 2     Grade 2
                   setup       hold        setup       hold
   ==============  ==========  ==========  ==========  ==========
   func SS         +137.0      +32.5       +37.9       +32.5
   func TT         +259.6      +18.9       +209.5      +18.9
   func FF         +300.6      +10.0       +250.5      +10.0
   shift SS        +3,476.2    +32.5       +3,476.2    +32.5
   shift TT        +3,617.0    +18.9       +3,617.0    +18.9
   shift FF        +3,692.3    +10.0       +3,692.3    +10.0
   ==============  ==========  ==========  ==========  ==========

The other figures of the release are below. The own checks are those of
``make checks`` at each grade on the same layout.

.. table:: Release 3.0 at both grades

   ==================================  ===========================  ===========================
   Figure                              Grade 1                      Grade 2
   ==================================  ===========================  ===========================
   core_clk period                     941.18 ps                    842.11 ps
   insertion delay, core_clk, SS       264.4 to 283.3 ps            the same tree
   skew, core_clk, SS                  18.9 ps over the block,      the same
                                       11.6 ps in a region
   gates on the trunk                  8 of 8, none copied          the same
   enable slack, 8 gates, both modes,  setup >= +616.4 ps,          setup >= +517.3 ps,
   SS and FF                           hold >= +75.8 ps             hold >= +75.8 ps
   SLVT share                          16.19%                       the same
   start utilization of the L          53.33%                       the same
   static IR drop, VDD / VSS           1.81% / 1.56%                2.02% / 1.74%
   power, workload at TT               89.0 mW (68.9 mW macros)     99.3 mW (76.9 mW macros)
   cells synthesized / placed          32,528 / 39,444              the same
   DRC markers judged, LVS             0, pass                      0, pass
   coverage, lines / branches          99.4% / 99.3%                99.4% / 99.3%
   mutants, all / control              30 of 30, 19 of 20           30 of 30, 19 of 20
   planted faults caught               15 of 15                     15 of 15
   throughput, latency                 33 cycles, 47 of 48          33 cycles, 47 of 48
   ==================================  ===========================  ===========================

The own checks passed at both grades: the clock report per region with the
SRAM clock pins and spare sinks, the enable slack at all eight gates in both
modes at SS and FF at the grade's periods, the SLVT share, the layout check
of the routed DEF, the spare check against the map, the scan shift through
all eight chains of the final netlist and the four-state reset. The failing
cases of the clock, enable, SLVT and spare checks failed as expected.

4 Hand-off
==========

``make handoff THREADS=4`` on the build of section 2 wrote under
build/handoff: the GDS, the LEF (notch free), the netlist, the SPEF, the
timing model at SS, TT and FF, the SDC for func at grade 1
(jicin_ec.func_g1.sdc), for func at grade 2 (jicin_ec.func_g2.sdc) and for
shift (jicin_ec.shift.sdc), and the spare map after the spare check of the
final DEF against it passed.

Each timing model is written once with each grade's constraints, in a
session of its own per corner, and ``flow/lib_compare.py`` compares the two
number for number: they agree within 0.00018 ps at SS, 0.00012 ps at TT and
exactly at FF, and the minimum period of core_clk (814.26 ps at SS) and of
axi_clk (701.31 ps) lies within grade 2's periods, so the one model holds at
both grades. The compare was seen failing on a model with one number moved
by 1.2 ps and on a core_clk limit of 800 ps.

The drop-in check compares the new abstract with the outline and pins of
release 2.1 (the 2.1 hand-off LEF without obstructions, written from a
clean build of ``3c54af4`` by ``make metal-handoff``)::

   LEF COMPARE PASSED: same size and pins, shape for shape
   drop_in: a copy with res_ready moved failed as expected

so the size (142.56 x 95.04 um), the 182 pin names, and every one of the
1,091 pin shapes with its layer are those of 2.1.

The views were compared with those written from the work tree's build of
layout c4: the LEF, netlist, SPEF, the three timing models, the three SDC
files and the spare map are the same files, byte for byte. The GDS files
differ only in the date fields of their library and structure records (195
records); with those zeroed they are equal.

5 Open
======

- The surviving mutant 93 of the control draw stays pending, as in every
  release; no port or register shows it.
- The SRAM macros are views with typical timing and power only and no
  layout, so their paths, power and the drop are estimates, and the DRC
  deck ran on the windows that the sign-off command draws.
- The equivalence check's failing case passes on the output port that the
  changed gate's register drives, since the check's diagnosis lists
  res_data first for any gate (README, open items).
- The exceptions inside one clock (the four reset synchronizers) rest on
  their structure and on bench runs; no formal proof was made.
- The trunk, pin and clock tables under doc/generated are those of the
  release 2.0 layout; release 3.0 keeps its floorplan, pins and trunk plan,
  and the clock report of layout c4 gives its insertion and skew.
