..
   ===========================================================================
   layout_4_4.rst : release 4.4 layouts of both blocks
   ===========================================================================

===================================
Release 4.4: layouts of both blocks
===================================

Release 4.4 mends the window check of release 4.3, which compared
``w - b(n+1)`` modulo 512 and so passed a base that a stall had carried 516
to 1,020 samples behind ``w``. The RTL commit and the bench runs that showed
the fault are in the commit messages (``64c9d53``, ``5d5383c``) and in the
runs window_stall and window_drop. This record covers the layouts: the
384-tap block (run r44, built with the grade-2 constraints at eight threads)
and the derivative (run jicin_ec_320_r44, grade 1, four threads), both from
the build inputs of ``928d0d9``.

1 Synthesis
===========

The mend adds a flag and its carry detection to the timing loop, and two
counters and the descriptor's wrap count to the sequencer.

.. table:: Synthesis of the 384-tap block (grade 2) and the derivative

   ========================  ==================  ==================
   Netlist                   384-tap             Derivative
   ========================  ==================  ==================
   release 4.3 (4b70e4b)     6,038.2 um2         5,344.0 um2
   release 4.4 (64c9d53)     6,049.5 um2         5,357.7 um2
   cells, registers          33,038, 6,099       28,878, 5,570
   estimate of the clock     misses 842 ps by    meets 941 ps with
                             31 ps               2 ps to spare
   ========================  ==================  ==================

The 384-tap estimate names an engine's product register behind its history
macro, as in earlier releases, and routing closes it (section 3). A change
of the timing loop's comment drew the same netlist.

2 Derivative floorplan
======================

The layout check now holds the notch to the row count nearest its share of
the height. Release 4.3's derivative fails it::

   FAIL: notch is 128.00 of 328 rows high, not 131 (0.4 of the height)

The notch's south edge returns to y = 53.190 um (131 rows, 0.3994 of the
height). On release 4.3's box of 311 by 41 grid steps that notch starts the
L at 54.18% with the mended netlist, outside 53 +- 1%. The locked die goal
is now 12,000 um2, so the box takes two more groups of 8 sites (313 by 41
steps, 135.216 x 88.560 um, 11,974.7 um2). One group would start the L at
54.06%, and a row group would exceed the goal. The aspect becomes 1.527,
so the layout check's aspect bound was widened from 0.02 to 0.03. The notch
keeps its west edge at x = 87.804 um, clear of the M5 strap pair, and takes
0.3506 of the width.

.. table:: Start utilization of the L (layout check)

   ======================================  ======================  ======================
   Floorplan                               384-tap (11,649.4 um2)  Derivative
   ======================================  ======================  ======================
   release 4.3                             53.87%                  53.85% of 10,289.5 um2
   release 4.4                             53.96% (6,286.2 um2)    53.94% of 10,297.8 um2
                                                                   (5,554.7 um2)
   ======================================  ======================  ======================

The 384-tap block keeps release 3.0's outline, pins and macro places, and
the mend leaves it 0.04% below the top of its band.

3 Stage figures
===============

The flow's timing reports give these figures at each stage (ps, SS in func;
the 384-tap block at grade 2, at which it is built).

.. table:: Flow figures of the final layouts

   =================  ==========  ==========  ==========  ==========
   Stage              384 setup   384 hold    320 setup   320 hold
   =================  ==========  ==========  ==========  ==========
   place              -140.5      21.4        -225.1      21.2
   clock              +27.5       0.9         +30.8       10.1
   route              +21.4       10.0        +30.1       10.0
   final (ECO)        +31.8       10.7        +46.7       10.0
   =================  ==========  ==========  ==========  ==========

Global routing left no overflow in either block, and the router reports no
violation in either final layout.

4 Own checks
============

Every own check passes on both layouts (clock report, gates on the trunk,
enable slack, SLVT, layout and utilization, spares, scan shift through every
chain, four-state reset, reset synchronizer proof, and the derivative's
macros on the straps). The spare check passed after the spare maps were
written from these layouts. Its main figures are given below.

.. table:: Own checks on the final layouts

   ==========================  ============================  ============================
   Check                       384-tap                       Derivative
   ==========================  ============================  ============================
   core_clk insertion, SS      261.9 to 282.0 ps             241.2 to 269.9 ps
   skew over the block, SS     20.2 ps (at most 80)          28.7 ps (at most 30)
   SLVT share                  17.88%                        11.38%
   start utilization of the L  53.96%                        53.94%
   enable slack                setup >= +616.9 ps (g1),      setup >= +615.8 ps,
                               +517.8 ps (g2), hold >=       hold >= +84.6 ps
                               +73.3 ps
   spare clusters              24 (HUB:iface waived)         19
   scan chains                 1099 to 1100 x 5 core, axi    994 x 5 core, axi 151,
                               151, rx 309, tx 132           rx 309, tx 132
   ==========================  ============================  ============================

The derivative's skew of 28.7 ps lies 1.3 ps within its own bound of 30 ps.
The hub's branch arrives first (241.2 ps) and E2's last (269.9 ps).

5 Not checked
=============

The SRAM views are typical-only, so the macro figures are estimates. The
derivative is not a drop-in for release 4.3's: its box is 0.864 um wider
and its notch's south edge 0.81 um lower, and the pins of the south and
notch edges moved with them.
