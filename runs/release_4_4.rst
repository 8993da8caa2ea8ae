..
   ===========================================================================
   release_4_4.rst : release run of 4.4 on a clean clone
   ===========================================================================

=========================
Release 4.4: release run
=========================

Release 4.4 mends the window check of release 4.3 (runs/layout_4_4.rst and
the commit message of ``64c9d53``) and lays out both blocks again. The
release run was made on a clean clone beside the locked files only, with an
empty build folder and an empty HOME. ``make release`` ran on a clone of
``4e08593``. The release commit ``1352a02`` differs from it in
runs/signoff.csv, which that run's ``--record`` items wrote, in the run
table and the layout record, in specification 14 and 15.2, and in the
bench, where the three stall trials now share one link-up task (``45c567d``,
not read by any layout step; every bench run passes on it). The
``--release`` runs ran in the same clone after it was brought to
``1352a02``, so they judged the bench, coverage and mutants on that bench.

.. csv-table:: Verdicts of the release run
   :header: "Run", "Time", "Verdict"
   :widths: 30, 10, 60

   "make release (both blocks)", "35.5 min", "exit 0"
   "jicin_ec_sg2, --record", "in it", "``SIGNOFF PASS jicin_ec_sg2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``"
   "jicin_ec, --record", "in it", "``SIGNOFF PASS jicin_ec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``"
   "jicin_ec_320, --record", "in it", "``SIGNOFF PASS jicin_ec_320: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``"
   "release_4_4_320, --release -j 4", "26 min", "``SIGNOFF PASS jicin_ec_320: 30 passed; not applicable: frozen, antenna, rebuilt, levels``"
   "release_4_4_sg2, --release -j 8", "16 min", "``SIGNOFF PASS jicin_ec_sg2: 30 passed; not applicable: frozen, antenna, rebuilt, levels``"
   "release_4_4, --release -j 8", "17 min", "``SIGNOFF PASS jicin_ec: 30 passed; not applicable: frozen, antenna, rebuilt, levels``"

The final DEFs are those of the work-tree runs r44 (sha256 19106dc0...) and
jicin_ec_320_r44 (sha256 5eb04257...), rebuilt byte for byte. Every own
check passed in ``make release`` on both blocks and at both grades of the
384-tap block (clock report, gates on the trunk, enable slack, SLVT, layout
and utilization, spares, scan shift through every chain, four-state reset,
reset synchronizer proof, and the derivative's macros on the straps), and
every failing case failed with its expected line (14 for the 384-tap block,
15 for the derivative, each with the new case layout_notch_rows).

The main figures of the ``--record`` runs are given below.

.. csv-table:: Main figures of the --record runs
   :header: "Figure", "jicin_ec", "jicin_ec_sg2", "jicin_ec_320"

   "setup, func SS / TT / FF (ps)", "+139.3 / +275.8 / +316.9", "+40.2 / +225.7 / +266.8", "+56.7 / +235.5 / +278.8"
   "hold, func SS / TT / FF (ps)", "+31.0 / +18.7 / +9.7", "+31.0 / +18.7 / +9.7", "+31.3 / +17.7 / +9.3"
   "IR drop, worst rail", "1.81%", "2.02%", "1.83%"
   "power, workload (macros)", "89.1 (68.9) mW", "99.4 (76.9) mW", "75.5 (58.0) mW"
   "die area", "13,548.9 um2", "13,548.9 um2", "11,974.7 um2"
   "mutants", "30 of 30, 19 of 20", "30 of 30, 19 of 20", "30 of 30, 19 of 20"
   "planted faults", "15 of 15", "15 of 15", "15 of 15"

Against release 4.3 the 384-tap block loses 11.8 ps of setup at both grades
(+151.1 and +52.0 ps in 4.3), and its worst path is now the timing loop's
``result_estimate`` to ``slope`` instead of an engine's multiply-accumulate;
the derivative gains 12.0 ps (+44.7 ps). Hold at FF is 1.2 ps (384-tap) and
0.8 ps (derivative) lower, and power stays within 0.2 mW. The mutant
survivors are those of 4.3 (number 93, and 92 in the derivative's draw),
which stay pending.

``make handoff`` and ``make handoff BLOCK=jicin_ec_320`` wrote the views of
both blocks from the same final DEFs: ``LEF COMPARE PASSED: same size and
pins, shape for shape`` against release 2.1's, the moved-pin copy failed as
expected, ``LIB COMPARE PASSED`` with minimum core_clk periods of 811.14
(SS), 582.30 (TT) and 472.41 ps (FF) within 842.11 ps, and ``MANIFEST
PASSED: 11 files of cell jicin_ec from final DEF 19106dc0bc561a9f``; for the
derivative ``PIN ORDER PASSED: 180 signal and 2 supply pins``, the copy
with res_ready on the notch's west edge failed as expected, minimum periods
894.81, 643.17 and 512.38 ps within 941.18 ps, and ``MANIFEST PASSED: 13
files of cell jicin_ec_320 from final DEF 5eb042574ca117a9``, with the LEF
copy naming jicin_ec failing it as expected. Both ran in the release clone
at ``1352a02`` after the ``--release`` runs.

Not run: the simulator runs of the bench at grade 2 and at five engines (the
simulator ran all twenty-three runs at grade 1 in the work tree at
``45c567d``, each with BENCH PASS and exit 0; Verilator ran all twenty-three
at grade 1 and the eleven fault runs at grade 2 and five engines).
