..
   ===========================================================================
   bench_faults.rst : planted RTL faults against the testbench
   ===========================================================================

=====================================
Planted RTL faults and the testbench
=====================================

1 Faults
========

Step 2 pipelines the RTL under a testbench that is locked before it starts,
so the testbench must catch the mistakes that such a change can bring. Each
fault below is a patch on rtl/ for ``patch -p1`` in tests/faults, whose first
line reads "deliberate test bug". A fault counts as caught only when a
testbench run fails with a message of its own (tb/). Where a patch set off an
RTL assertion, the assertion is removed or widened in the same patch, so
that the testbench alone is judged from the ports and registers.

The faults and what each patch changes are listed in the table below.

.. table:: Planted faults

   =======================  ==================  ==============================================================
   Fault                    File                Change
   =======================  ==================  ==============================================================
   coef_late_write          ec_tap_engine.sv    coefficient write-back 32 slots later (37 after the read), so
                                                the next period reads a pair before its update is written
   coef_lost_first          ec_tap_engine.sv    no write-back for the first slot of a period (oldest pair)
   coef_lost_last           ec_tap_engine.sv    no write-back for the last slot of a period (pair 30)
   mu_shift_live            ec_tap_engine.sv,   the update shifts by MU_SHIFT as the register holds it, not by
                            jicin_ec.sv         the value sampled at the period start
   fill_mask_early          ec_tap_engine.sv    tap t used only once the fill count exceeds t + 1
   fill_mask_late           ec_tap_engine.sv    tap t used once the fill count reaches t
   span_mask_early          ec_adder_tree.sv    engines below SPAN - 1 summed
   span_mask_late           ec_adder_tree.sv    engines up to SPAN summed
   res_data_unstable        ec_residual.sv      a residual formed while the port stalls also loads res_data
   res_valid_dropped        ec_residual.sv      res_valid falls after one stalled cycle with no new residual
   res_drop_on_ready_fall   ec_residual.sv      a residual offered after a cycle of res_ready high counts as
                                                taken, so it is lost when res_ready falls in its first cycle
   res_twice_on_ready_fall  ec_residual.sv      such a residual is also copied to the spare entry and sent
                                                again; assertions residual_in_order, accept_outstanding,
                                                outstanding_limit and held_room removed
   res_offered_in_reset     ec_residual.sv      res_valid has no reset
   res_two_late             jicin_ec.sv         two transport registers before the output stage (49 cycles);
                                                LATENCY_LIMIT of the RTL assertion widened to 50
   res_one_late             jicin_ec.sv         one transport register (48 cycles, within the bound), must pass
   step_live                jicin_ec.sv         the timing loop reads STEP from the register at c1, not the
                                                value sampled at the period start
   =======================  ==================  ==============================================================

2 Run
=====

tests/faults/run_faults.sh copies the tracked files to build/faults/NAME,
applies one patch, builds the Verilator model once and runs the twelve runs
at each grade with four jobs. A run fails when its last line is not BENCH
PASS or its log holds BENCH FAIL, an error or a failed assertion. The script
records the failing runs, the first message of the first failing run, and
whether that message and any failed assertion come from tb/ or rtl/.
Verilator names a failed assertion by the file's base name, which the script
looks up in rtl/ and tb/.

Every patch applied to the RTL of ``b9d2071``, which is unchanged since, and
compiled. An unpatched copy passed 12 of 12 runs at both grades. One fault took about 95 s for both grades (80 s of
it the build), and the sixteen patches 27 minutes.

3 Results
=========

The results at the head's testbench are given below. The runs fail alike at
both grades. Every first message comes from tb/, and after the relaxations
of section 1 no run of any patch fails an RTL assertion. The first run of
res_twice_on_ready_fall failed at residual_in_order (rtl/jicin_ec.sv) before
the testbench spoke, and later runs of it found accept_outstanding,
outstanding_limit and held_room in turn, which is why the patch removes all
four.

.. table:: Bench results per fault and grade

   =======================  =====  ============  =================  ================================================================
   Fault                    Grade  Failing runs  First failing run  First message
   =======================  =====  ============  =================  ================================================================
   coef_late_write          1      11            workload           residual 451 of the session: expected 2050, seen 1928
                            2      11            workload           residual 451 of the session: expected 2050, seen 1928
   coef_lost_first          1      11            workload           residual 451 of the session: expected 2050, seen 2051
                            2      11            workload           residual 451 of the session: expected 2050, seen 2051
   coef_lost_last           1      11            workload           residual 451 of the session: expected 2050, seen 2039
                            2      11            workload           residual 451 of the session: expected 2050, seen 2039
   mu_shift_live            1      0             not caught
                            2      0             not caught
   fill_mask_early          1      8             span               residual 64 of the session: expected -405, seen -240
                            2      8             span               residual 64 of the session: expected -405, seen -240
   fill_mask_late           1      7             span               residual 64 of the session: expected -405, seen -503
                            2      7             span               residual 64 of the session: expected -405, seen -503
   span_mask_early          1      11            workload           residual 451 of the session: expected 2050, seen 1990
                            2      11            workload           residual 451 of the session: expected 2050, seen 1990
   span_mask_late           1      2             span               residual 64 of the session: expected 256, seen 443
                            2      2             span               residual 64 of the session: expected 256, seen 444
   res_data_unstable        1      11            workload           residual 840 withdrawn or changed to 1/3776 before its transfer
                            2      11            workload           residual 840 withdrawn or changed to 1/3772 before its transfer
   res_valid_dropped        1      12            workload           residual 6000 withdrawn or changed to 0/6000 before its transfer
                            2      12            workload           residual 6000 withdrawn or changed to 0/6000 before its transfer
   res_drop_on_ready_fall   1      12            workload           residual 6000 withdrawn or changed to 0/6000 before its transfer
                            2      12            workload           residual 6000 withdrawn or changed to 0/6000 before its transfer
   res_twice_on_ready_fall  1      12            workload           residual 4 is one more than the 4 receive samples
                            2      12            workload           residual 4 is one more than the 4 receive samples
   res_offered_in_reset     1      0             not caught
                            2      0             not caught
   res_two_late             1      6             bulk               residual 0 left 53 cycles after its rx_clk edge (at most 52)
                            2      6             bulk               residual 0 left 53 cycles after its rx_clk edge (at most 52)
   res_one_late             1      0             passes, as it must
                            2      0             passes, as it must
   step_live                1      0             not caught
                            2      0             not caught
   =======================  =====  ============  =================  ================================================================

The runs that fail are these (the same at both grades):

* coef_late_write, coef_lost_first, coef_lost_last and span_mask_early: all
  but regs.
* fill_mask_early: span, bulk, slip, fullscale, linkdown, overflow,
  resets_data and resets_ctrl. fill_mask_late: the same without overflow.
* span_mask_late: span and fullscale, the only runs with sessions at SPAN 6
  and at SPAN 2. In a run whose sessions all have SPAN 1 or 2, the engine
  just beyond the span never starts, so its sum adds nothing.
* res_data_unstable: all but resets_data.
* res_valid_dropped, res_drop_on_ready_fall and res_twice_on_ready_fall: all
  twelve.
* res_two_late: bulk, fullscale, linkdown, overflow, resets_data and
  resets_ctrl.

4 Sign-off item
===============

The fifteen faults other than res_one_late are [[fault]] entries of
signoff/jicin_ec.faults.toml, which both configurations include, each with
``fails = "bench"``. A single run can be named as the item
(``bench:run/test=workload``, with the prefix ``run/`` of the bench check's
item names), but the planted copy still runs all twelve, and one fault took
97 s that way against 99 s for the whole bench. The entries therefore name
the bench check, which also holds when a later testbench catches a fault in
another run.

The item was run once for each configuration on commit ``a958728`` with
four cores::

   signoff run signoff/jicin_ec_sg2.toml --only faults -j 4 --out build/signoff/sg2_faults
   signoff run signoff/jicin_ec.toml --only faults -j 4 --out build/signoff/g1_faults

The grade-2 run ended as below, and the grade-1 run alike in 454 s::

   FAIL  faults       12 of 15 items passed, 404 s
           fail mu_shift_live: no item of bench went from pass to fail
           fail res_offered_in_reset: no item of bench went from pass to fail
           fail step_live: no item of bench went from pass to fail

The timings are listed in the table below. Each run builds and runs the
bench on an unplanted copy first, then on the fifteen planted copies.

.. table:: Faults item per configuration

   =====================  ==========  ==========  ===================================
   Configuration          Wall time   Items       Failed items
   =====================  ==========  ==========  ===================================
   jicin_ec_sg2           6 min 45 s  12 of 15    mu_shift_live, res_offered_in_reset,
                                                  step_live
   jicin_ec               7 min 35 s  12 of 15    mu_shift_live, res_offered_in_reset,
                                                  step_live
   =====================  ==========  ==========  ===================================

The item caught the same twelve faults as the script, by the same first
failing run. The three that it does not catch are the ones of section 5,
and they fail the item until the testbench catches them.

5 Not caught
============

Three faults pass the head's testbench. No run writes MU_SHIFT or STEP
while periods run, so mu_shift_live and step_live cannot show. step_live
differs only when a STEP write takes effect on one of the two core_clk edges
between the sample's pop and c1 of the timing loop, so a run that catches it
must place writes on those edges. No run holds a residual on the port while
a core reset asserts, so res_offered_in_reset passes as well.

res_two_late is caught today by the bound of 52 cycles from the rx_clk edge,
in the runs whose visible cycle comes late after that edge, but not in
workload. The bound of 48 cycles from the visible cycle is not yet checked
by the testbench, and res_one_late, at 48 cycles, passes as it must.

These results are to be taken again once the testbench checks the latency
from the visible cycle, res_valid during a core reset, residuals sent twice
and settings written while periods run.
