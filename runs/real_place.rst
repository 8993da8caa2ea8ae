..
   ===========================================================================
   real_place.rst : first placements of the design
   ===========================================================================

==============================
First placements of the design
==============================

1 Design
========

Synthesis of the design (commit 82bdc9a with design.json) gives 30,573 cells,
5,756 of them registers, in 5,435 um2, and the 11 macros. The outline is
136.512 um by 90.720 um with the notch from (88.722, 54.540). Synthesis
already misses core_clk by 260 ps on a path from u_rx_rst_sync into
u_sequencer.u_rx_converter_sync, which the constraints do not cover yet.

2 Regions
=========

The regions were first sized before the first synthesis, for engines with
three times the registers of the design's. The hub did not fit::

   [ERROR GPL-0301] Utilization 170.988 % exceeds 100% in region HUB.

The hub was widened into the neck and down to 0.24 of the height, and the
south and east engines were narrowed. The adder tree's first level then went
beside its engine pairs (north_sum with E1, south_sum with E3) and its
second level to the west side with E2, instead of all of it at the west
edge.

.. table:: Placement of the design, functional mode, ideal clocks

   ======================  =========  ===========  ==========  ================
   Run                     WNS (ps)   TNS (ps)     hold (ps)   worst region
   ======================  =========  ===========  ==========  ================
   real_place_hub_full     stopped    n/a          n/a         HUB 148.8%
   real_place_regions      -326.43    -10,704      16.53       E4 68.3%
   real_place_adder_split  -187.56    -2,696       8.51        E3 69.6%
   ======================  =========  ===========  ==========  ================

The worst path of real_place_regions ran from u_adder_tree.engine_on[4]
through the south sum to the west edge. In shift mode the AXI ready outputs
miss by 430 ps: they follow their inputs through logic alone, and 5 ns in
and 5 ns out leave no time in a 10 ns period.

3 Flow decisions in place before the first placement
====================================================

Five decisions of the flow were taken before the design's first placement,
on a smaller netlist that is not kept. Each stands on its own reason, which
the design's runs since have borne out.

.. table:: Flow decisions and their reasons

   ===================================  ===================================================================
   Decision                             Reason
   ===================================  ===================================================================
   Logic joins the region of its        A flat netlist names only registers by module, so regions of
   neighbours (regions stage)           registers alone push all logic into the channels. Each other cell
                                        joins the region that at least 60% of its neighbours on nets of up
                                        to 16 pins are in, pass by pass.
   Regions dropped after global         Buffers of repair and of the clock tree join no region, so with the
   placement                            regions kept they fit only into the channels and hold repair runs
                                        out of room.
   Every clock propagated in both       Read with ideal clocks after the tree, the shift constraints hide
   modes once the tree stands           the latency that the tree puts in front of the registers, about
                                        280 ps, against inputs timed at the pin with a minimum delay of 0.
   Port pins on their layer's tracks,   Pins off the track grid cannot be left by the router, and supply
   M8 and M9 cut back to the die        straps a few nanometres past the die count as faults. Only M8 and
                                        M9 are cut, because the M1 rails on the die edge are drawn so.
   SLVT fillers in the fill list        Fill stops on the first SLVT cell without them.
   ===================================  ===================================================================
