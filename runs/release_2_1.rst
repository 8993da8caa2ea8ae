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
