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
track. The 216 spare cells (27.0 um2) bring the design to 5,427.7 um2, so a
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
Start utilization of the L  53.54%
==========================  ===================

The layout check reads 53.54% at the floorplan and passes, with 11 macros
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

The regions are given in fractions of the box. The density is the cell area
of each region against its free area at the floorplan.

======  ===================  ==================================  =======
Region  Boxes (x0 y0 x1 y1)  Contents                            Density
======  ===================  ==================================  =======
E0      0.32 0.67 0.63 1.00  engine 0                            47.1%
E1      0.00 0.71 0.30 1.00  engine 1, north_sum, masks 0 and 1  50.0%
        0.13 0.62 0.30 0.71
E2      0.00 0.28 0.24 0.60  engine 2, west_sum, mask 2          55.8%
        0.00 0.60 0.12 0.70
E3      0.26 0.00 0.57 0.25  engine 3, south_transport           64.6%
E4      0.70 0.00 1.00 0.24  engine 4, south_sum, masks 3 and 4  43.1%
        0.87 0.24 1.00 0.58
HUB     0.26 0.26 0.85 0.60  reference buffer, interpolator,     55.8%
        0.30 0.60 0.63 0.65  loop, sequencer, both FIFOs
        0.59 0.00 0.68 0.26
OUT     0.00 0.00 0.11 0.26  rest of the adder tree, residual    39.1%
REGS    0.13 0.00 0.25 0.20  registers                           30.2%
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

The taps and the neck buffer were placed as follows.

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

The clock report of the final layout gives the insertion delay and skew at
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
that its flops use, and the hub has four. A clock counts for a region when
it serves at least 5% of the flops that the region's cell patterns name.
Below that share the hub's FIFO read sides (80 of 2,069 flops on the
interface branch) take no spare flop, which keeps the 384-tap result
unchanged. The 18 clusters hold 216 cells, 0.75% of the 28,942 placed cells
and 0.63% of the 34,051 final cells.

The clocks of the spare flops by region are listed below.

======  ========  ================================
Region  Clusters  Spare flop clocks
======  ========  ================================
E0      2         engine 0, engine 0
E1      2         engine 1, interface
E2      2         engine 2, interface
E3      2         engine 3, interface
E4      2         engine 4, interface
HUB     4         ungated, hub, rx_clk, tx_clk
OUT     2         interface, interface
REGS    2         axi_clk, axi_clk
======  ========  ================================

The committed map is doc/generated/spare_map_320.csv, and the spare check
passes on the final layout with the derivative's regions.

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
parentheses.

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

8 Checks
========

The layout check passes on the placed and on the final layout, and its
case with a pin on the wrong edge fails as expected. The clock, enable slack,
SLVT (10.08%) and spare checks pass on the final layout, and so does the
shift simulation. The sign-off groups below were run on the final layout
with ``--only`` and passed, with a setup slack of 49.5 ps and a hold slack
of 9.5 ps. The drc deck ran on 36 of the die's 126 windows.

- slack, electrical, clocks, sdc, constrained, exceptions and corners
- placement, grid, macros, routing, parasitics, structure, drc and lvs
- size, equiv, rtl and crossings
- antenna does not apply, because the kit has no antenna rules

The floorplan compares the engine count of the synthesized netlist with
``EC_ENGINES`` of the design file, six where it is absent. Run on the
five-engine netlist with design.json (the floorplan script run by hand on
a copy of the synthesized netlist, with the derivative's settings and
``DESIGN_FILE=design.json``), it stopped with exit 1 and the message
"engines: the netlist has 5, design.json asks for 6". With
design_320.json the same run passed.

The following items are unmet or were not run.

- ``ir`` and ``power`` failed because they could not run. Their activity
  comes from the workload on the final netlist, and that test fails on the
  derivative (ID reads 0x4A45_0505, the model expects 0x4A45_0605), so the
  bench and model do not serve five engines yet. The 3% limit per rail is
  therefore unchecked. A static analysis in the layout tool at an input
  activity of 0.2, with its default feed points, reads 2.48% on VDD and 4.78%
  on VSS at 113 mW, where layout c4 of release 3.0 reads 3.15% and 6.23% at
  135 mW by the same method. This only compares the two grids and is not the
  sign-off figure.
- The full sign-off and its bench-based items were not run, nor was the
  reset check of the derivative.
- The spare check is given the derivative's regions by ``SPARE_REGIONS``,
  because its built-in list names the six engines of the 384-tap block.
