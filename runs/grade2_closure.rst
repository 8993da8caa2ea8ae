..
   ===========================================================================
   grade2_closure.rst : step 2 of speed grade 2, RTL changes and layout
   ===========================================================================

======================
Speed grade 2 closure
======================

1 Changes
=========

The RTL was changed for the 842.11 ps core_clk of grade 2 in the order of
the plan, under the locked bench, and each change was placed at grade 2
before the next was chosen. Every run below was made with four threads on
the same die, notch, pins and macro places as release 2.0, with the flow's
settings unchanged::

   make clock BUILD_DIR=build/RUN THREADS=4            (grade 2, the default)
   make check class-report BUILD_DIR=build/RUN
   make class-report CLASS_STAGE=5_clock BUILD_DIR=build/RUN

``make class-report`` counts every failing setup endpoint at SS in func by
its worst path, in the classes of the grade-2 trial record. The placement
stage runs no repair, so its figures show the raw gap with ideal clocks;
the clock stage repairs on placement parasitics. The table gives, for each
run, the start utilization of the L, the failing endpoints placed with
their worst and total slack in ps, the worst setup slack after the tree and
the SLVT share after the tree.

.. table:: Runs of the changes at grade 2

   =====  ========  ==============================  ===========  ==========================  ==========  ======
   Run    Commit    Change                          Start of     Placed                      Tree WNS    SLVT
                                                    the L        fail / WNS / TNS            (ps)
   =====  ========  ==============================  ===========  ==========================  ==========  ======
   base   4e58320   none (bench lock head)          54.46%       321 / -136.1 / -8,635.5     not run     11.5%
                                                                                                         placed
   c1     5c19da3   1: coefficients newest-last,    52.46%       480 / -610.8 / -21,159.3    +12.6       17.9%
                    no coefficient delay
   c2e    e56bdef   2: mask ahead of the history    52.47%       424 / -201.7 / -15,958.6    +11.2       17.1%
                    register, selects a stage
                    earlier
   c2     b8365c0   2: mu recoded, span select      52.61%       403 / -220.3 / -16,168.1    +10.0       18.6%
                    copies
   c3     3e12908   3: res_ready into one flop      53.33%       81 / -166.9 / -2,561.7      +12.5       14.4%
   c4     9d798ca   4: scan_in and res_ready        53.33%       89 / -160.7 / -3,186.9      +24.6       16.6%
                    gated at the scan stage
   =====  ========  ==============================  ===========  ==========================  ==========  ======

The placed failing endpoints by class are below (count / worst slack in
ps). A class that no run fails (scan inputs, AXI ports, scan chain) is left
out.

.. table:: Placed setup misses at SS in func by class

   ===================  ==============  ==============  ==============  ==============  ==============  ==============
   Class                base            c1              c2e             c2              c3              c4
   ===================  ==============  ==============  ==============  ==============  ==============  ==============
   res_ready            0               0               0               0               0               0
   RES_POWER            1 / -88.8       35 / -610.8     33 / -170.2     7 / -174.2      4 / -15.8       3 / -13.8
   engine multiply      208 / -136.1    246 / -172.9    194 / -201.7    213 / -161.3    66 / -166.9     75 / -160.7
   engine accumulate    52 / -66.1      49 / -92.6      33 / -40.8      29 / -51.5      0               0
   coefficient update   35 / -80.9      94 / -112.5     89 / -97.3      78 / -100.7     6 / -19.3       6 / -20.9
   interpolator         5 / -18.8       16 / -37.1      17 / -31.6      32 / -170.8     0               0
   loop multiply        8 / -20.4       2 / -19.9       14 / -37.8      10 / -28.7      0               0
   adder tree           12 / -80.2      25 / -225.5     28 / -166.2     13 / -220.3     5 / -107.2      5 / -110.9
   other                0               13 / -75.2      16 / -43.2      21 / -45.2      0               0
   ===================  ==============  ==============  ==============  ==============  ==============  ==============

Change 1 took the start from 54.46% to 52.46% (-232.1 um2 at the floorplan,
588 flops fewer in synthesis), more than the trial's estimate of -161 um2,
so the band holds every later change. Its placed figures are worse than the
head's because synthesis built other structures for the netlist: RES_POWER's
serial product became a ripple of carry cells (-610.8 ps), which the clock
stage's repair removes, as the trial saw at grade 1.

The placed figures of these runs are dominated by fan-outs that synthesis
leaves unbuffered: in run c2e the worst engine path starts at the
coefficient read register, whose QN drives 12 loads and an INVx1 behind it
14 (198 ps of slew), and in run c2 the interpolator's worst starts at
``horner[7]`` through an INVx1 with 25 loads. Repair buffers them, and after
the tree no setup endpoint fails in any run. The accumulate class fails in
no run after the tree with changes 1 to 4 in, and it is empty placed from
run c3 on, so change 5 (the third multiply-accumulate stage) was not taken:
the residual stays at 47 of 48 cycles. The start stays within 53 +- 1% with
24 spare clusters, so change 6 was not taken either.

The interpolator's change (mu recoded into radix-4 digits) shows no placed
gain. Synthesis alone already recodes the multiplier, and the placed worst
path starts at the Horner register, not at mu. It stays, since it moves no
cycle and the tree closes it.

Change 3 gave the largest placed gain, although it touches only the output
stage: its synthesis run built a netlist of 53.33% with faster engine
multipliers (66 failing endpoints against 213). No cell of the engines
changed, so this is the run-to-run spread of synthesis, which the trial
also noted.

Port windows after the tree, shift hold at FF in ps:

.. table:: Port windows after the tree

   ==============  ==========  ==========  ==========  ==========
   Port            c1          c2          c3          c4
   ==============  ==========  ==========  ==========  ==========
   res_ready       -181.1      -173.2      -0.8        +17.6
   scan_in[0..4]   -79.6 to    -57.4 to    -58.8 to    +12.5 to
                   -64.0       -41.6       -68.7       +18.1
   ==============  ==========  ==========  ==========  ==========

With change 4 the scan inputs have no func path, so their delay chains grow
until shift hold is met (20 rounds), and res_ready has no shift path.

2 Early run of the gated inputs
===============================

The plan asked for ``--early`` with ``--only timing`` on the first placed
run with change 4. The command refused the pair::

   SIGNOFF ERROR: --early has its own checks, and goes without --only, --record and --release

The early run alone on run c4's placed DEF accepted the gated inputs::

   signoff run signoff/jicin_ec_sg2.toml --early build/c4/4_place.def -j 4 --out build/signoff/c4_early_sg2
   PASS  constrained  19 of 19 items passed, 173 s
   PASS  exceptions   3 of 3 items passed, 173 s
   PASS  sdc          23 of 23 items passed, 173 s
   SIGNOFF PARTIAL jicin_ec_sg2 (not signed off): 5 passed; not run: design, ...

so the chains were not sized for both modes, and no row was added to the
pending list.

3 Layout
========

Run c2e was taken through routing and the final stage once, to see what
routing takes from the grade-2 estimates before changes 3 and 4: +9.1 ps at
SS in func after the final repair, and shift hold missed at the five scan
inputs and res_ready (22 endpoints at SS, -70.2 ps; 24 at FF, -51.9 ps). No
signal was over its route capacity.

Run c4 is the layout of both grades, commit 9d798ca, built with the grade-2
constraints::

   make final BUILD_DIR=build/c4 THREADS=8      (route and final with 8 threads)

The detailed route ended with no violations and no antenna fault. The final
stage's repair on the routed database found no setup miss, repaired hold at
three endpoints (570 buffers to its margin) and routed them again. The flow's
own estimate on the routed database:

.. table:: Final stage of run c4 (flow estimate, ps)

   ==========  ==========  ==========  ==========
   Scene       Setup WNS   Hold WNS    Failing
   ==========  ==========  ==========  ==========
   func SS     +27.88      +32.32      0
   func FF     +235.23     +10.53      0
   shift SS    +3,471.63   +32.32      0
   shift FF    +3,689.98   +10.53      0
   ==========  ==========  ==========  ==========

Setup at SS in func keeps more than the 10 ps that the plan asks before
sign-off. No closure run beyond the first was needed, so no violation class
needed a cause and fix at the routed stage.

The layout check of the routed DEF first failed at the five core_clk chains
("chain 0 is empty"), because it did not follow a chain through the gate at
its scan input. Repair had also driven part of the scan_en tree from the
res_ready gate's inverter through a second inverter. The check now follows
the AND whose other input traces to scan_en through buffers and inverter
pairs (e2b43cf); a copy of the layout with that input cut fails it.

4 Own checks at both grades
===========================

The own checks ran on layout c4 at each grade (``make checks
SPEED_GRADE=2`` and ``SPEED_GRADE=1`` on build/c4, ``make test-checks``);
the clock tree, SLVT, layout and spare figures do not depend on the grade.

.. table:: Own checks of layout c4

   =================================  ==============================  ==============================
   Check                              Grade 1                         Grade 2
   =================================  ==============================  ==============================
   clock report per region            insertion 264.4 to 283.3 ps at  the same tree
                                      SS, skew 18.9 ps over the
                                      block (11.6 ps in a region),
                                      8 gates on the trunk, none
                                      copied, SRAM pins included
   enable slack, 8 gates, both        setup >= +616.4 ps, hold >=     setup >= +517.3 ps, hold >=
   modes, SS and FF                   +75.8 ps                        +75.8 ps
   SLVT share                         16.19% (6,387 of 39,444 cells)  the same
   layout and utilization             start of the L 53.33%, 8        the same
                                      chains (5 x 1,077 core_clk,
                                      151 axi_clk, 248 rx_clk, 131
                                      tx_clk)
   spares                             24 clusters, against the map    the same
   scan shift, all eight chains       pass                            pass
   four-state reset                   RESET-X PASS                    RESET-X PASS
   =================================  ==============================  ==============================

The failing cases of the clock, enable, SLVT and both spare checks failed as
expected. The layout check of the routed DEF passed with the check of
e2b43cf (the first run at grade 1 and 2 used the earlier script and failed
at the gated chains, section 3).

5 Sign-off
==========

Both configurations judged the same routed database (DEF sha256
b80419d8..., GDS fc5aa332...), each run with its own --out, one at a time,
with eight jobs::

   signoff run signoff/jicin_ec_sg2.toml -D layout=build/c4 -j 8 --out build/signoff/c4_sg2
   signoff run signoff/jicin_ec.toml -D layout=build/c4 -j 8 --record --out build/signoff/c4_g1
   signoff run signoff/jicin_ec_sg2.toml -D layout=build/c4 -j 8 --record --out build/signoff/c4_sg2r

The first grade-2 run passed every item but one::

   PASS  slack        42 of 42 items passed, 186 s
   PASS  faults       15 of 15 items passed, 351 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for jicin_ec_sg2: run once with --record, and commit it
   SIGNOFF FAIL jicin_ec_sg2 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

Both configurations were then run with --record, which writes their figures
into runs/signoff.csv (committed with this record)::

   PASS  slack        42 of 42 items passed, 219 s
   PASS  mutants      2 of 2 items passed, 1150 s
   PASS  faults       15 of 15 items passed, 304 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jicin_ec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

and for grade 2::

   PASS  slack        42 of 42 items passed, 221 s
   PASS  mutants      2 of 2 items passed, 1103 s
   PASS  faults       15 of 15 items passed, 273 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jicin_ec_sg2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The grade-1 run took about 24 minutes and the grade-2 run about 23. Every
figure of the grade-2 run with --record equals that of the first grade-2
run. Slack, clocks and electrical rules are judged by each configuration at
its own periods and budgets on the same extraction, so the two columns below
differ only where the period or the macro power differs.

.. table:: Sign-off figures of layout c4

   ================================  ==================  ==================
   Figure                            Grade 1             Grade 2
   ================================  ==================  ==================
   core_clk period                   941.18 ps           842.11 ps
   setup, func, SS / TT / FF (ps)    +137.0 / +259.6 /   +37.9 / +209.5 /
                                     +300.6              +250.5
   hold, func, SS / TT / FF (ps)     +32.5 / +18.9 /     +32.5 / +18.9 /
                                     +10.0               +10.0
   setup, shift, SS (ps)             +3,476.2            +3,476.2
   hold, shift, SS / FF (ps)         +32.5 / +10.0       +32.5 / +10.0
   static IR drop, VDD / VSS         1.81% / 1.56%       2.02% / 1.74%
   power, workload at TT             89.0 mW             99.3 mW
   of which macros                   68.9 mW             76.9 mW
   cells synthesized / placed        32,528 / 39,444     the same
   cell area                         5,741.7 um2         the same
   DRC markers judged, LVS           0, pass             0, pass
   coverage, lines / branches        99.4% / 99.3%       99.4% / 99.3%
   mutants, all / control            30 of 30, 19 of 20  30 of 30, 19 of 20
   planted faults caught             15 of 15            15 of 15
   ================================  ==================  ==================

The surviving mutant is number 93 of the control draw, as in every release
(signoff/pending).

6 What failed or was not checked
================================

- The plan's ``--early --only timing`` could not be run, since the command
  takes ``--early`` without ``--only``; the whole early run stood in.
- The first grade-2 sign-off failed its record item only, for want of a row
  in runs/signoff.csv; the runs with --record passed.
- The interpolator's recoded mu (change 2) gave no placed gain that the
  runs can show, and the placed figures of changes 1 and 2 move with the
  netlist that synthesis builds more than with the change.
- Change 3's run placed far better than change 2's while no engine cell
  changed, which is the run-to-run spread of synthesis, not a gain of that
  change.
- The equivalence check's failing case no longer finds the changed gate
  among its suspects (README, open items); it passes on
  the output port that the gate's register drives.
- Only one layout was routed after changes 3 and 4, and it met every target
  at the first attempt, so no routed ECO beyond the flow's final stage was
  needed.
