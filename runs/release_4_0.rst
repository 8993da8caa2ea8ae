..
   ===========================================================================
   release_4_0.rst : release 4.0 run on a clean rebuild
   ===========================================================================

===========
Release 4.0
===========

Release 4.0 holds two blocks. The 384-tap block is release 3.0 itself, at
both speed grades, and the 320-tap derivative jicin_ec_320 is the same RTL
with five engines on its own L at grade 1 ("Derivative step 2: macros on
the straps and closure"). The release commit is ``c2ceb82``. The commits
after it add documents, records, the run table, the README and the
derivative's row of runs/signoff.csv that the release run recorded.

1 Release run
=============

The run was made on a clean clone of ``c2ceb82``, beside the locked files
only, with an empty build folder and an empty HOME. ``make release``
rebuilt both blocks side by side, the 384-tap block at eight threads
(``make signoff``, both grades on one layout) and the derivative at four
(``make signoff-320``), each judged with ``--record``. The ``--release``
runs followed, the derivative's beside the 384-tap block's grade-2 run.

.. table:: Verdicts of the release run

   ================================  ========  ==========================================================
   Run                               Time      Verdict
   ================================  ========  ==========================================================
   make release (both blocks)        50.1 min  exit 0
   jicin_ec_sg2, --record            in it     ``SIGNOFF PASS jicin_ec_sg2: 29 passed; not applicable:
                                               frozen, antenna, rebuilt, levels, record``
   jicin_ec, --record                in it     ``SIGNOFF PASS jicin_ec: 29 passed; not applicable:
                                               frozen, antenna, rebuilt, levels, record``
   jicin_ec_320, --record            in it     ``SIGNOFF PASS jicin_ec_320: 29 passed; not applicable:
                                               frozen, antenna, rebuilt, levels, record``
   release_4_0_320, --release -j 4   40.8 min  ``SIGNOFF PASS jicin_ec_320: 30 passed; not applicable:
                                               frozen, antenna, rebuilt, levels``
   release_4_0_sg2, --release -j 8   26.2 min  ``SIGNOFF PASS jicin_ec_sg2: 30 passed; not applicable:
                                               frozen, antenna, rebuilt, levels``
   release_4_0, --release -j 8       21.9 min  ``SIGNOFF PASS jicin_ec: 30 passed; not applicable:
                                               frozen, antenna, rebuilt, levels``
   ================================  ========  ==========================================================

The final DEF of the 384-tap block has sha256 b80419d80ac717e9..., that of
release 3.0 (layout c4). The derivative's has sha256 0fa6575572d712b8...,
that of run jicin_ec_320_step2 in the work tree, built there at four and at
eight threads with the same result. The ``--record`` runs left the rows of
jicin_ec and jicin_ec_sg2 in runs/signoff.csv unchanged and rewrote the
derivative's row from step 1's figures to the release layout's.

.. table:: Recorded row of the derivative

   ==================  ===========  ===========
   Figure              Step 1       Release 4.0
   ==================  ===========  ===========
   setup slack         +35.5 ps     +51.6 ps
   hold slack          +9.7 ps      +10.9 ps
   power               75.19 mW     75.22 mW
   cell area           5,024.0 um2  5,034.8 um2
   wire length         174,391 um   173,183 um
   ==================  ===========  ===========

2 Own checks
============

The own checks ran inside ``make release``: at grade 2 and at grade 1 on the
384-tap layout and at grade 1 on the derivative, each followed by its
failing cases, every one of which failed with its expected line (10 for the
384-tap block, 11 for the derivative with macro_off_straps).

.. table:: Own checks of the release run

   ========================  ===============================  ===============================
   Check                     384-tap block                    Derivative
   ========================  ===============================  ===============================
   insertion at SS           264.4 to 283.3 ps                244.6 to 298.6 ps
   skew at SS                18.9 ps                          54.0 ps
   gates on the trunk        8 of 8, none cloned              7 of 7, none cloned
   enable slack setup        >= +616.4 ps (g1), +517.3 (g2)   >= +590.8 ps
   enable slack hold         >= +75.8 ps                      >= +86.1 ps
   SLVT share                16.19%                           13.55%
   start of the L            53.33%                           53.56%
   spares                    24 clusters (HUB:iface waived)   19 clusters
   scan shift                8 chains, both grades            8 chains
   reset, four-state         pass at both grades              pass at five engines
   macro straps              not applied                      11 of 11
   ========================  ===============================  ===============================

3 Hand-off
==========

``make handoff`` and ``make handoff BLOCK=jicin_ec_320`` ran on the release
build. The 384-tap views (build/handoff, 1.7 min) gave ``LEF COMPARE PASSED: same
size and pins, shape for shape`` against release 2.1's pins, the moved-pin
copy failed as expected, and ``MANIFEST PASSED: 11 files of cell jicin_ec
from final DEF b80419d80ac717e9``. Against the views of the release 3.0 run,
the LEF, netlist, SPEF, the three Liberty models and the three SDC files are
byte-identical. The GDS differs only in the date fields of its 195 library
and structure records (equal with those zeroed), and the spare map only in
its heading, which now names the layout and its DEF hash.

The derivative's views (build/handoff_320, 2.0 min) are GDS, LEF, Liberty at
SS, TT and FF, netlist, SPEF, func and shift SDC, spare map, pin, trunk and
clock pair tables, and a manifest: ``MANIFEST PASSED: 13 files of cell
jicin_ec from final DEF 0fa6575572d712b8``. The pin order comparison with
release 3.0's pins gave ``PIN ORDER PASSED: 180 signal and 2 supply pins
with the same names, directions and layers, on the same edges and in the
same order along each``, and the copy with ``res_ready`` on the notch's west
edge failed as expected. The core_clk minimum periods of its Liberty are
902.49, 651.91 and 518.22 ps at SS, TT and FF, within 941.18 ps. Its LEF,
netlist and SPEF are byte-identical to those written from run
jicin_ec_320_step2 in the work tree.

4 Continuous integration
========================

``.ci/run`` ran on a clean clone of ``6608bbb``, the commit that first
carried this record, with an empty HOME: ``ci: 21 passed, 0 failed, 11 min``
(11.2 min of wall time), within the 20 minutes allowed.

5 Not checked and open
======================

- The derivative's cell is named jicin_ec, as the 384-tap block's, so the
  two blocks need separate libraries. The name jicin_ec_320 failed the
  mutant item of the sign-off when the module took its name from a define
  (run cellname, record of step 2, section 2).
- Mutant survivors: number 93 in the 384-tap draw and 92 in the derivative's
  (the reset of engine 2's clear-write register), listed in signoff/pending.
- The SRAM views carry typical timing and power only, so macro paths, macro
  power and the drop are estimates. The DRC deck ran on the windows that the
  sign-off draws, not on the whole die.
- The four reset rows of the timing exceptions rest on the synchronizers'
  structure and bench runs, with no formal proof.
- Release 3.0's hub carries the written waiver HUB:iface of the spare check.
- The equivalence check's failing case accepts the output port that the
  changed gate's register drives, since its diagnosis cannot always name the
  gate.
- The derivative's core_clk skew is 54.0 ps (27.5 ps at step 1), because the
  ungated branch arrives about 28 ps after the gated ones. The cause was not
  traced.
