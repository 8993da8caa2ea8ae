..
   ===========================================================================
   release_1_0.rst : release 1.0 of the block
   ===========================================================================

=============
Release 1.0
=============

1 Run
=====

Release 1.0 is commit 7f4a14d. It was cloned into an empty folder, beside
nothing but the locked limits, and built once::

   make signoff SIGNOFF_FLAGS=--record

That rebuilt every stage from synthesis to GDS, ran the whole sign-off
command and then the project's own checks and their failing cases. The same
build was then judged with the release bars::

   signoff run signoff/jicin_ec.toml --release --out build/signoff/release

The verdicts were::

   SIGNOFF PASS jicin_ec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jicin_ec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The first run took 25 minutes with the rebuild and the own checks, the
release run 15 minutes. The release run's record check compared its figures
with those that the first run had written into runs/signoff.csv and found
all 16 within their bounds. The pending list holds one row of the project's
own, the surviving mutant, which the mutant bars allow, and the release bars
raised no open item. The own checks (clock report, enable slack, SLVT share,
layout check of the routed DEF, scan shift of the final netlist, four-state
reset) and the failing cases of the clock, enable and SLVT checks passed in
the first run.

``make handoff`` then wrote every view from the same build, and ``make
docs-generated`` and ``make layout-image`` wrote the tables of the
specification and the integration notes and both pictures. The tool
versions are those of the tools' README.

2 Exit criteria
===============

The routed clock report per region, at SS, is given below as the clock
report check printed it. Every gate hangs on the trunk and none is copied,
and the SRAM clock pins are counted with the sinks of their region::

   gate u_gate_iface.u_icg branch iface net clk_trunk_iface driver clk_trunk_tap_iface on_trunk yes copies 0
   gate u_gate_hub.u_icg branch hub net clk_trunk_hub driver clk_trunk_delay_hub654 on_trunk yes copies 0
   gate g_engine[0].u_gate.u_icg branch E0 net clk_trunk_E0 driver clk_trunk_delay_E0655 on_trunk yes copies 0
   gate g_engine[1].u_gate.u_icg branch E1 net clk_trunk_E1 driver clk_trunk_delay_E1656 on_trunk yes copies 0
   gate g_engine[2].u_gate.u_icg branch E2 net clk_trunk_E2 driver clk_trunk_delay_E2657 on_trunk yes copies 0
   gate g_engine[3].u_gate.u_icg branch E3 net clk_trunk_E3 driver clk_trunk_delay_E3658 on_trunk yes copies 0
   gate g_engine[4].u_gate.u_icg branch E4 net clk_trunk_E4 driver clk_trunk_delay_E4663 on_trunk yes copies 0
   gate g_engine[5].u_gate.u_icg branch E5 net clk_trunk_E5 driver clk_trunk_delay_E5660 on_trunk yes copies 0
   design gates 8 sram_clock_pins 19
   latency SS iface sinks 448 macros 0 min 260.6 max 264.7 skew 4.0
   latency SS hub sinks 1198 macros 1 min 266.2 max 270.1 skew 3.9
   latency SS E0 sinks 628 macros 3 min 256.5 max 265.3 skew 8.8
   latency SS E1 sinks 627 macros 3 min 259.2 max 263.4 skew 4.3
   latency SS E2 sinks 627 macros 3 min 267.6 max 270.3 skew 2.7
   latency SS E3 sinks 627 macros 3 min 259.4 max 263.5 skew 4.1
   latency SS E4 sinks 627 macros 3 min 274.3 max 282.3 skew 8.0
   latency SS E5 sinks 627 macros 3 min 270.1 max 273.5 skew 3.5
   latency SS free sinks 460 macros 0 min 264.7 max 270.2 skew 5.5
   latency SS block sinks 5869 macros 19 min 256.5 max 282.3 skew 25.7
   latency TT block sinks 5869 macros 19 min 187.1 max 208.1 skew 20.9
   latency FF block sinks 5869 macros 19 min 148.0 max 166.9 skew 18.8
   CLOCK CHECK PASSED

Every region at every corner is in the trunk table of the specification
(section 10.4). The enable slack at the eight gates, in ps, is given below
for both modes at SS and FF, as the enable check printed it::

   u_gate_iface.u_icg        func_ss  setup  621.42  hold 204.84
   u_gate_iface.u_icg        func_ff  setup  762.90  hold 102.65
   u_gate_iface.u_icg        shift_ss setup 9680.24  hold 204.84
   u_gate_iface.u_icg        shift_ff setup 9821.72  hold 102.65
   u_gate_hub.u_icg          func_ss  setup  634.60  hold 190.82
   u_gate_hub.u_icg          func_ff  setup  768.67  hold  97.21
   u_gate_hub.u_icg          shift_ss setup 9693.42  hold 190.82
   u_gate_hub.u_icg          shift_ff setup 9827.49  hold  97.21
   g_engine[0].u_gate.u_icg  func_ss  setup  638.76  hold 185.36
   g_engine[0].u_gate.u_icg  func_ff  setup  773.25  hold  91.74
   g_engine[0].u_gate.u_icg  shift_ss setup 9697.58  hold 185.36
   g_engine[0].u_gate.u_icg  shift_ff setup 9832.07  hold  91.74
   g_engine[1].u_gate.u_icg  func_ss  setup  652.37  hold 173.91
   g_engine[1].u_gate.u_icg  func_ff  setup  779.17  hold  86.43
   g_engine[1].u_gate.u_icg  shift_ss setup 9711.19  hold 173.91
   g_engine[1].u_gate.u_icg  shift_ff setup 9837.99  hold  86.43
   g_engine[2].u_gate.u_icg  func_ss  setup  655.67  hold 170.92
   g_engine[2].u_gate.u_icg  func_ff  setup  782.02  hold  83.66
   g_engine[2].u_gate.u_icg  shift_ss setup 9714.49  hold 170.92
   g_engine[2].u_gate.u_icg  shift_ff setup 9840.84  hold  83.66
   g_engine[3].u_gate.u_icg  func_ss  setup  642.16  hold 182.24
   g_engine[3].u_gate.u_icg  func_ff  setup  774.71  hold  90.29
   g_engine[3].u_gate.u_icg  shift_ss setup 9700.98  hold 182.24
   g_engine[3].u_gate.u_icg  shift_ff setup 9833.53  hold  90.29
   g_engine[4].u_gate.u_icg  func_ss  setup  654.59  hold 166.82
   g_engine[4].u_gate.u_icg  func_ff  setup  781.11  hold  81.83
   g_engine[4].u_gate.u_icg  shift_ss setup 9713.41  hold 166.82
   g_engine[4].u_gate.u_icg  shift_ff setup 9839.93  hold  81.83
   g_engine[5].u_gate.u_icg  func_ss  setup  644.37  hold 180.08
   g_engine[5].u_gate.u_icg  func_ff  setup  775.27  hold  89.49
   g_engine[5].u_gate.u_icg  shift_ss setup 9703.19  hold 180.08
   g_engine[5].u_gate.u_icg  shift_ff setup 9834.09  hold  89.49
   ENABLE CHECK PASSED

3 Hand-off views
================

``make handoff`` wrote the views below under build/handoff. They are not
committed.

.. table:: Hand-off views of release 1.0

   ============================  ==========  ==============================================
   File                          Size        Content
   ============================  ==========  ==============================================
   jicin_ec.gds                  55.4 MB     layout, SRAM macros as empty cells
   jicin_ec.lef                  0.93 MB     abstract, notch free
   jicin_ec_ss.lib               0.48 MB     timing model at SS
   jicin_ec_tt.lib               0.48 MB     timing model at TT
   jicin_ec_ff.lib               0.49 MB     timing model at FF
   jicin_ec.v                    9.6 MB      final netlist
   jicin_ec.spef                 37.2 MB     parasitics of the final layout
   jicin_ec.func.sdc             0.13 MB     functional constraints, port budgets resolved
   jicin_ec.shift.sdc            0.11 MB     shift constraints, port budgets resolved
   ============================  ==========  ==============================================

4 Not checked
=============

The drc deck ran on 36 of the die's 150 windows in the closing run, as the
sign-off command draws them. The release run drew the same 36 windows. The SRAM views are typical only,
so the macro paths, macro power and the drop are estimates. The handed-over
timing models were written by the layout tool and were not read back by a
timer at a top level.
