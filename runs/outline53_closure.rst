..
   ===========================================================================
   outline53_closure.rst : closure at the 53% outline
   ===========================================================================

============================
Closure at the 53% outline
============================

1 Outline
=========

The floorplan had rounded the box up to whole groups of 8 rows and 8 sites,
which gave 146.016 x 97.200 um (14,193 um2) and 51.2% of the L at the
floorplan. It now rounds to the nearest group. From the synthesized area of
6,245.9 um2 the box is 142.560 x 95.040 um (13,549 um2, within the goal of
13,800 um2), the notch starts at (92.664, 56.970) and the L covers
11,649.4 um2, so the L starts at 53.6%. The own layout check now holds the
starting utilization to 53 +- 1%, where it allowed 2% before. RTL and
synthesis are unchanged (33,347 cells).

2 Runs
======

The first layout at the new outline was built from the work tree on commit
1888470 with the new rounding alone, and the whole sign-off ran on it. It
failed two checks::

   FAIL  ir           1 of 2 items passed
         fail drop/VDD: 10.695 % (at most 3), 74.9 mV at g_engine[1].u_engine.u_hist.u_macro (13.795, 91.68)
   FAIL  record       14 of 16 items passed
         fail die_area_um2: 13549, recorded as 14193 (within 284)

The record failed as it should, since the area was meant to move. The drop
came from the grid: the M8 straps come in VDD and VSS pairs at an 8 um
pitch from a fixed offset, and at the lower height the top VDD strap no
longer fitted and was dropped, so the two north macros at the top edge had
no M8 strap above them. The upper pairs are now centred on the die from its
size. Timing passed, with 7.0 ps of setup at SS and 3.0 ps of hold at FF,
both on scan input paths.

The layouts after it were trials, each built from the work tree with the
changes below added in turn, and judged by the flow's own scene report. The
last one, with a chain reserve of 16 ps, is what commit 7f4a14d builds.

.. table:: Trials at the new outline, flow's worst slack in ps

   ==============================================  ============  =============  ==================
   Change added                                    Setup SS      Hold FF shift  Ends missing hold
   ==============================================  ============  =============  ==================
   first layout, LVT chains (sign-off figures)     +7.0          +3.0           0
   SLVT chain cell, reference pin at SS alone,     +11.2         -0.4           2
   setup repair before the chains, trunk rule
   of double spacing
   grid pairs centred on the die                   +13.2         -6.3           8
   chain cells held (dont_touch by their names)    +15.1         -13.1          16
   chain reserve of one SLVT step (16 ps)          +13.1         +10.2          0
   ==============================================  ============  =============  ==================

3 Causes and fixes
==================

Flow and sign-off disagreed. Each stage loaded the slow and the fast corner
together before it read the constraints, and the port budgets' reference pin
(the register clock pin nearest the tree's mean arrival) was then chosen as
the best compromise between the two corners. On the first layout that pin
sat 21 ps before the slow corner's mean, so the flow saw 16.7 ps of setup on
``scan_in[2]`` where sign-off saw 7.0. Each stage now reads its constraints
with the slow corner alone, after its parasitics, and adds the fast corner
after. The flow's own report then agreed with sign-off's within 0.1 ps on
that path.

The input hold chains set the margin. ``res_ready`` and the core scan inputs
are timed in both modes: at SS against the tree's mean with 420 or 471 ps of
the 941 ps outside, and at FF in shift against the clock at the pin with a
minimum delay of 0. The chain cell was ``BUFx2_ASAP7_75t_L``, whose routed
late delay at SS is 2.2 times its early delay at FF. ``BUFx2_ASAP7_75t_SL``
has 1.9, so it buys the same hold for less setup. The dont_touch on the
chains had never matched, because insert_buffer appends a number to the
name it is given, and repair had resized or swapped one chain cell in six
(229 of 1,414 on the layout before the fix). With
the chains held, the chain loop still stopped on its setup reserve of 30 ps,
sized for the LVT cell, and left ``res_ready`` to hold repair, which could
not add delay after the fork to the output registers without taking setup
from the output stage's own paths. A reserve of one SLVT step (16 ps) lets
the chains grow until hold is met, and both margins then came out above
10 ps.

The trunk rule asked for twice the width and spacing on M5 and M6. The
kit's width tables there hold only the least width and five times it, so
the router drew every trunk segment at the least width and without the
spacing, as taper (DRT-9973). The rule now doubles the spacing alone, and
only 2 um of trunk wire is taper, at the pins.

4 Closing run
=============

Commit 7f4a14d was cloned into an empty folder and ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt every stage from synthesis (8 threads, 25
minutes with the sign-off and the own checks). The verdict::

   SIGNOFF PASS jicin_ec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check stands N/A in this run because it wrote runs/signoff.csv.
The own checks passed on the same layout: the clock report (insertion 256.5
to 282.3 ps at SS, skew 25.7 ps over the block and at most 8.8 ps in a
region, all eight gates on the trunk and none copied), the enable slack
(setup at least 621 ps, hold at least 81.8 ps), the SLVT share (11.9%), the
layout check of the routed DEF, the scan shift of all eight chains on the
final netlist and the four-state reset. The table compares it with the last
signed-off layout at the old outline.

.. table:: Before and after

   ===============================  ======================  ======================
   Figure                           facf911 (old outline)   7f4a14d (53% outline)
   ===============================  ======================  ======================
   Box (um)                         146.016 x 97.200        142.560 x 95.040
   L area (um2)                     12,206.6                11,649.4
   Utilization, floorplan           51.2%                   53.6%
   Utilization, routed              59.3%                   62.5%
   Placed cells (macros aside)      39,115                  39,773
   Setup SS / TT / FF (ps)          +6.7 / +129.6 / +194.1  +13.1 / +131.6 / +196.0
   Hold SS / TT / FF (ps)           +31.4 / +18.0 / +10.2   +33.4 / +19.4 / +11.2
   Shift hold FF (ps)               +10.2                   +10.2
   Insertion at SS (ps)             251 to 271              256.5 to 282.3
   Skew over the block at SS (ps)   19.9                    25.7
   SLVT share                       19.8%                   11.9%
   IR drop VDD / VSS                2.04% / 1.52%           1.81% / 1.57%
   Power (workload, TT)             90.3 mW                 90.0 mW
   Wire length (um)                 189,743                 193,109
   Mutants, all / control           29 of 30 / 19 of 20     30 of 30 / 19 of 20
   ===============================  ======================  ======================

Routed utilization counts cells and macros, fill and taps aside, against
the L. Both columns were computed the same way from their final DEF. Global
routing ended with no overflow, and the router left no violation.

5 Worst paths
=============

The lists below come from ``make path-report`` on the closing layout, one
corner a session, with the flow's extraction. Its slack agreed with
sign-off's within 0.1 ps on the worst path. A chain cell is a cell of an
input hold chain or a hold buffer of repair.

.. table:: Ten worst setup paths at SS, functional mode (ps)

   ====  ======  =========  =====  =====  ========  ==============================================
   Rank  Slack   Class      Cells  Chain  Wire um   Path
   ====  ======  =========  =====  =====  ========  ==============================================
   1     +12.92  interface  20     18     141.8     scan_in[1] to u_timing_loop.result_error[14]
   2     +13.38  interface  20     18     110.0     scan_in[0] to E3 history_write_data[10]
   3     +13.74  interface  19     13     51.1      res_ready to u_residual.res_data[9]
   4     +13.84  interface  19     13     50.7      res_ready to u_residual.res_data[5]
   5     +14.36  interface  19     13     50.6      res_ready to u_residual.res_data[3]
   6     +14.64  interface  19     13     49.9      res_ready to u_residual.res_data[11]
   7     +14.86  interface  19     13     51.1      res_ready to u_residual.res_data[12]
   8     +14.97  interface  19     13     54.2      res_ready to u_residual.res_data[13]
   9     +15.12  interface  19     13     50.6      res_ready to u_residual.res_data[15]
   10    +15.41  interface  19     13     48.7      res_ready to u_residual.res_data[7]
   ====  ======  =========  =====  =====  ========  ==============================================

All ten are input paths whose cells are mostly hold delay: they are limited
by the window between the functional budget at SS and shift hold at FF, not
by logic. Without the ports the worst paths are inside the engines, from an
SRAM read register to the first partial-product stage, listed below.

.. table:: Ten worst setup paths at SS without the ports (ps)

   ====  ======  ================  =====  ========  ==============================================
   Rank  Slack   Class             Cells  Wire um   Path
   ====  ======  ================  =====  ========  ==============================================
   1     +28.70  inside an engine  20     87.0      E2 u_hist.read_data[1] to product_low[0][29]
   2     +32.82  inside an engine  25     139.5     E4 u_hist.read_data[3] to product_low[0][29]
   3     +34.27  inside an engine  22     71.0      E1 u_hist.read_data[3] to product_low[0][22]
   4     +34.39  inside an engine  22     77.6      E5 u_coef.read_data[27] to product_low[1][29]
   5     +34.46  inside an engine  19     86.2      E2 u_hist.read_data[1] to product_low[0][27]
   6     +34.83  inside an engine  18     73.3      E3 u_hist.read_data[3] to product_low[0][28]
   7     +36.09  inside an engine  19     102.9     E1 pair_product[2] to step_delta[0][14]
   8     +37.23  inside an engine  24     135.6     E4 u_hist.read_data[3] to product_low[0][28]
   9     +37.26  inside an engine  20     65.6      E5 tap_on_word[1] to product_low[1][28]
   10    +37.26  inside an engine  19     143.4     E4 u_hist.read_data[19] to product_low[1][29]
   ====  ======  ================  =====  ========  ==============================================

These are limited by logic depth (18 to 25 cells) and by the wire from the
macro's read register across the engine, up to 143 um in E4, whose macros
stand at the far ends of its region.

.. table:: Ten worst hold paths at FF (ps)

   ====  ======  =====  ================  =====  ========  ==============================================
   Rank  Slack   Mode   Class             Cells  Wire um   Path
   ====  ======  =====  ================  =====  ========  ==============================================
   1     +10.19  shift  interface         17     192.3     scan_in[4] to E0 head[4]
   2     +10.72  shift  interface         20     110.0     scan_in[0] to E3 history_write_data[10]
   3     +11.64  both   inside an engine  0      3.7       E3 coef_product[29] to coef_update[33]
   4     +11.68  shift  interface         20     137.0     scan_in[2] to u_timing_loop.result_error[13]
   5     +12.11  both   inside an engine  0      5.6       E4 coef_write_data[12] to u_coef.read_data[38]
   6     +12.24  both   inside an engine  0      3.4       E4 coef_write_data[16] to u_coef.read_data[42]
   7     +12.28  both   inside an engine  0      2.2       E4 coef_write_data[13] to u_coef.read_data[41]
   8     +12.55  both   interface         0      1.8       u_regs.w_data_q[10] to u_regs.w_held_q
   9     +12.66  both   inside an engine  0      3.3       E3 coef_write_data[27] to coef_write_data[24]
   10    +12.67  both   inside an engine  0      4.5       E3 coef_write_data[7] to coef_write_data[9]
   ====  ======  =====  ================  =====  ========  ==============================================

The register-to-register rows are scan links from one flop's output to the
next flop's scan input, timed in both modes, which hold repair brings to its
margin of 10 ps and no further. The input rows are the other side of the
window of the setup list.

6 Mutant survivors
==================

The run ``resets_ctrl`` now pulses ``core_rst_n`` low for 0.3 of a core_clk
period between two rising edges, with the link up and an overflow pending,
and checks PERIODS, STATUS and RECENTRES right after it and the link-up that
follows. Built against a copy of the RTL with pin A of
``u_core_rst_sync.u_bypass`` tied to 1 (mutant 13), it failed::

   ERROR PERIODS in the first access after a short core reset pulse: 0x000001b3, response 00
   ERROR STATUS right after a short core reset pulse: 0x0000010b
   ERROR RECENTRES after a short core reset pulse: register 0x028 reads 0x00000002, expected 0x00000000
   ERROR residuals from 434 on are no run of 16 bypass values of consecutive samples in 450 to 455
   BENCH FAIL: 4 errors in test resets_ctrl

The sign-off's mutants check of the closing run caught it too (30 of 30 in
the default draw). Mutant 92, the lost reset of engine 2's clear-write
register, differs from the design only on the address and data pins of
that engine's coefficient macro for one cycle of a core reset inside a
clear pass, while the write enable is held low, so no port shows it. It
stays in signoff/pending with that reason (19 of 20 in the control draw).

7 Next run
==========

The input window is the one place where margin is short. A next run would
try useful skew for the few registers behind ``res_ready`` and the core
scan inputs (a clock earlier by about 10 ps at FF buys hold at 1.45 times
its cost at SS, against 1.9 for a chain cell), and a hold margin of its own
for the scan links, whose setup slack is large. Neither was tried here.

8 Not checked
=============

The drc deck ran on 36 of the die's 150 windows, as the sign-off command
draws them. The SRAM views are typical only, so the macro paths, macro
power and the drop are estimates. The trials of section 2 are not kept in
the run table, because their files were never committed as built.
