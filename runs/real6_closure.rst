..
   ===========================================================================
   real6_closure.rst : shift hold, supply drop and a passing sign-off
   ===========================================================================

=============================================
Shift hold, supply drop and a passing sign-off
=============================================

1 Runs
======

Every stage was rebuilt from synthesis with the files of commit facf911,
whose RTL keeps ``res_ready`` inside the output stage and passes each raw
reset only through the kept gate ``u_*_rst_sync.u_bypass``. That commit
landed the changes of this record (hold chain cell, macro grids, functional
reset constraints), which were in the work tree when the layouts were built.
The run ``real6_hold_buffer_chains`` had the new chain cell but not yet the
macro grids. The whole sign-off then ran once, with ``--record``::

   SIGNOFF PASS jicin_ec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

No check failed, so the pending rows of slack, crossings and ir were removed.

2 Hold at the shift inputs
==========================

The first build of the new RTL met every functional scene but still missed
hold in shift::

   shift_ss   hold  -5.85 ps   1 endpoint    scan_in[1] -> g_engine[3].u_engine.product_high[1][27]/SI
   shift_ff   hold -21.89 ps  21 endpoints   res_ready  -> u_residual.res_data[4]/D

Each of these inputs must take its hold delay out of a functional setup
budget of a few tens of picoseconds at SS. The delay cell of the chains,
``HB4xp67``, is slow to fall and fast to rise, so a chain of it gave about
2.6 times more delay at SS (late, falling) than at FF (early, rising). The
clock tree, whose latency sets the hold requirement, has a ratio of only
1.45. ``BUFx2`` has a ratio of 2.05, so its chains reach the same FF delay for
less of the SS budget. The chain cell is now ``BUFx2_ASAP7_75t_L`` and the
setup reserve of a chain 30 ps, one step of that cell at SS. The table gives
the worst slack of each input from the final reports, in ps.

.. table:: Functional setup at SS and shift hold at FF, by input

   ============  =================  ================  ================  ===============
   Input         setup SS, before   hold FF, before   setup SS, after   hold FF, after
   ============  =================  ================  ================  ===============
   res_ready     +29.88             -21.71            +12.68            +14.46
   scan_in[0]    +10.67             -7.97             +18.56            +12.71
   scan_in[1]    +32.53             -17.39            +14.34            +15.92
   scan_in[2]    +10.63             -4.66             +30.24            +12.18
   scan_in[3]    +10.52             +1.26             +13.50            +20.70
   scan_in[4]    +21.36             -0.36             +24.01            +13.98
   ============  =================  ================  ================  ===============

The chains hold 994 cells, against 376 before. The port budgets are
unchanged.

3 Supply drop
=============

The kit rates M5 to M9 at about 0.4 ohm a square and a V6 or V7 cut at
8.2 ohm, so the macro current (about 10 mA at a register file) lost most of
its drop on the short runs of M5, M6 and M7 between the few straps over each
macro. Every macro now has M7 straps at 2.7 um in its own grid, and the
macros on the west and east sides also M6 straps at 1.08 um. The M8 and M9
straps, which carry no signals, run at 8 um, so an M9 pair now stands over
the east leg. M6 straps at 1.08 um over all macros had shorted five port pins
on M5 above the south macros in detailed routing::

   violation type: Short  srcs: net:s_axi_rdata[14] net:VDD  bbox = (45.1280, 0.4480) - (45.1550, 0.4800) on Layer M6

so the north and south macros keep the core's M6 straps. The table gives the
worst drop of each rail in the sign-off's ir check.

.. table:: Worst drop by rail

   ============================  ============  ============
   Grid                          VDD           VSS
   ============================  ============  ============
   M8 and M9 at 16 um            4.04%         3.95%
   Macro straps, M8 and M9 at 8  2.04%         1.52%
   ============================  ============  ============

The worst points are now ``g_engine[3].u_engine.u_hist.u_macro`` (VDD) and
``g_engine[1].u_engine.u_coef.u_macro`` (VSS). The drc check (36 of 150
windows) found no fault, M6.W.2 and V1.S.3 included.

4 Functional reset constraints
==============================

With the kept bypass gate, case analysis on ``test_mode`` cuts ``rx_rst_n``
and ``tx_rst_n`` off the logic in the functional mode. The bound on every
path from these two pins was taken out of the functional constraints, and
the crossings check passes without a pending row.

5 Figures
=========

The table gives the worst slack of the recorded run by mode and corner,
in ps. No endpoint misses, so the totals are zero.

.. table:: Worst slack of the recorded run

   ======  ======  ========  ======
   Mode    Corner  Setup     Hold
   ======  ======  ========  ======
   func    SS      +6.7      +31.4
   func    TT      +129.6    +18.0
   func    FF      +194.1    +10.2
   shift   SS      +3532.2   +31.4
   shift   TT      +3673.7   +18.0
   shift   FF      +3750.2   +10.2
   ======  ======  ========  ======

The run had 33,347 synthesized cells, 5,749.4 um2 of cells (51.5% of the
L), 90.3 mW, a clock latency of 243 ps with 13.1 ps of skew, no router or
deck fault and a global route that ended with no overflow. The own checks
passed, with the figures below. The SLVT share was 19.78% and the least
enable slack 634.3 ps (func SS) and 82.9 ps of hold (func FF).

.. table:: core_clk insertion and skew by region at SS and FF, in ps

   ======  ===============  ======  ===============  ======
   Region  SS latency       skew    FF latency       skew
   ======  ===============  ======  ===============  ======
   iface   257.1 to 260.6   3.5     152.7 to 156.3   3.7
   hub     252.9 to 268.7   15.8    147.1 to 157.2   10.1
   E0      251.4 to 265.0   13.6    144.6 to 154.0   9.4
   E1      251.7 to 264.0   12.3    148.5 to 156.4   7.9
   E2      251.3 to 263.2   11.9    148.4 to 156.2   7.8
   E3      255.1 to 268.1   13.0    149.8 to 159.4   9.6
   E4      258.1 to 271.3   13.2    152.3 to 160.8   8.6
   E5      256.3 to 269.7   13.4    153.9 to 163.2   9.3
   free    253.6 to 259.1   5.5     149.1 to 153.3   4.1
   block   251.3 to 271.3   19.9    144.6 to 163.2   18.6
   ======  ===============  ======  ===============  ======

6 Unchecked
===========

The functional setup margin at SS is small (+6.7 ps at sign-off, +12.7 ps by
the flow). The mutants check passed with two survivors, number 92 (on the
pending list) and number 13, a stuck ``test_mode`` at pin A of
``u_core_rst_sync.u_bypass``, which the bench never drives. The drc deck ran
on a sample of windows only.
