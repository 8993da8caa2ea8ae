..
   ===========================================================================
   jicin_ec_320_r41.rst : derivative cell name and ungated clock branch
   ===========================================================================

=====================================================
Derivative release 4.1: cell name and ungated branch
=====================================================

Release 4.0 handed over the derivative with the cell name jicin_ec and with
its ungated core_clk branch about 28 ps after the gated ones (54.0 ps of
skew over the block at SS). Run jicin_ec_320_r41 lays the derivative out
again from the renamed RTL on 4.0's outline, pins, regions, macro places and
grid, with the clock stage changed for the derivative alone. It was built
from commit ``e04946d`` at eight threads and again at four, with the same
final DEF (sha256 8f141c19...), and signed off on the tree of ``36f9267``,
which differs in documents and own checks only.

1 Cell name
===========

The top file holds both module lines in text, ``module jicin_ec`` and
``module jicin_ec_320``, and the define ``EC_CELL_320`` of the derivative's
design file selects the second (``03aa193``). The testbenches select the
same name, and the Makefile stops when the design file's top, its define and
the top file's module lines disagree. No wrapper is used, so every instance
name, and with it every shared constraint row, crossing entry and scan
exclusion, is that of the 384-tap block. The 384-tap netlist stays
byte-identical to layout c4's (sha256 4c2d59da...), and the derivative's
differs from 4.0's in its module line alone.

The sign-off's mutant runs copy the top file and rename the top's literal
module line. In both runs below the copy (``mutants/rtl16.sv``) holds
``module signoff_unmutated`` on the line that the configuration selects and
the other line as written, so the mutated design is the one simulated.

.. table:: Mutant items after the rename

   ===================================  ===========  ===========  ==========
   Run                                  All modules  Control      Survivor
   ===================================  ===========  ===========  ==========
   jicin_ec, --only to mutants          30 of 30     19 of 20     93
   jicin_ec_320, --only to mutants      30 of 30     19 of 20     92
   jicin_ec_320_r41, whole sign-off     30 of 30     19 of 20     92
   ===================================  ===========  ===========  ==========

The survivors are those of release 4.0 (core_rst_sync_n stuck at 1 in the
clear of E2's coefficient write enable), which stay pending. Grade 2 is
judged in the release run.

2 Ungated branch
================

2.1 Cause
---------

The tree builder hung the ungated branch's 16 leaf buffers on the tap net
itself, so the balance step at the branch root drove all sixteen. One step
took the branch from 205.2 to 307.6 ps at placement, against about 24 ps a
step on a gated branch, whose root drives one gate pin, and the loop only
adds delay. Per pin, the branch's 18.0 ps spread at 4.0 came from one leaf,
a BUFx12f at (37.4, 42.7) um that serves the enable flops beside the E1 and
E2 gates and the loop gain registers, which arrived about 13 ps before the
other leaves behind the weak step.

2.2 Fix
-------

Two derivative-only settings of the clock stage, both in its stamp
(``e04946d``):

* ``CLOCK_FREE_ROOT`` puts a BUFx16f root buffer below the ungated tap,
  which takes the leaves over, and the balance steps go ahead of it.
* ``CLOCK_SETTLE_NEAREST`` takes a step back out when it leaves a branch
  further from the target than it was.

The branch now settles at three BUFx2 steps of about 19 ps, 272.6 ps at
placement against a target of 266.6 ps, and no step was taken back out. The
gated branches take the same steps as at 4.0. A tree skew bound of 10 ps
was also tried on the same placement: it flattened the ungated branch to
2.8 ps but made every tree a level deeper, with the latest branch at
288.9 ps, so it was not taken. The 384-tap clock stage with the changed
script gave a 5_clock.def byte-identical to release 3.0's (sha256
ef04bd85...) at eight threads.

2.3 Result
----------

The table below gives the own clock report per region at SS, SRAM pins
included, before (run jicin_ec_320_step2) and after.

.. table:: core_clk insertion at SS by region (ps)

   ======  ===============  ======  ===============  ======
   Region  4.0 range        Skew    4.1 range        Skew
   ======  ===============  ======  ===============  ======
   iface   252.4 to 258.4   6.0     252.6 to 258.1   5.5
   hub     244.6 to 251.7   7.1     245.2 to 251.1   6.0
   E0      252.5 to 257.4   4.9     252.4 to 258.8   6.4
   E1      252.2 to 257.1   5.0     252.0 to 256.6   4.6
   E2      265.4 to 270.2   4.8     266.4 to 270.2   3.8
   E3      254.1 to 258.4   4.3     253.8 to 259.5   5.7
   E4      263.9 to 267.5   3.6     264.5 to 267.7   3.2
   free    280.6 to 298.6   18.0    258.4 to 268.6   10.3
   block   244.6 to 298.6   54.0    245.2 to 270.2   25.0
   ======  ===============  ======  ===============  ======

At TT the block's skew fell from 33.8 to 19.4 ps and at FF from 23.5 to
17.2 ps. The derivative's clock check now holds it to 30 ps.

The ungated branch's own spread is 10.3 ps. Two leaves arrive first, the
BUFx12f of the far enable flops (258.4 to 260.1 ps, gate_en_q[4] beside the
E2 gate the earliest), which the tree builder sized one step up for its long
wires, and a leaf of four flops (259.7 to 261.8 ps). The other fourteen lie
within 261.0 to 268.6 ps. No leaf buffer of their own was
added for those flops, because the branch lies inside the gated window and
the block's skew is set by the hub (245.2 ps) and E2 (270.2 ps).

3 Closure and sign-off
======================

.. table:: Stage figures, run jicin_ec_320_r41 (SS unless noted)

   ==========  ========  ==========  ==========  ========  =====
   Stage       WNS (ps)  TNS (ps)    Hold (ps)   Overflow  DRC
   ==========  ========  ==========  ==========  ========  =====
   place       -166.8    -11,392.5   +22.9
   clock       +37.3     0           +10.0
   route       +24.9     0           +10.1       1         0
   final       +32.2     0           +10.4 (FF)            0
   ==========  ========  ==========  ==========  ========  =====

The placement is 4.0's, because the netlist differs in its module line
alone. The whole sign-off with ``--record`` (22 min at ``-j 8``) gave
``SIGNOFF PASS jicin_ec_320: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, record``. The lock item had nothing to compare in
that clone, which stood apart from the locked files; the release run judges
it beside them.

.. table:: Sign-off figures, 4.0 against 4.1

   ==============================  ========================  ========================
   Figure                          jicin_ec_320_step2        jicin_ec_320_r41
   ==============================  ========================  ========================
   setup, func SS / TT / FF        +51.6 / +244.3 / +289.1   +38.8 / +289.3 / +399.5
   hold, func SS / TT / FF         +33.1 / +19.3 / +10.9     +32.4 / +18.5 / +9.7
   setup and hold, shift           +3,345 / +10.9            +3,458 / +9.7
   static drop VDD / VSS           1.75% / 1.69%             1.75% / 1.69%
   power, workload at TT           75.2 mW                   75.2 mW
   cells, synthesized / placed     27,889 / 34,127           27,889 / 33,916
   SLVT share                      13.55%                    8.92%
   coverage, lines / branches      99.2% / 99.1%             99.2% / 99.1%
   mutants                         30 of 30, 19 of 20        30 of 30, 19 of 20
   planted faults                  15 of 15                  15 of 15
   DRC, LVS                        0 judged, clean           0 judged, clean
   ==============================  ========================  ========================

Setup at SS moved by 12.8 ps. The three worst paths now lie inside one
branch each: E4's history product (``u_hist.read_data[10]`` to
``product_high[0][28]``, +38.8 ps), the sequencer's period counter
(+39.6 ps) and the timing loop's phase step (+42.9 ps). The tree change
moves neither end of these paths, so the difference comes from the repair
that the clock stage ran on the new tree. With the ungated branch 30 ps
earlier, the paths from the sequencer into the regions no longer lose that
skew, fewer cells went to SLVT (8.92% against 13.55%), and the logic-depth
paths kept less margin. That account is inferred from the two runs and was
not timed path by path. Setup at 4.0's earlier steps ranged from +35.5 to
+51.6 ps with no change to the logic. Hold, drop and power are within
1.2 ps, 0.01% and 0.1 mW of 4.0's.

``make checks test-checks test-design-checks BLOCK=jicin_ec_320
SPEED_GRADE=1`` passed, and each of the 14 failing cases failed with its
expected line.

.. table:: Own checks of run jicin_ec_320_r41

   ==============================  =========================================
   Check                           Result
   ==============================  =========================================
   core_clk insertion at SS        245.2 to 270.2 ps, SRAM pins included
   core_clk skew at SS             25.0 ps over the block (at most 30)
   gates                           7 of 7 on the trunk, none cloned
   enable slack, both modes        setup >= +624.6 ps, hold >= +85.2 ps
   SLVT share                      8.92%
   start of the L                  53.56% (5,429.2 um2)
   spares                          19 clusters, 228 cells
   scan shift                      8 chains (971 x 4, 972, 151, 248, 131)
   reset, four-state               pass at five engines
   reset synchronizer proof        pass, by induction
   macro straps                    11 of 11 hold a strap of each net
   ==============================  =========================================

4 Not checked
=============

- The early leaf of the ungated branch was measured and left as it is.
- The setup change is explained from the two runs' figures, not from a
  per-path comparison of the repairs.
- The SRAM views carry typical timing and power only, and the deck ran on
  36 of the die's 126 windows, as in every run of the project.
