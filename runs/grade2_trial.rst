..
   ===========================================================================
   grade2_trial.rst : speed grade 2 trial on the release 2.0 floorplan
   ===========================================================================

=====================
Speed grade 2 trial
=====================

1 Trial
=======

Speed grade 2 runs every clock 19/17 times faster than grade 1: core_clk at
842.11 ps, axi_clk at 1684.22 ps and the converter clocks at 28.632 ns, with
every maximum port budget scaled by 17/19 (``res_ready`` 376 ps,
``res_data`` and ``res_valid`` 421 ps, ``s_axi_*`` 672 ps). The core_clk
scan inputs keep 471 ps in the functional mode at both grades. The trial
takes the head's RTL (release 2.1 function, no change) through synthesis,
the release 2.0 floorplan, scan, placement and the clock stage at both
grades, with the flow's settings unchanged, and measures the gap that the
RTL of step 2 must close. It was not routed.

The runs were made on commit adfa83a with four threads::

   make synth   BUILD_DIR=build/g1  SPEED_GRADE=1 THREADS=4
   make synth   BUILD_DIR=build/sg2 SPEED_GRADE=2 THREADS=4
   make floorplan, make place, make clock   (same settings, each build)
   make check   BUILD_DIR=build/g1  SPEED_GRADE=1 THREADS=4
   make check   BUILD_DIR=build/sg2 SPEED_GRADE=2 THREADS=4
   signoff run signoff/jicin_ec_sg2.toml --early build/sg2/4_place.def -j 4 --out build/signoff/sg2_early_trial
   signoff run signoff/jicin_ec.toml --early build/g1/4_place.def -j 4 --out build/signoff/g1_early_trial

Synthesis took 47 s at grade 1 and 59 s at grade 2, placement 17 s and the
clock stage 4.7 minutes at grade 2 (3.6 minutes for scan, placement and the
clock stage at grade 1). Every stage was saved as its .odb and .def. The
figures of sections 3 to 6 come from short report scripts kept in the build
folder and not committed. They load one corner per session, as sign-off
does, with placement parasitics. After the tree they read the constraints
again on the built tree, as the clock stage does before its repair. Each
endpoint is counted once, by its worst path, and put in the first class of
the table below that matches it. The rows of the run table hold the flow's
own stage reports, whose slack is the worst over all scenes of the stage's
session, and cell areas without taps and macros.

.. table:: Path classes

   ======================  ====================================================================
   Class                   Paths
   ======================  ====================================================================
   scan inputs             from ``scan_in[*]``
   res_ready               from ``res_ready`` to the output stage
   AXI ports               from or to ``s_axi_*``
   RES_POWER               from or to ``u_res_power``
   engine multiply         to ``product_low`` and ``product_high`` of the engines
   engine accumulate       to ``accumulator`` of the engines
   coefficient update      to ``step_*`` and ``coef_write*`` of the engines
   interpolator            to ``u_farrow``
   loop multiply           to ``u_timing_loop.product*``
   adder tree              to ``u_adder_tree``
   scan chain              other paths to an SI pin
   AXI internal            other paths launched or captured by axi_clk
   other                   the rest
   ======================  ====================================================================

2 Area and start utilization
============================

The floorplan counts every flop as the plain flop of synthesis
(DFFHQNx1, 0.2916 um2). The scan stage swaps them for SDFHx1 (0.3645 um2)
after the start utilization is taken, so a flop added by the RTL costs
0.2916 um2 of the start figure and 0.3645 um2 of the placed area. The table
gives the synthesized netlist and the start of the L (11,649.4 um2) at each
grade. Areas at the floorplan are LEF areas without the taps, with the 288
spare cells (36.0 um2) and the 13 macros (1,490.7 um2).

.. table:: Synthesis and the start of the L

   ==================================  ===========  ===========  ==========
   Figure                              Grade 1      Grade 2      Change
   ==================================  ===========  ===========  ==========
   synthesized cells (registers)       32,168       32,598       +430
                                       (6,505)      (6,505)
   synthesis area (um2)                6,030.4      6,083.9      +53.5
   SLVT cells at synthesis (um2)       2,393        3,195        +802
                                       (226.5)      (315.3)      (+88.8)
   logic cells at the floorplan (um2)  4,740.4      4,793.9      +53.5
   start area of the L (um2)           6,267.1      6,320.7      +53.6
   start utilization of the L          53.80%       54.26%       +0.46
   margin to 54% (um2)                 +23.6        -30.0
   layout check                        passed       failed       
   ==================================  ===========  ===========  ==========

The grade-2 netlist of the same RTL does not fit the band: the layout check
stops at "utilization 54.26% is outside 53.0 +- 1.0%". The growth is
synthesis's own upsizing and SLVT cells for the shorter period, with no
register added. Release 2.0 started at 6,271.5 um2 (53.84%) on its own RTL;
the 2.1 RTL at grade 1 starts 4.4 um2 lower.

The placed and tree stages grow the two builds as follows. Cell areas are
the standard cells without taps and macros.

.. table:: Placed area and SLVT share

   ======================================  =================  =================
   Figure                                  Grade 1            Grade 2
   ======================================  =================  =================
   cells placed                            33,341             33,780
   cell area placed (um2)                  5,320.1            5,375.3
   SLVT share placed                       7.71%              9.99%
   cells after the tree                    37,860             38,711
   cell area after the tree (um2)          5,733.3            5,826.5
   of which hold and input chain cells     3,219 (261.2)      3,293 (265.4)
   SLVT share after the tree               13.87% (5,250)     18.32% (7,090)
   ======================================  =================  =================

Grade 2 costs 93.2 um2 of placed area after the tree, 53.5 um2 of it from
synthesis and 39.7 um2 from repair, and 4.45 points of SLVT share (release
2.0 ended at 14.89%). The share stays within 25%.

3 Setup at SS in func
=====================

The placement stage runs no setup repair, so its figures show the raw gap
with ideal clocks. The clock stage repairs setup and hold with the tree
built, and its figures are estimates on placement parasitics. The table
gives the failing endpoints, the worst slack and the total in ps.

.. table:: Setup at SS in func by class

   ===================  =========  ============================  ===============================  =============  =============
   Class                Endpoints  Grade 1 placed                Grade 2 placed                   Grade 1 tree   Grade 2 tree
                        (grade 2)  fail / WNS / TNS              fail / WNS / TNS                 WNS            WNS
   ===================  =========  ============================  ===============================  =============  =============
   engine multiply      720        99 / -135.0 / -3,732.1        308 / -192.6 / -13,971.5         +15.5          +34.4
   engine accumulate    258        21 / -81.2 / -643.6           54 / -111.4 / -2,141.8           +17.5          +53.6
   coefficient update   534        72 / -101.1 / -3,123.7        58 / -117.2 / -1,853.6           +38.2          +50.9
   interpolator         214        5 / -15.6 / -38.6             24 / -56.2 / -466.7              +43.7          +43.8
   loop multiply        102        9 / -33.8 / -77.7             9 / -23.3 / -119.2               +47.1          +44.4
   adder tree           217        18 / -157.1 / -859.3          23 / -115.9 / -763.8             +62.6          +57.0
   res_ready            16         0 / +48.3                     0 / +11.6                        +21.0          +13.4
   RES_POWER            118        11 / -587.4 / -3,661.6        3 / -38.9 / -74.9                +59.9          +62.0
   scan inputs          8          0 / +320.2                    0 / +204.6                       +10.4          +12.5
   AXI ports            189        0 / +277.8                    0 / +359.2                       +279.9         +182.8
   AXI internal         9          0 / +469.5                    0 / +370.2                       +669.3         +402.3
   scan chain           6,489      0 / +678.8                    0 / +562.5                       +627.1         +511.9
   other                4,812      7 / -65.5 / -232.2            12 / -13.2 / -44.9               +45.1          +53.4
   all                  13,686     242 / -587.4 / -12,368.9      491 / -192.6 / -19,436.5         +10.4          +12.5
   ===================  =========  ============================  ===============================  =============  =============

At grade 2 the placed design misses on 491 endpoints, 308 of them in the
first multiplier stage of the engines, whose failing paths start at the
history read register (225), the tap mask flops (50) and the coefficient
read register (33). After the tree no class fails: repair closes the gap on
the estimate, at the cost of the SLVT cells and area of section 2. Repair
works to its 10 ps margin in both builds, so the post-tree slack shows what
the gap cost rather than its size. The grade-1 placed
RES_POWER figure (-587.4 ps, on the shift-and-add product) is a structure of
that synthesis run that repair removes, which shows that the placed figures
depend on the netlist that synthesis happens to build, and that the post-tree
figures are the better measure of the gap.

4 Port windows
==============

The core_clk scan inputs and ``res_ready`` are timed in both modes. The
table gives their slack after the tree: setup at SS in func, and hold in
shift at FF and at SS, in ps. The slack of a scan input is the worst over its
paths; each reaches one SI pin.

.. table:: Scan inputs and res_ready after the tree

   ==============  ==============  ==============  =============  ==============  ==============  =============
   Port            Grade 1         Grade 1         Grade 1        Grade 2         Grade 2         Grade 2
                   func SS setup   shift FF hold   shift SS hold  func SS setup   shift FF hold   shift SS hold
   ==============  ==============  ==============  =============  ==============  ==============  =============
   scan_in[0]      +13.3           +5.9            +21.8          +12.5           -48.6           -71.3
   scan_in[1]      +22.5           +2.1            +17.1          +28.8           -54.1           -81.5
   scan_in[2]      +24.5           +0.7            +14.6          +27.0           -53.8           -80.0
   scan_in[3]      +21.0           +10.9           +20.3          +25.7           -50.9           -79.1
   scan_in[4]      +10.4           +13.4           +30.2          +12.5           -35.9           -61.2
   scan_in[5]      +416.7          +44.5           +76.2          +314.8          +32.8           +61.3
   scan_in[6]      +14,800.0       +16.3           +34.4          +13,122.0       +13.5           +28.4
   scan_in[7]      +14,814.6       +13.6           +32.8          +13,128.6       +16.3           +38.8
   res_ready       +21.0           -75.6 (18)      -119.8 (18)    +13.4           -72.0 (19)      -111.5 (19)
   ==============  ==============  ==============  =============  ==============  ==============  =============

At grade 2 the five core_clk scan inputs miss shift hold by 36 to 54 ps at
FF and 61 to 82 ps at SS. The clock stage stopped each input chain when its
setup slack at SS fell below the margin and reserve (26 ps), after 13 cells
on scan_in[1]. Nothing but the chain lies between the pin and the SI pin, so
the miss is the window itself. On scan_in[1] the func setup at SS leaves the
chain 290 ps (842.1 ps, less 471 ps, the 28 ps of uncertainty, 11 ps of
setup and the 42 ps by which the capture flop's latency of 245 ps lies
below the mean arrival). Shift hold at FF needs 183 ps of chain, which at
the chain's late-to-early ratio of 2.0 is about 370 ps at SS. At grade 1 the
window had 99 ps more.

``res_ready`` misses shift hold at both grades after the tree, by about the
same amount (-72.0 at grade 2 against -75.6 at grade 1, at FF). Its chain
was cut short by setup (+12.4 ps at SS when it stopped), because the port
drives the output stage's 19 enables through four levels of logic. At grade
1 the route and final stages close it (release 2.0 signed off with at least
+4.7 ps of shift hold at FF); at grade 2 its budget is 44 ps shorter, so the
route stages start from less.

5 AXI
=====

The AXI paths keep positive slack after the tree. The table gives the worst
setup at SS in func, in ps.

.. table:: AXI after the tree

   ======================================  ==========  ==========
   Paths                                   Grade 1     Grade 2
   ======================================  ==========  ==========
   s_axi inputs (s_axi_araddr to r_data)   +279.9      +182.8
   s_axi outputs                           +855.8      +721.6
   axi_clk registers to registers          +501.1      +402.3
   registers to axi_clk registers          +418.1      +378.0
   s_axi inputs, hold at FF in shift       +27.2       +31.5
   ======================================  ==========  ==========

The worst input path runs from ``s_axi_araddr[8]`` through its input chain
(about 180 ps of SLVT delay cells for shift hold) and the read decode to
``u_regs.r_data_q[9]``. Grade 2 takes 97 ps from it. The internal axi_clk
paths keep more than 370 ps.

6 Hold at FF
============

Hold in func at FF passes after the tree at both grades (at grade 2, worst
+10.0 ps on a scan chain path and +12.5 ps elsewhere). In shift at FF the only failing
endpoints are those of section 4: 24 at grade 2 (19 of ``res_ready``, 5 of
the scan inputs) and 18 at grade 1 (``res_ready``). Before the tree, 540
endpoints miss hold at FF in shift at grade 2 and 525 at grade 1, all at the
macros' data and address inputs, which the clock stage repairs.

7 Sign-off, early run
=====================

The early run of the grade-2 configuration on the placed trial ended with
its best verdict::

   PASS  placement    2 of 2 items passed, 9 s
   PASS  constrained  19 of 19 items passed, 218 s
   PASS  exceptions   3 of 3 items passed, 219 s
   PASS  sdc          23 of 23 items passed, 219 s
   SIGNOFF PARTIAL jicin_ec_sg2 (not signed off): 4 passed; not applicable: lock

The lock item was not applicable, because no locked limits stand beside the
working copy of the trial. The same run of the grade-1 configuration on the
grade-1 placement gave the same four passes and SIGNOFF PARTIAL. No item
failed. The grade-2 run was made again on the same DEF from the project's
checkout, beside its locked files, at commit af1556d::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 11 s
   PASS  constrained  19 of 19 items passed, 263 s
   PASS  exceptions   3 of 3 items passed, 263 s
   PASS  sdc          23 of 23 items passed, 264 s
   SIGNOFF PARTIAL jicin_ec_sg2 (not signed off): 5 passed

8 Worst paths read
==================

The engine multiply path after the tree at grade 2 spends 136 ps between
the history read register and the partial products on the lane mask gate
and the fan-out behind it, then about 540 ps in the compression and the
final adder::

   361.6 ^ g_engine[3].u_engine.u_hist.read_data[22]/QN (SDFHx1)
   395.4 v INVx1_SL (fanout 6)
   438.2 v OR3x1_SL                       lane mask
   462.5 ^ INVx3_SL (fanout 17)
   497.8 v INVx1_SL rebuffer (fanout 10)
   598.7 ^ FAx1 ... 742.1 ^ FAx1_SL       compression
   1034.1 ^ XNOR2x1 to product_high[1][22]/D, slack +34.4

Placed, before repair, the mask flop was the worst start (-192.6 ps): from
``tap_on_word[1]`` (fanout 14) through an OR2 with a fanout of 24 to the
partial products at 260.6 ps. The coefficient read register reaches them at
235 ps through its own fan-out of 17 and 12.

The accumulator's worst path starts at ``pair_product``, whose compare with
the oldest pair selects the cleared feedback (NOR2, AND4 with a fanout of 4,
then three carry cells), +53.6 ps after the tree and -111.4 ps placed, where
the select had a fanout of 21 and 26.

The coefficient update's worst path starts at ``pair_word[4]`` and spends
184 ps in the decode of the step word's select (OR3, OR4, OA21, INVx4 with a
fanout of 11, OR2 with a fanout of 15) before the shift and the negation
reach ``step_delta[1][13]`` (+50.9 ps). Placed, the worst start was
``valid_product`` through an OR5 and an inverter with a fanout of 22
(-117.2 ps).

The interpolator's worst placed path is a Horner multiply step, from
``u_farrow.horner[13]`` (fanout 14, then 18) through three carry cells and
the final adder to ``product_low[24]`` (-56.2 ps). The timing loop's is the
detector product from ``error_previous[0]`` (fanout 13, then 18) through six
carry cells to ``product_low[18]`` (-23.3 ps). The adder tree's start from
``engine_on[3]`` (fanout 45, 143.5 ps at the flop) through the span mask into
level 1 (+57.0 ps after the tree); placed, level 3's 46-bit add came out as a
chain of carry cells (-115.9 ps). RES_POWER's worst is the update of P from
``product_q`` (-38.9 ps placed, +62.0 after the tree).

``res_ready`` reaches ``u_residual.spare_valid`` through its five chain
cells, a NOR2, an AO32 with a fanout of 21 and four hold buffers that repair
added behind it (+13.4 ps at SS in func, -72.0 ps at FF in shift on
``res_data[14]``). ``scan_in[1]`` reaches its SI pin through 13 chain cells
(234 ps at SS, 117 ps at FF) and nothing else.

9 Changes proposed for step 2
=============================

The changes below keep every cycle at the ports and registers: a sample
every 33 cycles, RES_POWER 17 edges after its transfer, VALID at u(1), the
read timing of every register and the residual within 48 cycles. Areas are
estimates from the flop and gate counts, at the start of the L (plain flops)
and after the scan swap.

.. table:: Proposed changes

   ====  ==============================  ===============================  ==========  ==========  =========================
   No.   Change                          Cycles and schedule              Start       After scan  Relieves
                                                                          (um2)       (um2)
   ====  ==============================  ===============================  ==========  ==========  =========================
   1     Coefficient reads newest-last,  none at a port or register;      -161.0      -201.2      area; coefficient update
         no coefficient delay            write-back three slots after                             select
                                         the read instead of five,
                                         inside the period
   2     Third multiply-accumulate       the residual chain's spare       +75.2       +94.0       engine accumulate
         stage, pair sum registered      cycle (47 to 48 of 48)
         (43 bits, six engines)
   3     Tap mask ahead of the history   none; the macro output stage     -3.5        -4.4        engine multiply
         read register                   has +536 ps at SS
   4     Registered selects: oldest      none; decoded one stage          +3.5        +4.4        accumulate, coefficient
         pair (accumulator clear),       earlier from the same slot tags                          update
         step word (update)
   5     mu recoded ahead of the Horner  none; mu is held for the whole   +4.1        +5.1        interpolator
         steps                           sample
   6     Span mask in the engines        none; decoded at the period      0           0           adder tree
         instead of the tree             start
   7     res_ready into one flop at the  none at the port; the output     +2.5        +2.6        res_ready setup and hold
         pin                             stage's state follows the
                                         registered ready a cycle later
   8     Core_clk scan inputs gated by   none; shift takes one more       +0.4        +0.4        scan input windows
         scan_en at the pin              AND delay
   9     Spare clusters from 24 to 18    none                             -9.0        -9.0        area
   ====  ==============================  ===============================  ==========  ==========  =========================

1. Each engine reads its 32 pairs oldest first as now (offset 62), then
   downwards to the newest (offset 0), so that the update word of pair k
   (offset 2k + 2) arrives one slot before pair k's coefficient, and the
   oldest pair takes its word from the saved oldest word of two periods ago,
   as it does now. The step register is then ready with the coefficient,
   the add and saturation run from the coefficient read register to the
   write register, and ``coef_product`` and ``coef_update`` (552 flops) go.
   The sum is the same, since the accumulator is exact and the first and
   last slots keep their cycles, and every read of period n + 1 still sees
   the update of period n. The select of the step word reduces to one case.
   The model and bench must confirm the update order before the RTL is
   frozen.
2. The third stage registers the pair sum, so the second stage adds the four
   products and the third accumulates, one add each. ``sum_valid`` and the
   residual come one cycle later (48 of 48), and the results reach the loop
   48 cycles after c0, inside the 40 to 50 cycles that the loop's detector
   schedule allows. The sign of e(n-2) is ready about 48 cycles after its
   period's start and needed no earlier than 69. 258 flops.
3. The history read register takes the masked samples, with the mask of the
   cycle before (``tap_on_access``), so the multiplier's sample inputs drive
   the partial products through their fan-out alone. Of the 136 ps of
   section 8, about 75 ps should come back on the sample side (the inverter
   and mask gate, and a fan-out tree built from the flop), and the
   ``tap_on_word`` paths (148 failing endpoints placed) go with their 12
   flops. The coefficient side keeps its fan-out (235 ps placed), so the
   first stage will still need part of the repair's SLVT cells.
4. One flop per engine and select, set one stage ahead from the slot tags
   that exist (12 flops).
5. The two 9-bit halves of mu are recoded once per sample into radix-4 digits
   (five digits of three bits each, 30 flops in place of the 16 of
   ``mu_held``), which nearly halves the partial products of each Horner
   step.
6. An engine beyond the span holds its accumulator at zero, decoded at the
   period start, so ``engine_on`` (fanout 45) and the mask in front of the
   tree's first level go. The six flops move into the engines, and up to 258
   two-input gates (22.6 um2) leave the tree, which the balance does not
   count.
7. ``res_ready`` goes into one flop at the pin, and the output stage keeps
   its two entries. The port shows the entry that a registered pointer and
   the registered ready select, so ``res_data`` and ``res_valid`` keep their
   cycles and a 2:1 selection runs behind the flops within the 421 ps output
   budget. The pin then has one load, and its input chain can take the
   shift hold that it needs: about 350 ps at SS against about 380 ps of
   window, so the margin is small and the flop belongs at the pin. Two
   entries suffice, because a period starts only with fewer than two
   residuals outstanding.
8. ``scan_in[0]`` to ``scan_in[4]`` reach their first SI pin through an AND
   with ``scan_en``, so the functional mode, where ``scan_en`` is 0 by case
   analysis, has no path from them, and the chains for shift hold are no
   longer bounded by the 471 ps func budget. The sign-off command must
   accept an input whose func delay then times no path; if it does not,
   the alternative is a shorter func budget for these inputs, which is a
   constraint change and not part of step 2's RTL.
9. Two clusters a region, the floor that "Jicin-EC echo canceller" sets in
   section 13.2, saves six clusters of 1.50 um2.

The balance below starts from the grade-2 synthesis of the present RTL,
which is 30.0 um2 over 54%.

.. table:: Area balance at the start of the L

   ==========================================  ==============  ==============
   Step                                        Start (um2)     Utilization
   ==========================================  ==============  ==============
   grade-2 synthesis of the present RTL        6,320.7         54.26%
   changes 2 to 8                              +82.2           
   change 1                                    -161.0          
   change 9                                    -9.0            
   estimate for step 2                         6,232.9         53.50%
   ==========================================  ==============  ==============

Change 1 pays for the third stage and leaves about 58 um2 to 54%, against
23.6 um2 at grade 1 today. Without change 1 the third stage alone would
start the L at 54.90%. The estimate leaves out how much of synthesis's
53.5 um2 of grade-2 upsizing the shorter paths give back, which only a
synthesis of the step 2 RTL can show.

10 What failed or was not checked
=================================

- The grade-2 netlist of the present RTL fails the layout check's
  utilization item (54.26%). Placement and the clock stage ran on it; nothing
  in the flow stops on the start utilization before ``make check``.
- After the tree, shift hold fails at the five core_clk scan inputs
  (-54.1 ps at FF, -81.5 ps at SS) and at ``res_ready`` (-72.0 and -111.5 ps),
  24 endpoints. The ``res_ready`` miss is also there at grade 1 at this
  stage; the scan input miss is not.
- No route, final stage, extraction or whole sign-off run was made, so every
  slack after the tree is an estimate on placement parasitics. Release 2.0
  ended at +9.6 ps at SS in func after its route and final repairs; how much
  routing takes from the grade-2 estimates is not known from this trial.
- The early run judges constraints and taps only. Slack, clocks, electrical
  rules and the port budgets' reference pins are judged by the whole run.
- The areas of section 9 are estimates from flop and gate counts. The order
  change of proposal 1 has not been run through the model or the bench.
- No flow script failed at grade 2, and no flow file was changed.
