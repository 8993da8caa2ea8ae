..
   ===========================================================================
   release_4_3.rst : release run of 4.3 on a clean clone
   ===========================================================================

=========================
Release 4.3: release run
=========================

Release 4.3 mends two faults of release 4.2 at the ports (runs/layout_4_3.rst
and the commit messages of ``35f9882`` and ``1b3cf4e``) and lays out both
blocks again. The release run was made on a clean clone beside the locked
files only, with an empty build folder and an empty HOME. ``make release``
ran on a clone of ``a84b3f0``. The release commit ``4b70e4b`` differs from
it in runs/signoff.csv, which that run's ``--record`` items wrote, in the
generated tables and pictures, and in the kept ECO scripts under eco/, none
of which a build step reads. The ``--release`` runs ran in the same clone
after it was brought to ``4b70e4b``.

.. csv-table:: Verdicts of the release run
   :header: "Run", "Time", "Verdict"
   :widths: 30, 10, 60

   "make release (both blocks)", "35 min", "exit 0"
   "jicin_ec_sg2, --record", "in it", "``SIGNOFF PASS jicin_ec_sg2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``"
   "jicin_ec, --record", "in it", "``SIGNOFF PASS jicin_ec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``"
   "jicin_ec_320, --record", "in it", "``SIGNOFF PASS jicin_ec_320: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``"
   "release_4_3_320, --release -j 4", "26 min", "``SIGNOFF PASS jicin_ec_320: 30 passed; not applicable: frozen, antenna, rebuilt, levels``"
   "release_4_3_sg2, --release -j 8", "16 min", "``SIGNOFF PASS jicin_ec_sg2: 30 passed; not applicable: frozen, antenna, rebuilt, levels``"
   "release_4_3, --release -j 8", "15 min", "``SIGNOFF PASS jicin_ec: 30 passed; not applicable: frozen, antenna, rebuilt, levels``"

The final DEFs are those of the work-tree runs r43 (sha256 c63516cd...) and
jicin_ec_320_r43 (sha256 a379f010...), rebuilt byte for byte. Every own
check passed in ``make release`` on both blocks and at both grades of the
384-tap block (clock report, gates on the trunk, enable slack, SLVT, layout
and utilization, spares, scan shift through every chain, four-state reset,
reset synchronizer proof, and the derivative's macros on the straps), and
every failing case failed with its expected line (13 for the 384-tap block,
14 for the derivative).

The main figures of the ``--record`` runs are given below.

.. csv-table:: Main figures of the --record runs
   :header: "Figure", "jicin_ec", "jicin_ec_sg2", "jicin_ec_320"

   "setup, func SS / TT / FF (ps)", "+151.1 / +280.3 / +319.8", "+52.0 / +230.8 / +270.2", "+44.7 / +247.0 / +291.7"
   "hold, func SS / TT / FF (ps)", "+32.8 / +18.9 / +10.9", "+32.8 / +18.9 / +10.9", "+32.4 / +18.8 / +10.1"
   "IR drop, worst rail", "1.81%", "2.02%", "1.80%"
   "power, workload (macros)", "89.1 (68.9) mW", "99.4 (76.9) mW", "75.3 (58.0) mW"
   "mutants", "30 of 30, 19 of 20", "30 of 30, 19 of 20", "30 of 30, 19 of 20"
   "planted faults", "15 of 15", "15 of 15", "15 of 15"

Against release 4.2 the 384-tap block gains setup at grade 1 (+136.2 ps in
4.2) and at grade 2 (+37.2 ps), and the derivative loses 3.6 ps (+48.3 ps);
hold, drop and power stay within 1 ps, 0.01% and 0.1 mW. The mutant
survivors are those of 4.2 (number 93, and 92 in the derivative's draw),
which stay pending.

``make handoff`` and ``make handoff BLOCK=jicin_ec_320`` wrote the views of
both blocks from the same final DEFs: ``LEF COMPARE PASSED: same size and
pins, shape for shape`` against release 2.1's, the moved-pin copy failed as
expected, ``LIB COMPARE PASSED`` with minimum core_clk periods of 808.63
(SS), 585.85 (TT) and 467.36 ps (FF) within 842.11 ps, and ``MANIFEST
PASSED: 11 files of cell jicin_ec from final DEF c63516cddff8253a``; for the
derivative ``PIN ORDER PASSED: 180 signal and 2 supply pins``, the copy
with res_ready on the notch's west edge failed as expected, minimum periods
906.17, 650.35 and 516.42 ps within 941.18 ps, and ``MANIFEST PASSED: 13
files of cell jicin_ec_320 from final DEF a379f010f5b5c8e9``.
Both ran in the release clone at ``4b70e4b`` after the ``--release`` runs,
and gave the same results in the work tree on the same DEFs.

Not run: the simulator runs of the bench at grade 2 and at five engines (the
simulator ran all twenty-one runs at grade 1 in the work tree at
``7cdd9b6``, each with BENCH PASS and exit 0; Verilator ran all twenty-one at
both grades and five engines).
