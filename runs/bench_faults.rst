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
   coef_late_write          ec_tap_engine.sv    coefficient write-back 34 slots later (37 after the read), so
                                                the next period reads a pair before its update is written
   coef_lost_first          ec_tap_engine.sv    no write-back for the first slot of a period (pair 31, oldest)
   coef_lost_last           ec_tap_engine.sv    no write-back for the last slot of a period (pair 0, newest)
   mu_shift_live            ec_tap_engine.sv,   the update shifts by MU_SHIFT as the register holds it, not by
                            jicin_ec.sv         the value sampled at the period start
   fill_mask_early          ec_tap_engine.sv    tap t used only once the fill count exceeds t + 1, at the mask
                                                ahead of the history read register
   fill_mask_late           ec_tap_engine.sv    tap t used once the fill count reaches t, at the mask ahead of
                                                the history read register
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

Every patch applies to the RTL of ``88a1774`` (unchanged since
``b9d2071``) and compiles. An unpatched copy passes 12 of 12 runs at both
grades. The script ran all sixteen patches on ``88a1774`` with three jobs
in about 46 minutes, beside other work on the machine.

The engine RTL of ``e56bdef`` reads the coefficient pairs from pair 31 down
to pair 0, writes each pair back three slots after its read and applies the
fill mask ahead of the history read register. The coefficient patches no
longer applied there and the fill mask patches applied only with fuzz, so
these five were written again as the same faults on that RTL. mu_shift_live
was brought to its line numbers, and step_live, which changes jicin_ec.sv
alone, is unchanged. The seven patches apply to ``e56bdef`` and compile,
and the script ran them there with three jobs in 18 minutes. An unpatched
copy of ``e56bdef`` passes 12 of 12 runs at both grades.

3 Results
=========

The results at the testbench of ``88a1774`` are given below. Every fault
other than res_one_late fails at both grades, in the same runs at both
grades, and every first message comes from tb/. No run of any patch fails
an RTL assertion. The first version of res_twice_on_ready_fall failed at
residual_in_order (rtl/jicin_ec.sv) before the testbench reported anything,
and later versions found accept_outstanding, outstanding_limit and
held_room in turn, which is why the patch removes all four.

.. table:: Bench results per fault and grade at 88a1774

   =======================  =====  ============  ==================  ================================================================
   Fault                    Grade  Failing runs  First failing run   First message
   =======================  =====  ============  ==================  ================================================================
   coef_late_write          1      11            workload            residual 451 of the session: expected 2050, seen 1928
                            2      11            workload            residual 451 of the session: expected 2050, seen 1928
                                                 at ``e56bdef``
   coef_lost_first          1      11            workload            residual 451 of the session: expected 2050, seen 2051
                            2      11            workload            residual 451 of the session: expected 2050, seen 2051
                                                 at ``e56bdef``
   coef_lost_last           1      11            workload            residual 451 of the session: expected 2050, seen 2053
                            2      11            workload            residual 451 of the session: expected 2050, seen 2053
                                                 at ``e56bdef``
   mu_shift_live            1      1             bulk                residual 150 of the session: expected 224, seen 206
                            2      1             bulk                residual 150 of the session: expected 224, seen 206
                                                 at ``e56bdef``
   fill_mask_early          1      11            workload            residual 451 of the session: expected 2050, seen 2053
                            2      11            workload            residual 451 of the session: expected 2050, seen 2053
                                                 at ``e56bdef``
   fill_mask_late           1      7             span                residual 64 of the session: expected -405, seen -503
                            2      7             span                residual 64 of the session: expected -405, seen -503
                                                 at ``e56bdef``
   span_mask_early          1      11            workload            residual 451 of the session: expected 2050, seen 1990
                            2      11            workload            residual 451 of the session: expected 2050, seen 1990
   span_mask_late           1      2             span                residual 64 of the session: expected 256, seen 443
                            2      2             span                residual 64 of the session: expected 256, seen 444
   res_data_unstable        1      11            workload            residual 840 withdrawn or changed to 1/3776 before its transfer
                            2      11            workload            residual 840 withdrawn or changed to 1/3772 before its transfer
   res_valid_dropped        1      12            workload            residual 6000 withdrawn or changed to 0/6000 before its transfer
                            2      12            workload            residual 6000 withdrawn or changed to 0/6000 before its transfer
   res_drop_on_ready_fall   1      12            workload            residual 6000 withdrawn or changed to 0/6000 before its transfer
                            2      12            workload            residual 6000 withdrawn or changed to 0/6000 before its transfer
   res_twice_on_ready_fall  1      12            workload            residual 4 is one more than the 4 receive samples
                            2      12            workload            residual 4 is one more than the 4 receive samples
   res_offered_in_reset     1      1             regs                res_valid is 1 in cycle 8572 of a core reset, where it must be 0
                                                                     (rise 1 after core_rst_n fell)
                            2      1             regs                res_valid is 1 in cycle 8577 of a core reset, where it must be 0
                                                                     (rise 1 after core_rst_n fell)
   res_two_late             1      12            workload            residual 2 left 49 cycles after its visible cycle (at most 48)
                            2      12            workload            residual 2 left 49 cycles after its visible cycle (at most 48)
   res_one_late             1      0             passes, as it must
                            2      0             passes, as it must
   step_live                1      1             bulk                write 3, from V(171) + 1: PHASE in period 172 reads 0xf28be489
                                                                     (response 00), the model has 0xf24be489
                            2      1             bulk                write 3, from V(171) + 1: PHASE in period 172 reads 0xf2773f3a
                                                                     (response 00), the model has 0xf2373f3a
                                                 at ``e56bdef``
   =======================  =====  ============  ==================  ================================================================

The runs that fail are these (the same at both grades):

* coef_late_write, coef_lost_first, coef_lost_last, fill_mask_early and
  span_mask_early: all but regs.
* fill_mask_late: span, bulk, slip, fullscale, linkdown, resets_data and
  resets_ctrl.
* fill_mask_early failed 8 runs at ``88a1774``, the runs of fill_mask_late
  and overflow. At ``e56bdef`` the masked history word also feeds the
  coefficient step, so the masked tap also stops the update of the tap two
  places newer, and workload, backlog and lag10 fail as well.
* span_mask_late: span and fullscale, the only runs with sessions at SPAN 6
  and at SPAN 2. In a run whose sessions all have SPAN 1 or 2, the engine
  just beyond the span never starts, so its sum adds nothing.
* mu_shift_live and step_live: bulk, the run that writes the settings while
  periods run.
* res_offered_in_reset: regs, whose last core reset falls while a residual
  is held.
* res_data_unstable: all but resets_data.
* res_valid_dropped, res_drop_on_ready_fall, res_twice_on_ready_fall and
  res_two_late: all twelve.

The output stage of ``3e12908`` and the span select of ``b8365c0`` took
the patches of those units again as the same faults (``6ddfc4b``,
``7ce805e``), and res_one_late, res_two_late and step_live, which change
jicin_ec.sv alone, still apply. All sixteen patches were then run on the RTL
of step 2 at ``9cd93df``, the RTL of layout c4, with four jobs in about 44
minutes::

   JOBS=4 tests/faults/run_faults.sh

Every fault but res_one_late fails at both grades, every first message
comes from tb/, and no RTL assertion fails in any run. The design is still
at 47 cycles, so res_one_late (48) passes.

.. table:: Bench results per fault and grade at 9cd93df

   =======================  =====  ============  ==================  ================================================================
   Fault                    Grade  Failing runs  First failing run   First message
   =======================  =====  ============  ==================  ================================================================
   coef_late_write          1      11            workload            residual 451 of the session: expected 2050, seen 1928
                            2      11            workload            residual 451 of the session: expected 2050, seen 1928
   coef_lost_first          1      11            workload            residual 451 of the session: expected 2050, seen 2051
                            2      11            workload            residual 451 of the session: expected 2050, seen 2051
   coef_lost_last           1      11            workload            residual 451 of the session: expected 2050, seen 2053
                            2      11            workload            residual 451 of the session: expected 2050, seen 2053
   mu_shift_live            1      1             bulk                residual 150 of the session: expected 224, seen 206
                            2      1             bulk                residual 150 of the session: expected 224, seen 206
   fill_mask_early          1      11            workload            residual 451 of the session: expected 2050, seen 2053
                            2      11            workload            residual 451 of the session: expected 2050, seen 2053
   fill_mask_late           1      7             span                residual 64 of the session: expected -405, seen -503
                            2      7             span                residual 64 of the session: expected -405, seen -503
   span_mask_early          1      11            workload            residual 451 of the session: expected 2050, seen 1990
                            2      11            workload            residual 451 of the session: expected 2050, seen 1990
   span_mask_late           1      2             span                residual 64 of the session: expected 256, seen 443
                            2      2             span                residual 64 of the session: expected 256, seen 444
   res_data_unstable        1      11            workload            residual 840 withdrawn or changed to 1/3776 before its transfer
                            2      11            workload            residual 840 withdrawn or changed to 1/3772 before its transfer
   res_valid_dropped        1      12            workload            residual 6000 withdrawn or changed to 0/6000 before its transfer
                            2      12            workload            residual 6000 withdrawn or changed to 0/6000 before its transfer
   res_drop_on_ready_fall   1      12            workload            residual 6000 withdrawn or changed to 0/6000 before its transfer
                            2      12            workload            residual 6000 withdrawn or changed to 0/6000 before its transfer
   res_twice_on_ready_fall  1      12            workload            residual 4 is one more than the 4 receive samples
                            2      12            workload            residual 4 is one more than the 4 receive samples
   res_offered_in_reset     1      1             regs                res_valid is 1 in cycle 8572 of a core reset, where it must be 0
                                                                     (rise 1 after core_rst_n fell)
                            2      1             regs                res_valid is 1 in cycle 8577 of a core reset, where it must be 0
                                                                     (rise 1 after core_rst_n fell)
   res_two_late             1      12            workload            residual 2 left 49 cycles after its visible cycle (at most 48)
                            2      12            workload            residual 2 left 49 cycles after its visible cycle (at most 48)
   res_one_late             1      0             passes, as it must
                            2      0             passes, as it must
   step_live                1      1             bulk                write 3, from V(171) + 1: PHASE in period 172 reads 0xf28be489
                                                                     (response 00), the model has 0xf24be489
                            2      1             bulk                write 3, from V(171) + 1: PHASE in period 172 reads 0xf2773f3a
                                                                     (response 00), the model has 0xf2373f3a
   =======================  =====  ============  ==================  ================================================================

The failing runs are those of the list above, except that res_data_unstable
fails in all but resets_data as before and res_drop_on_ready_fall,
res_twice_on_ready_fall, res_valid_dropped and res_two_late in all twelve.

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

The function checks with the faults were run on ``88a1774`` with five
cores for each configuration, side by side::

   signoff run signoff/jicin_ec.toml --only lock,design,bench,coverage,mutants,faults -j 5 --out build/signoff/g1_fn
   signoff run signoff/jicin_ec_sg2.toml --only lock,design,bench,coverage,mutants,faults -j 5 --out build/signoff/sg2_fn

Both ended alike. The grade-1 run printed::

   PASS  bench        18 of 18 items passed, 97 s
   PASS  coverage     3 of 3 items passed, 101 s
   PASS  mutants      2 of 2 items passed, 258 s
           note: survivor 93 (control): rtl/jicin_ec.sv:514: core_rst_sync_n stuck at 1 ...
   PASS  faults       15 of 15 items passed, 425 s
   SIGNOFF PARTIAL jicin_ec (not signed off): 6 passed; not run: gatesim, size, ...

The faults item caught each fault in the same first failing run as the
script. Its time is listed in the table below, with the run of ``a958728``
against the testbench of ``b9d2071`` for comparison.

.. table:: Faults item per configuration

   =====================  ============  ==========  ====================================
   Configuration          Commit        Item time   Result
   =====================  ============  ==========  ====================================
   jicin_ec               ``a958728``   454 s       12 of 15 (mu_shift_live,
                                                    res_offered_in_reset and step_live
                                                    not caught)
   jicin_ec_sg2           ``a958728``   404 s       12 of 15 (the same three)
   jicin_ec               ``88a1774``   425 s       15 of 15
   jicin_ec_sg2           ``88a1774``   413 s       15 of 15
   jicin_ec               ``88cbdcc``   304 s       15 of 15 (run c4_g1, layout c4)
   jicin_ec_sg2           ``88cbdcc``   273 s       15 of 15 (run c4_sg2r, layout c4)
   =====================  ============  ==========  ====================================

The item adds about 7 minutes to ``make signoff`` for each configuration,
within the 15 minutes allowed, so the entries stand in both.

5 What the testbench gained
===========================

Against the testbench of ``b9d2071``, three faults passed and one was
caught only by the older bound. mu_shift_live and step_live passed because
no run wrote MU_SHIFT or STEP while periods ran. test=bulk now writes every
setting 36 times, so that a value takes effect at V(n), at c0, at c0 + 1 and
inside a period, and compares the residuals and the PHASE of the four
periods after each write with the model. step_live differs only when a STEP
write takes effect on one of the two core_clk edges between the pop and c1,
and write 3 of session 0 (from V(171) + 1) is such a write.
res_offered_in_reset passed because no run held a residual on the port
when a core reset fell. test=regs now ends with such a reset, and res_valid
is judged from the first core_clk rise after core_rst_n falls.
res_two_late was caught in six runs by the bound of 52 cycles after the
rx_clk edge, and now fails every run on the bound of 48 cycles after the
visible cycle. res_one_late (48 cycles) passes, as the limit allows.

res_twice_on_ready_fall was already caught by the testbench's count of
residuals against receive samples. test=backlog now also requires at least
200 residuals offered while res_ready is low (it sees 419 to 452) and
compares all 2000 of its residuals with the model in order, so that this
check cannot be lost without a failure.

Three faults are caught by a single run each (mu_shift_live and step_live
by bulk, res_offered_in_reset by regs), and span_mask_late by two. The
faults were not run in the simulator, only in Verilator.
