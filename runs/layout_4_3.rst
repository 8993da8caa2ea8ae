..
   ===========================================================================
   layout_4_3.rst : release 4.3 layouts of both blocks
   ===========================================================================

===================================
Release 4.3: layouts of both blocks
===================================

Release 4.3 mends two faults of release 4.2 at the ports: AXI responses and
residuals that stayed on offer after their reset pin fell, and re-centres of
receive samples that had waited 128 reference samples or more. The RTL
commits and the bench runs that showed each fault are in the commit messages
(``35f9882``, ``1b3cf4e``) and in the runs axi_resp_reset, res_reset_offer
and recentre_long. This record covers the layouts: the 384-tap block (run
r43, built with the grade-2 constraints at eight threads) and the derivative
(run jicin_ec_320_r43, grade 1, four threads).

1 Synthesis
===========

The first build gated ``res_valid`` behind the output stage's choice by the
registered ``res_ready``. That put an AND cell on the latest path of the
block, synthesis estimated the grade-2 clock missed by 41 ps instead of
22 ps, and the netlist grew by 87.6 um2 where the mends need about 20::

   the latest path runs from u_residual.ready_q$_DFF_P_/QN to res_valid
   utilization of the L at the floorplan: 54.55% (6354.6 um2)
   FAIL: utilization 54.55% is outside 53.0 +- 1.0%

Each mend alone grew the netlist (stamps 21.1 um2, the gate 36.2 um2), and
both together by more than the sum, because a change of the text draws the
arithmetic anew. The gate now sits on each entry ahead of the choice, so
``ready_q`` stays one cell from the pin, and the estimate misses by 22 ps
again (``ready_q`` to ``res_valid``, as to ``res_data[3]`` in release 4.2).

.. table:: Synthesis of the 384-tap block (grade 2) and the derivative

   ========================================  ==========  ==========
   Netlist                                   384-tap     Derivative
   ========================================  ==========  ==========
   release 4.2 (10a12d3)                     6,030.2     5,320.6
   stamps of nine bits alone                 6,051.3     not built
   AND behind the choice alone               6,066.4     not built
   both, AND behind the choice               6,117.8     not built
   both, gate ahead of the choice (4.3)      6,038.2     5,344.0
   ========================================  ==========  ==========

Areas are in um2, from synthesis at its own thread count (three and eight
threads gave the same netlist). Eight tries from other seeds kept seed 7 at
5,338.5 um2 for the derivative, and the highest effort 5,335.8 um2; neither
was taken, as neither would bring the derivative's L within the band.

2 Derivative floorplan
======================

The derivative's synthesis grew by 23.4 um2 (43 flops with their load
multiplexers, and two more read bits of the stamp queue), and its L started
at 54.05% (run jicin_ec_320_r43_notch). Its box is at the die-area goal of
11,900 um2, so the notch's south edge moves up three rows, from y = 53.190
to 54.000 um (0.390 of the height; the shape check allows 0.40 +- 0.01). The
L gains 37.7 um2 and starts at 53.85% of 10,289.5 um2. The notch keeps its
width and its west edge, which clears the M5 strap pair of release 4.2.

The first layout on that floorplan (run jicin_ec_320_r43_regions) closed
timing but failed the spare check::

   FAIL: region OUT holds 11 flops on axi_clk and no spare flop on that clock
   FAIL: region OUT holds 19 flops on hub and no spare flop on that clock

REGS held 72.5% of its box in cells, above the placement density of 0.62,
and its flops spilled west into OUT's box. The hub_clk copies of the output
stage's results (``estimate``, ``error``, ``result_valid``), which no region
named, were placed beside ``u_residual``. REGS now runs from 0.13 to 0.22 of
the outline's width and up to 0.28 of its height (59.5% full), and the
result copies join HUB, the region of their clock. OUT then holds 4 axi_clk
flops and 2 hub flops, below the check's 8, and the spare map was written
again.

.. table:: Start utilization of the L

   ======================================  ======================  ======================
   Netlist and floorplan                   384-tap (11,649.4 um2)  Derivative
   ======================================  ======================  ======================
   release 4.2                             53.80%                  53.82% of 10,251.8 um2
   AND behind the choice                   54.55%                  54.07% of 10,251.8 um2
   gate ahead of the choice                53.87%                  54.05% of 10,251.8 um2
   notch from y = 54.000 um (4.3)          not changed             53.85% of 10,289.5 um2
   ======================================  ======================  ======================

3 Stage figures
===============

The flow's timing reports give these figures at each stage (ps, SS in func;
the 384-tap block at grade 2, at which it is built).

.. table:: Flow figures of the final layouts

   =================  ==========  ==========  ==========  ==========
   Stage              384 setup   384 hold    320 setup   320 hold
   =================  ==========  ==========  ==========  ==========
   place              -152.3      21.9        -185.8      22.1
   clock              +14.0       10.3        +42.6       10.0
   route              +23.1       10.1        +29.5       10.0
   final (ECO)        +33.5       11.2        +35.0       10.8
   =================  ==========  ==========  ==========  ==========

Global routing left 7 tracks of overflow on 7 gcell edges in the 384-tap
block and 11 on 11 in the derivative, which detailed routing cleared. The
router reports no violation in either final layout.

4 Own checks
============

Every own check passes on both layouts (clock report, gates on the trunk,
enable slack, SLVT, layout and utilization, spares, scan shift through every
chain, four-state reset, reset synchronizer proof, and the derivative's
macros on the straps). Their main figures are given below.

.. table:: Own checks on the final layouts

   ==========================  ============================  ============================
   Check                       384-tap (grade 2)             Derivative
   ==========================  ============================  ============================
   core_clk insertion, SS      270.1 to 290.6 ps             252.3 to 274.5 ps
   skew over the block, SS     20.5 ps (at most 80)          22.3 ps (at most 30)
   SLVT share                  19.52%                        12.13%
   start utilization of the L  53.87%                        53.85%
   spare clusters              24 (HUB:iface waived)         19
   scan chains                 1096 to 1097 x 5 core, axi    990 to 991 x 5 core, axi
                               151, rx 309, tx 132           151, rx 309, tx 132
   ==========================  ============================  ============================

5 Not checked
=============

The SRAM views are typical-only, so the macro figures are estimates. The
derivative's layout is not a drop-in for release 4.2's: its notch's south
edge is 0.81 um higher, and the pins on that edge moved with it. The
384-tap block keeps release 3.0's outline, pins and macro places.
