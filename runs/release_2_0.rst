..
   ===========================================================================
   release_2_0.rst : release 2.0, the next base with spare cells
   ===========================================================================

=============
Release 2.0
=============

1 Run
=====

Release 2.0 is commit 2f74cab; the commits after it add documents, records
and the run table only. It was cloned into an empty folder, beside nothing
but the locked limits, and built once::

   make signoff SIGNOFF_FLAGS=--record THREADS=8

That rebuilt every stage from synthesis to GDS, ran the whole sign-off
command, then the project's own checks and their failing cases. The make run
ended with exit 0 after 21.8 minutes. The verdict was::

   SIGNOFF PASS jicin_ec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The same build was then judged with the release bars::

   signoff run signoff/jicin_ec.toml --release --out build/signoff/release_2_0

The release run took 13.8 minutes and ended with::

   SIGNOFF PASS jicin_ec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check compared 16 figures with those that the first run had
written into runs/signoff.csv, and all were within their bounds. The pending
list holds one row of the project's own, the surviving mutant, which the
mutant bars allow, and the release bars raised no open item.

An earlier closing run of the same kind, on a clean clone of feb3673, gave
the same verdicts (18.6 minutes, then 10.4 for the release bars), the same
final DEF and the same recorded figures (row release_2_0_first of the run
table). The sources between the two commits differ only in the bench, the
model and its vectors (section 5, last item), the two spare check cases'
scripts, which share one helper now and write the same bad DEFs, and
documents. The second run's --record wrote the same figures into
runs/signoff.csv as the first.

The final DEF of this build is the same file, byte for byte, as that of the
work tree's build of the same sources (sha256 8815db62...), from which the
hand-off views, the path report and the generated tables were written. The
spare map that ``make spare-map`` writes from it equals the committed map.

The own checks passed in the first run: the clock report per region with
the spare sinks, the enable slack at all eight gates in both modes at SS and
FF, the SLVT share, the layout check of the routed DEF, the spare check of
the routed DEF against the map, the scan shift through all eight chains of
the final netlist, and the four-state reset simulation. The failing cases
of the clock, enable and SLVT checks and the two of the spare check (a spare
flop put on a chain, a spare input untied) each failed as expected. The
layout check's own failing case (a pin on the wrong edge) runs in CI.

2 Estimate and area recovered
=============================

The outline stays at release 1.0's by value (142.560 x 95.040 um, notch from
92.664, 56.970 um; the L covers 11,649.4 um2), so the 1.1 function and the
spares had to fit the start utilization band of 53 +- 1% that the layout
check holds. Before the first layout run the start utilization was
estimated at 53.88%; the run gave 53.84% (6,271.5 um2, of which 36.0 um2 are
the spares).

.. table:: Area at the start of the layout

   ==========================================  ==============  ================
   Step                                        Area (um2)      Start of the L
   ==========================================  ==============  ================
   1.1 function, synthesis at medium effort    6,135.6 cells   54.70% with the
                                                               spares
   synthesis at high effort                    -100.9          
   24 spare clusters (288 cells)               +36.0           
   release 2.0 at the floorplan                6,271.5 with    53.84%
                                               macros, taps
                                               and spares
   ==========================================  ==============  ================

Synthesis at high effort keeps the smaller of two builds at the same
period; on the release 2.0 RTL it took 100.9 um2 and 1,740 cells off the
medium build (6,034.7 against 6,135.6 um2, 32,172 against 33,912 cells in
the synthesis summary), measured again on this RTL with the same script at
medium effort under a separate build folder. Without it the L would start
at 54.70% and leave the band. The sequential square was meant to save area
against the parallel array of release 1.1, but at high effort it came out
12 um2 larger; it stays for its timing (section 5). The cluster count is 24,
0.74% of the 38,741 placed cells, inside the 0.5 to 1% of the plan; the
floor of two clusters in each of nine regions is 18. No separate area
recovery ran in the layout flow. The routed cell area is 5,809.2 um2,
83.4 um2 less than release 1.1's.

3 Figures against release 1.1
=============================

Release 1.1's figures are those of its closing run (release_1_1.rst). The
table gives the worst slack of each mode and corner in ps from the sign-off
run.

.. table:: Worst slack

   ==============  ======  ======  ===================================================================
   Check           1.1     2.0     Worst path of release 2.0
   ==============  ======  ======  ===================================================================
   setup func SS   12.7    9.6     scan_in[1] to u_rx_fifo.u_wptr_sync.meta_q[0] (scan input)
   setup func TT   131.0   131.4   scan_in[4] to g_engine[0].hand_in_q[19] (scan input)
   setup func FF   195.3   196.1   scan_in[4] to g_engine[0].hand_in_q[19] (scan input)
   hold func SS    33.4    32.0    g_engine[4].hand_in_q[13] to g_engine[4].u_engine.history_write_data[12]
   hold func TT    19.4    18.5    g_engine[4].u_engine.coef_product[40] to its u_coef.read_data[41]
   hold func FF    11.2    9.7     g_engine[4].u_engine.coef_product[40] to its u_coef.read_data[41]
   setup shift SS  3506.6  3456.3  rx_rst_n to u_rx_fifo.mem_q[2]
   setup shift TT  3646.9  3604.3  rx_rst_n to u_rx_fifo.mem_q[2]
   setup shift FF  3719.3  3682.9  rx_rst_n to u_rx_fifo.mem_q[2]
   hold shift SS   28.7    18.3    scan_in[0] to g_engine[3].u_engine.history_write_data[20]
   hold shift TT   19.4    11.5    scan_in[0] to g_engine[3].u_engine.history_write_data[20]
   hold shift FF   10.2    4.7     scan_in[0] to g_engine[3].u_engine.history_write_data[20]
   ==============  ======  ======  ===================================================================

The port budgets count from the mean clock arrival at the core_clk
registers, which is 251.8 ps at SS in release 2.0 against 244.9 ps in 1.1.
A later reference gives an input path less hold and more setup by about the
same amount, which is most of the 5.5 ps that shift hold at FF lost on the
scan inputs. Without the
ports (``make path-report``, one corner a session, on the same layout), the
worst setup path at SS is +18.9 ps inside the interpolator, from
``u_farrow.mu_held[3]`` to ``u_farrow.product_low[18]`` over 19 cells, and
the residual power unit is not among the ten worst; in release 1.1 its
parallel square was the worst at +23.0 ps. The same report times the scan
input paths 3 to 4 ps worse than the sign-off command (+6.2 ps setup at SS,
+4.1 ps shift hold at FF).

.. table:: core_clk latency at SS by region (ps)

   ======  =========  ==============  =========  ======  ==============  =====
   Region  1.1 sinks  1.1 min / max   2.0 sinks  spares  2.0 min / max   skew
   ======  =========  ==============  =========  ======  ==============  =====
   iface   509        260.5 / 274.2   571        6       261.7 / 266.9   5.3
   hub     1198       266.2 / 270.5   1200       2       280.8 / 288.7   7.9
   E0      628        256.5 / 265.2   630        2       256.1 / 264.4   8.3
   E1      627        259.1 / 263.4   629        2       279.1 / 283.0   3.9
   E2      627        267.6 / 270.2   628        1       274.5 / 278.5   4.0
   E3      627        259.5 / 263.6   628        1       269.2 / 273.8   4.6
   E4      627        274.2 / 282.2   628        1       279.8 / 286.7   6.9
   E5      627        270.0 / 273.5   629        2       269.7 / 273.1   3.4
   free    460        265.0 / 270.4   463        2       269.9 / 278.0   8.1
   block   5930       256.5 / 282.2   6006       19      256.1 / 288.7   32.6
   ======  =========  ==============  =========  ======  ==============  =====

The sinks include the SRAM clock pins and the spare flops on core_clk; the
other five spare flops are on rx_clk (2), tx_clk (1) and axi_clk (2). Over
the block the skew is 32.6 ps at SS, 23.1 ps at TT and 20.5 ps at FF
(25.8, 20.9 and 18.7 in 1.1), within 80 ps, and the insertion delay stays
within 148.8 and 288.7 ps at every corner, within 350 ps. Every one of the
eight gates is on the trunk and none is copied. The regions' trees were
built again, so their latencies moved by up to 20 ps each way; the skew in
each region is at most 8.3 ps (13.7 ps in 1.1).

.. table:: Other figures

   ====================================  ==================  ==================
   Figure                                1.1                 2.0
   ====================================  ==================  ==================
   power, workload at TT (mW)            90.13               90.21
   of which macros (mW)                  69.11               69.11
   clock (mW)                            3.86                3.89
   static drop VDD                       1.813%              1.813%
   static drop VSS                       1.567%              1.567%
   cells, synthesized                    33,851              32,159
   cells, placed                         40,655              38,741
   cell area (um2)                       5,892.6             5,809.2
   wire length (um)                      202,299             194,549
   start utilization of the L            53.6% (1.0's)       53.84%
   cells and macros over the die, as     55.0%               54.4%
   the sign-off command counts them
   SLVT share                            12.24%              14.89% (5,768 of
                                                             38,741)
   enable slack, least setup / hold      +619.0 / +81.9 ps   +610.2 / +77.9 ps
                                         (iface func SS /    (iface func SS /
                                         E4 FF)              E1 FF)
   DRC markers, LVS                      0, pass             0, pass
   coverage, lines / branches            99.4% / 99.3%       99.4% / 99.3%
   mutants, all / control                30/30, 19/20        30/30, 19/20
   ====================================  ==================  ==================

The power, drop and every macro path rest on the fakeram views, which have
typical timing and power only, so they are estimates. The DRC deck ran on
36 of the die's 150 windows, as the sign-off command draws them.

4 Spare cells
=============

Every cluster holds two INVx2, two NAND2x1, two NOR2x1, one AOI22x1, one
XOR2x1, one FAx1, one BUFx4, one SDFHx1 and one TIELOx1, all LVT, 12 cells
and 1.50 um2. The spare check of the routed DEF printed the table below.

.. table:: Spares by region

   ======  ========  =====  ===========================================
   Region  Clusters  Cells  Spare flops by clock
   ======  ========  =====  ===========================================
   E0      2         24     engine 0 gate 2
   E1      3         36     engine 1 gate 2, iface branch 1
   E2      2         24     engine 2 gate 1, iface branch 1
   E3      2         24     engine 3 gate 1, iface branch 1
   E4      2         24     engine 4 gate 1, iface branch 1
   E5      2         24     engine 5 gate 2
   HUB     7         84     hub gate 2, rx_clk 2, tx_clk 1, ungated 2
   OUT     2         24     iface branch 2
   REGS    2         24     axi_clk 2
   total   24        288    24 flops on 10 clocks and branches
   ======  ========  =====  ===========================================

.. table:: Spares by type

   =========  =====  ==========
   Cell       Count  Area (um2)
   =========  =====  ==========
   INVx2      48     
   NAND2x1    48     
   NOR2x1     48     
   AOI22x1    24     
   XOR2x1     24     
   FAx1       24     
   BUFx4      24     
   SDFHx1     24     
   TIELOx1    24     
   total      288    36.04
   =========  =====  ==========

The equivalence check of the placed netlist left out the 288 ``spare_*``
instances by name and printed their count, and found the netlists
equivalent. The spare map, doc/generated/spare_map.csv, goes with the
hand-off views as jicin_ec.spares.csv.

5 What failed on the way
========================

Each trial below was made on a work tree; only the figures named were kept.

- The first sequential square took each transfer at the output stage's
  accept, so ``res_ready`` became the load enable of 66 flops. Its input
  hold chain was then cut short, and shift hold at FF missed by up to
  49.5 ps at ``res_ready``. The unit now sees a transfer one edge later
  through the output stage's registered transfer flag (commit e939ca9), so
  ``res_ready`` drives one flop, with the update edges unchanged.
- The sequential square was to pay for the spares' area. At high effort it
  came out 12 um2 larger than the parallel array, so synthesis at high
  effort (101 um2 less than medium) pays for it instead (section 2).
- The search for free runs of sites took only one piece of a row that a
  macro cuts, so regions beside the macros offered too few sites for their
  clusters. Every piece of a cut row is now searched; the same fix put the
  hub and E0 gates at their weighted taps.
- The enable flops of the gates were first given a plain flop's width at
  the floorplan; the scan swap to SDFH then overlapped a neighbour and
  legalization failed. They now get the width of their SDFH twin.
- Points of the clusters' lattice fell inside macros in the engine regions;
  the lattice now keeps only points on free rows, away from the halos and
  the trunk's keep-outs.
- The netlist writer for the equivalence check could not leave the spare
  cells out while they and their tie nets were dont_touch: the database
  refuses to destroy such an instance. It now lifts the mark first (commit
  d120fb9); the messages are in tools/README.rst.
- The scan shift check counted the spare flops as loose scan cells; it now
  leaves ``spare_*`` out (DR-17).
- The first 2.0 bench checked RES_POWER against the model only up to the
  first event of a run. The model was then made to follow link events,
  receive gaps and core resets, but the reference reset of resets_data
  stayed off by one sample in 34 from sample 2278 on. The link-up stamp,
  taken when a reference edge comes exactly 17 core cycles before the
  receive edge, counts 16 cycles in the RTL and counted 17 in the model,
  which made up for it with one extra cycle on each re-centre stamp. After
  the reference reset the stamp is saturated at 33, so the extra cycle could
  not be added and the phase came out one K short. The model now counts the
  link-up stamp as the RTL does and takes the reference reset as an event,
  and every run is compared with the model throughout (resets_data: 6,327
  of 6,327 RES_POWER reads, 2,994 residuals). The bench fails a run with any
  read judged against its own sum, and the earlier resets_data vectors are
  seen to fail it.
