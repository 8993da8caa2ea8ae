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
