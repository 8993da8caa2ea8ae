..
   ===========================================================================
   jicin_ec_320_layout.rst : first layout of the 320-tap derivative
   ===========================================================================

================================
Layout of the 320-tap derivative
================================

1 Design
========

The derivative jicin_ec_320 is the RTL of release 3.0 built with five
engines (``EC_ENGINES=5`` in design_320.json). It has seven regional clock
gates and 11 macros (one fakeram7_256x32 and five each of fakeram7_64x28 and
fakeregfile_32x46), and it is laid out at grade 1 only, with core_clk at
941.18 ps. Its settings are in flow/jicin_ec_320.mk and its regions in
flow/regions_320.cfg. It is built into build/flow_320 by::

   make final BLOCK=jicin_ec_320 THREADS=8

Synthesis gives 27,910 cells. At their LEF sizes the cells take 4,100.0 um2
and the macros 1,300.7 um2, so the floorplan holds 5,400.7 um2 before the
spare cells.

2 Outline
=========

2.1 Sizing
----------

The outline follows the plan of the 384-tap block, a 1.5:1 box less its
northeast corner (35% of the width and 40% of the height), on the grid of
8 rows (2.16 um) and 8 sites (0.432 um) that keeps the macros' M4 pins on
track. With the 216 spare cells of the first runs (27.0 um2) the design
takes 5,427.7 um2, so a
start of 53% asks for an L of 10,241 um2. The L covers 0.86 of the box, so
the height at 1.5:1 is 89.1 um. The nearest height on the grid is 41 groups
of rows (88.560 um), and 1.5 times that (132.84 um) rounds to 308 groups of
sites (133.056 um, aspect 1.502). The notch starts at 0.65 of the width,
rounded to the site (1,602 sites), and at 0.60 of the height, rounded to the
row (197 rows).

The resulting figures are listed below.

==========================  ===================
Figure                      Value
==========================  ===================
Box and die                 133.056 x 88.560 um
Die area                    11,783.4 um2
Notch start                 (86.508, 53.190)
Notch                       46.548 x 35.370 um
Notch shares                0.350 x 0.399
L area                      10,137.0 um2
Start utilization of the L  53.56% (53.54% with 18 clusters)
==========================  ===================

The layout check reads 53.56% at the floorplan of the final run (5,429.2
um2 with its 228 spare cells) and passes, with 11 macros
(``MACRO_COUNT``). A box of one grid group less in height (86.4 um) would
start at 56.4% and one group more (90.72 um) at 51.1%, both outside
53 +- 1%.

2.2 Pins
--------

The pins follow the committed pin order on the same edges as the 384-tap
block. Because the notch shares are the same, the centroid of the L lies at
the same share of the width, and core_clk at 0.447 of the south edge
(59.48 um) is under it (59.50 um).

3 Regions and macros
====================

The engine chain runs from the hub west along the north leg (E0, E1), down
the west side (E2), along the south side (E3) and into the east leg under
the notch (E4). The level-1 adder of E3 and E4 (``south_sum``) and the span
mask flops of both engines stand in E4, at its west end, facing E3. In the
final layout its 44 flops lie at x 93.1 to 98.2 um and y 4.6 to 21.1 um, and
the eight mask flops at x 95.2 to 99.4 um. The south transport stands in E3
(centre at 36.4, 15.2 um), ``north_sum`` in E1 and ``west_sum`` in E2, so the
levels follow the chain to the output at the west edge.

The regions are given in fractions of the box, as in the final run
jicin_ec_320_step1. The density is the cell area of each region against its
free area at the floorplan of run jicin_ec_320_e3narrow, before E3 was
widened and REGS narrowed (section 7.3).

======  ===================  ==================================  =======
Region  Boxes (x0 y0 x1 y1)  Contents                            Density
======  ===================  ==================================  =======
E0      0.32 0.67 0.63 1.00  engine 0                            47.1%
E1      0.00 0.71 0.30 1.00  engine 1, north_sum, masks 0 and 1  50.0%
        0.13 0.62 0.30 0.71
E2      0.00 0.28 0.24 0.60  engine 2, west_sum, mask 2          55.8%
        0.00 0.60 0.12 0.70
E3      0.22 0.00 0.57 0.25  engine 3, south_transport           64.6%
E4      0.70 0.00 1.00 0.24  engine 4, south_sum, masks 3 and 4  43.1%
        0.87 0.24 1.00 0.58
HUB     0.26 0.26 0.85 0.60  reference buffer, interpolator,     55.8%
        0.30 0.60 0.63 0.65  loop, sequencer, both FIFOs
        0.59 0.00 0.68 0.26
OUT     0.00 0.00 0.11 0.26  rest of the adder tree, residual    39.1%
REGS    0.13 0.00 0.21 0.20  registers                           30.2%
======  ===================  ==================================  =======

Every macro is placed against the outer boundary of its region, R0 or MY,
at the origins below.

=============================  =================  =================  ======
Macro                          Cell               Origin (um)        Orient
=============================  =================  =================  ======
g_engine[0].u_engine.u_hist    fakeram7_64x28     (42.768, 82.080)   MY
g_engine[0].u_engine.u_coef    fakeregfile_32x46  (67.392, 71.280)   R0
g_engine[1].u_engine.u_hist    fakeram7_64x28     (4.752, 82.080)    MY
g_engine[1].u_engine.u_coef    fakeregfile_32x46  (29.376, 71.280)   R0
g_engine[2].u_engine.u_hist    fakeram7_64x28     (0.000, 54.000)    MY
g_engine[2].u_engine.u_coef    fakeregfile_32x46  (0.000, 34.560)    MY
g_engine[3].u_engine.u_hist    fakeram7_64x28     (38.880, 0.000)    MY
g_engine[3].u_engine.u_coef    fakeregfile_32x46  (63.504, 0.000)    R0
g_engine[4].u_engine.u_hist    fakeram7_64x28     (118.368, 28.080)  R0
g_engine[4].u_engine.u_coef    fakeregfile_32x46  (126.576, 8.640)   R0
u_ref_buffer.u_ram             fakeram7_256x32    (66.096, 28.080)   MY
=============================  =================  =================  ======

The reference buffer and the coefficient macro of E0 stand one above the
other, 1.2 um apart. The one edge that the first global route of the final
layout overflowed lies over that coefficient macro, at (67.3, 79.8) um, and
the router cleared it.

4 Clock trunk
=============

One trunk runs from core_clk through a root buffer at the port and a buffer
in the neck of the L to seven gate taps and the tap of the ungated
registers. Each tap carries its own regional gate, and no gate is cloned.
The tap of E4 lies beyond the neck, so its branch crosses the neck from the
buffer at the centre of the taps' bounding box.

The taps and the neck buffer of run e3narrow were placed as follows.

=======  ==============  ======================
Tap      Place (um)      Gate
=======  ==============  ======================
iface    (42.7, 27.8)    u_gate_iface.u_icg
hub      (76.6, 36.7)    u_gate_hub.u_icg
E0       (62.9, 74.0)    g_engine[0].u_gate.u_icg
E1       (21.3, 73.2)    g_engine[1].u_gate.u_icg
E2       (14.8, 41.6)    g_engine[2].u_gate.u_icg
E3       (55.2, 11.1)    g_engine[3].u_gate.u_icg
E4       (117.4, 20.2)   g_engine[4].u_gate.u_icg
free     (76.1, 17.5)    none (ungated registers)
neck     (66.1, 42.5)    trunk buffer
=======  ==============  ======================

The clock report of the final layout of run e3narrow (section 8.2 gives
that of run step1g) gives the insertion delay and skew at
each corner over 4,888 register sinks, 16 SRAM clock pins and 14 spare
flops. The limits are 350 ps and 80 ps at SS.

======  ================  =========
Corner  Latency (ps)      Skew (ps)
======  ================  =========
SS      244.7 to 267.2    22.5
TT      179.2 to 195.2    16.1
FF      141.9 to 156.9    15.0
======  ================  =========

5 Spare cells
=============

Each region has at least two clusters of 12 cells and one for each clock
that the flops named by its cell patterns use (``SPARE_CLOCK_SHARE`` of 0
for the derivative). The hub's five clocks include the interface branch,
which its FIFO read sides use (80 of 2,069 flops). The first runs took a
clock only above 5% of a region's flops, the share that keeps the 384-tap
layout of release 3.0 as it is, and left the hub without an interface spare
flop, which the spare check then failed ("region HUB holds 168 flops on
iface and no spare flop on that clock"). The 19 clusters hold 228 cells,
0.79% of the 28,957 placed cells and 0.67% of the 33,893 final cells.

The clocks of the spare flops by region are listed below.

======  ========  ==========================================
Region  Clusters  Spare flop clocks
======  ========  ==========================================
E0      2         engine 0, engine 0
E1      2         engine 1, interface
E2      2         engine 2, interface
E3      2         engine 3, interface
E4      2         engine 4, interface
HUB     5         ungated, hub, interface, rx_clk, tx_clk
OUT     2         interface, interface
REGS    2         axi_clk, axi_clk
======  ========  ==========================================

The committed map is doc/generated/jicin_ec_320_spare_map.csv, written from
the final DEF of run jicin_ec_320_step1.

6 Scan
======

The eight chains are those of release 3.0. The five core_clk chains hold
971, 971, 971, 971 and 972 flops, and the axi_clk, rx_clk and tx_clk chains
151, 248 and 131. scan_in[0] to scan_in[4] reach their chains through an AND
with scan_en, and res_ready its register through an AND with its inverse.
The shift simulation of the final netlist passes.

7 Runs
======

7.1 Stage figures
-----------------

Setup is the worst of both modes at SS and hold at FF. The cell count and
area leave out the taps, fill cells and macros. Overflow is that of the
first global route, with the count after the repair on global routes in
parentheses. The first table is run jicin_ec_320_e3narrow (``42d122f``).

=========  ========  ========  ========  ========  ===  ======  =========
Stage      WNS (ps)  TNS (ps)  Hold      Overflow  DRC  Cells   Area (um2)
=========  ========  ========  ========  ========  ===  ======  =========
floorplan                                               28,115  4,127.0
scan                                                    28,357  4,544.2
place      -194.0    -13,836   +20.9                    28,942  4,585.3
clock      +15.2     0         +10.1                    32,966  4,954.8
route      +33.6     0         +10.2     1 (4)     0    33,561  5,015.0
eco        +32.9     0         +10.3               0    34,051  5,053.2
=========  ========  ========  ========  ========  ===  ======  =========

The placed figures are before any timing repair, with ideal clocks. At SS
the placed layout failed 339 endpoints, most of them in the engine
multipliers (126, worst -194.0 ps) and the coefficient update (100). After
the tree every class met. The final layout fills 62.7% of the L with
macros.

The final run jicin_ec_320_step1 (``26e4075``) differs from it by the hub's
fifth spare cluster (section 5) and the wider E3 (section 7.3). Run
jicin_ec_320_hub5 (``cf47785``) had the fifth cluster alone.

=========  =====================  =====================
Stage      hub5 WNS / hold (ps)   step1 WNS / hold (ps)
=========  =====================  =====================
place      -192.1 / +20.2         -172.4 / +21.1
clock      +30.7 / +10.0          +29.8 / +10.1
route      +28.3 / +10.0          +22.6 / +10.1
eco        +32.4 / +11.0          +26.4 / +11.7
=========  =====================  =====================

Run step1 has 3 overflowed edges after global routing (6 after the repair,
rerouted), 0 router violations, 28,957 placed cells (4,586.9 um2) and
33,893 final cells (5,022.3 um2).

7.2 E3 east of its macro
------------------------

The first run gave E3 the south strip to 0.62 of the width. Its logic then
spread east of the coefficient macro of E3 (x 63.5 to 69.6 um), and the
nets back to the products crossed the macro on M6, where the grid's straps
leave few tracks. The first global route overflowed 35 edges, all on M6 in
three rows over the macro (y near 1.4, 7.1 and 13.4 um), and its tightest
area, from (63.8, 0.0) to (66.1, 2.3) um, asked for 110% of the tracks.

E3 was cut back to 0.57 of the width and widened west to 0.26, and the strip
east of it at the south edge (0.59 to 0.68) was given to the hub, whose
logic there connects northwards. The table compares both runs, which
runs/runs.csv holds as jicin_ec_320_e3wide and jicin_ec_320_e3narrow.

=========================  ==========  ==========
Figure                     E3 to 0.62  E3 to 0.57
=========================  ==========  ==========
Overflow, first route      35          1
Overflow after repair      10          4
Router violations          0           0
Final WNS at SS (ps)       +29.7       +32.9
Final hold at FF (ps)      +11.8       +10.3
Final cells                34,071      34,051
Final area (um2)           5,039.7     5,053.2
=========================  ==========  ==========

7.3 E3 flops in REGS
--------------------

On run hub5 the spare check failed with "region REGS holds 11 flops on
engine3 and no spare flop on that clock". Fifteen flops of E3 stood inside
the REGS box at 0.23 to 0.25 of the width: the hand-over register from E2
(``hand_in_q``) and the history write path, which are pulled west towards
E2 and towards the pins of E3's history macro, whose pins face west (MY at
x = 38.88 um). E3 held 492 of its 522 flops at 64.6% density. E3 was
widened west to 0.22 of the width and REGS, at 30.2% density, narrowed to
0.21. Placed with these boxes, E3 holds all its flops and REGS only axi_clk
flops, and the placed WNS went from -192.1 to -172.4 ps. The final WNS went
from +32.4 to +26.4 ps.

7.4 Grid at the east edge
-------------------------

The whole sign-off of run step1 failed the static drop on VSS at the
history macro of E4: "fail drop/VSS: 3.03 % (at most 3), 21.2 mV at
g_engine[4].u_engine.u_hist.u_macro (125.683, 30.816)". Every other macro
stayed at 11.8 mV or less on VSS, and VDD reached 1.94%. The upper straps
(M7 to M9) come in pairs at an 8 um pitch, kept 0.8 um in from the west
edge. On the derivative's 133.056 um width that margin pushed the last
pair 0.37 um past the east edge, so it was dropped, and the east-most
7.6 um, where that macro stands against the edge, had no upper strap. The
grid script now centres the pairs with the margin that is left (0.43 um at
each end) wherever the 0.8 um margin would drop the last pair. The 384-tap
block keeps its offsets (its floorplan DEF is byte-identical to layout c4).
Run jicin_ec_320_step1g is step1 with the restored pair (M9 at 128.4 and
131.0 um): placement and the tree are unchanged, and the final WNS is
+24.7 ps at SS with +10.5 ps hold at FF.

8 Checks
========

8.1 Sign-off
------------

``signoff run signoff/jicin_ec_320.toml -j 8`` was run in full on run
step1 (final DEF sha256 10a59153...). Its verdict line was::

   SIGNOFF FAIL jicin_ec_320 (not signed off): 28 passed; failed: ir, record;
   not applicable: frozen, antenna, rebuilt, levels

The failing items by class, with their cause:

- Power grid, ``ir``: VSS drop 3.03% at the history macro of E4, from the
  strap pair that the grid dropped at the east edge (section 7.4).
- Project, ``record``: "runs/signoff.csv has no row for jicin_ec_320: run
  once with --record, and commit it". The derivative had no recorded
  figures yet, so this run was made without ``--record`` on purpose.

Every other item passed: timing (slack 42 of 42, setup +39.2 ps and hold
+11.0 ps, clocks, corners, constrained, exceptions, sdc, electrical), the
layout (placement, grid structure, macros, routing, parasitics), decks
(drc on its windows, lvs), logic (equiv, rtl, structure, crossings) and
function (design, bench, gatesim, coverage, mutants, faults 15 of 15),
size, power (75.2 mW) and the goals. Antenna, frozen, rebuilt and levels
do not apply. An earlier whole run on run hub5 was stopped after 14 items
had passed, because its layout was replaced (section 7.3). The result of
the whole run on run step1g is given in section 8.3.

8.2 Own checks
--------------

``make checks BLOCK=jicin_ec_320 SPEED_GRADE=1`` passed every own check on
the final layout of run step1g, and ``make test-checks test-design-checks``
saw each of its ten failing cases fail with the expected line. The counts
that the checks expect (five engines, seven gates, 11 macros, 16 SRAM clock
pins, eight regions, eight chains) come from design_320.json, the regions
file and the chain plan.

===============================  ==========================================
Check                            Run step1g
===============================  ==========================================
Clock report, SS                 247.1 to 274.6 ps, skew 27.5 ps over the
                                 block, at most 5.4 ps in a region
Clock report, TT and FF          180.3 to 201.8 ps (21.5), 142.9 to 160.9
                                 ps (18.0)
Gates on the trunk               7 of 7, no copies
Enable slack, 7 gates            setup >= +623.5 ps, hold >= +81.9 ps in
                                 func and shift at SS and FF
SLVT share                       9.53% of 33,902 cells
Layout and utilization           pass, start of the L 53.56%, chains of
                                 971 (four), 972, 151, 248 and 131 flops
Spares                           pass against the map, 19 clusters
Scan shift                       all eight chains
Four-state reset                 pass at five engines
===============================  ==========================================

The floorplan compares the engine count of the synthesized netlist with
``EC_ENGINES`` of the design file, six where it is absent. Run on the
five-engine netlist with design.json (the floorplan script run by hand on
a copy of the synthesized netlist, with the derivative's settings and
``DESIGN_FILE=design.json``), it stopped with exit 1 and the message
"engines: the netlist has 5, design.json asks for 6". With
design_320.json the same run passed.

8.3 Sign-off of run step1g
--------------------------

``signoff run signoff/jicin_ec_320.toml -j 8 --record`` was run in full on
run step1g (final DEF sha256 7ea001e3..., about 22 minutes) and wrote the
derivative's 14 figures to runs/signoff.csv. Its verdict line was::

   SIGNOFF PASS jicin_ec_320: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, record

Some lines of its report follow.

::

   PASS  slack        42 of 42 items passed, 217 s
   PASS  ir           2 of 2 items passed, 933 s
   PASS  mutants      2 of 2 items passed, 1100 s
           note: survivor 92 (control): rtl/jicin_ec.sv:518: core_rst_sync_n stuck at 1 ...
   PASS  faults       15 of 15 items passed
   figures: ... power_mw=75.193 period_ns=0.94118 setup_slack_ns=0.035512 hold_slack_ns=0.009745 ...

Setup is met by +35.5 ps and hold by +9.7 ps over both modes and all
corners. The static drop is 1.94% on VDD and 2.96% on VSS. The worst VSS
node is still the history macro of E4 (20.8 mV, against 21.2 mV before the
east pair was restored), about twice that of any other macro, while its VDD
drop is about 5 mV. The restored pair explains only 0.4 mV of it. The
rest comes from the horizontal M8 straps: the macro spans y = 28.08 to
34.08 um, and the VSS straps of the 8 um pitch are centred at 26.98 and
34.98 um (1.6 um wide), so neither crosses it, while the VDD strap at
29.58 um does. Its VSS reaches M8 only where the M7 straps of its macro
grid, which end at the 1 um halo, overlap those two straps. The check
passes with 0.04% of margin. Step 2 can move the macro one row group
(2.16 um) down so that a VSS strap crosses it, or let the macro grid
reach the next strap of each net. Coverage is 99.2% of lines and 99.1% of branches, the
mutants 30 of 30 and 19 of 20 (survivor 92, the clear-write reset of the
pending list), and the fifteen planted faults fail at five engines.

8.4 Not checked
---------------

- The die goal of the derivative is not yet in its locked limits, so the
  goals item judged only the throughput.
- The SRAM views are typical only, so the macro paths, the macro power and
  the drop are estimates, as for the 384-tap block.
- The derivative was laid out and judged at grade 1 only; grade 2 is not
  offered for it.
- No hand-off views were written for the derivative; they belong to
  release 4.0.

9 Bench, model and faults at five engines
=========================================

The bench, the model and the case generator take the engine count, six
when ``EC_ENGINES`` is not defined. The changes to tb/ since release 3.0,
each with its reason, are these.

- ``ENGINES`` is taken from ``EC_ENGINES``, because the sign-off command
  builds the bench and the RTL with the design file's defines and a bench
  may not override the top's parameters.
- The ID word is formed as 0x4A45 in [31:16], ``ENGINES`` in [15:8] and
  0x05 in [7:0], because the derivative reads 0x4A45_0505.
- At five engines the bench reads tests/cases/e5, and it refuses grade 2
  at five engines, because the derivative runs at grade 1 only.
- The fixed table of SPAN read-backs (1, 1, 2, 3, 4, 5, 6, 6 for writes of
  0 to 7) became the clamp of the written value to 1 to ``ENGINES``,
  because SPAN saturates at 5.
- The first log line names the engine count and the case folder, so that a
  log shows which build wrote it.

The SPAN reset checks, the late SPAN write at link-up and the FILLED bound
already followed ``ENGINES``, and no check was removed. Each new check was
seen failing on a bad input: the RTL's ID forced to 0x4A45_0605, the
384-tap bench pointed at the e5 cases, ``SPAN_MAX`` forced to 6, and the
five-engine binary run at the grade-2 period. The model gained six tests
(76 in all), each seen failing on a bad input.

The five-engine cases are generated by ``python3 model/make_cases.py
--engines 5`` into tests/cases/e5, with echo profiles that end within 320
taps. The generator without the option writes the locked 384-tap cases of
both grades byte for byte.

The measured results are listed below.

=========================================  ===================================
Run                                        Result
=========================================  ===================================
bench at five engines, Verilator           12 of 12, 33.0 cycles per sample,
                                           47 cycles from the visible cycle
bench at five engines, simulator           12 of 12
reset-x at five engines                    pass
384-tap bench at grades 1 and 2            12 of 12 each, in Verilator and
                                           in the simulator
384-tap reset-x at grades 1 and 2          pass
faults at five engines (sign-off faults)   15 of 15, no new session needed
faults of the 384-tap block                15 of 15 at grade 1 and at grade 2
coverage and mutants at five engines       99.2% / 99.1%; 30 of 30, 19 of 20
=========================================  ===================================

At five engines the fault span_mask_late changes nothing at full span and
is caught by the SPAN 2 sessions of the span and fullscale runs, as at six
engines. res_one_late still passes (48 cycles is within the bound), as in
release 3.0.
