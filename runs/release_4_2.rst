..
   ===========================================================================
   release_4_2.rst : release run of 4.2 on a clean clone
   ===========================================================================

=========================
Release 4.2: release run
=========================

Release 4.2 mends six faults of release 4.1 at the ports (runs/layout_4_2.rst
and the commit messages from ``e9f069f``) and lays out both blocks again.
The release run was made on a clean clone beside the locked files only, with
an empty build folder and an empty HOME. ``make release`` ran on a clone of
``0e106a1``, whose tree differs from the release commit ``10a12d3`` only in
runs/signoff.csv, which that run's ``--record`` items wrote and which the
release commit holds. The ``--release`` runs ran in the same clone after it
was brought to ``10a12d3``, and the hand-off after the fix of the Liberty
comparison (``dbae9ca``, which changes flow/lib_compare.py only).

.. csv-table:: Verdicts of the release run
   :header: "Run", "Time", "Verdict"
   :widths: 30, 10, 60

   "make release (both blocks)", "31 min", "exit 0"
   "jicin_ec_sg2, --record", "in it", "``SIGNOFF PASS jicin_ec_sg2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``"
   "jicin_ec, --record", "in it", "``SIGNOFF PASS jicin_ec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``"
   "jicin_ec_320, --record", "in it", "``SIGNOFF PASS jicin_ec_320: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``"
   "release_4_2_320, --release -j 4", "26 min", "``SIGNOFF PASS jicin_ec_320: 30 passed; not applicable: frozen, antenna, rebuilt, levels``"
   "release_4_2_sg2, --release -j 8", "16 min", "``SIGNOFF PASS jicin_ec_sg2: 30 passed; not applicable: frozen, antenna, rebuilt, levels``"
   "release_4_2, --release -j 8", "13 min", "``SIGNOFF PASS jicin_ec: 30 passed; not applicable: frozen, antenna, rebuilt, levels``"

The final DEFs are those of the work-tree runs r42 (sha256 4b23f9ef...) and
jicin_ec_320_r42 (sha256 fc2a2dec...), rebuilt byte for byte. Every own
check passed in ``make release`` on both blocks and at both grades of the
384-tap block (clock report, gates on the trunk, enable slack, SLVT, layout
and utilization, spares, scan shift through every chain, four-state reset,
reset synchronizer proof), and every failing case failed with its expected
line (13 for the 384-tap block, 14 for the derivative).

The main figures of the ``--record`` runs are given below.

.. csv-table:: Main figures of the --record runs
   :header: "Figure", "jicin_ec", "jicin_ec_sg2", "jicin_ec_320"

   "setup, func SS / TT / FF (ps)", "+136.2 / +267.6 / +309.6", "+37.2 / +217.5 / +259.5", "+48.3 / +242.8 / +284.5"
   "hold, func SS / TT / FF (ps)", "+32.8 / +19.0 / +9.9", "+32.8 / +19.0 / +9.9", "+33.1 / +19.2 / +11.1"
   "IR drop, worst rail", "1.81%", "2.02%", "1.80%"
   "power, workload (macros)", "89.0 (68.9) mW", "99.3 (76.9) mW", "75.3 (58.0) mW"
   "mutants", "30 of 30, 19 of 20", "30 of 30, 19 of 20", "30 of 30, 19 of 20"

Against release 4.1 the 384-tap block keeps its setup at grade 1 (+137.0
ps in 4.1) and at grade 2 (+37.9 ps), hold, drop and power; the derivative
gains setup (+38.8 ps in 4.1). The mutant survivors are those of 4.1
(number 93, and 92 in the derivative's draw), which stay pending.

``make handoff`` wrote the 384-tap views: ``LEF COMPARE PASSED: same size
and pins, shape for shape`` against release 2.1's, the moved-pin copy
failed as expected, and ``MANIFEST PASSED: 11 files of cell jicin_ec from
final DEF 4b23f9efcc60d375``. Its first attempt stopped at the comparison of
the two grades' Liberty models (``LIB FAIL: a number differs by 0.01, more
than 0.01``, one printed step of the SS model), which ``dbae9ca`` mends.
The core_clk minimum periods are 813.65 (SS), 585.04 (TT) and 468.01 ps
(FF), within grade 2's 842.11 ps. ``make handoff BLOCK=jicin_ec_320`` wrote
the derivative's views: ``PIN ORDER PASSED: 180 signal and 2 supply pins``,
``MANIFEST PASSED: 13 files of cell jicin_ec_320 from final DEF
fc2a2dec008851cf``, the LEF copy naming jicin_ec failed the manifest as
expected, and its core_clk minimum periods are 905.24, 648.97 and 514.08 ps
within 941.18 ps. The derivative's LEF differs from release 4.1's in its
width (134.352 um) and in the places of its south and north pins.

Not run: the simulator runs of the bench at grade 2 and at five engines (the
simulator ran the eighteen runs at grade 1 in the work tree; Verilator ran
them at both grades and five engines).
