..
   ===========================================================================
   specification.rst : Jicin-EC block specification
   ===========================================================================

==========================
Jicin-EC echo canceller
==========================

1 Design
========

Jicin-EC is a 384-tap fractionally spaced echo canceller for one port of a
full-duplex coherent QAM link. It takes receive samples from the AFE on
``rx_clk`` and transmit-reference samples from the modulator on ``tx_clk``,
both 14 bits at 31.25 MS/s, and delivers a 16-bit residual to the equalizer on
``core_clk`` at 1.0625 GHz. The far end runs its own symbol clock, so the
receive samples drift against the reference by up to 300 ppm.

A cubic Farrow interpolator resamples the reference onto the receive timing.
Six tap engines of 64 taps each form the echo estimate, which is subtracted
from the receive sample. A timing loop steers the interpolator phase by
correlating the residual with the slope of the echo estimate. Registers are
reached over AXI4-Lite on ``axi_clk``.

The block is implemented flat on ASAP7 as one level named ``jicin_ec``, with
13 SRAM macros in an L-shaped outline. The rate conversion follows "Digital
rate conversion with a non-rational ratio for high-speed echo-cancellation
modem", sections 3 and 4. The sign-error update on a delayed input vector
follows the simplified LMS of "Reduced-complexity echo canceller for
asymmetric rates", section 2.1.

The ports and registers are specified in "Jicin-EC ports and registers".
This document specifies the function, the schedule
and the implementation plan. A bit-exact reference model of sections 4 to 7
is in ``model/``.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has four clocks. Each has its own reset. The periods below are
those of speed grade 1, and section 2.5 gives those of grade 2.

.. table:: Clocks

   ============  ==================  ==========  ============  =====================================================
   Clock         Source              Period      Reset         Relation
   ============  ==================  ==========  ============  =====================================================
   core_clk      chip PLL            941.18 ps   core_rst_n    main clock
   axi_clk       chip divider        1882.36 ps  axi_rst_n     2:1 of core_clk, rising edges aligned at the ports, timed
   rx_clk        forwarded by AFE    32 ns       rx_rst_n      asynchronous
   tx_clk        transmit modulator  32 ns       tx_rst_n      asynchronous
   ============  ==================  ==========  ============  =====================================================

Paths between ``core_clk`` and ``axi_clk`` are timed as one synchronous
system, so register values cross between them without synchronizers. The
receive and reference samples cross into ``core_clk`` through asynchronous
FIFOs with Gray-coded pointers and two-flop synchronizers.

2.2 Resets
----------

All resets are active low. Each is asserted asynchronously and released
through a two-stage synchronizer in its own domain. Logic behind the
synchronizers uses synchronous reset, because no ASAP7 scan flop has an
asynchronous reset. The synchronizers are kept out of the scan chains.

The outcome of a reset of one domain alone is given below. A reset pulse of
any width, with or without an edge of its clock inside, has this outcome. No
port accepts a transfer while the logic behind it is in reset.

.. table:: Reset of one domain alone

   ============  ========================================================================================
   Reset         Outcome
   ============  ========================================================================================
   core_rst_n    Clears the sequencer, the data path state, the sticky status bits and the counters, and
                 marks the coefficients invalid. Residuals in flight are lost, and ``res_valid`` is low from
                 the assertion.
                 Both FIFO pairs are held (section 2.3). With the converter clocks running, the first
                 sample that each write side keeps is the one offered at the eighth or ninth edge of its
                 clock after the release, by the phase of the release against that clock. A converter
                 clock that starts after the release gives its first kept sample at its tenth or eleventh
                 edge, by the power-up state of the hold and echo flops. If CTRL.LINK_UP is still 1 after
                 the release, the sequencer performs a full link-up (flush, coefficient clear,
                 re-centre).
   axi_rst_n     Returns every register to its default, which takes the link down (section 8.3). The AXI
                 channels accept nothing while the reset is asserted and at the first three ``axi_clk``
                 edges after its release, and a pending response is withdrawn at the assertion (the
                 interface document, section 4).
   rx_rst_n      Holds the receive FIFO pair on both sides. Queued and arriving receive samples are lost.
                 The write side takes samples again from the tenth ``rx_clk`` edge after the release, and
                 the period of the first of them is a re-centre (section 6.4).
   tx_rst_n      Holds the reference FIFO pair on both sides. The reference stream stops, the fresh count
                 returns to zero, and periods go on in bypass (section 6.6). The write side takes samples
                 again from the tenth ``tx_clk`` edge after the release. The first period that pops after
                 the pair leaves its hold is a re-centre, repeated until a period whose stamp has
                 measured the new stream (section 6.3).
   ============  ========================================================================================

Converter clock edges are counted from the release, the first edge after it
being the first, at the nominal rates. After a converter reset the pair's
core side leaves its hold at the 84th ``core_clk`` edge after the fifth
converter clock edge, which lies between the seventh and the eighth, and the
first period that pops at or after that edge is the re-centre of the table.
A release inside the recovery window of the first synchronizer stage moves
each of these figures by one converter clock edge, and an echo that falls in
its synchronizer's window moves the end of the hold by one ``core_clk`` edge.

2.3 Asynchronous FIFO pairs
---------------------------

Each sample FIFO is reset as a pair through a hold, a request and acknowledge
handshake between the sequencer and the write domain. The request reaches the
write side through a two-flop synchronizer. At each converter clock edge at
which the write side sees it, the write side clears its pointers and its
overflow toggle and takes no sample, and it raises its echo of the hold at the
first such edge. The core side is held from the cycle in which the request
rises through the cycle after the sequencer sees the echo. The request then
falls, the write side takes samples again once it sees the fall, and the pair
is idle when the echo has fallen. A new hold is requested only after that, so
an old echo never acknowledges it. A hold completes only while the converter
clock runs.

The link-up flush is such a hold of each pair. With both converter clocks
running, each pair's flush is acknowledged by the third or fourth converter
clock edge after LINK_UP is accepted, and the first sample of the pair taken
after it is the one offered at the sixth or seventh edge. It is the fourth
and the seventh when the first edge comes before the request leaves the
sequencer, three ``core_clk`` edges after the acceptance, or when an edge
falls in the synchronizer's window. Until the write side sees a flush's
hold, it takes samples. A reference sample that reaches the core side before
the hold begins there is written to the buffer but is never fresh, and the
hold discards the others.

A core reset holds the pair's core side at once, and a converter reset as soon
as the sequencer sees it through its synchronizer. Either keeps the request
low until the echo has fallen and, for a converter reset, until the sequencer
sees the converter reset released. The hold that follows ends only when the
echo has been high for 80 consecutive ``core_clk`` cycles, more than two
converter clock periods, so that a hold that the reset cut short cannot reach
the write side after the core side runs. A converter reset alone clears no
pointer, and after its own reset the write side takes no sample until the next
hold has reached it. A converter reset acknowledges the flush of its pair as
soon as the sequencer sees it, also while its clock is stopped, so FLUSH does
not wait for its release. That pair goes through the hold above after the
release, and its first period re-centres. Section 2.2 gives the edges at which
each write side takes samples again.

The receive FIFO is 20 samples deep and the reference FIFO 8 samples deep.
Each pointer counts 0 to twice the depth less one and crosses in Gray code. In
the receive FIFO the upper half of the count skips the middle of the Gray
sequence, so every step and the wrap change one bit. A stall of ``res_ready``
for N receive periods after the output stage has filled needs N + 2 entries of
the receive FIFO, so the limit of 16 periods in the interface document
(section 2) leaves two entries spare.

A receive sample becomes visible at the core side in the ``core_clk`` cycle
that begins at the third rising edge of ``core_clk`` after the ``rx_clk`` edge
that writes it. The first of these edges takes the new write pointer into its
two-flop synchronizer, the second takes it out, and the third sets the FIFO's
visible flag. This cycle is the visible cycle of the sample, from which
latency is counted (section 5.2). An ``rx_clk`` edge at the same instant as a
rising ``core_clk`` edge counts as after it, so the visible cycle then begins
at the fourth rising edge counted from that one. When the ``rx_clk`` edge
falls inside the setup and hold window of the first synchronizer flop, the
sample can be taken one ``core_clk`` edge later, and its visible cycle moves
with it. A pop frees its entry for a sample offered at the third ``rx_clk``
edge after the ``core_clk`` edge that ends the pop cycle, or the fourth when
the first falls in the synchronizer's window. A receive sample that arrives
while the receive FIFO is full is dropped, and sets STATUS.RX_OVERFLOW while
the link is active (UP or DRAIN). The reference FIFO is emptied by the core as
samples arrive. A reference sample that arrives while the reference FIFO is
full is dropped without a flag, which happens only while the link is down.

2.4 Modes
---------

.. table:: Modes

   ======  =====================================================  =======  =========
   Mode    Clocks                                                 scan_en  test_mode
   ======  =====================================================  =======  =========
   func    every clock at the rate of section 2.1                 0        0
   shift   every clock port at 100 MHz, driven by the tester      1        1
   ======  =====================================================  =======  =========

In ``func`` the setup uncertainties are 28 ps on core_clk, 56 ps on axi_clk
and 1 ns on rx_clk and tx_clk, and the hold uncertainty is 8 ps. In ``shift``
all eight regional clock gates are open through their test enable
(``scan_en``), and each reset synchronizer output is replaced by its reset pin
(``test_mode``). Scan chains never mix clocks, so no lockup latch is needed.
There are eight chains: chains 0 to 4 on core_clk, chain 5 on axi_clk, chain
6 on rx_clk and chain 7 on tx_clk. In the release 4.4 layout (run r44) they
hold 1,099 or 1,100 flops each on core_clk, and 151, 309 and 132 flops.
Spare flops are on no chain.

In release 3.0 the scan stage gates six pins with ``scan_en``. Each of
``scan_in[0]`` to ``scan_in[4]`` reaches the first flop of its chain through
an AND with ``scan_en``, and ``res_ready`` reaches its register through an
AND with the inverse of ``scan_en``. The gates are inserted with the chains
and placed at the pins. In ``func`` scan_en is 0, so no path starts at the
core_clk scan inputs, and in ``shift`` it is 1, so no path starts at
``res_ready``. The delay chain behind each of these pins is then bounded by
one mode only: shift hold at FF for the scan inputs, and functional setup at
SS for ``res_ready``. Without the gates, the grade-2 layout missed shift hold
at FF at all six pins after the clock tree, because a chain long enough for
shift hold left too little of the functional window (section 11.2).

2.5 Speed grades
----------------

The block is specified at two speed grades. Grade 1 is the rate of section
2.1. Grade 2 serves the chip's faster product, which runs every link 19/17
times faster (34.93 MS/s), so every clock is 19/17 times grade 1's. The block
does the same work in the same number of cycles at both grades. A sample is
accepted every 33 core_clk cycles, a residual leaves at most 48 cycles after
its sample is visible, RES_POWER is updated 17 edges after its residual's
transfer, and the stamps count 1/34 of a reference sample with the same K.
No register, port or cycle behaviour differs between the grades, and the RTL
has no grade parameter.

The table gives the clocks at each grade.

.. table:: Clocks by speed grade

   ============  ===========  ===========  ==========================================
   Clock         Grade 1      Grade 2      Relation
   ============  ===========  ===========  ==========================================
   core_clk      941.18 ps    842.11 ps    1.0625 GHz and 1.1875 GHz
   axi_clk       1882.36 ps   1684.22 ps   2:1 of core_clk, rising edges aligned
   rx_clk        32 ns        28.632 ns    asynchronous, 1/34 of core_clk nominal
   tx_clk        32 ns        28.632 ns    asynchronous, 1/34 of core_clk nominal
   ============  ===========  ===========  ==========================================

Every maximum port budget of grade 2 is grade 1's times 17/19, rounded up to
the picosecond, because the neighbours run at the faster rate too. Section
11.2 lists the budgets of both grades. The scan inputs of the core_clk chains
are the exception. They keep 471 ps outside the block in ``func`` at both
grades, the budget for which the one scan structure of both grades was
sized, and no functional path starts at them (section 2.4). Minimum delays,
uncertainties, the 5% OCV, the clock targets of section 10, the SLVT share,
the drop limit, the outline and the cell ceiling are the same at both
grades. The drop analysis at grade 2 takes the macro powers of section 11.1
times 19/17, rounded up to the microwatt (1.342, 1.006 and 0.671 mW).
``shift`` runs at 100 MHz at both grades.

The constraints of both grades come from one file per mode, whose periods
and budgets follow the grade (``SPEED_GRADE`` 1 or 2). Grade 1 is judged by
signoff/jicin_ec.toml and grade 2 by signoff/jicin_ec_sg2.toml, each with its
own locked limits and design file. Each release from 3.0 on has one layout
of the 384-tap block, built with the grade-2 constraints and judged by both
configurations; in release 4.4 it is run r44 (run record "Release 4.4:
layouts of both blocks").

3 Units
=======

Every unit is a module in a file of its own under ``rtl/``. The table below
lists the units, with their clock and the planning estimate of synthesized
cells for five engines, which was the starting point of section 12.

.. table:: Units

   ==============  ==================================================================  ================  ========
   Module          Function                                                            Clock             Cells
   ==============  ==================================================================  ================  ========
   jicin_ec        top level, the regional clock gates                                 all               200
   ec_regs         AXI4-Lite slave and register file                                   axi_clk           2,500
   ec_sequencer    link state, period schedule, clear pass, flushes, gate enables      core_clk ungated  700
   ec_sample_fifo  asynchronous FIFO of 14-bit samples (receive 20, reference 8 deep)  write, core_clk   2 x 700
   ec_ref_buffer   reference writes into the 256x32 macro, four-sample reads           core_clk          900
   ec_farrow       cubic Farrow interpolator scaled by 3/4                             core_clk          3,000
   ec_timing_loop  phase accumulator, slip, re-centre, fill count, loop filter         core_clk          2,500
   ec_tap_engine   64 taps, history and coefficient macros, two MACs, LMS              core_clk          5 x 5,500
   ec_adder_tree   sum of the engine outputs masked by the span, three levels          core_clk          1,200
   ec_residual     echo subtraction, rounding, saturation, output buffer               core_clk          900
   wrappers        ec_clock_gate, ec_sync, ec_reset_sync, ec_ref_ram, ec_hist_ram,
                   ec_coef_ram
   ==============  ==================================================================  ================  ========

The parameter ``ENGINES`` (4 to 6, set to 6) sets the number of engines, the
tap span (64 per engine) and the macro count (two per engine plus one). The
regional gate count is ``ENGINES + 2``. The setting chosen after the first
synthesis, and the cell count that decided it, are recorded in section 12.

4 Number formats and data path
==============================

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right,
which rounds towards minus infinity. ``satN(v)`` clamps ``v`` to the range of
an N-bit signed number. Period indices count the periods of one link session.

4.1 Samples
-----------

.. table:: Formats

   ====================  =======  ================================================
   Quantity              Bits     Scale
   ====================  =======  ================================================
   receive sample r(n)   14       input LSB
   reference sample      14       input LSB
   interpolated x(n)     14       3/4 of the interpolated reference, input LSB
   coefficient c_t       23       value c_t / 2^20, range [-4, 4)
   engine sum s_e(n)     43       input LSB x 2^-20
   echo estimate y16(n)  28       input LSB / 4
   residual e(n)         16       input LSB / 4 (``res_data``)
   phase                 32       unsigned fraction of one reference sample
   ====================  =======  ================================================

4.2 Reference buffer
--------------------

The reference buffer holds the last 512 reference samples in the 256x32
macro, two samples to a word, each sign-extended to 16 bits. The write index
``w`` (9 bits, modulo 512) counts the reference samples written since the
core reset. Sample ``i`` lies in word ``i[8:1]``, in the low half when
``i[0]`` is 0. An even sample is held in a register until its odd partner
arrives, and the pair is then written in one access.

The core writes each reference sample as it reaches the core side, in FLUSH,
UP and DRAIN, except while the reference pair's core side is held. A sample
that reached the core side as the link went down is written as the next
link-up begins, before the flush holds the pair. While the link is DOWN the
reference FIFO is not read, and ``w`` holds.

The fresh count (10 bits, saturating at 512) counts the reference samples
written since the reference pair last left a hold or since the link last left
FLUSH, whichever is later. Sample ``i`` is fresh when ``(w - i) mod 512`` lies
between 1 and the fresh count, or when the fresh count is 512.

4.3 Interpolator
----------------

The interpolator reads the four samples ``x[b-1]``, ``x[b]``, ``x[b+1]`` and
``x[b+2]`` (indices modulo 512) around the base index ``b``, and takes the
phase fraction ``mu`` as the upper 16 bits of the phase (``phase[31:16]``,
unsigned). It evaluates the cubic Lagrange interpolant in Farrow form, scaled
by 3/4, as follows. The names ``xm``, ``x0``, ``x1`` and ``x2`` stand for the
four samples in order.

::

   C3  = -xm + 3*x0 - 3*x1 + x2
   C2  = 3*xm - 6*x0 + 3*x1
   C1  = -2*xm - 3*x0 + 6*x1 - x2
   t2  = C2 + ((mu * C3) >>> 16)
   t1  = C1 + ((mu * t2) >>> 16)
   acc = 6 * x0 * 2^16 + mu * t1
   x   = sat14((acc + 2^18) >>> 19)

The scale of 3/4 keeps the result within 14 bits, because the cubic kernel
has a peak gain of 1.25 (at mu = 0.5 with alternating full-scale samples).
For the samples -8192, 8191, 8191, -8192 at mu = 0.5 the result is 7679. The
coefficients absorb the scale.

One multiplier serves the three Horner steps, because a new sample comes at
most once a period. The differences of the four samples and ``mu`` are
registered when the samples are taken. At that edge each byte of ``mu`` is
recoded into four radix-4 digits (negative, two, one) and a top bit, so no
recode logic is left inside a Horner step. A step's product is the sum of
the rows of both bytes and the correction bits of their negative digits, and
the shift by 16 is made as 8 bits before the sum on the low byte's product
and 8 after it, which gives the same floor. Multiply and sum cycles
alternate, three of each, and ``x(n+1)`` is registered eight edges after the
samples.

4.4 Tap engines
---------------

Engine ``e`` holds taps ``t = 64e`` to ``64e + 63``. For period ``n`` it
computes

::

   s_e(n) = sum over j = 0..63 of  c_{64e+j}(n) * xm(n - 64e - j)

where ``xm(n - t)`` is ``x(n - t)`` when ``t < F(n)`` and zero otherwise, and
``F(n)`` is the fill count of section 6.5. The sum is exact in 43 bits.

The history holds the taps as overlapping pairs. History word ``k`` holds
``(x(m), x(m-1))`` for the sample ``m`` written ``k`` periods ago, so the 32
reads at even offsets 0, 2, ..., 62 give taps 0 to 63 two at a time, and one
write per period adds the new pair. Engine 0 writes ``(x(n), x(n-1))`` from
the interpolator. Engine ``e`` writes ``(x(n-64e), x(n-64e-1))``, which is the
oldest word (offset 62) that engine ``e-1`` read two periods earlier. Every
engine keeps the oldest word of its last two periods, so the hand-over does
not depend on the spacing of periods.

The coefficient word ``k`` holds the two 23-bit coefficients of taps
``64e + 2k`` and ``64e + 2k + 1``.

An engine starts in c4 (section 5.2), writes the new pair in c5 and reads
its 32 pairs in c6 to c37, from the oldest (pair 31, offset 62) down to the
newest (pair 0, offset 0). Pair ``k`` is read in cycle ``R = c(37 - k)``,
and its history and coefficient words pass the stages below.

.. table:: Stages of pair k in an engine

   ========  ==========================================================================
   Cycle     Stage
   ========  ==========================================================================
   R         both macros read pair k (history offset 2k, coefficient word k), with
             the pair's two tap flags held in flops
   R + 1     macro outputs
   R + 2     history read register, masked by the tap flags, and coefficient read
             register; coefficient plus step, saturated (section 4.5)
   R + 3     first multiplier stage of both lanes; updated word on the write port
   R + 4     accumulator, holding the sum through pair k; ``sum_valid`` after pair 0
   ========  ==========================================================================

The tap flag of tap ``t`` is ``t < F(n)``. The history read register takes a
sample of a tap at or beyond the fill as zero, so the multiplier's sample
inputs come straight from flops. The accumulator's clear for pair 31 and
``sum_valid`` after pair 0 come from flops decoded one cycle ahead. The step
word of section 4.5 and the hand-over word come from the same read register,
so they are masked too. Neither changes a result. An update runs only with
``F(n) >= 64 * SPAN + 2``, when no tap of the span is masked, and a word
masked at the hand-over is masked again wherever the next engine reads it,
because the fill count grows by at most one per period.

4.5 Coefficient update
----------------------

The update is a sign-error LMS on a delayed input vector. For every tap
``t < 64 * SPAN``:

::

   c_t(n+1) = sat23(c_t(n) + sgn(e(n-2)) * (x(n-2-t) >>> MU_SHIFT))   when adapt(n)
   c_t(n+1) = c_t(n)                                                   otherwise

``sgn`` is +1, 0 or -1. ``e(n-2)`` is the residual of two periods before,
as sent on ``res_data``. The history word at offset ``2k + 2``, which engine
``e`` reads one slot before pair ``k``, holds exactly ``x(n-2-t)`` for the
taps of pair ``k``. Because the pairs are read from the oldest down, that
word is in the history read register in cycle ``R + 1`` of pair ``k``, one
cycle ahead of the pair's coefficient, and the step register forms the
shifted and signed step from it at the end of that cycle. Pair 31, read
first, takes the oldest word of two periods ago (offset 64), which the
engine holds for the hand-over, in the same cycle. The word of pair 0 feeds
no update.

The add and the saturation run from the coefficient read register to the
write register, with no delay register on the coefficient. The updated word
is written on the write port of the coefficient macro three slots after its
read (cycle ``R + 3``), so no word is read and written in the same slot, and
every read in period ``n+1``, at least 33 cycles after the read of period
``n``, sees its update.

``adapt(n)`` is true when CTRL.ADAPT of period ``n`` (section 5.4) is 1,
the coefficients are valid (STATUS.COEF_VALID), and
``F(n) >= 64 * SPAN + 2``. The +2 makes sure that every ``x(n-2-t)`` is
fresh.

4.6 Adder tree and residual
---------------------------

::

   T(n)   = sum over e < SPAN of s_e(n)                 (46 bits)
   y16(n) = (T(n) + 2^17) >>> 18                        (28 bits)
   e(n)   = 4 * r(n)                                    when F(n) = 0 (bypass)
   e(n)   = sat16(4 * r(n) - y16(n))                    otherwise

Engines at or above the span captured at link-up are masked out of the sum
at the tree's first level. Each engine's select is held in four flops, one
for each 11-bit group of its 43-bit sum, all loaded in every cycle from the
same compare with the span, so no select flop drives more than 11 mask
gates. The tree's three registered levels sit along the floorplan (section
10), so that each level is also the transport register of its hop. With
``sum_valid`` in c41 they hold the sum in c42, c43 and c44, the residual is
formed in c45, and ``res_valid`` rises in c46 (section 5.2).

The output stage holds two residuals, in the output register and a spare
entry. ``res_ready`` arrives late in the cycle, so it is registered at the
pin (``ready_q``) and read nowhere else. At every edge both entries are
loaded for either outcome of the residual on offer: the output register with
the port as it stays if the residual waits, and the spare entry with the
port as it moves on after a transfer. ``ready_q`` then selects one of them,
so ``res_data`` is one 2:1 multiplexer behind flops, and the port shows the
same cycles as a stage that reads ``res_ready`` directly. ``res_valid`` is
the same multiplexer with each entry's valid ANDed ahead of it with the
second stage of the core reset synchronizer, which ``core_rst_n`` clears at
once, so the valid falls with the pin (section 2.2) and ``ready_q`` stays one
cell from the port. Inside the block a transfer is seen one edge after it
takes place, as the AND of ``ready_q`` and a registered copy of the ungated
offer. The
residual power unit (section 4.7) and the count of outstanding residuals
(section 5.1) take it from there.

4.7 Residual power
------------------

RES_POWER, added in release 1.1, is a running mean of the squared residual
that software reads to judge the cancellation without tapping the residual
stream. It is updated once for each residual transferred on the residual
port::

   s(n) = e(n)^2                                        (31 bits, at most 2^30)
   P(n) = P(n-1) + ((s(n) - P(n-1)) >>> 8)              (30 bits)

The difference is taken in 32 bits and shifted arithmetically, so the step
rounds toward minus infinity. A step closes at most 1/256 of the distance to
s(n), so P stays at or above 0 and below 2^30 and needs no saturation.

Since release 2.0 the square is formed by a sequential multiplier
(``ec_res_power``), because one residual leaves per period of 33 cycles and
a parallel array costs area that the 2.0 outline does not have. The unit
squares the magnitude of the transferred ``res_data`` by shift and add, one
bit an edge, into a 32-bit product register, and updates P at the 17th edge
after the transfer, as the interface document gives. Because ``res_ready``
arrives late, it is registered at the pin, and the unit sees a transfer one
edge later, through the output stage's transfer flag (the registered ready
and a registered copy of the offer), with ``res_data`` as it was at the
transfer in a register of its own. An idle unit does the first step as it
loads, so a single transfer still updates P at edge k + 17. A residual
transferred while the unit is busy waits in one holding register and is
loaded at the update before it. At most two residuals leave back to back,
and the next comes only from a new period, 47 cycles after its start, so
one holding register is enough, and an RTL assertion checks that it is never full when a transfer
comes. The unit runs on the ``iface`` branch; its busy flag goes
to the sequencer through a transport register, so that a link-down waits
for the last update (section 8.3). A core reset clears P and the unit. The
register file samples P in the cycle of a read, as it samples PHASE.

5 Sample schedule
=================

5.1 Period start
----------------

Every receive sample is processed in one period of at least 33 cycles. A
period starts in a cycle in which all of the following hold:

* the link is active and no drain is in progress,
* the receive FIFO shows a sample at its core side,
* the previous period started at least 33 cycles earlier,
* fewer than two residuals are outstanding.

A residual is outstanding from the start of its period until the third
rising edge of ``core_clk`` after the cycle in which it is accepted on the
residual port (``res_valid`` and ``res_ready`` high), so it still counts in
the two cycles after its transfer. The acceptance reaches the sequencer
through two registers, because the output stage sits at the west edge. The
output stage holds two residuals (the output register and the spare entry of
section 4.6), so a period that starts always finds room for its residual, and none is lost
or overwritten. Samples arrive 33 to 35
cycles apart after synchronization, so with ``res_ready`` high a period
starts in the cycle in which its sample becomes visible.

5.2 Latency
-----------

Latency is counted from the cycle in which the sample becomes visible at the
core side of the receive FIFO, with ``res_ready`` high, to the first cycle of
``res_valid`` for its residual. It is at most 48 cycles.

The sequencer pops the sample in the cycle in which it becomes visible, and
the period starts at the hub in the next cycle (c0). The loop's descriptor
is valid from c1. A transport register takes the start, the sample and the
bypass flag to the output stage at the west edge (c2), whose sign of
``e(n-2)`` is ready in c3. A transport register on the way to each engine
then takes the descriptor and the sign, so that every engine starts in c4.
The budget below places the adder tree's levels along the floorplan.

.. table:: Latency budget

   =====================================================  ======  ==========
   Step                                                   Cycles  Cumulative
   =====================================================  ======  ==========
   pop and period start at the hub (c0)                   1       1
   descriptor from the loop (c1)                          1       2
   transport to the output stage (c2)                     1       3
   sign of e(n-2) at the output stage (c3)                1       4
   transport to every engine, engine start (c4)           1       5
   history write of the new pair in every engine          1       6
   32 pair reads of history and coefficients              32      38
   macro output, read register with the tap mask          2       40
   multiply in two stages, accumulate (sum_valid)         2       42
   tree level 1 beside the engine pairs                   1       43
   tree level 2, or transport from the south side         1       44
   tree level 3 at the west edge                          1       45
   subtract, round, saturate                              1       46
   output register or spare entry on res_data             1       47
   margin to the 48-cycle limit                           1       48
   =====================================================  ======  ==========

The results return to the loop through one more transport register, 47
cycles after c0. An RTL assertion holds the latency to 48 cycles.

5.3 Throughput
--------------

The core accepts one receive sample every 33 cycles. While a backlog drains,
periods run back to back, one every 33 cycles. The receive FIFO then empties
by one sample every 34 periods at the nominal rates, because samples keep
arriving every 34 cycles.

5.4 Settings of a period
------------------------

Every period takes STEP, LOOP_GAIN (KP_SHIFT and KI_SHIFT), MU_SHIFT,
CTRL.ADAPT and CTRL.LOOP as the registers hold them in the cycle in which it
pops its sample. The sequencer loads them at the ``core_clk`` edge that begins
c0 and keeps them for the whole period, so a write never reaches a period that
has started. A re-centre period takes BULK_DELAY as held in its pop cycle,
like the settings above. With ``res_ready`` high and no sample queued, the pop
cycle of period ``n`` is the visible cycle ``V(n)`` of its sample (section
2.3), and c0 is ``V(n) + 1``. With a backlog the pop comes later and the same
rule holds for the later cycle.

The registers reach the sequencer without synchronizers (section 2.1). A
register write holds from the ``core_clk`` cycle that begins at the
``axi_clk`` edge at which it is accepted (the interface document, section
4). A write that holds in ``V(n)`` is therefore used from period ``n``, and
one accepted at the edge that begins c0 or at a later edge is used from
period ``n+1``.

The table gives what the settings of period ``n`` act on and the first
result that a change of them can move.

.. table:: Use of the settings of period n

   =========================  ===================================================  =====================
   Setting                    Used in                                              First result moved
   =========================  ===================================================  =====================
   MU_SHIFT, CTRL.ADAPT       the coefficient update of period n (section 4.5)     residual n+1
   STEP                       the step from period n to n+1 (section 6.1)          phase of period n+1
   KP_SHIFT, KI_SHIFT,        I(n-1) and P(n-1), formed in period n from the       phase of period n+3
   CTRL.LOOP                  residual of period n-1 (section 7)
   =========================  ===================================================  =====================

The detector output of period ``n-1`` enters ``corr(n+2)``, which is why
the loop settings move the phase three periods later. The engines take
MU_SHIFT and ADAPT with the descriptor in c4, and the loop takes STEP in c1,
but both are the values loaded at c0.

6 Time base, phase and slip
===========================

6.1 Phase step
--------------

Each period ``n`` has a base index ``b(n)`` and a phase ``phase(n)``. The
interpolated sample ``x(n)`` is taken at ``b(n) + phase(n) / 2^32`` reference
samples. Because the phase of period ``n+1`` is known one period ahead,
``x(n+1)`` is computed during period ``n``. The step from period ``n`` to
``n+1`` is

::

   d = sat32(STEP + corr(n))
   s = phase(n) + d                       (as an integer)
   s >= 2^32 :  b(n+1) = b(n) + 2,  phase(n+1) = s - 2^32      slip forward
   s <  0    :  b(n+1) = b(n),      phase(n+1) = s + 2^32      slip back
   otherwise :  b(n+1) = b(n) + 1,  phase(n+1) = s

STEP is the signed register for the nominal frequency offset, as period
``n`` took it (section 5.4), and ``corr(n)`` the loop correction of section
7. The add and the slip decision close in one cycle. A slip is applied at a
period boundary, to the interpolator's base and so to the sample pushed into
the engine histories, which therefore never hold a duplicated or missing
interpolated sample.

6.2 Window
----------

When ``b(n+1)`` is computed, the window check requires the distance
``w - b(n+1)`` to lie between 4 and 508, with ``w`` the write index in cycle
c5 of period ``n``. The distance is the number of reference samples by which
the base lies behind ``w``, not its value modulo 512, so a base that a stall
carried 509 or more samples behind ``w`` fails the check however far behind
it lies. The core keeps the distance modulo 512 with a flag for a base 511
or more samples behind ``w``, which a reference write sets and a re-centre
takes from the stamp's wait (section 6.3) and BULK_DELAY. If the check
fails, STATUS.WINDOW_ERROR is set and period ``n+1`` is a re-centre.
BULK_DELAY is limited by its register to 8 to 488. At equal rates and with
the backlog of a stall within the limit of the interface document (section
2), the distance stays between BULK_DELAY - 1 and BULK_DELAY + 15, which
leaves margin at both ends. A longer stall, or a stall while the base has
drifted near the end of the window, can carry the distance past 508. Every
queued period whose base then lies more than 508 samples behind ``w`` fails
the check, and the next period re-centres.

6.3 Receive stamp
-----------------

When a receive sample becomes visible at the core side, the core records a
stamp with it: the write index ``w_a`` and the number ``c_a`` of core cycles
since ``w`` last changed, saturated at 33. ``w`` counts a reference sample at
the fourth ``core_clk`` edge after its ``tx_clk`` edge, counted as in section
2.3. ``c_a`` counts the ``core_clk`` edges from the edge at which ``w`` took
its value to the edge that begins the receive sample's visible cycle. A stamp
is the reference time of the sample's arrival in units of 1/34 of a reference
sample, which is the nominal ratio of the two clocks. A reference sample
counts in the stamp of a receive sample when its ``tx_clk`` edge comes at
least 8.5 core_clk cycles before the receive sample's ``rx_clk`` edge (8 ns at
grade 1), and does not count when it comes 4.25 cycles or more after it (4 ns
at grade 1).

A stamp has measured the reference stream when ``w`` took its value after
the reference pair last left a hold (a link-up flush, a core reset or a
reference reset), that is when a reference sample has been written since
then by the edge that begins the visible cycle. Any other stamp measures
nothing, because its ``w_a`` and ``c_a`` date from before the hold. A hold
of the reference pair marks the stamps of queued receive samples as not
measured. The stamp queue has an entry for each of the 20 entries of the
receive FIFO and keeps all nine bits of ``w_a``. It also counts, from the
oldest entry, the queued stamps that ``w`` has passed once and twice since
they were taken (a step of ``w`` from 511 to 0). The wait ``w - w_a`` of a
popped stamp is therefore known exactly below 512 reference samples and
marked as 512 or more beyond that, however long its sample waited, and a
period takes the index of its own stamp.

6.4 Re-centre
-------------

A re-centre sets the base and phase of a period from the stamp of its
receive sample, so that queued samples keep their alignment, whatever the
time of the pop. At the first period after link-up whose stamp has measured
the reference stream (section 6.3):

::

   b(n) = w_a - BULK_DELAY,   phase(n) = 0,   c0 = c_a

At a later re-centre, with ``dc = c_a - c0``:

::

   dc >= 0 :  b(n) = w_a - BULK_DELAY,       phase(n) = dc * K
   dc <  0 :  b(n) = w_a - BULK_DELAY - 1,   phase(n) = (34 + dc) * K
   K = 126322568  (2^32 / 34, rounded)

A re-centre on a stamp that has not measured the reference stream is still
a re-centre period, but it sets nothing that later periods use, and the next
period re-centres in its place. RECENTRES counts a re-centre only at the
period whose stamp has measured. The loop integrator is cleared at link-up
only. A re-centre happens at:

* the first period after link-up,
* the period of the first receive sample taken after samples were dropped on
  a full receive FIFO while the link is active (STATUS.RX_OVERFLOW is set),
  so that the samples queued before the drop keep the base that they had.
  Drops while the link is not active set no flag and cause no re-centre,
* the first period that pops after either FIFO pair leaves a hold (section
  2.3),
* a period whose base fails the window check (STATUS.WINDOW_ERROR is set).

In a re-centre period no interpolated sample is computed, ``x(n)`` is taken
as zero, and ``F(n)`` is zero.

6.5 Fill count
--------------

The fill count ``F(n)`` (9 bits, saturating at 511) counts the consecutive
periods, up to and including ``n``, whose interpolated sample was computed
from four fresh reference samples:

::

   F(n) = 0                          in a re-centre period
   F(n) = min(F(n-1) + 1, 511)       when x[b(n)-1] is fresh when x(n) is computed
   F(n) = 0                          otherwise

History words older than the fill count read as zero (section 4.4). The
residual is bypassed while ``F(n)`` is zero. Adaptation and the loop hold
until ``F(n) >= 64 * SPAN + 2`` (STATUS.FILLED). Stale reference samples
from before a link-up or a reference reset therefore never reach a tap, and
the uninitialized macro content after power-up is never used.

6.6 Bypass
----------

While the reference path is in reset, and until the first period whose four
interpolator samples are fresh, the residual is ``4 r(n)`` with no estimate
subtracted, and adaptation and the loop hold.

7 Timing loop
=============

The loop correlates the residual with the slope of the echo estimate,
``(y(m+1) - y(m-1)) / 2``, which is the reference slope seen through the
echo path. A correlation with the slope of ``x(m)`` alone would see only the
first four taps of the echo. The detector output for period ``m`` is formed
once ``y16(m+1)`` is known:

::

   yl(m)    = sat18(y16(m))
   slope(m) = (yl(m+1) - yl(m-1)) >>> 1                  (18 bits)
   p(m)     = e(m) * slope(m)                            (34 bits)

KI_SHIFT and KP_SHIFT are those of period ``m+1`` (section 5.4). When
``loop(m+1)`` holds, that is CTRL.LOOP of period ``m+1`` is 1 and
``F(m+1) >= 64 * SPAN + 2``:

::

   I(m) = sat31(I(m-1) + (p(m) >>> KI_SHIFT))
   P(m) = p(m) >>> KP_SHIFT

Otherwise ``I(m) = I(m-1)`` and ``P(m) = 0``. ``I`` and ``P`` are zero at
link-up. The correction used in the step from period ``n`` to ``n+1`` is

::

   corr(n) = sat31(I(n-3) + P(n-3))

with ``I`` and ``P`` of periods before link-up taken as zero. The delay of
three periods leaves the correlator, the filter and the phase step time to
finish before ``x(n+1)`` is computed, with periods back to back.

8 Sequencer
===========

8.1 Link states
---------------

.. table:: Link states

   =======  ==============================================================================  ====================
   State    Action                                                                          Next
   =======  ==============================================================================  ====================
   DOWN     no periods; gates closed but for section 8.2                                    LINK_UP = 1: FLUSH
   FLUSH    flush both FIFO pairs; clear pass if needed; fresh count and fill count zero    done: UP or DRAIN
   UP       periods run; the first is a re-centre                                           LINK_UP = 0: DRAIN
   DRAIN    no new periods; wait until no residual is outstanding                           none left: DOWN
   =======  ==============================================================================  ====================

SPAN is captured at the start of FLUSH and holds until the next link-up. A
clear pass runs during FLUSH when the coefficients are invalid or CTRL.CLEAR
is 1. It writes zero to all 32 words of every engine's coefficient macro, one
word per cycle, with every engine gate open whatever the span, and then sets
STATUS.COEF_VALID. FLUSH ends when both flushes and the clear pass are done.
A LINK_UP of 0 during FLUSH takes effect when FLUSH ends, which then goes
straight to DRAIN and starts no period.

8.2 Regional clock gates
------------------------

Eight gates (``ENGINES + 2``) take their enables from flip-flops of the sequencer:
``iface`` (the core side of both FIFOs, the adder tree and the residual
stage), ``hub`` (the reference buffer, the interpolator and the loop) and one
per engine. The sequencer, the reset synchronizers and the configuration
capture registers run on the ungated clock.

.. table:: Gate enables

   ========================================  ======  ======  =============================
   Condition                                 iface   hub     engine e
   ========================================  ======  ======  =============================
   core reset, and 4 cycles after            open    open    open
   FLUSH with a clear pass                   open    open    open
   FLUSH without a clear pass                open    open    open if e < SPAN
   UP, DRAIN                                 open    open    open if e < SPAN
   DOWN                                      closed  closed  closed
   either FIFO pair's core side held         open    state   state
   4 cycles at each edge of an rx pair hold  open    state   state
   4 cycles at each edge of a tx pair hold   open    open    state
   shift mode (scan_en = 1)                  open    open    open
   ========================================  ======  ======  =============================

An entry "state" keeps the enable that the link state gives. The iface gate
stays open while either pair's core side is held (section 2.3), so that the
write-pointer synchronizer of the core side holds the cleared pointer when
the hold ends. A pair hold opens the hub only for a few cycles at each edge
of the reference pair's hold, so a converter held in reset while the link
is down keeps the engines and the hub stopped. The hub keeps the reset state
that those cycles gave it, because a synchronous reset needs no further
edges to hold it.

8.3 Link-down and link-up
-------------------------

At link-down the sequencer stops starting periods, lets the current periods
finish, waits until every outstanding residual has been accepted on the
residual port and RES_POWER has taken the update of the last one (section
4.7), and only then closes the gates. If ``res_ready`` stays low,
the link stays in DRAIN. At link-up it flushes both FIFO pairs before the
first period, so no sample from before the link-up is used, and the first
period is a re-centre.

9 Memories
==========

All thirteen macros are ASAP7 fakeram views with typical timing only, behind
project wrappers with project-written simulation models. They have no GDS.
Figures that rest on these views are estimates.

.. table:: Macros

   ===========  =================  =====  ============  ================================  ==========================
   Wrapper      Macro              Count  Size (um)     Word                              Use
   ===========  =================  =====  ============  ================================  ==========================
   ec_ref_ram   fakeram7_256x32    1      8.36 x 42.0   two 16-bit reference samples      512-sample reference buffer
   ec_hist_ram  fakeram7_64x28     6      14.63 x 6.0   two 14-bit samples                engine history
   ec_coef_ram  fakeregfile_32x46  6      6.08 x 16.8   two 23-bit coefficients, 1R1W     engine coefficients
   ===========  =================  =====  ============  ================================  ==========================

The pins of every macro are on one vertical edge, on M4. Read data is
registered at the macro with no logic in front. Every input gets hold
buffering, because the views need 50 ps of hold. The macros keep their
content while the link is down. Write semantics of the simulation models are
plain writes (the kit's fakeram model ORs written data into the word).

10 Floorplan and clocking
=========================

10.1 Outline
------------

The outline is a 1.5:1 box less its northeast corner, which is 35% of the
width and 40% of the height and holds the AFE calibration block. It is sized
for 53% utilization of the L-shaped core. The notch is a placement and
routing blockage on every layer.

The die and notch are set by value to those of release 1.0, so that every
release is a drop-in replacement with the same pins. The box is 142.560 x
95.040 um (13,549 um2), the notch starts at (92.664, 56.970) and the L covers
11,649 um2. Both lie on the grid of 8 rows (2.16 um) and 8 sites (0.432 um)
on which the macros keep their M4 pins on track and sit flush with every
edge. Release 1.0 sized this box from its synthesized area of cells and
macros (6,246 um2), which started the L at 53.6%. The start utilization,
spare cells included, must stay within 53 +- 1%, because a larger area would
step the box up by one grid group (146.0 x 97.2 um) and move every pin.

Releases 3.0 to 4.4 keep the floorplan of release 2.0: the outline, die and
notch, the pins and their order, the macro places, the regions, the eight
gates and the trunk plan of section 10.3 are unchanged, as handed off for
release 2.1, except that RES_POWER's unit stands in REGS from release 4.2
on. The release 4.4 netlist, synthesized for grade 2, starts the L at
53.96% (6,286.2 um2, run r44, layout check).

::

    y=H  +---------------------------+
         | E1            E0          |   notch (AFE calibration)
         |                      tx > |
   0.6H  |                   HUB     +--------------------+
         | E2                          ^ rx      E5       |
    res <| OUT                                            |
         |     AXI REGS    E3          E4                 |
    y=0  +------------------------------------------------+
         x=0          core_clk ^                   x=W

Data enters at the inner corner of the L and leaves at the west edge. The
hub at the inner corner holds both FIFOs, the reference buffer, the
interpolator, the loop and the sequencer. The engine chain runs from the hub
west along the north leg (E0, E1), down the west side (E2), east along the
south side (E3, E4) and into the east leg (E5). Each engine is one region with its two macros against its
outer boundary, pins facing its MACs. Macros are placed R0 or MY only,
because their M4 pins must keep their direction.

10.2 Pins
---------

Receive ports are on the south inner edge of the notch, reference ports on
its west inner edge, the residual port on the west edge, and the AXI, clock,
reset and scan ports on the south edge. The pin order is the committed file
that the floorplan reads.

10.3 Clock trunk
----------------

One trunk runs from the ``core_clk`` port, on the south edge under the
centroid of the L, to eight taps. Each tap carries one regional gate. The
trunk buffers are placed by script, the trunk nets run on M5 and M6 at twice
the spacing, and each regional tree is built below its gate only. The gates
are never cloned into their regions. The ungated sinks hang on a branch
balanced to the leaf latency of the gated regions. Each enable flop is
placed next to its gate. It is launched at leaf latency and captured at the
gate, near the root, so the check loses the tap-to-leaf latency (about
150 ps) and keeps about 500 ps of setup slack at SS. The ``axi_clk`` tree is
balanced to the latency of the interface region.

A trunk at twice the width cannot be drawn. The kit's width tables on M5
and M6 allow only the least width (0.024 and 0.032 um) or five times it and
more, and no via cut is as wide as the wider metal, so the router draws any
wider rule at the least width and without its spacing. The trunk's rule
therefore doubles the spacing alone. The short hops between a tap buffer,
its delay buffer and its gate are reached through M2 to M4, because those
cells stand side by side.

The trunk has a root buffer at the port, one buffer in the neck of the L at
the centre of the taps' bounding box, and one tap buffer beside each gate
and beside the centre of the ungated registers. Below each gate the tree is
built for that region alone, with a skew bound of 30 ps and a slew bound of
45 ps. Delay buffers at the root of each early branch then bring its mean
latency within half a buffer (9 ps) of the latest branch, and ``axi_clk`` is
brought to the interface branch by a chain of the same delay buffers at its
port. The target arrival of every branch is the latest regional latency as
placed, which stays below the insertion limit of 330 ps, so the trunk
buffers stay LVT. The flow swaps them to SLVT only when the latest branch
passes that limit.

The targets are an insertion delay of at most 350 ps and a skew of at most
80 ps on core_clk, SRAM clock pins included, in every region and over the
whole block. Flops, gates and clock buffers are LVT. Trunk buffers may be
swapped to SLVT by script for insertion margin, within the cap of 25% SLVT
cells.

10.4 Trunk as built
-------------------

The tables of this section are read from the final database and its clock
reports by ``make docs-generated`` and are not edited by hand. Positions are
in um from the die's south-west corner. They are those of the release 4.4
layout (run r44), and each table names the layout and the first digits of
its final DEF's sha256.

The trunk follows the plan of section 10.3: the root at the core_clk port,
one buffer in the neck, and a tap buffer beside each of the eight gates and
one for the ungated registers. One delay buffer stands behind the taps of
hub, E3, E5 and the ungated branch, two behind those of E1, E2 and E4 and
none behind those of iface and E0, and a chain of ten delay buffers brings
``axi_clk`` to its registers. Each engine branch drives 526 to 529
sinks. The eight gates are on the trunk, none copied, and the SRAM
clock pins are counted in every branch.

At SS the core_clk insertion delay is 261.9 to 282.0 ps and the skew
20.2 ps over the block. The largest skew within a region is 8.6 ps, in E0,
and the ungated branch spans 4.9 ps. The tree is the same at both grades,
because one layout serves both.

.. include:: generated/trunk.rst

10.5 Clock pins at the chip level
---------------------------------

``core_clk`` and ``axi_clk`` are timed as one system with aligned rising
edges at the block's pins, so the chip's clock tree must deliver both pins
from one source and within the skew that the block's crossing paths allow.
That skew is derived below from the worst slack of the functional paths
between the two clocks at each corner. The slack already holds the block's
own hold uncertainty of 8 ps, so the chip's own uncertainty between the two
pins must fit inside the figure. The latency that the block presents to the
chip's balancing is the mean latency of each clock at its registers. The
slack follows the period, so the figures are given at each grade. The first
pair of tables is that of run r44 at grade 1, the second at grade 2.
Hold at FF sets the allowed skew at both grades, because the setup slack of
the crossing paths is at least 349.7 ps at grade 2. The axi_clk pin may
arrive up to 30.6 ps after or 29.3 ps before the core_clk pin, and the
latency that the block presents at SS is 251.9 ps on core_clk and 267.8 ps
on axi_clk.

.. include:: generated/pair.rst

.. include:: generated/pair_sg2.rst

11 Power grid and timing budget
===============================

11.1 Power grid
---------------

Signals use M1 to M7. The grid has M1 rails, M5 and M6 straps, and M8 and M9
straps, with the block's supply pins on M9. It is sized for a static drop of
at most 3% per rail. The drop analysis adds the macro powers (1.2 mW per
32x46, 0.9 mW per 64x28 and 0.6 mW for the 256x32) to the clock power that the
macro views already carry, about 2.9 mW per clock pin at 1.0625 GHz on 19
pins, so the grid is sized for about 68 mW of macro power. Every macro gets
at least two VDD and two VSS straps on M5 across its pins, and M7 straps at
2.7 um above them. The macros on the west and east sides also get M6 straps at
1.08 um, and the M7, M8 and M9 straps run at an 8 um pitch in VDD and VSS
pairs centred on the die, so that the last pair along the north and east
edges fits inside it. In a chip the
drop of this block adds to the drop of the levels above it, so the 3% is
this block's share.

11.2 Timing budget
------------------

At SS, 0.63 V, 100 C with 5% OCV, a core_clk stage with LVT scan flops has
941 ps, less 28 ps of uncertainty, about 90 ps of clock-to-output, 25 ps of
setup, up to 80 ps of skew between regions and about 20 ps of clock OCV. That
leaves about 700 ps, or about 670 ps of logic and wire after the 5% derate.
The RTL is pipelined to that figure. Every multiplier is split into two
stages, every macro input and output is registered, and a transfer between
regions more than about 60 um apart gets a transport register. The timing
loop's phase add and slip decision are the longest intended single-cycle
path.

At grade 2 a stage has 842 ps, about 600 ps after the same allowances, or
about 570 ps of logic and wire after the derate. The RTL is pipelined to
that figure without moving a cycle at a port or register. The
coefficient update runs from the read register to the write register
(section 4.5), the tap mask sits ahead of the history read register with the
product flags decoded a cycle ahead (section 4.4), ``mu`` is recoded once a
sample (section 4.3), the span select is held per group and ``res_ready`` is
registered at the pin (section 4.6). No third multiply-accumulate stage was
needed, so the residual keeps its 47 cycles. Run r44 keeps +139.3 ps of
setup at SS in func at grade 1 and +40.2 ps at grade 2 (sign-off runs
jicin_ec and jicin_ec_sg2 of the release run).

The table gives the budgets outside the block at both grades, as the
functional constraints hold them, with the time that each leaves inside the
block, which is the period less the budget. The receive and reference ports
count from their clock pins and the others from the mean clock arrival at
the registers. Every minimum budget is 0, except 1 ns at the sample ports.

.. table:: Port budgets in func by speed grade

   ===============================  ========  ==========  ==========  ==========  ==========
   Ports                            Clock     Grade 1     Inside      Grade 2     Inside
   ===============================  ========  ==========  ==========  ==========  ==========
   res_ready (in)                   core_clk  420 ps      521 ps      376 ps      466 ps
   res_data, res_valid (out)        core_clk  470 ps      471 ps      421 ps      421 ps
   s_axi_* (in and out)             axi_clk   750 ps      1,132 ps    672 ps      1,012 ps
   rx_data, rx_valid (in)           rx_clk    14.400 ns   17.600 ns   12.885 ns   15.747 ns
   tx_data, tx_valid (in)           tx_clk    16.000 ns   16.000 ns   14.316 ns   14.316 ns
   scan_in[0] to scan_in[4] (in)    core_clk  471 ps      470 ps      471 ps      371 ps
   other scan ports (in and out)    own       half cycle  half cycle  half cycle  half cycle
   ===============================  ========  ==========  ==========  ==========  ==========

In ``shift`` every port has 5 ns outside the block against its clock pin, at
both grades.

Without the gates of section 2.4, ``res_ready`` and the core_clk scan
inputs would be timed in both modes and have the narrowest window. In the
functional mode ``res_ready`` may arrive 420 ps and a scan input 471 ps
after the tree's mean arrival, which leaves about 420 ps at SS from the pin
to the first register. In the shift mode the same pin is timed against the
clock at the pin with a minimum delay of 0, so at FF the path must be longer
than the tree's latency there (a mean of 147.6 ps in run r44), plus the
hold time and 8 ps of uncertainty. A chain of delay cells right behind each
such pin gives that delay. Its cell is ``BUFx2_ASAP7_75t_SL``, whose delay
at SS (late) is about 1.9 times its delay at FF (early), against 2.2 for
the LVT cell, so a chain that meets hold at FF leaves about 100 ps of the
420 ps at SS for the logic behind it. At grade 2 that window leaves a few
ps at most ("Jicin-EC design review", DR-24 and DR-29). The gates therefore
time each of these pins in one mode only. The scan inputs
keep their chains for shift hold at FF, and no functional path starts at
them, so their 471 ps budget bounds no path. ``res_ready`` has no shift
path, so its register needs no chain for shift hold and takes the pin's
functional window for the gate and the wire.

12 Sizing
=========

The planning estimate was about 42,000 cells before the clock tree and
repair, which add about 5,000. ``ENGINES`` is set after the first synthesis
to come nearest 50,000 placed cells. The table gives the synthesized counts
at the SS corner and the 941.18 ps clock, with registers kept as written.

.. table:: First synthesis

   =======  ====  =================  ===============  ======
   ENGINES  Taps  Synthesized cells  Cell area (um2)  Macros
   =======  ====  =================  ===============  ======
   5        320   30,559             5,433            11
   6        384   34,057             6,106            13
   =======  ====  =================  ===============  ======

One engine adds about 3,500 cells. Scan, repair, hold buffers on the macro
inputs and the clock tree add roughly 15% after synthesis, so five engines
would place about 35,000 cells and six about 39,000. Both stay below the
planned 50,000, and six engines come nearest, so ``ENGINES`` is 6. The tap
span is then 384 taps at the same rate of one receive sample every 33
cycles, with 13 macros and eight regional gates.

The 320-tap derivative (section 15) takes the release 4.4 RTL with five
engines. The synthesis of both blocks in release 4.4 is given below, the
384-tap block at grade 2 (run r44) and the derivative at grade 1 (run
jicin_ec_320_r44), from the area report of each run. The cell area holds
the macros at their Liberty area, which is smaller than their footprint in
the floorplan.

.. table:: Synthesis of the release 4.4 RTL

   ===========  =====  =======  =================  ===============  ================  ==================
   Block        Grade  Engines  Synthesized cells  Cell area (um2)  Logic area (um2)  Macros, area (um2)
   ===========  =====  =======  =================  ===============  ================  ==================
   jicin_ec     2      6        33,038             6,049.5          4,759.5           13, 1,289.9
   derivative   1      5        28,878             5,357.7          4,225.4           11, 1,132.3
   ===========  =====  =======  =================  ===============  ================  ==================

The cell counts include the macros. One engine takes 157.7 um2 of macros at
their Liberty area.

The planned size of the block is 50,000 cells, and the ceiling is 100,000
cells, twice the plan. The ceiling is that wide because synthesis settings
alone (the adder mapping, the threshold-voltage order and the logic
optimization script) move the cell count of one RTL by about half. The
synthesized netlist must stay below 1.5 times the ceiling, and the placed
design is sized against the plan.

13 Spare cells
==============

13.1 Clusters
-------------

The block carries spare cells so that a later fix can be made in metal only.
They are placed in identical clusters of 12 LVT cells, listed in the table
below. The tie cell's output ties every input of the cluster except the
flop's clock, every output is open, and no spare is on a scan chain.

.. table:: Spare cluster

   ============  =====  ===============================================
   Cell          Count  Role
   ============  =====  ===============================================
   INVx2         2      ``inv0``, ``inv1``
   NAND2x1       2      ``nand0``, ``nand1``
   NOR2x1        2      ``nor0``, ``nor1``
   AOI22x1       1      ``aoi``
   XOR2x1        1      ``xor``
   FAx1          1      ``fa``
   BUFx4         1      ``buf``
   SDFHx1        1      ``flop``, clocked, D, SE and SI tied low
   TIELOx1       1      ``tie``, drives the 23 tied inputs
   ============  =====  ===============================================

A cluster is 5.562 um wide in one row and takes 1.50 um2. Instances are
named ``spare_<region>_<cluster>_<role>`` and the tie net
``spare_<region>_<cluster>_low``.

13.2 Count and placement
------------------------

The block holds 24 clusters (288 cells, 36.0 um2, 0.7% of the 40,025 cells
placed in run r44). Each of the nine placement regions gets at least two,
and one for each clock that its flops must serve; the rest follow the regions' cell
area, by the largest remainder. The clusters of a region sit on a square
lattice over its boxes, at the points where a whole cluster fits in one row
clear of the macros (2 um), the taps, the gates and the trunk's root rows at
the ``core_clk`` pin, and the points are spread evenly over the lattice.
The clusters of run r44 are listed below (own spare check).

.. table:: Spare clusters by region

   ======  ========  ==================================================
   Region  Clusters  Flop clocks
   ======  ========  ==================================================
   E0      2         engine 0 gate
   E1      2         engine 1 gate, ``iface`` branch
   E2      2         engine 2 gate, ``iface`` branch
   E3      2         engine 3 gate, ``iface`` branch
   E4      2         engine 4 gate, ``iface`` branch
   E5      2         engine 5 gate
   HUB     8         ungated branch, ``hub`` gate, rx_clk, tx_clk
   OUT     2         ``iface`` branch
   REGS    2         axi_clk, ``iface`` branch
   ======  ========  ==================================================

Each spare flop is a sink of the clock of the logic that it may have to
serve, so that a metal-only change never needs a new clock connection. In
E1 to E4 the adder tree's levels beside the engines run on the ``iface``
branch, and REGS holds the residual power unit on that branch, so those
regions also hold spare flops on it. The clusters are
placed FIXED after the macros and before global placement, so that
placement, repair and legalization flow round them. Spare gates, tie cells
and tie nets are dont_touch from then on. Spare flops are set dont_touch
only after clock tree synthesis, together with the trunk buffers, because
the tree builder must rewire their clock pins.

13.3 Map and checks
-------------------

A spare map (region, instance, cell, clock, location) is written from the
final DEF and handed over with the layout. The own spare check compares a
DEF with the map per region (count, cells, names, FIXED places), and checks
that every spare input is on its cluster's tie net, every output is open,
every spare flop is clocked as the map says, and no spare flop is on a scan
chain. It also places every design flop in the region that holds its centre
and traces its clock in the DEF. A region fails when a clock serves eight or
more of its flops and none of its spare flops is on that clock. Fewer flops
of a clock are the enable flop beside each engine gate, a reset synchronizer
or a few flops at a region's edge. Run r44 has 99 flops on the interface
branch in the hub and no spare flop on that branch there, which the check
reports as waived for this block. The regions and the clock labels of the
gates follow the design file, so the same check serves the five-engine
derivative. The layout check's chain item leaves ``spare_*`` out of its scan
flops, and the equivalence of the placed netlist with the RTL removes the
``spare_*`` instances by name and prints their count. Spares have no timing
path and no logic function.

13.4 Metal-only changes
-----------------------

A later change may alter M1 to M7 and their vias only. Cells, their places,
M8 and M9 stay as built. The changed function is mapped onto spares of the
nearest cluster on the right clock, the tie of each used input is cut, and
the sign-off of the change freezes this layout with no cell added or moved.
Release 2.1 is the first such change (section 14).

14 Release history
==================

.. table:: Releases

   =======  =====  ==========================================================
   Release  ID     Change
   =======  =====  ==========================================================
   1.0      0x01   first release, no spare cells
   1.1      0x02   RES_POWER (parallel square), by an ECO on the 1.0 layout
                   that changed base layers
   2.0      0x03   new base: RES_POWER by a sequential square, 24 spare
                   clusters, same outline, pins, macros, clocks and trunk
   2.1      0x04   RES_POWER[31] VALID, by a metal-only change on the 2.0
                   layout with 10 of its spare cells
   3.0      0x05   speed grade 2: RTL pipelined for 1.1875 GHz with the
                   same port and register cycles, one new layout of both
                   grades on the 2.0 floorplan
   4.0      0x05   adds the 320-tap derivative (section 15), keeps the
                   384-tap RTL, layout and ID of 3.0
   4.1      0x05   derivative only: cell named jicin_ec_320, ungated
                   branch balanced below a root buffer; 384-tap block
                   as 3.0
   4.2      0x05   both blocks: FIFO pair holds after every reset,
                   re-centres on measured stamps, 20-deep receive FIFO,
                   AXI readies low from the assertion of axi_rst_n; new
                   layouts, the derivative's box three grid steps wider
   4.3      0x05   both blocks: AXI response valids and res_valid low
                   from the assertion of their reset pin, stamps keep all
                   nine bits of w; new layouts, the derivative's notch
                   three rows shorter
   =======  =====  ==========================================================

Release 1.1 was made as a functional ECO on the routed release 1.0 layout.
The patched RTL was synthesized with the release's script, and the fan-in
cones of the changed registers were copied into the routed database, joined
at registers, instantiated cells and input ports, legalized with every
release 1.0 cell locked and routed on the touched nets only. It added 1,071
cells and removed 189. Because release 1.0 had no spare cells, the change
touched base layers.

Release 2.0 lays the block out again from RTL that holds the 1.1 function.
Its square is sequential (section 4.7), synthesis runs at high effort, and
the spare clusters of section 13 are added. The outline, pins and pin order,
macro places, modes, clocks, trunk and the eight gates are those of release
1.0, so the block is a drop-in replacement. Releases 1.0 and 1.1 remain
buildable from their release commits.

Release 2.1 adds RES_POWER[31] VALID and ID[7:0] = 0x04 on the routed 2.0
layout in M1 to M7 and their vias. The sources of 2.0 stay frozen, and the
change is a patch applied to a copy of them. The mapping finds every net it
needs in the 2.0 netlist by its function: the RES_POWER unit's inverted
update and synchronized core reset, the read path's ID and RES_POWER decodes,
its AXI reset and the read value of each changed bit ahead of its load gate.
VALID is held in the OUT spare flop on the interface branch, set through two
NAND2 and an inverter of the same cluster. Bit 31 of the read value gains the
term through four gates of a REGS cluster, bit 2 gains the ID decode through
two more gates of the same cluster, and bits 0 and 1 lose it by moving the
input that carries it onto the tie net of the nearest cluster (E3). No port net is taken, so every input
keeps its hold chain.

After release 2.1 its function became part of the sources: the RTL holds
VALID as a register of the RES_POWER unit, and the metal-only flow of 2.1
left the build. Releases 1.0 to 2.1 are built from their release commits.

Release 3.0 reads ID[7:0] = 0x05 (0x4A45_0605). Its RTL
is pipelined for grade 2 (sections 4.3 to 4.6). A sample is accepted every
33 cycles, RES_POWER is updated at edge k + 17, VALID is set at u(1) and
each residual leaves 47 cycles after its visible cycle, as in release 2.1. The scan stage gates the core_clk scan
inputs and ``res_ready`` (section 2.4). One layout (c4) is built with the
grade-2 constraints on the floorplan and trunk plan of release 2.0 and is
judged at both grades (run record "Speed grade 2 closure", section 5).
Release 3.0 was made at commit ee3f685 and signed off at both grades on a
clean rebuild. Layouts of these sources before layout c4, at grade 1 or in
the grade-2 trial, are not releases.

Release 4.0 adds the 320-tap derivative of section 15 as a second block.
Its function is that of release 3.0, so ID[7:0] stays 0x05 in both blocks,
and ID[15:8] gives the engine count (0x4A45_0605 and 0x4A45_0505). The
384-tap block of release 4.0 is release 3.0 itself, with the same RTL,
layout, views and ID.

Release 4.1 changes the derivative alone. Its cell takes its own name
(section 15.1), and its ungated clock branch is balanced below a root
buffer (section 15.3). The function and ID are those of release 4.0, and the
384-tap block is still release 3.0, with a byte-identical netlist and final
DEF.

Release 4.2 changes both blocks. Each FIFO pair is held after a core or
converter reset as after a flush (section 2.3), a re-centre rests on a
stamp that measured the reference stream (section 6.4), the receive FIFO
holds 20 samples, so that a stall of ``res_ready`` at its limit loses no
sample, and the AXI readies are low from the assertion of ``axi_rst_n``.
The registers, their fields and the cycles of a running link are those of
release 4.1, so ID[7:0] stays 0x05; the edges at which the write sides take
samples again after a reset are those of section 2.2. Both blocks are laid
out again: the 384-tap block on the outline, pins and macro places of
release 3.0 (a drop-in), the derivative on a box three grid steps wider than
release 4.1's (section 15.2).

Release 4.3 changes both blocks. ``s_axi_bvalid``, ``s_axi_rvalid`` and
``res_valid`` fall with their domain's reset pin, as the readies do (section
2.2), and a receive stamp keeps all nine bits of ``w_a``, so a re-centre
takes its own stamp's index however long its sample waited (section 6.3).
The registers, their fields and every cycle figure of release 4.2 stay, so
ID[7:0] stays 0x05. Both blocks are laid out again: the 384-tap block on
the outline, pins and macro places of release 3.0 (a drop-in), the
derivative on release 4.2's box with the notch's south edge three rows
higher (section 15.2).

Release 4.4 changes both blocks. The window check takes the real distance
of the base behind ``w``, and a popped stamp its real wait, so a base or a
re-centre that a stall carried 509 or more samples behind ``w`` fails the
check however far behind it lies (sections 6.2 and 6.3). The registers,
their fields and every cycle figure of release 4.3 stay, so ID[7:0] stays
0x05. Both blocks are laid out again: the 384-tap block on the outline,
pins and macro places of release 3.0 (a drop-in), the derivative on a box
two grid steps wider than release 4.3's, with the notch at 40% of the height
again (section 15.2).


15 The 320-tap derivative
=========================

15.1 Design
-----------

The chip's short-reach product takes a smaller block, jicin_ec_320, whose
hybrid echo ends within 320 taps. It is the RTL of the 384-tap block with
five engines: 320 taps, 11 macros (one fakeram7_256x32 and five each of
fakeram7_64x28 and fakeregfile_32x46) and seven regional clock gates. The
top takes ``ENGINES`` from the define ``EC_ENGINES`` of its design file, six
when the define is absent, so the 384-tap block and the derivative are one
RTL. The derivative is laid out at grade 1 only and is not a drop-in for the
384-tap block. It has its own outline and LEF, with the same pin order.

The derivative's cell is named jicin_ec_320 in every view, so that one
library can hold both blocks. The top file holds both module lines in text,
``module jicin_ec`` and ``module jicin_ec_320``, and the define
``EC_CELL_320`` of the derivative's design file selects the second. Every
instance name below the top is the same in both blocks, so the shared
constraints, crossing entries and scan exclusions apply to both unchanged.

Every cycle at the ports and registers is that of the 384-tap block. A
sample is accepted every 33 cycles, because each engine still takes 32 pair
slots, and a residual leaves 47 cycles after its visible cycle, because the
adder tree keeps three levels. The registers differ only where they follow
the engine count.

.. table:: Registers of the derivative

   ==========  ====================================================
   Register    Derivative
   ==========  ====================================================
   ID          0x4A45_0505 (ENGINES 5 in [15:8], release code 0x05)
   SPAN        resets to 5, a write above 5 stores 5
   ==========  ====================================================

15.2 Outline and floorplan
--------------------------

The outline is a 1.5:1 box less its northeast corner (35% of the width and
40% of the height), sized from the derivative's synthesis at grade 1
(section 12) for a start of 53 +- 1% of the L with its spare cells, within
the die-area goal of 12,000 um2. On the grid of 8 rows and 8 sites the box
is 313 by 41 grid steps, 135.216 x 88.560 um (11,974.7 um2, aspect 1.527).
The notch starts at (87.804, 53.190) and measures 47.412 x 35.370 um (0.351
of the width, and 131 of the 328 rows, the count nearest to 0.40 of the
height), and the L covers 10,297.8 um2. The cells, spares and macros of run
jicin_ec_320_r44 start it at 53.94% (5,554.7 um2, layout check). With this
notch a box of 311 steps (aspect 1.517) would start the L at 54.18% and one
of 312 steps (aspect 1.522) at 54.06%, and a box one group of 8 rows taller
would exceed the die-area goal. The layout check holds the aspect within
0.03 of 1.5. The notch's west edge stays where it was since release 4.1: at
0.350 of release 4.1's width it would lie 0.67 um east of an M5 strap pair,
whose via pads beside the pins of that edge the router could not clear.

The regions follow section 10.1 with one engine fewer: E0 on the north leg
next to the hub, E1 at the north-west, E2 down the west side, E3 along the
south side and E4 in the east leg under the notch, beyond the neck. The hub
stands at the notch's inner corner, with a strip down to the south edge east
of E3, OUT at the west edge and REGS at the south-west. Each engine's two
macros stand against its region's outer boundary, R0 or MY. The level-1
adder of E3 and E4 (``south_sum``) and the span mask flops of both engines
stand at the west end of E4, facing E3. ``north_sum`` stands in E1,
``west_sum`` in E2 and the south transport in E3, as in the 384-tap block.

::

    y=H  +-------------------------+
         | E1          E0          |   notch (AFE calibration)
         |                    tx > |
   0.6H  |                HUB      +------------------+
         | E2                        ^ rx     E4      |
    res <| OUT                                        |
         |     AXI REGS    E3    HUB      E4          |
    y=0  +--------------------------------------------+
         x=0        core_clk ^                   x=W

The pins keep the team's order and edges: the converter ports on the
notch's inner edges, the residual port on the west, and the AXI, clock,
reset and scan ports on the south, with core_clk under the centroid of the
L.

15.3 Clocks, spares, scan and grid
----------------------------------

One trunk runs from the core_clk pin through a root buffer and a buffer in
the neck to seven gate taps and the tap of the ungated registers. Each tap
carries its gate, none is cloned, and the trunk to E4 crosses the neck. The
targets of section 10.3 apply, SRAM clock pins included.

The ungated registers (the sequencer, the core reset synchronizer and one
spare flop) hang on a root buffer below their tap, and the branch's balance
steps go ahead of that buffer, so that each step drives one pin as on a gated
branch. A step is taken back out when it leaves the branch further from the
latest gated branch than it was. The skew over the block must stay within
30 ps at SS, with insertion within 350 ps. The own clock report of run
jicin_ec_320_r44 gives 28.7 ps of skew and an insertion of 241.2 to
269.9 ps at SS, with the ungated branch at 257.2 to 262.4 ps.

Each region has at least two spare clusters and one for each clock that the
flops named in it use, which gives the hub five (ungated, hub, interface,
rx_clk and tx_clk). E1 to E4 take their engine's clock and the interface
branch, E0 its engine's clock, OUT the interface branch and REGS axi_clk
and the interface branch (19 clusters in run jicin_ec_320_r44, own spare
check).
The map is doc/generated/jicin_ec_320_spare_map.csv.

The eight scan chains follow the plan of the 384-tap block, one family per
clock, with scan_in[0] to scan_in[4] gated by scan_en and ``res_ready`` by
its inverse. In run jicin_ec_320_r44 the core_clk chains hold 994 flops
each and chains 5 to 7 hold 151, 309 and 132 flops (layout check).

The grid is that of section 11.1, checked at 3% per rail with the macro
powers of the eleven macros. Each macro must hold the whole width of one M8
strap of each net, so that its own M7 straps drop full via arrays on both
rails. A 64x28 macro is 6 um tall against the 8 um pitch of the strap pairs,
so only some rows meet this rule. The floorplan moves a macro that misses a
strap by whole row groups (2.16 um) to the nearest place that holds both,
and the coefficient macro of a stacked engine moves with its history macro.
In the derivative the history macros of E2 (4.32 um down, with its
coefficient macro), E3 (2.16 um up, off the south edge) and E4 (2.16 um
down) are moved, and all eleven hold an M8 strap of each net (strap check
of run jicin_ec_320_r44). The 384-tap block keeps the macro places of
release 2.0. Two of its history macros (E2 on VSS, E5 on VDD) hold no whole
strap, but each ties to one in its grid's 1 um halo with full via arrays,
and their drop stays among the lowest of the block (5.5 mV on VSS at E2 and
5.6 mV on VDD at E5 against a peak of 12.7 mV, sign-off of run r44 at
grade 1, sign-off run jicin_ec of the release run).
