..
   ===========================================================================
   release_1_1.rst : release 1.1, the residual power ECO
   ===========================================================================

=============
Release 1.1
=============

1 Run
=====

Release 1.1 is commit 6db514f; the commits after it add documents, records
and a picture option only. It was cloned into an empty folder, beside
nothing but the locked limits, and built once::

   make signoff SIGNOFF_FLAGS=--record

That rebuilt release 1.0 from synthesis to GDS, ran its whole sign-off and
its own checks, then applied the patch to a copy, synthesized it, ran the
ECO on the release 1.0 database, and ran the whole sign-off of release 1.1
and its own checks on the ECO layout. The make run ended with exit 0 after
35 minutes. The verdicts were::

   SIGNOFF PASS jicin_ec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jicin_ec_1_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release 1.0 database that this run rebuilt equals that of the release
1.0 run bit for bit (the final .odb and DEF; the GDS differs in its date
stamp only). The same build
was then judged with the release bars of release 1.1::

   signoff run signoff/jicin_ec_1_1.toml --release --out build/signoff/release_1_1

The verdicts were::

   SIGNOFF PASS jicin_ec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jicin_ec_1_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jicin_ec_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release run took 14 minutes. Its record check compared 16 figures with
those that the first run had written into runs/signoff.csv, and all were
within their bounds. The pending list holds one row of the project's own,
the surviving mutant, and the release bars raised no open item.

``make eco-handoff`` then wrote the views of release 1.1 from the same build
under build/eco/handoff. They are not committed.

.. table:: Hand-off views of release 1.1

   ============================  ==========  ==============================================
   File                          Size        Content
   ============================  ==========  ==============================================
   jicin_ec.gds                  56.9 MB     layout, SRAM macros as empty cells
   jicin_ec.lef                  0.95 MB     abstract; size and pins equal to release 1.0's
   jicin_ec_ss.lib               0.48 MB     timing model at SS
   jicin_ec_tt.lib               0.48 MB     timing model at TT
   jicin_ec_ff.lib               0.48 MB     timing model at FF
   jicin_ec.v                    9.6 MB      final netlist
   jicin_ec.spef                 38.6 MB     parasitics of the ECO layout
   jicin_ec.func.sdc             0.13 MB     functional constraints, port budgets resolved
   jicin_ec.shift.sdc            0.11 MB     shift constraints, port budgets resolved
   ============================  ==========  ==============================================

The LEF's size and pins equal those of release 1.0, and its obstructions
differ where the ECO routed. The handed-over SDC names other reference pins
for the port budgets, because the mean arrival at the registers moved.

2 ECO
=====

The release 1.0 base carries no spare cells, so the ECO adds and removes
cells and changes the base layers, not only the metal. The patched RTL was
synthesized with the release's script: 33,851 cells against 33,347. The cones of the changed registers hold 61 registers and 942
gates, which end on 323 nets of the release layout (296 registers, two reset
bypass cells and 24 input ports). The estimate before the first layout was
1,100 added cells, so the goal is at most 2,200. The table gives the frozen
figures of the sign-off run.

.. table:: ECO figures

   ==============================  =======  ====================================
   Figure                          Value    Bound
   ==============================  =======  ====================================
   cells_added                     1,071    at most 2,200 (goal), estimate 1,100
   cells_removed                   189      listed under frozen.except
   cells_resized                   0
   cells_moved                     0        0 (goal)
   nets_rerouted                   1,879
   new registers on clock leaves   61       on 12 leaves of the iface tree
   new registers in scan chain 1   61       chain 1 grows from 1,170 to 1,231
   ==============================  =======  ====================================

The 1,071 added cells are the 61 scan registers, 909 of the cones' 942
gates, and 101 cells of repair (59 gates that repair remapped from the
other 33, 37 buffers and 5 hold buffers). Before repair, with placement
estimates, the square path missed by 300 ps; after it every new path
met, and the worst estimate of all was a scan input path of the release
(-14.9 ps), which the extracted layout times at +12.7 ps or better. The 189 removed cells are the old read data, read
response and write response cones of the register file and their hold
buffers. Of the 1,879 rerouted nets, 469 lost their wires because their pins
changed; the others are the new nets. The ECO layout is at 55.0% utilization
(cells and macros), against 54.3% for release 1.0 as the sign-off command
counts it.

3 Timing, clocks and power
==========================

The table gives the worst slack of each mode and corner, in ps, from the
sign-off runs of both releases in this build.

.. table:: Worst slack before and after the ECO

   ==============  ======  ======  ==============================================================
   Check           1.0     1.1     Worst path of release 1.1
   ==============  ======  ======  ==============================================================
   setup func SS   13.1    12.7    scan_in[0] to g_engine[3].u_engine.history_write_data[10]
   setup func TT   131.6   131.0   scan_in[1] to u_timing_loop.result_error[14]
   setup func FF   196.0   195.3   scan_in[1] to u_timing_loop.result_error[14]
   hold func SS    33.4    33.4    inside engine 4, coefficient write data to the macro's read
   hold func TT    19.4    19.4    u_regs.w_data_q[10] to u_regs.w_held_q
   hold func FF    11.2    11.2    inside engine 3, coefficient product to coefficient update
   setup shift SS  3506.8  3506.6  rx_rst_n to u_rx_fifo.mem_q[132]
   setup shift TT  3647.0  3646.9  rx_rst_n to u_rx_fifo.mem_q[132]
   setup shift FF  3719.4  3719.3  rx_rst_n to u_rx_fifo.mem_q[132]
   hold shift SS   28.7    28.7    scan_in[2] to u_timing_loop.result_error[13]
   hold shift TT   19.4    19.4    scan_in[4] to g_engine[0].u_engine.head[4]
   hold shift FF   10.2    10.2    scan_in[4] to g_engine[0].u_engine.head[4]
   ==============  ======  ======  ==============================================================

The worst setup at SS lost 0.4 ps: the 61 new sinks moved the mean arrival
of the core_clk registers, from which the port budgets count, by 0.2 ps. Without
the ports (``make path-report``, one corner a session), the worst setup path
at SS is the new square, +23.0 ps from ``u_residual.res_data[3]`` to
``u_res_power.square_q[30]`` over 20 cells and 224 um of wire, and the
release's worst, inside engine E2, stays at +28.7 ps.

The clock report per region at SS, before and after, is given below
(latency in ps). The new registers joined the iface branch, whose latest
sink arrives 9.5 ps later than before, so its skew rose from 4.0 to 13.7 ps.
Every gate is still on the trunk and none is copied.

.. table:: core_clk latency at SS by region

   ======  ==========  ==============  ==========  ==============
   Region  1.0 sinks   1.0 min / max   1.1 sinks   1.1 min / max
   ======  ==========  ==============  ==========  ==============
   iface   448         260.6 / 264.7   509         260.5 / 274.2
   hub     1198        266.2 / 270.1   1198        266.2 / 270.5
   E0      628         256.5 / 265.3   628         256.5 / 265.2
   E1      627         259.2 / 263.4   627         259.1 / 263.4
   E2      627         267.6 / 270.3   627         267.6 / 270.2
   E3      627         259.4 / 263.5   627         259.5 / 263.6
   E4      627         274.3 / 282.3   627         274.2 / 282.2
   E5      627         270.1 / 273.5   627         270.0 / 273.5
   free    460         264.7 / 270.2   460         265.0 / 270.4
   block   5869        256.5 / 282.3   5930        256.5 / 282.2
   ======  ==========  ==============  ==========  ==============

Over the block the skew is 25.8 ps at SS, 20.9 ps at TT and 18.7 ps at FF
(25.7, 20.9 and 18.8 before), and the insertion delay stays within 148.1 and
282.2 ps at every corner. The enable slack at the eight gates is at least
+619.0 ps for setup (the iface gate, func at SS) and +81.9 ps for hold
(engine 4's gate at FF, both modes). The SLVT share is 12.24% (4,978 of
40,655 cells), against 11.91%.

.. table:: Power and drop before and after the ECO

   ==============================  ========  ========
   Figure                          1.0       1.1
   ==============================  ========  ========
   power, workload at TT (mW)      90.00     90.13
   of which macros (mW)            69.11     69.11
   clock (mW)                      3.84      3.86
   static drop VDD                 1.813%    1.813%
   static drop VSS                 1.567%    1.567%
   cell area (um2)                 5,793.5   5,892.6
   wire length (um)                193,109   202,299
   ==============================  ========  ========

The own checks passed on the ECO layout in the same run: the clock report
per region, the enable slack at every gate in both modes at SS and FF, the
SLVT share, the layout check of the routed DEF, the scan shift through all
eight chains of the ECO netlist, and the four-state reset simulation of the
patched RTL.

4 What failed on the way
========================

The first ECO layout that was committed (b8b350b, with the 31-bit
register) passed the timing and layout groups of the sign-off at +13.1 ps
setup and +10.2 ps hold (row eco_1_1_first of the run table). Each trial
below was made on a work tree and is not in the run table, because its
files were never committed as built.

- The layout tool's own netlist update was tried first on a copy of the
  release layout. It paired the registers by name but took the patched
  netlist as the whole design: it turned every scan flop back into a plain
  flop and replaced 7,787 cells. It cannot keep a frozen placement or the
  chains, so the ECO script copies the cones itself (tools/README.rst has
  the messages).
- The first layout placed every new cell at the mean place of its
  neighbours. The power registers were pulled towards the register file and
  the square between both, and the square path missed by 243 ps at SS with
  209 um of wire. New registers now start beside the registers that start
  their cones, and repair sizes the new logic: the square path met with
  +13.4 ps after routing.
- Repair moved 47 release cells while it legalised its buffers, although
  they were dont_touch, and printed nothing about it. The script's count of
  moved cells found them. The release cells are now locked during repair,
  and the script stops if any moves.
- A frozen exception for the fill (FILLER_*) matched no change, because the
  placement item does not judge fill, and failed as unused. It was dropped.
- A DRC and LVS run judged a GDS older than the re-run ECO layout and found
  29,053 missing wires. The GDS was built again and both passed.
- The power register was 31 bits at first, but a step closes at most 1/256
  of the distance to a square of at most 2^30, so its top bit can never be
  set and no test could see it. It was cut to 30 bits before this run.

5 Not checked
=============

The drc deck ran on 36 of the die's 150 windows in the closing run, as the
sign-off command draws them. The SRAM views are typical only, so the macro
paths, macro power and the drop are estimates. The bench checks RES_POWER
against the model's values only up to the first reset or link event of a
run, and against the bench's own sum of the transferred residuals after
that. Bit 29 is the highest bit that the cases set.
