..
   ===========================================================================
   design_review.rst : review findings on the plan and their cover
   ===========================================================================

==============================
Jicin-EC design review
==============================

1 Scope
=======

The plan was reviewed against the requirements before design work, and each
later change of the architecture was reviewed in the same way, by working
concrete cases through it. Each finding below shows a failing case.
All of them were fixed in the plan, and the specification describes the fixed
design. The last column names the bench run, assertion or layout run that
covers the finding. Bench runs are named by their plusargs (``test=NAME``).
Every finding is closed. Where the fix was a measure to be taken only on a
need (the third stage of DR-28 and the fewer clusters of DR-30), the run
that showed no need closes it.

2 Findings
==========

The first table lists the findings of the first review.

.. table:: First review

   =====  ========  ======================================================  ======================================================  ==========================================
   Id     Severity  Failing case                                            Fix                                                     Covered by
   =====  ========  ======================================================  ======================================================  ==========================================
   DR-01  high      Periods back to back: engine e writes its new pair      Engine e takes the oldest word that engine e-1 read     test=backlog (exact, long back-to-back
                    before engine e-1's oldest word arrives, so lags 64,    two periods earlier, from a two-deep register.          spells, echo at the engine boundaries),
                    129, 194 and 259 never reach a MAC.                                                                             test=workload
   DR-02  high      Echo energy beyond tap 3: e(n) correlated with the      Correlate with the slope of the echo estimate,          model test (lag 10, 300 ppm), test=lag10
                    slope of x(n) has zero mean, and the loop drifts to a   (y(n+1) - y(n-1)) / 2.
                    window error.
   DR-03  medium    SPAN lowered across a link-down: gated engines keep     The tree masks every engine at or above the span        test=span (sessions 1 and 2)
                    their last sums and the tree adds them.                 captured at link-up.
   DR-04  medium    Reference -8192, 8191, 8191, -8192 at mu = 0.5 gives    Scale the interpolator output by 3/4 before rounding.   model test, test=fullscale
                    10,239, beyond 14 bits.
   DR-05  high      Link-down with a residual in the output register        Stop popping, finish the periods, wait until no         test=linkdown (res_ready high and low)
                    offers it to many handshakes, and stale FIFO content    residual is outstanding, then close the gates. Flush
                    misaligns the echo after link-up.                       both FIFO pairs at link-up.
   DR-06  high      Synchronous resets behind closed gates never act at     Gates open during core reset and 4 cycles after, and    four-state reset simulation,
                    power-up or for a receive reset while the link is       for 4 cycles at each edge of a converter pair reset.    test=resets_data; RESET-X PASS at both
                    down.                                                                                                           grades on layout c4 (run grade2_closure)
   DR-07  high      Receive samples lost to an overflow or a receive        Re-centre after an overflow (sticky bit) and when a     test=overflow, test=resets_data
                    reset shift the echo alignment by the number lost.      converter path leaves reset, from the receive stamp.
   DR-08  medium    A reference reset alone lets the LMS and the loop       Bypass and hold adaptation until the interpolator       test=resets_data
                    adapt on a frozen reference.                            reads only fresh samples again.
   DR-09  medium    BULK_DELAY at a window edge re-centres over and over.   BULK_DELAY limited to 8 to 488 by the register.         test=bulk, test=regs (clamps)
   DR-10  high      The grid ignored the macro views' own clock power       Grid sized for the macro power with the views' clock    sign-off ir of run release_1_0 (1.81% VDD,
                    (about 46 mW on 16 clock pins).                         power (about 68 mW with six engines), two VDD and two   1.57% VSS) and of layout c4 in run
                                                                            VSS M5 straps across every macro.                       grade2_closure (2.02% VDD, 1.74% VSS at
                                                                                                                                    grade 2), floorplan check (straps over
                                                                                                                                    each macro)
   DR-11  high      Ungated sinks at tap latency break the 80 ps skew.      Their branch is balanced to leaf latency, and the       per-region clock report and enable slack
                                                                            enable check closes against a leaf launch.              report (both modes, SS and FF) of run
                                                                                                                                    release_1_0 and of layout c4 at both
                                                                                                                                    grades in run grade2_closure
   DR-12  medium    A 760 ps stage budget ignored clock-to-output, skew     Pipeline to about 670 ps of logic and wire with LVT     sign-off setup at SS of run release_1_0
                    and clock OCV.                                          flops.                                                  (+13.1 ps)
   DR-13  medium    RVT tree insertion, LVT flops and the SLVT cap          LVT flops, gates and clock buffers, SLVT trunk          clock report and SLVT share check of run
                    conflicted.                                             buffers by script only where insertion needs it.        release_1_0; SLVT 16.19% on layout c4 in
                                                                                                                                    run grade2_closure
   DR-14  medium    Transport registers on long hops were not counted in    Tree levels sit along the floorplan and double as       RTL latency assertion, test=workload
                    the 48-cycle latency.                                   transport registers.
   =====  ========  ======================================================  ======================================================  ==========================================

The second table lists the cases of the second review. Each held for the
plan as it then stood.

.. table:: Second review

   =====  ========  ======================================================  ======================================================  ==========================================
   Id     Severity  Failing case                                            Fix                                                     Covered by
   =====  ========  ======================================================  ======================================================  ==========================================
   SR-1   high      After link-up or a reference reset, the re-centred      The fill count starts only at the first period whose    test=span, test=resets_data, model
                    base points at samples from before the event, so the    four interpolator samples are fresh. Until then the
                    taps fill with stale samples that count as valid.       residual is bypassed and adaptation holds.
   SR-2   high      The clear pass at link-up misses engines that the       Every engine gate is open for the whole clear pass,     test=span (session 2 clears with SPAN 2,
                    span gates, and their old coefficients return when      and the span applies to the gates after it.             session 3 reads engines 2 to 4)
                    the span is raised.
   SR-3   high      A re-centre whose pop lags the sample's arrival uses a  Each receive sample carries a stamp of the reference    test=recentre_phase (PHASE after an
                    later write index, so retained coefficients are one     time at its arrival, and the re-centre sets base and    overflow re-centre, link-up phases swept),
                    sample off. Release 4.1 left the case open where the    phase from it, relative to the link-up stamp. A stamp   test=overflow (reconvergence without
                    link-up stamp measured no reference sample (a first     counts only when a reference sample has been written    relearning), test=recentre_long (queued
                    receive sample visible before the first reference       since the reference pair's last hold. A re-centre on    samples that waited 128 to 140 reference
                    sample after the flush): c0 then measures nothing, and  any other stamp is repeated at the next period, and c0  samples, at both grades and five engines)
                    every later re-centre, after an overflow or a receive   comes from the first stamp that measured the stream.    test=window_stall, test=window_drop
                    or reference release, moves the point by (33 - x)/34                                                            (re-centres after stalls that left the
                    of a sample against the coefficients.                                                                           base 520 to 1,400 samples behind w, at
                                                                                                                                    both grades and five engines)
   SR-4   high      Residuals still in the pipeline are ignored when the    Count outstanding residuals from period start to        test=linkdown, test=workload (backlog),
                    gates close and when a period starts, so one is lost    acceptance. Start a period only below two, and close    bench check of one residual per sample
                    or appears in the next session.                         the gates only at zero.
   SR-5   medium    A converter held in reset while the link is down        A converter reset opens only the gates behind that      sequencer assertions on the engine and
                    keeps all seven regions clocked.                        FIFO's core side, for 4 cycles at each edge.            hub enables while down, test=resets_data
   =====  ========  ======================================================  ======================================================  ==========================================

The third table lists the findings on the plan of release 2.0, the base with
spare cells. Run release_2_0 is the closing ``make signoff`` of that release.

.. table:: Release 2.0 review

   =====  ========  ======================================================  ======================================================  ==========================================
   Id     Severity  Failing case                                            Fix                                                     Covered by
   =====  ========  ======================================================  ======================================================  ==========================================
   DR-15  high      The outline cannot stay and also start at 53%: the      Die and notch set by value to release 1.0's. The        layout check's utilization item on the
                    box worked out from the synthesized area steps up to    start utilization is held in the band by synthesis      2.0 floorplan (53.84%), sign-off goal
                    146.0 x 97.2 um with the 1.1 logic and the spares,      at high effort (101 um2 less than medium) and 24        die_area, run release_2_0
                    or starts the L at about 54.6%.                         clusters (0.7% of cells). The sequential square
                                                                            saved no area (12 um2 more than the parallel one
                                                                            at high effort), see the record of release 2.0.
   DR-16  high      Spare flops set dont_touch before clock tree            Spare flops FIXED but not dont_touch until the tree     spare check (each flop clocked as the
                    synthesis cannot become clock sinks.                    has connected them, then dont_touch with the trunk      map says), clock report with the spare
                                                                            buffers.                                                sinks (19 on core_clk), run release_2_0
   DR-17  medium    The chain check counts every SDFH cell as a scan        The chain check and the scan shift check leave          layout check on the placed and final DEF,
                    flop and fails on spare flops that are on no chain      ``spare_*`` out; the spare check asserts that spare     test case spare_on_chain (the spare check
                    by design.                                              flops are on no chain.                                  fails), CI step ci-spare-check, run
                                                                                                                                    release_2_0
   DR-18  medium    Spare regions and flop clocks did not match the logic   Clusters by the nine placement regions, each flop on    spare check against the map (24 flops
                    they must serve (an iface region without rows, an E1    the clock of the logic it serves, recorded in the       on 10 clocks), run release_2_0
                    flop on an engine gate that is closed at SPAN 1).       spare map.
   DR-19  medium    A count of cells that drive nothing cannot equal the    Equivalence leaves out ``spare_*`` by name and prints   equivalence of the placed 2.0 netlist in
                    spare count (ties drive 23 inputs, scan_out buffers     the count. The spare check counts spares by name and    run release_2_0 (288 left out,
                    drive nothing in the equivalence netlist).              cell against the map.                                   EQUIVALENT), spare check, CI step
                                                                                                                                    ci-equivalence
   =====  ========  ======================================================  ======================================================  ==========================================

The fourth table lists the findings on the plan of release 2.1, the first
metal-only change on the 2.0 layout. Run release_2_1 is the closing ``make
signoff`` that builds 2.0 and then 2.1 on it.

.. table:: Release 2.1 review

   =====  ========  ======================================================  ======================================================  ==========================================
   Id     Severity  Failing case                                            Fix                                                     Covered by
   =====  ========  ======================================================  ======================================================  ==========================================
   DR-20  high      A gate at a read-data register's D pin also acts        Terms are added or removed on the read-value net        bench reads held with RREADY low while the
                    while the register holds: a held STATUS read loses      ahead of the load, hold and reset gates. A term is      next address is presented (ID, STATUS,
                    bits 1:0 when the master presents ARADDR = 0x000,       removed by moving the input that carries it onto a      RES_POWER), the mapping's lane simulation
                    and an added term sets bit 2 of any held read.          tie net.                                                of every D pin, sign-off equiv and gatesim
                                                                                                                                    of the 2.1 layout in run release_2_1
   DR-21  medium    A port net used as an ECO input bypasses its hold       ECO inputs are internal nets only: register outputs,    sign-off hold of the 2.1 layout in shift
                    chain, and no cell can be added to rebuild it (a        the unit's synchronized reset, the read path's decode   at FF, crossings of the 2.1 netlist and
                    path from ``s_axi_arvalid`` missed shift hold at FF     and read-value nets. The mapping takes no port net      path report of the new nets, in run
                    by about 0.1 ns). The raw core_rst_n as a clear would   and no net of the raw core_rst_n.                       release_2_1
                    break the reset crossing.
   DR-22  medium    A validity flag in STATUS can be read on either side    The flag is RES_POWER[31] VALID, set at u(1), so one    bench reads of RES_POWER on both sides of
                    of the first update, so software takes a 0 as a         read returns the value and its flag.                    u(1) after every core reset, at u(1) - 3
                    measurement or throws a valid value away.                                                                       and u(1) + 1 at the start of every run and
                                                                                                                                    after the core reset of test=resets_ctrl,
                                                                                                                                    at u(1) and u(1) + 4 after its short
                                                                                                                                    pulse, and during and after each other
                                                                                                                                    reset alone (test=resets_ctrl,
                                                                                                                                    test=resets_data), at both grades
   =====  ========  ======================================================  ======================================================  ==========================================

The fifth table lists the findings on the plan of speed grade 2 (1.1875
GHz) and release 3.0, one layout signed off at both grades. Step 1 merges
the 2.1 function into the sources and makes the bench, model and
constraints serve both grades. Step 2 pipelines the RTL for grade 2 under
the bench locked after step 1. Run grade2_trial is the trial synthesis and
placement of step 1.

.. table:: Speed grade 2 review

   =====  ========  ======================================================  ======================================================  ==========================================
   Id     Severity  Failing case                                            Fix                                                     Covered by
   =====  ========  ======================================================  ======================================================  ==========================================
   DR-23  high      One more stage in RES_POWER moves its update from       Step 2 moves no cycle that a port or register shows     step 1: the bench at both grades on the
                    k + 17 to k + 18. The bench reads at u(n) and           (33-cycle acceptance, RES_POWER at k + 17, VALID at     merged RTL; step 2: the locked bench at
                    u(n) + 1, so a read at k + 18 expects the new value     u(1), read timing, residual within 48 cycles). Extra    both grades on the RTL of run
                    and gets the old one, and VALID at u(1) fails the       stages go only inside those schedules.                  grade2_closure (c4), in its sign-off runs
                    same way, in every run.                                                                                         at both grades
   DR-24  high      Half a cycle for scan_in in func at grade 2 (421.1      scan_in of the core_clk chains keeps 471 ps outside     step 1: grade-2 constraints and --early of
                    ps) takes 49.5 ps from a +9.6 ps setup margin at SS.    the block in func at both grades, ahead of the          the grade-2 trial; step 2: run
                    A shorter hold chain loses shift hold at FF about       general half-cycle entry. The path reaches only SI      grade2_closure (c4), scan_in gated by
                    half as fast as it gains setup at SS, and an earlier    pins whose scan_en is 0.                                scan_en, sign-off slack at both grades
                    clock branch gains only about 0.2 of its shift.                                                                 (func SS, shift FF)

   DR-25  high      One more multiply-accumulate stage in six engines       The merged logic, the stages and the growth of the      step 1: synthesized area at both periods
                    (258 flops, about 94 um2) starts the L at 54.65%,       netlist synthesized for the shorter period fit in       in run grade2_trial; step 2: run
                    outside 53 +- 1%, and the next box (14,191 um2) is      the band, with area recovered elsewhere. The die is     grade2_closure, start of the L 53.33% on
                    over the 13,800 um2 goal and moves every pin.           not enlarged, and a band missed after three attempts    layout c4 (layout check), sign-off goal
                                                                            stays pending with its figure.                          die_area
   DR-26  medium    Time constants of the model and generator stay at       Every time constant of the model and generator          every bench run at grade 2 on the cases of
                    grade 1. The link-up flush lead of 23.5 ns keeps a      follows the grade (core period, clock phases, stamp     grade 2, in run merged_g1_signoff (grade-2
                    reference sample that the RTL flushes at grade 2        split, flush lead, window margins), and the reference   function checks) and in the grade-2
                    (test=resets_ctrl from sample 945), and a lead          lead counts whole core cycles of the bench's clock,     sign-off of layout c4 (run
                    rounded up to 14,316 ps counts 17 cycles where the      rounded down.                                           grade2_closure); model tests of the
                    RTL counts 16.                                                                                                  grade-2 timeline
   =====  ========  ======================================================  ======================================================  ==========================================

The sixth table lists the findings on the plan of step 2 of speed grade 2,
the RTL changes for grade 2 under the locked bench. Run bench_faults is the
record of the planted faults that those changes can bring, each run
through the bench at both grades.

.. table:: Step 2 review

   =====  ========  ======================================================  ======================================================  ==========================================
   Id     Severity  Failing case                                            Fix                                                     Covered by
   =====  ========  ======================================================  ======================================================  ==========================================
   DR-27  high      An engine beyond the span has its gate closed outside   The span mask stays at the first level of the adder     runs span and fullscale at both grades;
                    reset and clear passes, and its accumulator clears      tree. Its select is registered in one copy per level-1  faults span_mask_early and span_mask_late
                    only at the oldest pair of a period, which a gated      group to cut its fan-out.                               in run bench_faults, written again on the
                    engine never reaches. Case fullscale lowers SPAN from                                                           grouped select; the locked bench on the
                    6 to 2 across a link-down without CLEAR, so engines 2                                                           RTL of run grade2_closure (c4)
                    to 5 keep their adapted sums and, without the tree's
                    mask, add them to every later residual.
   DR-28  high      The accumulate class misses at placement even at grade  The third stage is taken only on slack after the        every bench run at both grades; fault
                    1 (-81.2 ps) on RTL that closes after the tree (+17.5   tree's repair, or on its area against the repair's.     res_two_late (49 cycles) fails and
                    ps), so the measure meant to call for a third stage     The bench bounds each residual at 48 cycles after the   res_one_late (48) passes in run
                    always fires. With that stage the residual takes 48 of  visible cycle of its sample, which the specification    bench_faults; run grade2_closure: no third
                    48 cycles, and a 49th cycle passes a bench whose bound  defines and the bench computes from its own clock       stage, 47 of 48 cycles
                    is 52 cycles after the rx_clk edge. Only an RTL         edges.
                    assertion checked 48.
   DR-29  high      With one flop at the res_ready pin, the func setup      The scan insertion stage gates the flop's input with    run grade2_closure (c4): res_ready gated
                    window at SS at grade 2 is 842.1 - 376 - 28 - 11 - 42   the inverse of scan_en, so shift times no path from     by the inverse of scan_en at the scan
                    = 385 ps, and the hold chain that shift needs at FF     the pin. If sign-off does not accept a port whose       stage, accepted by --early; sign-off slack
                    takes about 370 ps at SS, so routing and OCV leave the  paths are disabled in one mode, the chain is built      of layout c4 in func at SS and shift at FF
                    port a few ps.                                          from cells whose FF-to-SS ratio follows the clock       at both grades
                                                                            tree's, with pads at the pin last and the margin
                                                                            recorded.
   DR-30  medium    At 18 spare clusters the hub holds two spare flops for  Each region keeps at least two clusters and one for     run grade2_closure (c4): fewer clusters
                    four clocks (ungated branch, hub gate, rx_clk and       each clock that its flops serve, 20 clusters in all.    were not needed, 24 clusters kept, spare
                    tx_clk), so a metal-only fix on the rx_clk or tx_clk                                                            check against the spare map of layout c4
                    side finds no flop, the case of DR-18.
   DR-31  medium    No run writes MU_SHIFT, STEP, LOOP_GAIN or the          The bench writes each of these while periods run, so    run bulk at both grades (36 writes in two
                    adaptation control while periods run, and step 2 moves  that a value takes effect at a period's visible cycle,  sessions); faults mu_shift_live and
                    where the first slot takes its step word. A step word   at c0, at c0 + 1 and inside a period, and compares      step_live in run bench_faults, written
                    loaded from the live register instead of the settings   residuals, PHASE and RES_POWER with the model. The      again on the engine RTL; the locked bench
                    captured at the period start passes every run.          step word comes from the settings captured at the       on the RTL of run grade2_closure (c4)
                                                                            period start.
   =====  ========  ======================================================  ======================================================  ==========================================

The seventh table lists the findings on the plan of the 320-tap derivative,
the release 3.0 RTL with five engines on its own outline (specification,
section 15). Its runs are recorded in the run record "Layout of the 320-tap
derivative".

.. table:: 320-tap derivative review

   =====  ========  ======================================================  ======================================================  ==========================================
   Id     Severity  Failing case                                            Fix                                                     Covered by
   =====  ========  ======================================================  ======================================================  ==========================================
   DR-32  high      The size estimate counted each engine's macros twice    The outline is sized from the derivative's own          synthesis of the derivative (27,910 cells,
                    (the first synthesis areas hold them at their Liberty   synthesis at grade 1: about 488 um2 of cells and 190    5,232.2 um2); layout check of run
                    area), so the plan's 5,380 um2 on a 10,150 um2 L would  um2 of macros an engine, the box taken from the         jicin_ec_320_step1g: start 53.56% of a
                    start at 54.1 to 54.5%, at or over the band.            measured area.                                          10,137.0 um2 L
   DR-33  high      The top's ENGINES = 6 takes no define, and synthesis,   One RTL edit takes the ENGINES default from the define  384-tap bench at both grades and faults 15
                    equivalence and the bench read design.json alone, so    EC_ENGINES, six without it. Synthesis, equivalence,     of 15 at both grades; the 384-tap final
                    the derivative's first synthesis, its proof and its     both benches, the scan and reset simulations and the    DEF at the head equal to layout c4;
                    own checks would all be of six engines and report 8 of  own checks take the block's design file and define,     floorplan fails on a five-engine netlist
                    8 gates.                                                and the floorplan compares the netlist's engine count   with design.json; own checks of run
                                                                            with it.                                                jicin_ec_320_step1g (seven gates)
   DR-34  high      The bench, model and generator were written for six     The ID, SPAN reset, clamps and tables follow the        bench of the derivative, 12 of 12 in both
                    engines: the ID literal 0x4A45_0605 at every case       engine count; the model and generator take it beside    simulators; 384-tap bench unchanged
                    load, a SPAN table that reads 6 back, the model's       the grade; the five-engine cases end within 320 taps;   against the locked vectors; faults 15 of
                    fixed ENGINES and echo profiles over 384 taps. The      added stimulus goes into sessions of existing runs.     15 at five engines with no new session
                    design already has twelve runs, so no run can be added
                    for a missed fault.
   DR-35  medium    The spare script gave an interface spare flop to E1 to  Each region's spare clocks come from the flops named    spare check of run jicin_ec_320_step1g,
                    E(n-2), which at five engines leaves E4, which holds    in it, and the check takes its regions from the design  and its case spare_clock_short (E4's
                    the level-1 adder of E3 and E4, without one, and the    and fails on a region whose flops use a clock (8 flops  interface spare moved to the engine clock)
                    spare check passes because its map follows the same     or more) with no spare flop on it.                      failing; the 384-tap hub's interface
                    rule. The check also named nine regions.                                                                        branch stands waived (release 3.0 layout)
   DR-36  medium    make ci takes 15.4 minutes for the 384-tap block, and   The two blocks' steps run as two lanes side by side.    CI on a clean clone of 084c312: 21 of 21
                    the derivative repeats about nine of its steps, about                                                           steps in 13 min
                    25 to 28 minutes in series, over the 20 minutes aimed
                    at.
   =====  ========  ======================================================  ======================================================  ==========================================

The eighth table lists the findings on the plan of release 4.1, which
changes the derivative alone (specification, section 14). Its layout is
recorded in the run record "Derivative release 4.1: cell name and ungated
branch".

.. table:: Release 4.1 review

   =====  ========  ======================================================  ======================================================  ==========================================
   Id     Severity  Failing case                                            Fix                                                     Covered by
   =====  ========  ======================================================  ======================================================  ==========================================
   DR-37  high      A bench check of the reset synchronizers reads each     A proof of the property on the synchronizer module      make reset-sync-proof (induction, run
                    stage by hierarchical path. The sign-off refuses a      with test_mode at 0, as an own check in make checks     record "Reset synchronizer proof") and its
                    bench that reaches inside the design, and its           and CI: both stages clear while the pin is low, and     failing copies reset_sync_pin_stage,
                    gate-level runs repeat every bench run on flat          the output stays low through the first edge after a     reset_sync_const_stage and
                    netlists, where no such path exists, so the design and  release. The recovery window stays with the row's       reset_sync_clocked_clear, in make checks
                    gatesim items of all three configurations would fail.   bound on the wire.                                      and CI
   DR-38  high      The ungated branch's lateness was laid on the macros    A root buffer below the ungated tap takes the leaves,   clock report of run jicin_ec_320_r41 (25.0
                    that step 2 moved. Its tap stood where it stood at      and the balance steps go ahead of it, each driving one  ps over the block at SS, ungated branch
                    step 1. The tree builder hung its 16 leaf buffers on    pin. A step that leaves a branch further from the       258.4 to 268.6 ps); 384-tap final DEF
                    the tap net, so the balance step drove all sixteen and  target is taken back out. Both are derivative-only      b80419d8... in the release run of 4.1
                    moved the branch from 205.2 to 307.6 ps in one step,    settings in the clock stage's stamp.
                    and the loop only adds delay.
   DR-39  medium    Placing the ungated branch within the gated branches'   The target is a skew over the block of at most 30 ps    clock report of run jicin_ec_320_r41 per
                    spread cannot be met to the loop's precision: the       at SS, held by the derivative's own clock check. The    region (ungated branch 10.3 ps wide, 18.0
                    gated window is 25.6 ps wide at SS and the branch's     branch's own spread came from one leaf of the far       ps at 4.0); clock check at 30 ps
                    own spread is 18.0 ps, so its mean would have to land   enable flops, which was early, and falls once a root
                    within about 4 ps.                                      buffer drives the leaves.
   DR-40  medium    A wrapper for the cell name prefixes every instance     No wrapper. The top file holds both module lines in     mutant items of all three configurations
                    name, so the shared constraint rows, the crossing and   text, and the derivative's define selects the line of   (30 of 30 and 19 of 20 each, the active
                    allow entries and the scan exclusions would match       jicin_ec_320, so the mutant runs find it. Otherwise     module line renamed in each run's copy of
                    nothing in the derivative, and editing them changes     the cell keeps jicin_ec.                                the top file); 384-tap netlist
                    the 384-tap block's inputs.                                                                                     byte-identical
   =====  ========  ======================================================  ======================================================  ==========================================
