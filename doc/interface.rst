..
   ===========================================================================
   interface.rst : Jicin-EC ports and registers
   ===========================================================================

=====================================
Jicin-EC ports and registers
=====================================

1 Ports
=======

The block has the ports below. Inputs are sampled and outputs launched on the
rising edge of the clock named.

.. table:: Ports

   =================  ===  =====  =========  ===============================================================
   Port               Dir  Width  Clock      Function
   =================  ===  =====  =========  ===============================================================
   core_clk           in   1                 main clock, 1.0625 GHz (grade 2: 1.1875 GHz)
   core_rst_n         in   1      async      core reset, active low
   axi_clk            in   1                 register clock, 2:1 of core_clk, rising edges aligned
   axi_rst_n          in   1      async      register reset, active low
   rx_clk             in   1                 receive sample clock, 31.25 MHz (grade 2: 34.93), from the AFE
   rx_rst_n           in   1      async      receive path reset, active low
   rx_data            in   14     rx_clk     receive sample, two's complement
   rx_valid           in   1      rx_clk     rx_data holds a sample
   tx_clk             in   1                 reference sample clock, 31.25 MHz (grade 2: 34.93)
   tx_rst_n           in   1      async      reference path reset, active low
   tx_data            in   14     tx_clk     reference sample, two's complement
   tx_valid           in   1      tx_clk     tx_data holds a sample
   res_data           out  16     core_clk   residual e(n), two's complement, 1/4 input LSB
   res_valid          out  1      core_clk   res_data holds a residual
   res_ready          in   1      core_clk   the equalizer takes the residual
   s_axi_aw*, w*, b*  AXI         axi_clk    AXI4-Lite write channels, 12-bit address, 32-bit data
   s_axi_ar*, r*      AXI         axi_clk    AXI4-Lite read channels
   scan_en            in   1      static     scan shift enable; opens every clock gate
   test_mode          in   1      static     test mode; bypasses the reset synchronizers
   scan_in            in   8      per chain  scan chain inputs (0-4 core_clk, 5 axi_clk, 6 rx_clk, 7 tx_clk)
   scan_out           out  8      per chain  scan chain outputs
   =================  ===  =====  =========  ===============================================================

The AXI4-Lite port has the signals ``s_axi_awaddr[11:0]``, ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_araddr[11:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``,
``s_axi_rvalid`` and ``s_axi_rready``. It has no protection signals.

2 Sample ports
==============

A sample is taken on every ``rx_clk`` (``tx_clk``) edge at which ``rx_valid``
(``tx_valid``) is 1 and the FIFO pair is out of reset. The ports have no
ready. A receive sample that finds the receive FIFO full is dropped and sets
STATUS.RX_OVERFLOW. Samples that arrive while a FIFO pair is in reset, or
during a flush, are dropped without a flag. Section 2.2 of the specification
gives the converter clock edge from which each write side takes samples again
after a reset. While the link is down the receive FIFO is not read, so it
fills, and the samples that find it full are dropped without a flag as well.

Receive samples arrive every 34 core_clk cycles at the nominal rates, and a
period takes 33 cycles, so the block keeps up with the receive rate with one
cycle in 34 to spare. ``res_ready`` may stay low for up to 16 receive
sample periods (512 ns at grade 1, 458 ns at grade 2) after the output
stage has filled, and no sample is lost. The output stage holds two
residuals, and the receive FIFO holds 20 samples, two more than such a
stall needs (specification, section 2.3).

3 Residual port
===============

The residual port is a valid/ready handshake on core_clk. A residual is
transferred in a cycle with ``res_valid`` and ``res_ready`` both 1.
``res_valid`` does not depend on ``res_ready``, and once it is 1,
``res_data`` holds until the transfer. Residuals leave in the order of their
receive samples, one per receive sample popped, each exactly once. With
``res_ready`` high, a residual leaves at most 48 core_clk cycles after its
sample became visible at the core side of the receive FIFO. ``res_valid`` is
0 while the link is down.

``res_valid`` falls when ``core_rst_n`` is asserted, before the next
``core_clk`` edge, and stays 0 until residuals of a new link-up leave. The
residuals held in the output stage are lost, so a residual offered in the
cycle in which ``core_rst_n`` falls is not transferred, even with
``res_ready`` high. At power-up ``res_valid`` is 0 while ``core_rst_n`` is
low.

4 Register access
=================

The register port is an AXI4-Lite slave on axi_clk. The address and data
channels of a write may arrive in either order or together. The slave
accepts one write and one read at a time: ``s_axi_awready`` and
``s_axi_wready`` stay low from the acceptance of a write until its response
is taken, and ``s_axi_arready`` stays low from the acceptance of a read
until its data is taken. The response is OKAY for a mapped address and
SLVERR for an unmapped one (0x034 and above), which reads as 0 and ignores
writes. Address bits [1:0] are ignored. Byte strobes apply to every writable
register. A write merges its strobed bytes into the held value, and the
clamp of SPAN or BULK_DELAY applies to the merged field.

Every ready and both response valids (``s_axi_bvalid`` and
``s_axi_rvalid``) fall when axi_rst_n is asserted, before the next
``axi_clk`` edge, so no channel accepts a transfer or offers a response while
axi_rst_n is low. A transfer in progress when it asserts is lost, and a
response not yet taken is never given. After axi_rst_n rises, no
ready is 1 at the first three ``axi_clk`` edges. A request that the master
holds across the reset, as AXI requires, is accepted at the fourth edge
after the release at the earliest, and answered. A release inside the
recovery window of the reset synchronizer moves this by one edge.

A write is accepted at the ``axi_clk`` edge that completes the later of its
address and data handshakes. The register takes the new value at that edge
and holds it from the ``axi_clk`` cycle, and so from the ``core_clk`` cycle,
that begins there. A read and a write of the same register accepted in the
same cycle return the value before the write.

5 Registers
===========

The table lists the registers of release 3.0 (six engines). Release 2.1 differs only in ID[7:0] (0x04), and
release 2.0 also in RES_POWER[31], which reads 0 there (section 8).
Reserved bits read as 0 and ignore writes. Writes to a read-only register are ignored and get OKAY.

.. table:: Register map

   =======  ===========  ======  ============  ============================================================
   Offset   Name         Access  Default       Fields
   =======  ===========  ======  ============  ============================================================
   0x000    ID           RO      0x4A45_0605   [31:16] 0x4A45, [15:8] ENGINES (6), [7:0] release (0x05)
   0x004    CTRL         RW      0             [0] LINK_UP, [1] CLEAR, [2] ADAPT, [3] LOOP
   0x008    SPAN         RW      6             [2:0] engines in use, 1 to ENGINES (6)
   0x00C    BULK_DELAY   RW      64            [8:0] reference samples, 8 to 488
   0x010    STEP         RW      0             [31:0] signed phase step per period
   0x014    LOOP_GAIN    RW      0x0000_0A02   [4:0] KP_SHIFT, [12:8] KI_SHIFT
   0x018    MU_SHIFT     RW      2             [3:0] LMS step shift
   0x01C    STATUS       RO/W1C  0             [0] LINK_ACTIVE, [1] COEF_VALID, [2] FILLED, [3] FRESH,
                                               [8] RX_OVERFLOW (W1C), [9] WINDOW_ERROR (W1C)
   0x020    PHASE        RO      0             [31:0] phase of the latest period
   0x024    BASE         RO      0             [8:0] base index b of the latest period, [24:16] write index w
   0x028    RECENTRES    RO      0             [15:0] re-centres since core reset, wrapping
   0x02C    PERIODS      RO      0             [31:0] periods started since core reset, wrapping
   0x030    RES_POWER    RO      0             [29:0] running mean of the squared residual,
                                               [31] VALID
   =======  ===========  ======  ============  ============================================================

CTRL
   LINK_UP brings the link up (0 to 1) or down (1 to 0), as in section 8 of
   the specification. CLEAR requests a coefficient clear pass at the next
   link-up. It is not cleared by hardware, so every link-up while it is 1
   clears the coefficients. ADAPT enables the coefficient update and LOOP the
   timing loop.

SPAN
   A write below 1 stores 1, and a write above ENGINES stores ENGINES. The
   value is captured at link-up and holds until the next link-up.

BULK_DELAY
   A write below 8 stores 8, and a write above 488 stores 488. The value is
   used at every re-centre.

STEP, LOOP_GAIN, MU_SHIFT, CTRL.ADAPT, CTRL.LOOP
   Each period uses the values held in the cycle in which it pops its
   sample, which with ``res_ready`` high and no sample queued is the visible
   cycle V(n) of the sample. A write that holds in V(n) is used from period
   n, and one accepted at the edge that begins c0 = V(n) + 1 or later from
   period n + 1. Section 5.4 of the specification gives the rule and the
   results that each setting moves.

STATUS
   LINK_ACTIVE is 1 in the states UP and DRAIN. COEF_VALID is 1 once a clear
   pass has finished, and returns to 0 at a core reset. FILLED is 1 when the
   fill count of the latest period reached ``64 * SPAN + 2``. FRESH is 1 when
   the latest period's four interpolator samples were fresh, and is 0 for a
   re-centre period. RX_OVERFLOW and WINDOW_ERROR are sticky. Writing 1
   clears them. A write of 1 accepted at an ``axi_clk`` edge clears a sticky
   bit that the hardware set at that ``core_clk`` edge or earlier. A bit set
   at the next ``core_clk`` edge or later stays 1. Both are cleared by a
   core reset.

STATUS, RECENTRES, PERIODS
   A read accepted at an ``axi_clk`` edge returns the values held before
   that edge. Each of the following changes at a ``core_clk`` edge, with
   c0 to c7 the cycles of a period as in section 5.2 of the specification:

   * PERIODS counts a period, and RECENTRES a re-centre whose stamp has
     measured the reference stream, at the edge that begins its c0.
   * FILLED and FRESH take the values of period n at the edge that begins
     its c1.
   * WINDOW_ERROR is set at the edge that begins c7 of the period whose
     window check fails.
   * RX_OVERFLOW is set at the fourth ``core_clk`` edge after the ``rx_clk``
     edge that drops the sample, or the fifth when that ``rx_clk`` edge falls
     in the synchronizer's window.
   * COEF_VALID is set at the 34th ``core_clk`` edge after the ``axi_clk``
     edge that accepts LINK_UP, when a clear pass runs.
   * LINK_ACTIVE rises at the edge at which FLUSH ends. It falls at the
     second edge after the RES_POWER update of the last residual transferred
     in DRAIN, or at the first edge after DRAIN begins when no residual is
     outstanding then.

ID
   ID[7:0] gives the release: 0x01 for release 1.0, 0x02 for release 1.1,
   0x03 for release 2.0, 0x04 for release 2.1 and 0x05 for release 3.0, whose
   ID word is 0x4A45_0605. ID[15:8] gives the engine count.

PHASE, BASE, RECENTRES, PERIODS, RES_POWER
   Read directly from the core domain. Each read is one sample of the value,
   taken in the cycle of the read.

PHASE, BASE
   PHASE and BASE[8:0] take the phase and base of period n at the
   ``core_clk`` edge that begins its cycle c5, five cycles after its c0. A
   read accepted at a later edge, up to and including the edge that begins
   c5 of period n + 1, returns them. BASE[24:16] gives ``w`` as it is in the
   cycle of the read.

RES_POWER
   A running mean of the squared residual, updated once for each residual
   transferred on the residual port. With e(n) the transferred ``res_data``
   taken as a signed 16-bit value, the register holds::

      P(n) = P(n-1) + ((e(n)^2 - P(n-1)) >>> 8)

   The difference is formed exactly, in at least 32 bits, and the shift is
   arithmetic, so it rounds toward minus infinity. Each step closes at most
   1/256 of the distance to a square of at most 2^30, so P stays at or above
   0 and below 2^30. No saturation is needed, and bit 30 reads 0. A
   constant residual e settles P between e^2 - 255 and e^2. The time constant is 256 residuals
   (about 8.2 us at grade 1 and 7.3 us at grade 2).

   The square is formed by a sequential multiplier, one bit of the residual
   a cycle, so an update comes 17 core_clk edges after a transfer, or 17
   edges after the update before it, whichever is later. A transfer is at
   the core_clk edge that samples ``res_valid`` and ``res_ready`` both 1.
   With u(0) = minus infinity, the update of the n-th transfer after a core
   reset, at edge k(n), comes at edge::

      u(n) = max(k(n), u(n-1)) + 17

   A single transfer at edge k thus updates at edge k + 17, and two
   transfers at edges k and k + 1 update at k + 17 and k + 34. RES_POWER
   takes the new value at edge u(n). A read whose address is accepted at an
   axi_clk edge at or after core_clk edge u(n) + 1 returns it, and one
   accepted at edge u(n) returns the value before it.

   A core reset clears RES_POWER within two core_clk edges of the assertion
   of core_rst_n, and drops a residual whose update has not come yet. It
   reads 0 until the update of the first transfer after the reset. An AXI
   reset, a receive or transmit converter reset and a link-down leave
   RES_POWER as it is: the link goes down only after the update of the last
   residual transferred (section 8.3 of the specification), so the value
   read while the link is down includes every residual that left the block.
   A link-up does not clear it.

RES_POWER.VALID (bit 31, release 2.1)
   VALID tells whether RES_POWER[29:0] holds a measurement. A core reset
   clears it within two core_clk edges of the assertion of core_rst_n, as it
   clears RES_POWER, and it is set at the core_clk edge u(1) at which
   RES_POWER takes the update of the first transfer after the reset. It then
   stays 1 until the next core reset. An AXI reset, a receive or transmit
   converter reset, a link-down and a link-up leave it as it is.

   One read returns the value and its flag together. A read whose address is
   accepted at an axi_clk edge at or before core_clk edge u(1) returns
   VALID = 0 with RES_POWER[29:0] = 0, and one accepted at edge u(1) + 1 or
   later returns VALID = 1 with the first value or a later one. The slave
   accepts reads only at axi_clk edges, every second core_clk edge, and
   keeps ``s_axi_arready`` low until the data of a read is taken one axi_clk
   edge later at the earliest, so two reads are at least four core_clk edges
   apart. After one core reset, reads can thus come at u(1) and u(1) + 4, or
   at u(1) - 3 and u(1) + 1, but never at both u(1) and u(1) + 1. Software that
   needs a measurement reads RES_POWER until VALID is 1; a 0 with VALID = 1
   is a measured 0. The flag is in RES_POWER rather than in STATUS because
   the slave takes one read at a time, so a flag in another register could
   be read on either side of the update.

   In release 2.1 VALID is held in a register that scan does not reach (see
   the integration notes, section 11). Release 2.0 reads bit 31 as 0.

The 320-tap derivative (jicin_ec_320) has five engines and the same
registers, offsets, access and timing. Only the fields that follow the
engine count differ, as the table shows.

.. table:: Registers that follow the engine count

   ========  =======  ============================  ============================
   Offset    Name     384-tap block (6 engines)     320-tap derivative (5 engines)
   ========  =======  ============================  ============================
   0x000     ID       0x4A45_0605                   0x4A45_0505
   0x008     SPAN     resets to 6, writes above 6   resets to 5, writes above 5
                      store 6                       store 5
   0x01C     STATUS   FILLED at a fill count of     the same rule, at most
                      64 * SPAN + 2, at most 386    64 * 5 + 2 = 322
   ========  =======  ============================  ============================

6 Requests that meet
====================

.. table:: Outcomes where requests meet

   ==============================================================  =====================================================
   Case                                                            Outcome
   ==============================================================  =====================================================
   AXI read and write of one register accepted in the same cycle   the read returns the value before the write
   write of 1 to a sticky bit accepted at axi_clk edge k           cleared if set at edge k or earlier, else stays 1
   write of STEP, gains, MU_SHIFT, ADAPT or LOOP while running     used from the first period that pops while it holds
   write of SPAN while the link is up                              used from the next link-up
   write of BULK_DELAY while the link is up                        used at the next re-centre
   CLEAR written while the link is up                              a clear pass runs at the next link-up
   LINK_UP written 0 during FLUSH                                  FLUSH finishes, then DRAIN and DOWN
   LINK_UP written 0 and then 1 during FLUSH                       FLUSH ends in UP, the 0 is not kept
   LINK_UP written 1 during DRAIN                                  DRAIN finishes, then DOWN and a new link-up
   core_rst_n alone, link up                                       core state, RES_POWER and VALID cleared; a new link-up follows
   axi_rst_n alone, link up                                        registers to defaults; the link goes down; RES_POWER and VALID hold
   RES_POWER read at the edge of its update u(n)                   the read returns the value before the update
   RES_POWER read at u(1), the first update after a core reset     VALID = 0 and RES_POWER[29:0] = 0; at u(1) + 1 VALID = 1
   read held with RREADY low while the next address is presented   the held data does not change until RREADY is 1
   residuals transferred in consecutive cycles                     RES_POWER takes each in order, 17 edges apart
   link-down while an update of RES_POWER is due                   the link goes down after the update
   rx_rst_n alone in mid-traffic                                   receive samples lost; next period is a re-centre
   tx_rst_n alone in mid-traffic                                   bypass until fresh samples fill; re-centre on the
                                                                   first stamp that measured the new stream
   receive FIFO overflow                                           sample dropped; RX_OVERFLOW; next sample taken re-centres
   base outside the window                                         WINDOW_ERROR; that period re-centres
   ==============================================================  =====================================================

7 Timing at the ports
=====================

The table gives the budgets outside the block at both speed grades. Grade 2
runs every clock 19/17 times faster, and its maximum budgets are grade 1's
times 17/19, rounded up to the picosecond. Receive and reference ports are
timed against their clock pins, because both clocks are forwarded with the
data. Other budgets count from the mean clock arrival at the registers.
Every input is driven by a BUFx2_ASAP7_75t_R and every output sees 5 fF.

.. table:: Port budgets

   ===============================  ========  =========================  =========================  ======================
   Ports                            Clock     Grade 1 max / min          Grade 2 max / min          Direction
   ===============================  ========  =========================  =========================  ======================
   rx_data, rx_valid                rx_clk    14.4 / 1.0 ns (pin)        12.885 / 1.0 ns (pin)      input
   tx_data, tx_valid                tx_clk    16.0 / 1.0 ns (pin)        14.316 / 1.0 ns (pin)      input
   res_ready                        core_clk  420 / 0 ps                 376 / 0 ps                 input
   res_data, res_valid              core_clk  470 / 0 ps                 421 / 0 ps                 output
   s_axi_*                          axi_clk   750 / 0 ps                 672 / 0 ps                 input and output
   scan_in[4:0] (func)              core_clk  471 / 0 ps                 471 / 0 ps                 input
   other scan ports (func)          own       half a cycle / 0           half a cycle / 0           input and output
   every port (shift)               own       5 / 0 ns (pin)             5 / 0 ns (pin)             input and output
   ===============================  ========  =========================  =========================  ======================

The scan inputs of the core_clk chains keep 471 ps in ``func`` at both
grades. Since release 3.0 each of them reaches its chain through an AND with
``scan_en``, and ``res_ready`` reaches its register through an AND with the
inverse of ``scan_en``, so no path starts at these scan inputs in ``func``
or at ``res_ready`` in ``shift``. Shift runs at 100 MHz at both grades. Nothing else
seen at the ports or registers differs between the grades: every cycle
figure of sections 3 to 6 holds at both.

8 Release history
=================

The ports and the port budgets are the same in every release. The table
gives what changed at the registers and at the ports.

.. table:: Register changes by release

   =======  ============  ==========================================================  =====================================
   Release  ID[7:0]       Change                                                      Layout
   =======  ============  ==========================================================  =====================================
   1.0      0x01          first release                                               new
   1.1      0x02          RES_POWER at 0x030, updated at edge k + 1 of a transfer     ECO on 1.0, base layers changed
   2.0      0x03          RES_POWER updated at edge u(n) (section 5), and a           new, with spare cells
                          link-down waits for the last update
   2.1      0x04          RES_POWER[31] VALID (section 5); ID 0x4A45_0604             metal-only change on 2.0: M1 to M7
                                                                                      and their vias, with spare cells
   3.0      0x05          ID 0x4A45_0605                                              new layout of both speed grades
   4.2      0x05          none; readies low in axi_rst_n (section 4), receive FIFO    new layouts of both blocks
                          of 20 (section 2), re-centres and resets as in the
                          specification, sections 2.2, 2.3 and 6.4
   4.3      0x05          none; response valids low in axi_rst_n (section 4),         new layouts of both blocks
                          res_valid low in core_rst_n (section 3), re-centres as
                          in the specification, section 6.3
   4.4      0x05          none; WINDOW_ERROR and re-centres after a long stall as     new layouts of both blocks
                          in the specification, sections 6.2 and 6.3
   =======  ============  ==========================================================  =====================================
