..
   ===========================================================================
   reset_sync_proof.rst : formal proof of the reset synchronizer
   ===========================================================================

=========================
Reset synchronizer proof
=========================

1 Property
==========

The four reset rows of the timing exceptions (integration notes, section 4)
bound only the wire from each reset pin to its synchronizer and drop the
removal check. They are sound only if the synchronizer keeps its output
asserted through the first clock edge after a release. The proof shows this
on ``ec_reset_sync`` as written in the RTL, of which ``u_core_rst_sync``,
``u_axi_rst_sync``, ``u_rx_rst_sync`` and ``u_tx_rst_sync`` are instances.
The assertions are listed below.

.. table:: Assertions of the proof

   ======================  ===========================================================
   Assertion               Holds at every step
   ======================  ===========================================================
   clear_at_once           while rst_pin_n is low, stage_q is 00 and rst_sync_n is 0,
                           with or without a clock edge
   held_first_edge         rst_sync_n is 0 after a release until the second rising
                           edge of clk, so through the first
   released_second_edge    rst_sync_n is 1 from the second rising edge of clk after a
                           release while the pin stays high
   stages_follow_edges     stage_q is 00, 01 and 11 after zero, one and two edges
                           since release (the induction lemma)
   ======================  ===========================================================

2 Model
=======

The harness ``formal/reset_sync_proof.sv`` ties ``test_mode`` to 0 and
leaves ``clk`` and ``rst_pin_n`` as free inputs. The script
``formal/reset_sync_proof.tcl`` reads the RTL file unchanged, brings
``stage_q`` out as a port of the module so that the harness can observe
it, and converts the clocked and asynchronously cleared flops to logic of
one global step. Both inputs can therefore change at any step, and a clock
edge is a step where clk goes from 0 to 1. The harness counts the edges
since the pin rose. An edge in the same step as the release lies in the
recovery window. The model keeps the cleared value through it, and the
harness does not count it. The only assumption is that the pin is low at
the first step.

The AND gate of the test bypass is the kit's own RVT cell model, cut from
the kit's Verilog at run time and renamed to the LVT cell. No kit file is
kept in the repository.

The proof is temporal induction with the built-in SAT solver of Yosys
(MiniSat, in Yosys 0.69+post, git sha1 v0.69), up to 20 steps. The runner ``formal/reset_sync_proof.py`` prints the PASS line
only when the log shows the induction step proven and all four assertions
imported. A failed base case, an induction that reaches the step limit
(bounded only), a missing tool or kit file, a parse error or a log it cannot
read fails with exit 1.

3 Runs
======

The proof on the RTL and its failing cases were run from the repository root
with the results below.

.. table:: Runs

   ===========================  =========  ====================================================
   Command                      Time       Result
   ===========================  =========  ====================================================
   make reset-sync-proof        0.4 s      complete at induction length 1
   make reset-sync-proof-test   1.1 s      three copies fail with exit 1 as expected
   make ci-reset-sync-proof     1.6 s      both targets under build/ci
   ===========================  =========  ====================================================

The proof prints::

    RESET SYNC PROOF PASSED: ec_reset_sync (rtl/ec_reset_sync.sv), test_mode=0, clear,
    hold and release by induction (length 1, 4 assertions, 0.1 s)

4 Failing copies
================

Each case edits a copy of ``rtl/ec_reset_sync.sv`` with the sed script of
its folder under ``tests/cases/`` at test time. The first line each copy
prints is given below.

.. table:: Failing copies

   ==========================  ===================================  ======================================
   Case                        Edit                                 First line (after the file name)
   ==========================  ===================================  ======================================
   reset_sync_pin_stage        second stage takes rst_pin_n         held_first_edge fails at step 3, edges
                                                                    since release 1, rst_pin_n 1, stage_q
                                                                    11, rst_sync_n 1
   reset_sync_const_stage      both stages load 1                   held_first_edge fails at step 3, edges
                                                                    since release 1, rst_pin_n 1, stage_q
                                                                    11, rst_sync_n 1
   reset_sync_clocked_clear    rst_pin_n out of the event list      clear_at_once fails at step 1, edges
                                                                    since release 0, rst_pin_n 0, stage_q
                                                                    10, rst_sync_n 1
   ==========================  ===================================  ======================================

Each case also fails stages_follow_edges at the same step. Before the expect
files were written, the test was run with a line that none of the copies
prints, and it stopped at the first case with "the check did not fail as
expected (exit 1)". A sed script that matches nothing stops the test before
the proof runs.

5 Not covered
=============

The proof has no delays. A release inside the recovery window of the first
stage, which can leave that stage metastable or at either value, is not
covered, and stays with the rows' ``set_max_delay`` bound on the wire and
the two stages. Metastability and its resolution time are not modelled. The
proof holds ``test_mode`` at 0, so the bypass used in test is not proved.
It reads the RTL, and the placed netlist is tied to the RTL only by the
equivalence check.
