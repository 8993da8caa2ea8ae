..
   ===========================================================================
   release_2_1.rst : release 2.1, a metal-only change on release 2.0
   ===========================================================================

=============
Release 2.1
=============

1 Change
========

Release 2.1 adds RES_POWER[31] VALID and reads ID 0x4A45_0604 ("Jicin-EC
ports and registers", sections 5 and 8). The change is made on the routed
release 2.0 layout in M1 to M7 and their vias only, with spare cells of
release 2.0. No cell is added, removed, resized or moved, and the fill, the
clock tree, M8 and M9 stay as 2.0 built them.

2 Estimate against the spare supply
===================================

The estimate below comes from the plan's gate count, checked against the
mapping's query of the routed 2.0 netlist, which ran before the first layout
run of the change. The tables were written down after that run. The set logic of VALID
is next VALID = reset_n and (VALID or update), made from the flop's QN, the
unit's inverted update and its synchronized reset. RES_POWER[31] takes the
term RES_POWER decode and VALID, made from the read path's existing inverted
decode and QN, and joins the read value of bit 31 ahead of its load gate.
Bits 0 and 1 of the ID lose the ID decode by moving an input onto a tie
net, which takes no cell, and bit 2 gains it by a spare gate.

.. table:: Spare cells needed, by function

   ============================  ==========  ===================================
   Function                      Region      Cells
   ============================  ==========  ===================================
   VALID register                OUT         1 SDFHx1 (interface branch)
   next VALID                    OUT         2 NAND2x1, 1 INVx2
   RES_POWER[31] with VALID      REGS        2 NOR2x1, 1 INVx2
   ID bit 2 with the ID decode   nearest     1 NOR2x1, 1 INVx2
   ID bits 0 and 1               none        2 inputs moved onto a tie net
   ============================  ==========  ===================================

The table gives the need against the supply of the regions that the change
draws on. Each cluster holds two INVx2, two NAND2x1, two NOR2x1, one AOI22x1,
one XOR2x1, one FAx1, one BUFx4, one SDFHx1 and one TIELOx1.

.. table:: Need against supply

   ========  ========  ===============  ===============  ===============  ================
   Region    Clusters  SDFHx1           NAND2x1          NOR2x1           INVx2
   ========  ========  ===============  ===============  ===============  ================
   OUT       2         1 of 2 (iface)   2 of 4           0 of 4           1 of 4
   REGS      2         0 of 2           0 of 4           2 of 4           1 of 4
   nearest   24        0 of 24          0 of 48          1 of 48          1 of 48
   total               1 of 24          2 of 48          3 of 48          3 of 48
   ========  ========  ===============  ===============  ===============  ================

Nine spare cells are needed, of the 288 that release 2.0 carries. Had the
read path held no inverted RES_POWER decode, one more INVx2 would have come
from the REGS cluster.

3 Mapping as made
=================

``make metal-map`` runs flow/metal_eco.py on the routed 2.0 DEF. It finds
each net by its function, simulating the 2.0 netlist over 2,048 lanes in
which the read address sweeps the register map and then alternates between
ID and RES_POWER, with an update of the RES_POWER unit due in every fourth
lane. Before it writes the list it applies its edits to a copy of the
connections and checks the D pin of every read-data register, and the next
state of VALID, against the register map of 2.1, with held data and resets
included. The nets that it found are listed below.

.. table:: Nets taken from the 2.0 netlist

   ==================  ============================================  ==========================
   Net                 Function                                      Driver
   ==================  ============================================  ==========================
   ``_08315_``         RES_POWER unit, update inverted               OR3 of busy_q and step_q
   ``net627``          synchronized core reset, as the unit takes    buffer of the unit's reset
                       it (pin in test mode, second stage else)      tree
   ``_07670_``         RES_POWER decode, inverted                    OR5 of the address bits
   ``_07649_``         synchronized AXI reset                        inverter of the read path
   ``_07697_``         ID decode                                     AND2 of the address bits
   ``_08005_``         read value of bit 31 ahead of its load gate   AO332 of the read path
   ``_07736_``         read value of bit 2 ahead of its load gate    OR4 of the read path
   ==================  ============================================  ==========================

The change uses ten spare cells and moves four pins of release 2.0 cells.
The table lists each cell with the nets cut and connected. Every input of a
used cell that the table does not name was on its cluster's tie net and
stays there, and the flop's CLK, SE and SI stay as built.

.. table:: Spare cells used and pins moved

   ======================  ===========  ======  =================================  ==========================================================
   Cell                    Type         Region  Function                           Pins: from tie or open, to
   ======================  ===========  ======  =================================  ==========================================================
   ``spare_OUT_1_flop``    SDFHx1       OUT     VALID register, interface branch   D: tie to metal_valid_next; QN: open to metal_valid_n
   ``spare_OUT_1_nand0``   NAND2x1      OUT     VALID or update                    A: metal_valid_n; B: _08315_; Y: metal_valid_held
   ``spare_OUT_1_nand1``   NAND2x1      OUT     cleared by the core reset          A: metal_valid_held; B: net627; Y: metal_valid_kept_n
   ``spare_OUT_1_inv0``    INVx2        OUT     next VALID                         A: metal_valid_kept_n; Y: metal_valid_next
   ``spare_REGS_1_nor0``   NOR2x1       REGS    VALID with the RES_POWER decode    A: _07670_; B: metal_valid_n; Y: metal_power_valid
   ``spare_REGS_1_nand0``  NAND2x1      REGS    VALID term with the AXI reset      A: metal_power_valid; B: _07649_; Y: metal_power_valid_n
   ``spare_REGS_1_inv0``   INVx2        REGS    read value 31, inverted            A: _08005_; Y: metal_rdata31_n
   ``spare_REGS_1_nand1``  NAND2x1      REGS    read value 31 with VALID           A: metal_rdata31_n; B: metal_power_valid_n; Y: metal_rdata31
   ``spare_REGS_1_nor1``   NOR2x1       REGS    read value 2 with the ID decode    A: _07736_; B: _07697_; Y: metal_rdata2_n
   ``spare_REGS_1_inv1``   INVx2        REGS    read value 2 with the ID decode    A: metal_rdata2_n; Y: metal_rdata2
   ``_36987_``             AO32x1 (SL)  REGS    load gate of bit 31                B1: _08005_ to metal_rdata31
   ``_36718_``             AO32x1 (SL)  REGS    load gate of bit 2                 A1: _07736_ to metal_rdata2
   ``_36679_``             OR5x2 (SL)   REGS    read value of bit 0                E: _07697_ to spare_E3_0_low (tie)
   ``_36698_``             OR5x2 (SL)   REGS    read value of bit 1                E: _07697_ to spare_E3_0_low (tie)
   ======================  ===========  ======  =================================  ==========================================================

Against the estimate of section 2, bit 31 took four cells instead of three:
its read value ahead of the load gate already carries the AXI reset, so the
term must carry it too (section 6). All read-side gates come from cluster
spare_REGS_1, which is 10 um from the load gate of bit 2 and 3 um from that
of bit 31. The two OR5 gates of bits 0 and 1 sit 6 um from cluster
spare_E3_0, whose tie net is the nearest, so their inputs moved onto it;
no other cell of that cluster is used.

4 Timing of the new paths
=========================

``make metal-layout`` writes build/metal/7_metal.paths.rpt, the worst path
through each new net: setup at SS and hold at FF, in both modes, from the
extracted layout with the flow's own timing of the scenes. The table gives
it by function. Sign-off's slack check passed on the same layout at every
corner (section 5).

.. table:: Worst new paths, ps

   ===========================================  ===========  ===========  =========  ==========
   New nets                                     Setup func   Setup shift  Hold func  Hold shift
                                                SS           SS           FF         FF
   ===========================================  ===========  ===========  =========  ==========
   metal_valid_held, _kept_n, _next (set)       +547.6       +4610.5      +50.9      +50.9
   metal_valid_n (QN to the set logic and 31)   +641.4       +9700.2      +46.7      +46.7
   metal_power_valid, _valid_n (VALID term)     +487.5       +4570.6      +46.7      +29.3
   metal_rdata31_n, metal_rdata31 (bit 31)      +367.5       +4400.2      +46.7      +29.3
   metal_rdata2_n, metal_rdata2 (bit 2)         +214.0       +4365.3      +123.7     +79.6
   ===========================================  ===========  ===========  =========  ==========

The narrowest new margin is hold in shift at FF from ``s_axi_araddr[2]`` to
``r_data_q[31]`` through the VALID term (+29.3 ps): the address reaches the
term through its hold chain and the existing decode, as DR-21 asks. The set
logic of VALID starts at the unit's own registers and the reset synchronizer
and ends at the spare flop on the same branch. Bit 2 is the slowest new
setup path at +214.0 ps.


5 Figures against release 2.0
=============================

Both columns come from the closing run of section 7, in which 2.0 was built
from nothing and 2.1 was made on that layout. The 2.0 layout of that build
is the released one, byte for byte (DEF sha256 8815db62...). The timing of
the block is that of 2.0 to within 0.01 ps, because no path that was
critical in 2.0 runs through the changed nets.

.. table:: Sign-off figures of both layouts of the closing run

   ===================================  ====================  ====================
   Figure                               Release 2.0           Release 2.1
   ===================================  ====================  ====================
   setup, func, SS / TT / FF            +9.6 / +131.4 /       +9.6 / +131.4 /
                                        +196.1 ps             +196.1 ps
   hold, func, SS / TT / FF             +32.0 / +18.5 /       +32.0 / +18.5 /
                                        +9.7 ps               +9.7 ps
   setup, shift, SS                     +3456.3 ps            +3456.3 ps
   hold, shift, FF                      +4.678 ps             +4.675 ps
   synthesized cells                    32,159                32,155 (patched)
   placed cells, cell area              38,741, 5,809.2 um2   38,741, 5,809.2 um2
   registers                            6,504                 6,505 (VALID)
   signal wire                          194,549 um            194,728 um
   power, workload at TT                90.21 mW              89.91 mW
   macro power                          69.11 mW              68.96 mW
   static drop VDD / VSS                1.81% / 1.57%         1.81% / 1.56%
   DRC markers, LVS                     0, pass               0, pass
   coverage, lines / branches           99.4% / 99.3%         99.4% / 99.3%
   mutants, all / control               30 of 30, 19 of 20    30 of 30, 19 of 20
   ===================================  ====================  ====================

Power and drop differ because the workload run of the 2.1 bench is not that
of 2.0: it adds its first short stream, the second set of resets and the
held reads. The own checks gave the same clock figures on both layouts
(insertion 256.1 to 288.7 ps at SS, skew 32.6 ps over the block and at most
8.3 ps in a region), the same enable slack (setup at least +610.2 ps, hold
at least +77.9 ps) and the same SLVT share (14.89%).

The frozen check compared the 2.1 DEF with the 2.0 DEF of the same build.
Every item passed with no change: ports, pins, pin order, outline, base
layers (every cell and filler in its place), clock tree, and the layers V0,
V7, M8, V8 and M9. Its figures were 0 cells added, removed, moved and
resized, and 20 nets rerouted: the ten new nets and the ten existing nets
whose pins changed.


6 What failed on the way
========================

The first layout run stopped at the first connection with ODB-0369: the
spare cells are dont_touch from placement on, and the database refuses to
connect a pin of such a cell. The layout script now lifts the mark from the
cell and the nets of each connection and sets it again after it.

The first partial sign-off of the changed layout failed frozen on 13 layers,
M1 to M7 and V1 to V6, with 3 to 18 changes each. The configuration had
listed the layers that may change, but the key lists those that must not.
It now lists V0, V7, M8, V8 and M9, and frozen passed with 11 of 11 items.

The first mapping joined the term decode and VALID to the read value of bit
31 without the AXI reset. That read value is taken ahead of the load gate,
but synthesis had folded the reset into it, so in the first cycle of an AXI
reset with a read presented the register could load VALID instead of 0.
Sign-off equiv and rtl both failed on that register alone::

   fail registers: 1 of 6512 registers' next states differ from the synthesised netlist: u_regs.r_data_q[31]

The mapping had checked only the read-value nets. It now also checks the D
pin of every read-data register against the register map of 2.1, with the
hold and reset terms, and gives the term the synchronized AXI reset through
one more NAND2. Run on the first list, the extended check fails with
"D of r_data_q[31] is not as the register map of 2.1 gives it". With the
fix, equiv and rtl passed (6 of 6 and 7 of 7 items).

The mapping first took each gate by its role name, so bit 2 went to cluster
spare_E3_0, 14 um from its load gate, while spare_REGS_1 still had a free
NOR2 and inverter 10 um away. A slot now takes any free cell of its kind.

Power and ir failed once on the 2.1 layout while its configuration still
ran the 2.0 bench, whose workload expected RES_POWER without VALID
(``returned 0x80000090 ..., expected 0x00000090``). With the patched bench
both passed, and so did gatesim, which runs the bench on the synthesized
and the final netlist.

7 Run
=====

Release 2.1 is commit 3c54af4. The commits after it add documents, records
and the run table, and one change of flow/metal_eco.py that groups each
gate's connections in one call; from the 2.0 final and placed DEFs it
writes the same ECO lists, byte for byte, as the release commit. The release
was cloned into an empty folder, beside nothing but the locked limits, and
built once::

   make signoff SIGNOFF_FLAGS=--record THREADS=8

That rebuilt release 2.0 from synthesis to GDS and judged it, ran the own
checks of the 2.0 layout and the failing cases, including the mapping's
(eco_spare_used), then built the patched copy, synthesized it, mapped the
change onto the spares, routed it and judged release 2.1 with
signoff/jicin_ec_2_1.toml, and ran the own checks of the 2.1 layout. The
make run ended with exit 0 after 43.5 minutes. The two verdicts were::

   SIGNOFF PASS jicin_ec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jicin_ec_2_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The same build was then judged with the release bars, one configuration at
a time::

   signoff run signoff/jicin_ec.toml --release --out build/signoff/release_2_0
   signoff run signoff/jicin_ec_2_1.toml --release --out build/signoff/release_2_1

The first took 16.3 minutes and ended with
``SIGNOFF PASS jicin_ec: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``, its record check passing 16 of 16 figures
against those that the closing run had written. The second took 16.6 minutes
and ended with ``SIGNOFF PASS jicin_ec_2_1: 30 passed; not applicable:
antenna, rebuilt, levels, faults``, its record check passing 16 of 16
figures. Its frozen check and goals (no cell added, moved or resized)
passed as in the closing run.

The --record of the closing run wrote the same 14 figures of jicin_ec into
runs/signoff.csv as the release run of 2.0, and added 14 of jicin_ec_2_1.
The 2.1 DEF, the ECO list and the path report of that build are the same
files, byte for byte, as those of the work tree's build of the same sources
(DEF sha256 7aa896bd...), from which the marked spare map and the 2.1
layout picture were written.

The own checks passed on both layouts: the clock report per region with the
spare sinks, the enable slack at all eight gates in both modes at SS and FF,
the SLVT share, the layout check of the routed DEF, the spare check (of the
2.1 DEF against the 2.0 map marked with the used spares and the ECO list),
the scan shift through all eight chains of the final netlist, and the
four-state reset (of the 2.0 sources and of the patched ones). The failing
cases of the clock, enable, SLVT and spare checks and the mapping's own case
each failed as expected.

8 Hand-off
==========

``make handoff metal-handoff`` on the build of section 7 wrote the 2.0
views under build/handoff and the 2.1 views under build/metal/handoff: GDS,
LEF, Liberty at SS, TT and FF (each in a session of its own), netlist, SPEF,
the SDC by mode and the marked spare map, after the spare check of the 2.1
DEF against that map passed. The marked map written from that build equals
doc/generated/spare_map_2_1.csv. The abstracts were compared by
flow/lef_compare.py::

   size 142.56 x 95.04 um, 182 pins, 1091 pin shapes
   layer     obstructions, base     new  only in base  only in new
   M1                        37      37             0            0
   M2                       318     318             0            0
   M3                      2627    2626             6            5
   M4                      1698    1697            15           14
   M5                      3303    3299            42           38
   M6                      1217    1218             3            4
   M7                       816     817            23           24
   M8                        12      12             0            0
   M9                        19      19             0            0
   LEF COMPARE PASSED: same size and pins, shape for shape

The comparison was seen to fail once, on a copy of the 2.1 LEF with the
``axi_clk`` pin moved by 48 nm (``LEF FAIL: pin axi_clk differs in
direction, use or shape``, exit 1).
