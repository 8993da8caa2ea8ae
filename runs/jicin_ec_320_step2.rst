..
   ===========================================================================
   jicin_ec_320_step2.rst : derivative grid, cell name and closure
   ===========================================================================

=====================================================
Derivative step 2: macros on the straps and closure
=====================================================

Step 1 of the 320-tap derivative ("Layout of the 320-tap derivative")
signed off with 2.96% of static drop on VSS at the history macro of E4,
0.04% under the limit, while no other macro passed 11.8 mV. Step 2 fixes
that drop at its cause, tries the cell name jicin_ec_320, and closes the
layout that release 4.0 hands over. The layout is run jicin_ec_320_step2
(tree of commit ``0b56919``, final DEF sha256 0fa65755...). It is the same
file at four and at eight threads.

1 Drop at E4's history macro
============================

1.1 Cause
---------

The M8 straps run in VDD and VSS pairs at an 8 um pitch, while a 64x28
macro is 6 um tall. At step 1 the history macro of E4 spanned 28.08 to
34.08 um, between the VSS straps at 26.98 and 34.98 um, so neither lay
within it. The macro's own M7 straps reach 1 um past it, which put 0.7 and
0.9 um of the two VSS straps in reach, too little for a via array. The
floorplan DEF of step 1 holds no M7 to M8 via from the macro's VSS straps
at all, so its VSS current ran through M5 and M6 to the neighbouring core
straps. Two more macros held only part of a VDD strap (E2 and E3 history).

1.2 Rule
--------

Two fixes were open. The macro grid could be stretched to reach the next
strap of each net, or the macros could be placed so that a strap of each
net crosses them. A grid stretched beyond the macro takes the core grid out of a wider halo
around it, where cells stand, and it was not tried. Placement keeps the
grid as it is, so it was chosen: every macro holds the whole width of one M8 strap
of each net. The floorplan moves a macro that misses a strap by whole row
groups (2.16 um), nearest first, keeps it clear of the macros placed before
it, and moves the coefficient macro of a stacked engine with its history
macro. It stops with an error if no place within six row groups holds both
nets.

.. table:: Macros moved by the rule

   ====================  ==============  ==============  ========================
   Macro                 Step 1 (um)     Step 2 (um)     Reason
   ====================  ==============  ==============  ========================
   E2 history            54.00 to 60.00  49.68 to 55.68  part of a VDD strap
   E2 coefficient        34.56 to 51.36  30.24 to 47.04  moves with its history
   E3 history            0.00 to 6.00    2.16 to 8.16    part of a VDD strap
   E4 history            28.08 to 34.08  25.92 to 31.92  no VSS strap
   E4 coefficient        8.64 to 25.44   6.48 to 23.28   moves with its history
   ====================  ==============  ==============  ========================

The rule is set for the derivative only (MACRO_ON_STRAPS). In the 384-tap
block it would move two macros of release 3.0. The history macro of E2
holds no whole VSS strap, and that of E5 no whole VDD strap, but each ties
to one in its grid's halo with full via arrays (6 on VSS at 58.22 um and 3
on VDD at 36.82 um), and their drops in the release 3.0 run were 5.5 and
5.6 mV, among the lowest of the block. Release 3.0 is kept as released, and
its floorplan DEF is byte-identical with the rule in the flow. The tables
doc/generated/macro_straps.rst (release 3.0) and
doc/generated/jicin_ec_320_macro_straps.rst (step 2), written by
``make macro-straps`` from each floorplan DEF, list the straps of each
macro.

The check (``make macro-straps-check``, part of the derivative's
``make checks``) reads the final DEF. It failed on step 1's floorplan,
naming the three macros, and it fails on a copy of step 2's final DEF with
E4's history macro lifted one row group (tests/cases/macro_off_straps), with
``g_engine[4].u_engine.u_hist.u_macro holds no M8 strap of VSS``.

1.3 Result
----------

The drop was measured by the sign-off's ``ir`` item on step 2, first alone
and then in the whole run, with the same figures.

.. table:: Static drop per macro, worst pin (mV)

   ====================  ===========  ===========  ===========  ===========
   Macro                 VDD step 1   VDD step 2   VSS step 1   VSS step 2
   ====================  ===========  ===========  ===========  ===========
   E0 coefficient        11.9         11.9         11.4         11.4
   E0 history            10.6         10.6         11.8         11.8
   E1 coefficient        12.3         12.3         11.2         11.2
   E1 history            10.3         10.3         11.8         11.8
   E2 coefficient        6.7          6.0          9.0          10.4
   E2 history            6.2          4.3          5.4          5.4
   E3 coefficient        11.6         11.5         10.1         10.1
   E3 history            13.6         8.5          9.2          10.5
   E4 coefficient        6.5          6.8          7.1          6.7
   E4 history            4.9          4.1          20.8         5.3
   reference buffer      1.9          1.9          1.7          1.7
   worst of the block    1.94%        1.75%        2.96%        1.69%
   ====================  ===========  ===========  ===========  ===========

The worst drop is now 1.75% on VDD at E1's coefficient macro and 1.69% on
VSS at E1's history macro, beside 1.81% and 1.56% for release 3.0 at grade
1. No macro stands out: the north-leg macros lead on both rails, as in the
384-tap block.

2 Cell name
===========

The name jicin_ec_320 was tried for the derivative's cell in commit
``2b4fafc``. The top module took its name from a define, EC_TOP, which
design_320.json set, and the testbenches instantiated the top through it.
The 384-tap netlist stayed byte-identical, and the derivative's netlist,
DEF, GDS and SPEF named jicin_ec_320, with a layout equal to step 1's but
for the name. The whole sign-off of that layout (run cellname, ``-j 4``)
gave::

    SIGNOFF FAIL jicin_ec_320 (not signed off): 29 passed; failed: mutants;
    not applicable: frozen, antenna, rebuilt, levels
    fail all: 0 % (at least 85), 0 of 30 caught
    fail control: 0 % (at least 70), 0 of 20 caught

The mutant simulation renames the RTL top by its literal module line, which
a module named by a define does not match, so every mutant run simulated the
unmutated design. Lock, bench, equivalence, LVS, gate-level simulation and
the faults all passed on it. The change was reverted in ``0b56919``, so the
derivative's cell stays jicin_ec. A module line written out for each name
under a define would meet the sign-off's pattern, but it was not run end to
end, and it would change the 384-tap RTL text. The integration notes say
that the two blocks cannot share one library.

3 Closure
=========

3.1 Stages
----------

.. table:: Stage figures, run jicin_ec_320_step2 (SS unless noted)

   ==========  ========  ==========  ==========  ========  =====
   Stage       WNS (ps)  TNS (ps)    Hold (ps)   Overflow  DRC
   ==========  ========  ==========  ==========  ========  =====
   place       -166.8    -11,392.5   +22.9
   clock       +35.2     0           +10.0
   route       +28.4     0           +10.1       8         0
   final       +38.7     0           +11.7 (FF)            0
   ==========  ========  ==========  ==========  ========  =====

Step 1 gave -172.4 ps at placement and +24.7 ps after the final stage. The
scripted final stage on the routed database repaired hold from +6.0 ps.

3.2 Sign-off
------------

The whole sign-off of step 2 without ``--record`` (about 30 min at
``-j 8``) gave ``SIGNOFF PASS jicin_ec_320: 30 passed; not applicable:
frozen, antenna, rebuilt, levels``, judging its figures against step 1's
recorded row. The release run of 4.0 (run record "Release 4.0") rebuilt
the layout, recorded its row and judged it with ``--release``.

.. table:: Sign-off figures of step 2

   ==============================  =========================================
   Figure                          Value
   ==============================  =========================================
   setup, func SS / TT / FF        +51.6 / +244.3 / +289.1 ps
   hold, func SS / TT / FF         +33.1 / +19.3 / +10.9 ps
   setup and hold, shift           +3,345 ps (SS), +10.9 ps (FF)
   static drop                     1.75% VDD, 1.69% VSS
   power, workload at TT           75.2 mW, 58.0 mW in the macros
   die                             11,783 um2 (goal at most 11,900 um2)
   throughput                      33 cycles per sample
   cells                           27,889 synthesized, 34,127 placed
   DRC, LVS                        0 markers judged, 0 shorts, 0 opens
   coverage                        99.2% lines, 99.1% branches
   mutants                         30 of 30, 19 of 20 (survivor 92)
   planted faults                  15 of 15
   ==============================  =========================================

The worst setup path at SS runs from the Farrow interpolator's Horner
register (``u_farrow.horner[4]``) into ``u_farrow.product_low[25]``, a
multiplier of the interpolator. The next classes are the engines' history
products and the sequencer's 32-bit period counter. Each is logic depth of
a netlist that synthesis built for grade 1, with launch and capture in one
region and no long wire, so the layout holds no cheap fix for them. At step
1 the worst class was the period counter (+35.5 ps). The worst hold path
is a scan shift link in E3's coefficient write data (+10.9 ps at FF).

3.3 Own checks
--------------

``make checks test-checks test-design-checks BLOCK=jicin_ec_320
SPEED_GRADE=1`` passed on step 2, and every failing case failed with its
expected line (macro_off_straps included).

.. table:: Own checks of step 2

   ==============================  =========================================
   Check                           Result
   ==============================  =========================================
   core_clk insertion at SS        244.6 to 298.6 ps, SRAM pins included
   core_clk skew at SS             54.0 ps over the block, 18.0 ps in a region
   gates                           7 of 7 on the trunk, none cloned
   enable slack, both modes        setup >= +590.8 ps, hold >= +86.1 ps
   SLVT share                      13.55%
   start of the L                  53.56% (5,429.2 um2)
   spares                          19 clusters, every clock of a region
   scan shift                      8 chains (971 x 4, 972, 151, 248, 131)
   reset, four-state               pass at five engines
   macro straps                    11 of 11 hold a strap of each net
   ==============================  =========================================

The skew over the block grew from 27.5 ps at step 1 to 54.0 ps, within the
80 ps target. The ungated branch now arrives at 280.6 to 298.6 ps, about
28 ps after the latest gated branch (E2, 270.2 ps), while every gated
region stays within 4.8 ps. The cause was not traced in this step. The
margin is 26 ps to the skew target and 51 ps to the insertion target.

4 Not checked
=============

- The name jicin_ec_320 with a literal module line per name was not run.
- The ungated branch's later arrival was measured, not traced to a stage.
- The SRAM views carry typical timing and power only, and the deck ran on
  36 of the die's 126 windows, as in every run of the project.
