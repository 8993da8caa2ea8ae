..
   ===========================================================================
   release_4_1.rst : release 4.1 run on a clean rebuild
   ===========================================================================

===========
Release 4.1
===========

Release 4.1 changes the derivative alone. Its cell is named jicin_ec_320 in
every view, its ungated core_clk branch is balanced below a root buffer, and
the four reset rows of the timing exceptions rest on a proof of the
synchronizer ("Derivative release 4.1: cell name and ungated branch",
"Reset synchronizer proof"). The 384-tap block is release 3.0 at both
speed grades. The release commit is ``a23ca05``. The commits after it add
documents, records and the README.

1 Release run
=============

The run was made on a clean clone of ``a23ca05``, beside the locked files
only, with an empty build folder and an empty HOME. ``make release``
rebuilt both blocks side by side, the 384-tap block at eight threads
(``make signoff``, both grades on one layout) and the derivative at four
(``make signoff-320``), each judged with ``--record``. The derivative's
``--release`` run followed beside the 384-tap block's two, which ran one
after the other.

.. table:: Verdicts of the release run

   ================================  ========  ==========================================================
   Run                               Time      Verdict
   ================================  ========  ==========================================================
   make release (both blocks)        61.9 min  exit 0
   jicin_ec_sg2, --record            in it     ``SIGNOFF PASS jicin_ec_sg2: 29 passed; not applicable:
                                               frozen, antenna, rebuilt, levels, record``
   jicin_ec, --record                in it     ``SIGNOFF PASS jicin_ec: 29 passed; not applicable:
                                               frozen, antenna, rebuilt, levels, record``
   jicin_ec_320, --record            in it     ``SIGNOFF PASS jicin_ec_320: 29 passed; not applicable:
                                               frozen, antenna, rebuilt, levels, record``
   release_4_1_320, --release -j 4   44.9 min  ``SIGNOFF PASS jicin_ec_320: 30 passed; not applicable:
                                               frozen, antenna, rebuilt, levels``
   release_4_1_sg2, --release -j 8   28.6 min  ``SIGNOFF PASS jicin_ec_sg2: 30 passed; not applicable:
                                               frozen, antenna, rebuilt, levels``
   release_4_1, --release -j 8       25.8 min  ``SIGNOFF PASS jicin_ec: 30 passed; not applicable:
                                               frozen, antenna, rebuilt, levels``
   ================================  ========  ==========================================================

The final DEF of the 384-tap block has sha256 b80419d80ac717e9..., that of
release 3.0 (layout c4). The derivative's has sha256 8f141c1939bb255b...,
that of run jicin_ec_320_r41 in the work tree, built there at four and at
eight threads with the same result. The ``--record`` runs wrote the rows
of runs/signoff.csv that the release commit holds, so the file is
unchanged: the derivative's row is that of run jicin_ec_320_r41 (setup
+38.8 ps, hold +9.7 ps, 75.18 mW).

The mutant items of the three configurations ran on the renamed top. Each
run's copy of the top file (``mutants/rtl16.sv``) holds ``module
signoff_unmutated`` on the line that its configuration selects, line 13 for
jicin_ec and jicin_ec_sg2 and line 15 for jicin_ec_320, and every mutant
build compiles that copy with the mutated design.

.. table:: Mutant items of the release run

   ==============  ==================  ==================  ========
   Configuration   All modules         Control             Survivor
   ==============  ==================  ==================  ========
   jicin_ec        30 of 30            19 of 20            93
   jicin_ec_sg2    30 of 30            19 of 20            93
   jicin_ec_320    30 of 30            19 of 20            92
   ==============  ==================  ==================  ========

2 Own checks
============

The own checks ran inside ``make release``: at grade 2 and at grade 1 on the
384-tap layout and at grade 1 on the derivative, each followed by its
failing cases, every one of which failed with its expected line (13 for the
384-tap block, 14 for the derivative).

.. table:: Own checks of the release run

   ========================  ===============================  ===============================
   Check                     384-tap block                    Derivative
   ========================  ===============================  ===============================
   insertion at SS           264.4 to 283.3 ps                245.2 to 270.2 ps
   skew at SS                18.9 ps (at most 80)             25.0 ps (at most 30)
   ungated branch at SS      as release 3.0                   258.4 to 268.6 ps
   gates on the trunk        8 of 8, none cloned              7 of 7, none cloned
   enable slack setup        >= +616.4 ps (g1), +517.3 (g2)   >= +624.6 ps
   enable slack hold         >= +75.8 ps                      >= +85.2 ps
   SLVT share                16.19%                           8.92%
   start of the L            53.33%                           53.56%
   spares                    24 clusters (HUB:iface waived)   19 clusters
   scan shift                8 chains, both grades            8 chains
   reset, four-state         pass at both grades              pass at five engines
   reset synchronizer proof  pass, by induction               pass, by induction
   macro straps              not applied                      11 of 11
   ========================  ===============================  ===============================

3 Hand-off
==========

``make handoff`` and ``make handoff BLOCK=jicin_ec_320`` ran on the release
build. The 384-tap views (build/handoff, 1.5 min) gave ``LEF COMPARE
PASSED: same size and pins, shape for shape`` against release 2.1's pins,
the moved-pin copy failed as expected, and ``MANIFEST PASSED: 11 files of
cell jicin_ec from final DEF b80419d80ac717e9``. Against the views of the
release 4.0 run, which equal release 3.0's, the LEF, netlist, SPEF, the
three Liberty models, the three SDC files and the spare map are
byte-identical, and the GDS is equal with the date fields of its 195
library and structure records zeroed. The 384-tap synthesized netlist has
sha256 4c2d59da..., that of layout c4.

The derivative's views (build/handoff_320, 1.5 min) are named
jicin_ec_320.* and name the cell jicin_ec_320: the GDS top structure, the
LEF macro, the Liberty cell, the netlist module, the SPEF design and the
current design of both SDC files. ``MANIFEST PASSED: 13 files of cell
jicin_ec_320 from final DEF 8f141c1939bb255b``, and a copy of the LEF that
names jicin_ec failed it as expected. The pin order comparison with release
3.0's pins gave ``PIN ORDER PASSED: 180 signal and 2 supply pins with the
same names, directions and layers, on the same edges and in the same order
along each``, and the copy with ``res_ready`` on the notch's west edge
failed as expected. The core_clk minimum periods of its Liberty are 909.07,
656.29 and 520.40 ps at SS, TT and FF, within 941.18 ps. Its LEF, netlist,
SPEF, SS Liberty and func SDC are byte-identical to those written from run
jicin_ec_320_r41 in the work tree, and its GDS is equal with the date
fields of its 191 records zeroed.

4 Continuous integration
========================

``.ci/run`` ran on a clean clone of ``a23ca05``, the release commit, with an
empty HOME: ``ci: 22 passed, 0 failed, 14 min``, within the 20 minutes
allowed.

5 Not checked and open
======================

- Mutant survivors: number 93 in the 384-tap draws and 92 in the
  derivative's (the reset of engine 2's clear-write register), listed in
  signoff/pending.
- The SRAM views carry typical timing and power only, so macro paths, macro
  power and the drop are estimates. The DRC deck ran on the windows that the
  sign-off draws, not on the whole die.
- The reset synchronizer proof has no delays, so a release inside the
  recovery window of the first stage rests on the bound on the wire, and
  the bypass (test_mode at 1) is not proved.
- Release 3.0's hub carries the written waiver HUB:iface of the spare check.
- The equivalence check's failing case accepts the output port that the
  changed gate's register drives, since its diagnosis cannot always name the
  gate.
- The derivative's setup at SS fell from +51.6 to +38.8 ps. The cause given
  in its run record is inferred and was not timed path by path.
