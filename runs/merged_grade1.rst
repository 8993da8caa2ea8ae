..
   ===========================================================================
   merged_grade1.rst : merged sources laid out at speed grade 1
   ===========================================================================

=================================
Merged sources at speed grade 1
=================================

1 Run
=====

After release 2.1 its function was merged into the sources, and the
constraints, bench and model were made to serve both speed grades. The
merged RTL was laid out at grade 1 with the release 2.0 floorplan, trunk,
regions and spares, and judged with signoff/jicin_ec.toml. This layout is
not a release. The first build ran at commit ``adfa83a`` with eight
threads (``make final``, 6 min 55 s). The closing run was ``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone of ``af1556d``, eight threads.

2 Shift hold on res_ready
=========================

The first layout met setup in every scene and hold in func, and missed hold
in shift on 18 endpoints, all in the output stage behind ``res_ready``. The
flow's final report read::

   scene      setup_wns    setup_tns   ends   hold_wns     hold_tns   ends
   func_ss        11.58         0.00      0      30.74         0.00      0
   shift_ss     3447.32         0.00      0     -62.14      -621.08     18
   shift_ff     3678.12         0.00      0     -42.99      -515.06     18

In shift the port is timed against its clock pin with a minimum delay of 0,
so every path from it must be longer than the tree's latency there (about
250 ps at SS). In func it arrives 420 ps after the mean clock arrival, which
leaves about 420 ps at SS to the output stage. The port reaches the 19
registers of the output stage through a shared delay chain, then a short
branch (NOR2, AOI22, the INVx6 that drives 21 loads, one AO22 or AO332) and
a long one four gates deeper. The long branch to ``res_data[9]`` had 10.4 ps
of setup, so the clock stage stopped the chain at six cells, and the short
branch to ``res_valid`` arrived at 202.1 ps against a requirement of 264.2
ps. Repair at the clock, route and routed stages padded the shared chain or
the D pins, which took the setup of the long branch, and then took the pads
back (RSZ-9487 in the stage logs). Release 2.0 had the same cone and closed
it by a narrower margin in another synthesis.

The routed stage now pads each miss that repair leaves at the pin nearest its
endpoint whose late paths keep room for one more cell. The table lists the
attempts in order, each a rerun of the routed stage alone (about one minute)
or of the stages from the clock tree on.

.. table:: Attempts on the res_ready miss, flow figures

   ==========================================  ==========  ==========  ==========================
   Attempt                                     func SS     shift FF    Result
                                               setup (ps)  hold (ps)
   ==========================================  ==========  ==========  ==========================
   first layout, repair only                   +11.58      -42.99      18 endpoints miss
   pads of BUFx2 LVT, room 25 ps, from end     +3.49       -1.79       3 miss; LVT costs 2.5 ps
                                                                       at SS for 1 ps at FF
   the same, from the start of the path        +1.17       -1.99       pads on the INVx6 net
                                                                       slow the long branch
   hold may take setup at the clock stage      +6.29       -6.29       route repair took the
                                                                       hold back again
   pads of BUFx2 SLVT, room 20 ps, from end    +3.24       +2.80       taken
   ==========================================  ==========  ==========  ==========================

The SLVT delay cell is the one of the input chains, whose late delay at SS is
about 1.9 times its early delay at FF against 2.2 for the LVT cell, so each
ps of hold at FF costs less setup at SS. The clock stage was left as it
was after the fourth attempt. Sign-off on that layout read +12.56 ps
of setup (func, SS) and +4.01 ps of hold (shift, FF) with ``--only
slack,clocks,electrical``, where the flow's estimate had +3.24 and +2.80.

3 Closing run
=============

The closing run rebuilt every stage from nothing and ended with exit 0 in
27 min 46 s. The routed stage padded the same 57 pins as in section 2, in the
same rounds, and the sign-off command gave::

   PASS  slack        42 of 42 items passed, 314 s
   PASS  clocks       28 of 28 items passed, 703 s
   PASS  mutants      2 of 2 items passed, 759 s
   PASS  ir           2 of 2 items passed, 961 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jicin_ec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed, and each of the five failing cases (clock_skew,
enable_negative, slvt_share, spare_on_chain, spare_untied) failed as
expected. The function checks of the grade-2 configuration in the same run
gave ``SIGNOFF PARTIAL jicin_ec_sg2 (not signed off): 5 passed`` (lock,
design, bench, coverage and mutants), with survivor 93 as at grade 1.

The table compares the closing figures with those of release 2.1.

.. table:: Closing figures against release 2.1

   =======================================  ======================  ======================
   Figure                                   Release 2.1             Merged sources
   =======================================  ======================  ======================
   setup, func, SS / TT / FF (ps)           +9.6 / +131.4 / +196.1  +12.6 / +131.7 / +197.1
   hold, func, SS / TT / FF (ps)            +32.0 / +18.5 / +9.7    +29.6 / +17.6 / +9.8
   hold, shift, SS / FF (ps)                not recorded / +4.7     +23.2 / +4.0
   core_clk latency at SS (ps)              256.1 to 288.7          247.8 to 277.0
   skew over the block / in a region (ps)   32.6 / 8.3              29.2 / 7.2
   enable slack, setup / hold (ps)          +610.2 / +77.9          +621.2 / +83.6
   SLVT share                               14.9%                   15.15%
   start utilization of the L               53.84%                  53.80%
   cells synthesized / placed               32,155 / 38,741         32,155 / 39,190
   cell area (um2)                          5,809.2                 5,849.4
   power, workload at TT (mW)               89.9                    90.1
   static drop VDD / VSS                    1.81% / 1.56%           1.81% / 1.69%
   DRC markers, LVS                         0, pass                 0, pass
   lines / branches covered                 99.4% / 99.3%           99.4% / 99.3%
   mutants, all / control                   30 of 30 / 19 of 20     30 of 30 / 19 of 20
   =======================================  ======================  ======================

The rtl check's note says that 989 of its 20,481 compare points (engine
accumulator bits) rest on 20,000 random cycles rather than a proof, and the
DRC deck ran on 36 of the die's 150 windows, as the command draws them.

4 What was not run or stays open
================================

- The margins that remain are a few ps in both modes: +12.6 ps of setup at
  SS on ``scan_in[3]`` and +4.0 ps of shift hold at FF on ``scan_in[1]``,
  and +15.6 ps and +8.5 ps on ``res_ready``. Step 2 of speed grade 2 takes
  the port into one register at the pin, which removes the cone from the
  port's paths.
- The generated tables of doc/generated and the floorplan picture are
  those of release 2.0 and were not written again from this layout.
- No hand-off views were written from this layout, because it is not a
  release.
