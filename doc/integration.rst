..
   ===========================================================================
   integration.rst : notes for chip integration of the block
   ===========================================================================

==============================
Jicin-EC integration notes
==============================

1 Block
=======

Jicin-EC is delivered as a hard block for one port of the link. The chip has
four ports and places four instances. Each instance is flat, with its own
clock trunk, power grid and scan chains. The views handed over are listed in
section 7.

2 Placement and outline
=======================

The outline is an L: a 1.5:1 box less its northeast corner. The notch (35% of
the width, 40% of the height) is free of cells and wires on every layer and is
meant for the AFE calibration block. The receive port lies on the south inner
edge of the notch and the reference port on its west inner edge, so the
converter interfaces stay short. The residual port faces west, towards the
equalizer, and the AXI, clock, reset and scan ports face south. The pin order
is fixed in the committed pin file (flow/pin_order.cfg), which the floorplan
reads, and must not be changed without a new layout of the block. The pin
order as built is listed below, read from the final layout of release 4.4
(run r44) by ``make doc-pins``. Run r44 keeps the outline, the pins and
their places of releases 3.0 to 4.3, so the block replaces every earlier
release in place. The hand-off of run r44 compares its abstract with that
of release 2.1 shape for shape and passes (``LEF COMPARE PASSED: same size
and pins, shape for shape``).

.. include:: generated/pins.rst

3 Clocks and resets
===================

``core_clk`` and ``axi_clk`` must come from one source with their rising
edges aligned at the block's pins. Paths between them are timed as a
synchronous pair, so the chip's clock tree must balance the two pins within
the skew that the specification derives from the final layout (section 10.5,
with the latency that the block presents at each corner). ``rx_clk`` and
``tx_clk`` are asynchronous to ``core_clk`` and are forwarded with their
data. The sample ports are timed against these clock pins.

Each reset is asynchronous and can be asserted at any time. The block
synchronizes the release itself. The chip's reset controller should release
``core_rst_n`` and ``axi_rst_n`` while their clocks run. A reset of one
domain alone is allowed and has the outcome given in the specification
(section 2.2). ``test_mode`` must be 0 in functional mode, because it bypasses
the reset synchronizers.

4 Timing exceptions
===================

The constraints hold no multicycle path and no false path for setup. Every
exception is listed below, in the order of the constraint file that holds
them for both modes, with the reason that its comment in that file gives.
Each row is one ``set_max_delay`` of one core_clk period, taken without
clock latency, and one ``set_false_path -hold`` with the same ends, 34
commands in all. Every row has a sign-off ``[[crossing]]`` entry of its
scheme and the bench runs named beside it.

The bound is the core_clk period of the constraints being read, so it
differs by grade: 941.18 ps at grade 1 and 842.11 ps at grade 2 in ``func``,
and 10 ns in ``shift`` at both grades. The ends, the reasons and the cover of
every exception are the same at both grades, and no exception is added or
removed at grade 2.

.. table:: Timing exceptions of both modes

   ================================  ===========================================  ====================================  ============================================
   From                              To                                           Reason                                Covered by
   ================================  ===========================================  ====================================  ============================================
   ``core_rst_n``                    ``u_core_rst_sync.stage_q*``                 asserted asynchronously, released     crossing entry (reset), proof
                                                                                  by the two-stage synchronizer         reset-sync-proof, test=resets_ctrl
                                                                                                                        (long reset, sub-cycle pulse)
   ``axi_rst_n``                     ``u_axi_rst_sync.stage_q*``                  as core_rst_n                         crossing entry (reset), proof
                                                                                                                        reset-sync-proof, test=resets_ctrl
   ``rx_rst_n``                      ``u_rx_rst_sync.stage_q*``                   as core_rst_n                         crossing entry (reset), proof
                                                                                                                        reset-sync-proof, test=resets_data
   ``tx_rst_n``                      ``u_tx_rst_sync.stage_q*``                   as core_rst_n                         crossing entry (reset), proof
                                                                                                                        reset-sync-proof, test=resets_data
   ``u_rx_fifo.wgray_q*``            ``u_rx_fifo.u_wptr_sync.meta_q*``            Gray write pointer, one bit           crossing entry (synchroniser), every run
                                                                                  changes at a time
   ``u_rx_fifo.rgray_q*``            ``u_rx_fifo.u_rptr_sync.meta_q*``            Gray read pointer                     crossing entry (synchroniser), every run
   ``u_rx_fifo.mem_q*``              ``u_rx_fifo.rdata_o*``                       a word is read only after its         crossing entry (qualified), every run
                                                                                  write pointer has passed u_wptr_sync
   ``u_sequencer.request_q*``        ``u_rx_fifo.u_hold_sync.meta_q*``            hold request, a level until its       crossing entry (synchroniser),
                                                                                  echo returns                          test=linkdown, test=resets_data
   ``u_rx_fifo.wr_hold_echo*``       ``u_sequencer.u_rx_echo_sync.meta_q*``       echo of the hold, a level             crossing entry (synchroniser), test=linkdown
   ``u_rx_fifo.overflow_toggle_q*``  ``u_rx_fifo.u_overflow_sync.meta_q*``        overflow toggle, compared with        crossing entry (synchroniser), test=overflow
                                                                                  the last value seen
   ``u_rx_rst_sync.stage_q*``        ``u_sequencer.u_rx_converter_sync.meta_q*``  released rx_clk reset, changes        crossing entry (reset), test=resets_data
                                                                                  once per reset
   ``u_tx_fifo.wgray_q*``            ``u_tx_fifo.u_wptr_sync.meta_q*``            Gray write pointer                    crossing entry (synchroniser), every run
   ``u_tx_fifo.rgray_q*``            ``u_tx_fifo.u_rptr_sync.meta_q*``            Gray read pointer                     crossing entry (synchroniser), every run
   ``u_tx_fifo.mem_q*``              ``u_tx_fifo.rdata_o*``                       as the receive FIFO words             crossing entry (qualified), every run
   ``u_sequencer.request_q*``        ``u_tx_fifo.u_hold_sync.meta_q*``            hold request                          crossing entry (synchroniser), test=linkdown
   ``u_tx_fifo.wr_hold_echo*``       ``u_sequencer.u_tx_echo_sync.meta_q*``       echo of the hold                      crossing entry (synchroniser), test=linkdown
   ``u_tx_rst_sync.stage_q*``        ``u_sequencer.u_tx_converter_sync.meta_q*``  released tx_clk reset                 crossing entry (reset), test=resets_data
   ================================  ===========================================  ====================================  ============================================

The thirteen FIFO and converter rows cross between two clocks, and each ends
at a two-flop synchronizer or at a register that the pointer protocol
qualifies. The four reset rows lie inside one clock, because each reset port
carries an input delay of 0 on the clock of its own synchronizer. In them the
``set_false_path -hold`` removes the removal check at the synchronizer's
asynchronous clear, and the ``set_max_delay`` replaces the recovery check by
a bound on the wire. They rest on the structure of the synchronizer in the
RTL: both stages are cleared
together, the first stage's D input is tied high, and the second stage's D
input is the first stage's output, which is still low when the clear
releases. A release at any time against the clock can therefore disturb only
the first stage, whose output the second stage takes one cycle later. The
bench exercises the releases in RTL simulation, which has no delays:
test=resets_ctrl (core_rst_n held low and pulsed for less than a core_clk
period, axi_rst_n held low) and test=resets_data (rx_rst_n and tx_rst_n,
each alone in mid-traffic), at both grades. No run checks a release inside
the recovery window of the first stage.

The structure is also proved formally on ``ec_reset_sync``, of which the
four synchronizers are instances, by ``make reset-sync-proof``. The proof
holds ``test_mode`` at 0, lets the reset pin change between clock edges and
runs by induction, so it covers every reset sequence and not a bounded
number of cycles. It shows that both stages are cleared and ``rst_sync_n``
is low while the pin is low, with no clock edge needed, and that
``rst_sync_n`` stays low through the first rising clock edge after a
release and rises at the second. The proof has no delays. A release inside
the recovery window of the first stage is modelled as lost, and the case
that it settles to either value is not covered. That case stays with the
row's ``set_max_delay`` bound on the wire and with the two stages.

Case analysis sets the mode, as listed below.

.. table:: Case analysis

   =====  =================  =========================================  ============================
   Mode   Setting            Reason                                     Covered by
   =====  =================  =========================================  ============================
   func   ``scan_en`` = 0    every clock gate follows its enable flop,  every bench run, equivalence
                             and no path starts at scan_in[0..4]
   func   ``test_mode`` = 0  the reset synchronizers drive the logic    every bench run, equivalence
   shift  ``scan_en`` = 1    every scan flop shifts, every clock gate   scan shift simulation
                             is held open, and no path starts at
                             res_ready
   shift  ``test_mode`` = 1  the reset pins bypass their synchronizers  scan shift simulation
   =====  =================  =========================================  ============================

The paths that the two scan_en rows remove run through gates of the netlist
(specification, section 2.4), not through an exception. Each core_clk scan
input reaches its chain through an AND with ``scan_en``, and ``res_ready``
reaches its register through an AND with the inverse of ``scan_en``. The
gates are inserted with the chains, so no RTL simulation sees them. On
run r44 they are covered at both grades by the sign-off's equivalence of
the final netlist with the RTL (scan_en and test_mode held at 0), which
passes ``res_ready`` through its gate, by the scan shift simulation of all
eight chains and by the layout check, which follows each core_clk chain
through its gate.

In ``func`` the scan inputs of chains 5 to 7 carry half a cycle of their
clock and are timed into their scan flops, although ``scan_en`` at 0
deselects them there. The core_clk scan inputs carry 471 ps at both grades,
and no path starts at them. These budgets are the block's own conservative
choice, not a requirement on the chip. In the sign-off of run r44
(sign-off runs jicin_ec and jicin_ec_sg2 of the release run) the worst
functional setup path at SS lies in the timing loop, from
``u_timing_loop.result_estimate`` to ``u_timing_loop.slope``, at both
grades (+139.3 ps at grade 1, +40.2 ps at grade 2). The worst path from an
input port starts at ``s_axi_araddr[8]`` (+282.1 ps and +162.0 ps), and the
worst into an output port ends at ``res_data[0]`` (+202.6 ps and
+152.5 ps), with ``scan_out[0]`` at +215.9 ps and +166.4 ps.

5 Software sequence
===================

After reset, software writes SPAN, BULK_DELAY, STEP, LOOP_GAIN and MU_SHIFT,
then CTRL with LINK_UP, ADAPT and LOOP set, and polls STATUS.LINK_ACTIVE.
STEP is the expected frequency offset between the far end's symbol clock and
the local reference, in units of 2^-32 sample per sample (300 ppm is about
1,288,490). BULK_DELAY is the hybrid's bulk delay in reference samples, less
a margin of a few samples so that the main echo falls on the first taps.
STATUS.FILLED rises once the history holds 64 x SPAN + 2 fresh samples, and
adaptation starts there.

RX_OVERFLOW and WINDOW_ERROR are sticky. Each re-centres the canceller
without losing its coefficients, and software clears them by writing 1.

6 Residual port
===============

The equalizer takes residuals on a valid/ready handshake. ``res_ready`` may
stay low for at most 16 receive sample periods (512 ns at grade 1, 458 ns
at grade 2) after the block's output stage has filled, which the 20-sample
receive FIFO meets with two entries to spare. Beyond that the receive FIFO
can overflow, samples are then lost, and the canceller re-centres. A
link-down completes only when every started residual has been taken.

7 Hand-off views
================

The table lists the views that ``make handoff`` builds from the signed-off
layout. Every figure that rests on the SRAM views is an estimate, because
those views have typical timing and power only.

.. table:: Hand-off views

   ==========  =======================================  =========================================================
   View        File                                     Content and what it rests on
   ==========  =======================================  =========================================================
   GDS         build/handoff/jicin_ec.gds               cells from the kit's GDS; the SRAM macros have no layout
                                                        in the kit and stay empty cells of their LEF size
   LEF         build/handoff/jicin_ec.lef               abstract of the final layout, notch free, supply pins
                                                        on M9, signal pins on M4 and M5
   Liberty     build/handoff/jicin_ec_{ss,tt,ff}.lib    timing model of one corner each, written in a session of
                                                        its own from the functional constraints without driving
                                                        cells, once with each grade's; the hand-off stops
                                                        unless the two agree within 0.01 ps and every minimum
                                                        period lies within grade 2's, so one model serves both
                                                        grades; arcs through the SRAMs are estimates
   Netlist     build/handoff/jicin_ec.v                 final netlist with the scan chains, the trunk and the
                                                        hold chains
   SPEF        build/handoff/jicin_ec.spef              extracted from the final layout; the kit has one set of
                                                        RC rules, so it serves every corner
   SDC         build/handoff/jicin_ec.func_g1.sdc,      func at grade 1, func at grade 2 and shift, written from
               jicin_ec.func_g2.sdc and                 the final layout with the port budgets' reference pin
               jicin_ec.shift.sdc                       resolved at SS, so none sources another file
   Spare map   build/handoff/jicin_ec.spares.csv        region, instance, cell, clock and place of every spare
                                                        cell (section 10), copied once the final DEF matches it
   Pin order   flow/pin_order.cfg, section 2            the file that the floorplan reads, and the table of the
                                                        pins as built
   Trunk plan  specification, sections 10.3 to 10.5     the trunk as built, insertion delay and skew by region
                                                        and corner, and the skew and latency at the clock pins
   ==========  =======================================  =========================================================

In the hand-off of run r44 the two grades' models agree, and the minimum
core_clk periods are 811.14 ps (SS), 582.30 ps (TT) and 472.41 ps (FF),
within grade 2's 842.11 ps.

The constraints under constraints/ are the source of the handed-over SDC.
They source the sign-off command's helper for the port budgets, which picks
the register clock pin nearest the tree's mean arrival at each corner. The
handed-over files carry the pin that it picks at SS by name instead.

8 Power
=======

Supply pins are on M9. The block's static drop limit of 3% per rail is its
own share of the chip's budget, so the chip's grid above the block must keep
its own drop within the remainder. The drop figures of the block rest on
fakeram views with typical timing and power only, so they are estimates.

9 Release 1.1
=============

Release 1.1 adds one read-only register, RES_POWER at 0x030, and ID[7:0]
reads 0x02. No port, pin, pin shape, outline, macro place or supply pin
changes, and the software sequence of section 5 is unchanged. The layout is
release 1.0's with the new logic placed in free sites beside the output
stage and the register file.
The views of release 1.1 are written by ``make eco-handoff`` at the
release 1.1 commit (6db514f) under build/eco/handoff, with the same names
and the same content as the views of section 7; that rule is not in the
release 2.0 sources. The LEF's size and pins equal release 1.0's, and its
obstructions differ where the ECO routed.

10 Release 2.0
==============

Release 2.0 is a new base of the same block and replaces releases 1.0 and
1.1 in place. Its outline, pins, pin order and pin shapes, supply pins,
macro places, modes, clocks, trunk and the eight regional gates are those of
release 1.0: the LEF of release 2.0 has the same size (142.56 x 95.04 um)
and the same 180 signal pins and supply pins, shape for shape, as that of
release 1.0. The software sequence of section 5 is unchanged. What changes
for the chip is listed below.

* ID[7:0] reads 0x03.
* RES_POWER (0x030) holds the same running mean as in release 1.1, but each
  update comes 17 core_clk edges after its transfer, or 17 edges after the
  update before it (interface document, RES_POWER). A link-down ends only
  after the update of the last residual, up to 35 cycles later than before.
* The block carries 24 spare clusters of 12 cells (288 cells, 36.0 um2), in
  every placement region, with inputs tied low, outputs open, and each
  spare flop clocked by the clock of the logic that it may serve. The spare
  map lists them. A later fix can then be made in metal only: M1 to M7 and
  their vias change, while cells, their places, M8 and M9 stay. The chip's
  own layers above the block are not touched by such a fix, and the LEF's
  pins do not change. The spare flops are clock sinks and are on no scan
  chain.
* The netlist holds the spare cells. An equivalence check at the chip level
  must leave out the ``spare_*`` instances, which have no function.

11 Release 2.1
==============

Release 2.1 is a metal-only change of release 2.0 and replaces it in place.
Every cell, its place, the fill, the clock tree, M8, M9 and the vias to and
between them are those of release 2.0. Only M1 to M7 and the vias between
them changed, so the chip's own layers above the block are not touched. The
outline, pins, pin order, pin shapes, supply pins, macro places, modes and
clocks are unchanged, and the software sequence of section 5 holds. What
changes for the chip is listed below.

* ID reads 0x4A45_0604.
* RES_POWER[31] VALID reads 0 after a core reset and 1 from the first
  RES_POWER update after it, so one read returns the value and whether it
  holds a measurement (interface document, RES_POWER.VALID). Software that
  polled RES_POWER for a non-zero value should poll VALID instead.
* VALID is held in a spare flop of release 2.0 (``spare_OUT_1_flop``) on the
  interface branch. Its scan enable and scan input stay tied low, so it is
  one functional register that no scan chain reaches. Its value after a
  core reset is known, and a test program that scans the block in must
  apply a core reset before it relies on VALID.
* Ten spare cells are used, and the marked spare map lists them with their
  function (``used`` column). The other 278 spares stay tied and free.
* The netlist holds the used spares under their 2.0 names. An equivalence
  check at the chip level must keep them and leave out only the unused
  ``spare_*`` instances.

The abstract of release 2.1 has the same size and the same 182 pins, shape
for shape, as that of release 2.0 (flow/lef_compare.py in ``make
metal-handoff``). Its obstructions differ on M3 to M7 only, where the change
routed, and are the same on M1, M2, M8 and M9.

12 Speed grade 2
================

The chip's faster product runs every link 19/17 times faster, with core_clk
at 1.1875 GHz (842.11 ps), axi_clk at 1684.22 ps and rx_clk and tx_clk at
28.632 ns (specification, section 2.5). The 384-tap block of release 4.4 is
one layout, run r44 (final DEF sha256 19106dc0...), built with the grade-2
constraints and signed off at both grades. Its outline, pins, pin order, pin
shapes, supply pins, macro places and trunk plan are those handed off since
release 2.1 (section 2), so it replaces any earlier release at either grade.
Its RTL is pipelined for grade 2 with every cycle of a running link at the
ports and registers of release 2.1, and ID reads 0x4A45_0605. The views carry a timing model and
constraints for each grade (section 7).

At grade 2 the chip's constraints take every maximum budget 17/19 times
grade 1's, rounded up to the picosecond, except the scan inputs of the
core_clk chains, which keep 471 ps in ``func`` at both grades. The table
gives the budgets outside the block at both grades.

.. table:: Port budgets by speed grade

   ===============================  ========  =========================  =========================  ================
   Ports                            Clock     Grade 1 max / min          Grade 2 max / min          Direction
   ===============================  ========  =========================  =========================  ================
   rx_data, rx_valid                rx_clk    14.4 / 1.0 ns (pin)        12.885 / 1.0 ns (pin)      input
   tx_data, tx_valid                tx_clk    16.0 / 1.0 ns (pin)        14.316 / 1.0 ns (pin)      input
   res_ready                        core_clk  420 / 0 ps                 376 / 0 ps                 input
   res_data, res_valid              core_clk  470 / 0 ps                 421 / 0 ps                 output
   s_axi_*                          axi_clk   750 / 0 ps                 672 / 0 ps                 input and output
   scan_in[4:0] (func)              core_clk  471 / 0 ps                 471 / 0 ps                 input
   other scan ports (func)          own       half a cycle / 0           half a cycle / 0           input and output
   every port (shift)               own       5 / 0 ns (pin)             5 / 0 ns (pin)             input and output
   ===============================  ========  =========================  =========================  ================

Budgets marked (pin) count from the clock pin, the others from the mean
clock arrival at the registers ("Jicin-EC ports and registers", section 7).

Each core_clk scan input reaches its chain through an AND with ``scan_en``,
and ``res_ready`` reaches its register through an AND with the inverse of
``scan_en`` (section 4). No path starts at ``scan_in[0]`` to ``scan_in[4]``
in ``func`` or at ``res_ready`` in ``shift``, so a tester may skew the scan
inputs in ``func`` and ``res_ready`` in ``shift`` without effect on the
block. ``scan_en`` must be static in each mode. The core_clk chains of run
r44 hold 1,099 or 1,100 flops each and chains 5 to 7 hold 151, 309 and 132
flops (layout check of run r44), so test patterns of an earlier layout do
not apply.

The drop analysis of the block adds the macro powers below to the clock
power that the macro views carry. At grade 2 they are grade 1's times 19/17,
rounded up to the microwatt. A chip that checks its own grid over the block
should take the same figures at the grade it runs.

.. table:: Macro power for the drop analysis

   ==================  =====  ========  ========
   Macro               Count  Grade 1   Grade 2
   ==================  =====  ========  ========
   fakeregfile_32x46   6      1.2 mW    1.342 mW
   fakeram7_64x28      6      0.9 mW    1.006 mW
   fakeram7_256x32     1      0.6 mW    0.671 mW
   ==================  =====  ========  ========

The skew that the block allows between the core_clk and axi_clk pins
(specification, section 10.5) follows the slack of the crossing paths and
is given for each grade. Hold at FF limits it at both grades: the axi_clk
pin may arrive up to 30.6 ps after or 29.3 ps before the core_clk pin
(run r44).

The table lists the figures of run r44 at both grades, from its sign-off
at each grade (sign-off runs jicin_ec and jicin_ec_sg2 of the release run)
and its own clock report. Power and drop rest on the typical-only SRAM
views and are estimates.

.. table:: Figures of run r44

   ===================================  ===================  ===================
   Figure                               Grade 1              Grade 2
   ===================================  ===================  ===================
   setup slack, func, SS / TT / FF      +139.3 / +275.8 /    +40.2 / +225.7 /
                                        +316.9 ps            +266.8 ps
   hold slack, func, SS / TT / FF       +31.0 / +18.7 /      +31.0 / +18.7 /
                                        +9.7 ps              +9.7 ps
   hold slack, shift, FF                +9.7 ps              +9.7 ps
   core_clk insertion at SS, block      261.9 to 282.0 ps    the same tree
   placed cells, cell area              40,025, 5,828.9 um2  the same
   power, workload at TT                89.1 mW              99.4 mW
   static drop VDD / VSS                1.81% / 1.56%        2.02% / 1.74%
   ===================================  ===================  ===================

From release 3.0 on, VALID is an ordinary register of the RES_POWER unit,
which scan reaches. Every spare cell of run r44 is unused (spare map and
own spare check).

13 The 320-tap derivative
=========================

13.1 Block
----------

The chip's short-reach product places jicin_ec_320, the release 4.4 RTL
with five engines (specification, section 15). It is offered at speed
grade 1 only, with core_clk at 941.18 ps, and it is not a drop-in for the
384-tap block: the outline is smaller, while the pins keep their names,
edges and order. Its views are written by ``make handoff BLOCK=jicin_ec_320``
(section 13.8).

The figures are those of the release 4.4 layout of the derivative, run
jicin_ec_320_r44 (final DEF sha256 5eb04257...), from its sign-off and own
checks in the release run, and the pin, trunk and clock pair tables that
``make docs-generated BLOCK=jicin_ec_320`` writes from it. The figures of
the 384-tap block beside them are those of run r44 at grade 1.
The cell inside the derivative's views is named jicin_ec_320
(section 13.8).

13.2 Outline and notch
----------------------

The outline is the L of section 2, a box less its northeast corner. The
box is 313 by 41 grid steps of 8 sites and 8 rows (aspect 1.527). As in the
384-tap block, the notch takes 35% of the width and 40% of the height (131
of 328 rows). It is free of cells and wires on every layer and is meant for
the AFE calibration block. The figures of runs jicin_ec_320_r44
and r44 are compared below, with the start utilization from the layout
check of each run.

.. table:: Outline of the derivative

   ==================  =====================  =====================
   Figure              Derivative             384-tap block
   ==================  =====================  =====================
   box and die         135.216 x 88.560 um    142.560 x 95.040 um
   notch start         (87.804, 53.190) um    (92.664, 56.970) um
   notch               47.412 x 35.370 um     49.896 x 38.070 um
   area of the L       10,297.8 um2           11,649.4 um2
   start utilization   53.94%                 53.96%
   of the L
   ==================  =====================  =====================

The die of 11,974.7 um2 meets the derivative's goal of at most 12,000 um2.

13.3 Pin places
---------------

Every pin of the 384-tap block is kept with its name, direction, use and
layer, on the same edge of the L and in the same order along it, the two
notch edges included: 128 pins on the south edge, 18 on the west edge and
17 on each notch edge, with the supply pins on the same edges. The pin
order comparison of the hand-off (section 13.8) checks this against the
abstract of the 384-tap block. The positions follow the shorter edges, so
the chip's routes to the block must be drawn again. The derivative of
release 4.4 is not a drop-in for that of release 4.3 either: its south edge
is 0.864 um longer (135.216 um), so the pins on it move east, and the
notch's south edge, with the receive pins on it, stands 0.81 um lower, at
y = 53.190 um. The notch's edges are 47.412 um (south) and 35.370 um (west)
long, and the pins on both are spread again. The groups are placed as below,
each measured from the west or south end of its edge (centres of the first
and last pin), from the pin tables of runs jicin_ec_320_r44 and r44.

.. table:: Pin groups of the derivative

   ===========================  ===========  ===================  ===================
   Group                        Edge         Derivative (um)      384-tap block (um)
   ===========================  ===========  ===================  ===================
   axi_rst_n and s_axi_*        south        8.124 to 48.684      8.556 to 51.324
   axi_clk                      south        58.140               61.308
   core_clk                     south        60.444               63.708
   core_rst_n                   south        62.220               65.580
   test_mode, scan_en, scan_*   south        102.780 to 116.268   108.348 to 122.604
   res_ready, res_valid,        west         7.068 to 24.780      7.596 to 26.604
   res_data
   rx_clk, rx_rst_n, rx_valid,  notch_south  4.752 to 23.712      4.980 to 24.948
   rx_data
   tx_clk, tx_rst_n, tx_valid,  notch_west   3.558 to 21.222      3.810 to 22.866
   tx_data
   ===========================  ===========  ===================  ===================

The notch edges start at the notch's corner, (87.804, 53.190) um in the
derivative. Signal pins are on M5 along the south edges and on M4 along the
west edges, as in the 384-tap block. core_clk stands under the centroid of
the L at 0.447 of the south edge.

13.4 Clocks
-----------

The rules of section 3 hold. ``core_clk`` and ``axi_clk`` must come from one
source with their edges aligned at the pins, within the skew that the
crossing paths allow. The latency that the block presents at each corner,
midway between the early and the late arrival at the register clock pins,
is given below from the clock pair table of run jicin_ec_320_r44. The
core_clk mean at SS is also the reference of the port budgets.

.. table:: Clock latency at the derivative's registers, run jicin_ec_320_r44 (ps)

   ======  ==============  ===============  =============  ===============
   Corner  core_clk mean   core_clk range   axi_clk mean   axi_clk range
   ======  ==============  ===============  =============  ===============
   SS      234.2           222.6 to 247.6   253.3          251.6 to 254.6
   TT      173.4           164.2 to 182.8   182.0          180.4 to 183.4
   FF      139.2           131.0 to 147.5   140.5          138.9 to 141.9
   ======  ==============  ===============  =============  ===============

The chip's clock tree must keep the axi_clk pin within the window below of
the core_clk pin. Hold slack of the crossing paths at FF sets it in both
blocks.

.. table:: Skew allowed between the clock pins, grade 1

   ======================================  ================  =============
   Figure                                  jicin_ec_320_r44  r44
   ======================================  ================  =============
   axi_clk later than core_clk, at most    38.6 ps           30.6 ps
   axi_clk earlier than core_clk, at most  24.8 ps           29.3 ps
   ======================================  ================  =============

The own clock report of run jicin_ec_320_r44 gives the tree's insertion
delay, taken as the late arrival at every register and SRAM clock pin of
core_clk, as 241.2 to 269.9 ps at SS with 28.7 ps of skew over the block,
177.5 to 198.3 ps at TT and 141.1 to 158.6 ps at FF. At SS the earliest
pins are in the hub and the latest in E2. The ungated branch (sequencer,
core reset synchronizer and one spare flop) arrives at 257.2 to 262.4 ps at
SS, inside the gated window.

The two figures at SS come from the same layout and extraction and differ
in their pins and delay model, as the table below shows. The latency table
counts one clock pin per register and macro (4,999 pins) and takes the
midpoint of the early arrival, with the 0.95 early derate, and the late
arrival, with the 1.05 late derate. The clock report counts every tree
sink, the second clock pins of the five coefficient macros included (5,004
pins, 16 SRAM pins), and takes the late arrival alone.

.. table:: core_clk arrival at SS by delay model, run jicin_ec_320_r44 (ps)

   ==================================  ======  ================
   Figure                              Pins    Range
   ==================================  ======  ================
   midpoint, latency table             4,999   222.6 to 247.6
   late arrival, clock report          5,004   241.2 to 269.9
   ==================================  ======  ================

13.5 Power and drop
-------------------

The block's static drop limit stays at 3% per rail, and section 8 applies.
The drop analysis adds the macro powers of section 12 at grade 1 for five
fakeregfile_32x46, five fakeram7_64x28 and one fakeram7_256x32. The figures
below are estimates, because the SRAM views carry typical timing and power
only.

.. table:: Power and drop of the derivative

   ======================  ================  ===================
   Figure                  jicin_ec_320_r44  r44, grade 1
   ======================  ================  ===================
   power, workload at TT   75.5 mW           89.1 mW
   static drop VDD         1.71%             1.81%
   static drop VSS         1.83%             1.56%
   ======================  ================  ===================

The figures come from the sign-off of each run (power and ir items of the
sign-off runs jicin_ec_320 and jicin_ec of the release run). In the
derivative the drop on VDD peaks at 12.0 mV at E1's coefficient macro on
the north leg, and on VSS at 12.8 mV at a register of E3 on the south edge
(``g_engine[3].u_engine.history_address[1]``, at x = 36.9 um). Every
macro holds an M8 strap of each net (specification, section 15.3, and the
strap check of run jicin_ec_320_r44).

13.6 Constraints and exceptions
-------------------------------

The derivative is constrained by the files of the 384-tap block with the
figures of grade 1. The exceptions and the case analysis of section 4 apply
unchanged, with a bound of 941.18 ps in ``func`` and 10 ns in ``shift``. The
sign-off of run jicin_ec_320_r44 (sign-off run jicin_ec_320 of the release
run) counts 38 exceptions and 248 excepted endpoints, as that of run r44
does. The port budgets are those of the grade-1 column in section 12,
counted from the mean arrival of section 13.4. Over both modes and all
corners the same sign-off meets setup by +56.7 ps (func, SS) and hold by
+9.3 ps (FF).

13.7 Registers
--------------

The registers, offsets and access are those of the 384-tap block, and the
software sequence of section 5 holds. Only the fields that follow the
engine count differ ("Jicin-EC ports and registers", section 5).

* ID reads 0x4A45_0505, with ENGINES 5 in [15:8].
* SPAN takes 1 to 5. It resets to 5, and a write above 5 stores 5.
* STATUS.FILLED rises at a fill count of 64 x SPAN + 2, at most 322.

13.8 Hand-off views
-------------------

``make handoff BLOCK=jicin_ec_320`` writes the views below under
build/handoff_320 from one final DEF, whose sha256 the manifest records
with that of every file. It stops unless every view names the block's cell
and every table names that DEF.

.. table:: Hand-off views of the derivative

   ==========  ====================================  ======================================================
   View        File                                  Content and what it rests on
   ==========  ====================================  ======================================================
   GDS         jicin_ec_320.gds                      as in section 7
   LEF         jicin_ec_320.lef                      abstract of the final layout, notch free, compared
                                                     with the 384-tap block's pins (section 13.3)
   Liberty     jicin_ec_320_{ss,tt,ff}.lib           timing model of one corner each, from the functional
                                                     constraints of grade 1 without driving cells; each
                                                     minimum period must lie within grade 1's, because no
                                                     second grade is written to compare with
   Netlist     jicin_ec_320.v                        final netlist with the scan chains, the trunk and the
                                                     hold chains
   SPEF        jicin_ec_320.spef                     as in section 7
   SDC         jicin_ec_320.func.sdc and             func and shift at grade 1, written from the final
               jicin_ec_320.shift.sdc                layout with the port budgets' reference pin resolved
   Spare map   jicin_ec_320.spares.csv               the committed map, copied once the final DEF matches it
   Tables      jicin_ec_320.pins.rst,                pin order, clock trunk and clock pair tables, written
               jicin_ec_320.trunk.rst and            from the same final DEF
               jicin_ec_320.pair.rst
   Manifest    jicin_ec_320.manifest                 sha256 of the final DEF and of every file above
   ==========  ====================================  ======================================================

The hand-off stops unless every minimum period of the core_clk models lies
within 941.18 ps and the pin order comparison passes, and it checks that a
copy with ``res_ready`` moved to the notch's west edge fails that
comparison. In the hand-off of run jicin_ec_320_r44 the minimum core_clk
periods are 894.81 ps (SS), 643.17 ps (TT) and 512.38 ps (FF), and the
comparison passes for 180 signal and 2 supply pins.

The cell inside every view is named jicin_ec_320, so one library can hold
the derivative beside the 384-tap block (jicin_ec), and an abstract loaded
under the wrong name gives an error at the chip's netlist read. The manifest
fails on a view that names another cell, and ``make handoff
BLOCK=jicin_ec_320`` shows it on a copy of the LEF that names jicin_ec.
Instance names below the top are those of the 384-tap block.

13.9 Differences from the 384-tap block
---------------------------------------

The points below are what the chip sees differently.

* Five engines and 320 taps, 11 macros, seven regional clock gates.
* Speed grade 1 only. No timing view or constraint of grade 2 is written.
* A smaller outline, whose notch takes 35% of the width and 40% of the
  height (section 13.2). Pins keep their names, layers, edges and order,
  but not their positions.
* ID 0x4A45_0505 and SPAN from 1 to 5 (section 13.7).
* A core_clk latency 17.7 ps lower at SS, and a skew window that lets the
  axi_clk pin arrive up to 38.6 ps late or 24.8 ps early (section 13.4).
* Less power, with a worst drop close to that of the 384-tap block (1.83%
  against 1.81%, section 13.5).
* Its own cell name, jicin_ec_320, so one library can hold both blocks
  (section 13.8).
* The hand-off adds a manifest and the generated tables, and replaces the
  drop-in comparison with the pin order comparison (section 13.8).
