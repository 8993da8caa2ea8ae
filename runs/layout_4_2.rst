..
   ===========================================================================
   layout_4_2.rst : release 4.2 layouts of both blocks
   ===========================================================================

===================================
Release 4.2: layouts of both blocks
===================================

Release 4.2 mends six faults seen at the ports of release 4.1: phantom
receive samples after a core reset, re-centres on stamps that measured no
reference sample, a stall limit of 13 periods instead of 16, a stale
reference entry and a false RX_OVERFLOW around short converter resets, and
AXI readies that took a request in reset. The RTL commits and the runs that
showed each fault are in the commit messages (``e9f069f`` to ``f820157``)
and in the testbench runs phantom, recentre_phase, stall16, ref_reset_edge,
rx_reset_short and axi_reset. This record covers the layouts: the 384-tap
block (run r42, built with the grade-2 constraints at eight threads) and the
derivative (run jicin_ec_320_r42, grade 1, four threads).

1 Start utilization
===================

The first layouts took a 32-deep receive FIFO and stamp queue. Both blocks
closed timing in the flow, but the layout check failed on the 384-tap
block's L::

   utilization of the L at the floorplan: 55.73% (6492.2 um2)
   FAIL: utilization 55.73% is outside 53.0 +- 1.0%

Release 4.1 started the same L at 53.33% (6,213.0 um2, measured again from
a synthesis of ``a23ca05``), so the repair had 77.7 um2 before the band's
upper edge, and 32 entries added 279.2 um2. A stall of N receive periods
needs N + 2 entries of the receive FIFO (measured with the repaired RTL, no
loss up to N = 18 at 20 entries), so 20 entries meet the limit of 16 with
two spare. The FIFO pointers count 0 to 39 in a Gray code with a skip, the
stamp queue holds 20 entries with 7 bits of w each, and a count of
unmeasured stamps replaced a flag per entry.

The derivative's synthesis grew by 88 um2 where the 384-tap block's grew by
about 50: its arithmetic was drawn anew (full adders +28 um2 outside the
changed modules). More tries, an area goal and the highest effort gave the
same netlist, so the derivative's box was widened by three grid steps of 8
sites, the most that its die-area goal of 11,900 um2 allows.

The first wider box kept the notch at 0.350 of the width, from x = 87.372
um. The router then left two violations on M4 (corner and end-of-line
spacing between the tx_clk pin and a VSS via pad) after eight rounds, which
make did not stop on (run jicin_ec_320_r42_notch35)::

   [WARNING DRT-9910] 2 violations are left after 8 rounds; this layout does not close.

The notch's west edge stood 0.67 um east of the core M5 strap pair at x =
86.7 um, and the M4 pads of its via stacks at the rails lay beside the pins
of that edge. Leaving out the stacks within 1 um of the edge and of a pin's
row cut the rail segments between E0's coefficient macro and the notch off
the grid (``[ERROR PSM-0069] Check connectivity failed on VDD``, run
jicin_ec_320_r42_via_clearance). The notch now keeps release 4.1's size,
46.548 x 35.370 um from (87.804, 53.190) um, 0.346 of the width, so its
pins lie 1.1 um from the strap pair. The flow now stops at the final stage
when the router's report lists a violation (seen failing on the layout with
the 0.350 notch).

.. table:: Start utilization of the L (384-tap L 11,649.4 um2)

   ================================  ==========  ======================
   Netlist                           384-tap     Derivative
   ================================  ==========  ======================
   release 4.1 (a23ca05)             53.33%      53.56% of 10,137.0 um2
   32-deep FIFO                      55.73%      not laid out
   20-deep FIFO, flag per stamp      53.75%      54.50% of 10,137.0 um2
   20-deep FIFO, count of stamps     53.80%      54.43% of 10,137.0 um2
   derivative box 134.352 x 88.560   53.80%      53.82% of 10,251.8 um2
   ================================  ==========  ======================

2 Regions
=========

RES_POWER's unit had no region. With the repaired FIFOs, 8 of its iface
flops (13 in the derivative) were placed in REGS, and the spare check
failed::

   FAIL: region REGS holds 8 flops on iface and no spare flop on that clock

The spares are planned from the regions' cells, so ``u_res_power.*`` now
belongs to REGS, beside the register that it feeds, and REGS gets a spare
flop on the iface clock. In the derivative REGS then lacked room at the
scan stage::

   [ERROR GPL-0301] Utilization 104.712 % exceeds 100% in region REGS.

and its box now runs up to 0.26 of the outline, into the channel below E2.

3 Stage figures
===============

.. table:: Flow figures of the final layouts (ps, SS in func)

   =================  ==========  ==========  ==========  ==========
   Stage              384 setup   384 hold    320 setup   320 hold
   =================  ==========  ==========  ==========  ==========
   place              -190.0      21.8        -203.1      21.3
   clock              +27.2       9.7         +28.7       10.1
   route              +24.9       10.3        +30.9       10.0
   final (ECO)        +29.2       10.8        +36.2       11.4
   =================  ==========  ==========  ==========  ==========

The 384-tap figures are at grade 2, at which it is built. The hold figures
are those of the flow's timing report at the stage. Global routing left one
track of overflow on one gcell edge in each block, which detailed routing
cleared; the router reports no violation in either final layout. The GDS merge of the 384-tap block
failed once after the final stage with no message in its log and passed
when make was run again on the same DEF; it was not seen again.

4 Own checks
============

.. table:: Own checks on the final layouts

   ==========================  ============================  ============================
   Check                       384-tap (grade 1 / 2)         Derivative
   ==========================  ============================  ============================
   core_clk insertion, SS      247.2 to 280.7 ps             256.2 to 279.2 ps
   skew over the block, SS     33.5 ps (at most 80)          22.9 ps (at most 30)
   largest skew in a region    7.1 ps (ungated branch)       9.1 ps (hub)
   SLVT share                  15.70%                        11.10%
   start utilization of the L  53.80%                        53.82%
   spare clusters              24 (HUB:iface waived)         19
   scan chains                 1088 to 1089 x 5 core, axi    982 to 983 x 5 core, axi
                               151, rx 309, tx 132           151, rx 309, tx 132
   ==========================  ============================  ============================

Every own check passes on both layouts (clock report, gates on the trunk,
enable slack, SLVT, layout and utilization, spares, scan shift through
every chain, four-state reset, reset synchronizer proof), and every failing
case fails as expected (make test-checks, make test-design-checks for the
derivative).

5 Not checked
=============

The SRAM views are typical-only, so the macro figures are estimates. The
derivative's layout is not a drop-in for release 4.1's: its box is 1.296 um
wider and its pins on the south and north edges moved with it. The final
DEFs are 4b23f9ef... (384-tap, commit ``1637f80``) and fc2a2dec...
(derivative, commit ``f688c13``).
