# ============================================================================
# jicin_ec.func.sdc : functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# Grade 2 runs every clock 19/17 times faster and every maximum port budget
# 17/19 times grade 1's. These figures are the only difference between the
# grades. The scan inputs of the core_clk chains keep grade 1's half cycle
# at both grades, because one scan structure serves both.
if {![info exists ::env(SPEED_GRADE)]} {
  error "SPEED_GRADE is not set: 1 (1.0625 GHz) or 2 (1.1875 GHz)"
}
set grade $::env(SPEED_GRADE)

#               core    axi      rx, tx  rx_in  tx_in  ready  res  axi_io  scan_in
set grades {
  1           { 941.18  1882.36  32000   14400  16000  420    470  750     471 }
  2           { 842.11  1684.22  28632   12885  14316  376    421  672     471 }
}
if {![dict exists $grades $grade]} {
  error "SPEED_GRADE $grade is not a speed grade: 1 or 2"
}
lassign [dict get $grades $grade] core_period axi_period converter_period \
  rx_budget tx_budget ready_budget residual_budget axi_budget scan_in_budget

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period $core_period      [get_ports core_clk]
create_clock -name axi_clk  -period $axi_period       [get_ports axi_clk]
create_clock -name rx_clk   -period $converter_period [get_ports rx_clk]
create_clock -name tx_clk   -period $converter_period [get_ports tx_clk]

set_clock_uncertainty -setup 28   [get_clocks core_clk]
set_clock_uncertainty -setup 56   [get_clocks axi_clk]
set_clock_uncertainty -setup 1000 [get_clocks {rx_clk tx_clk}]
set_clock_uncertainty -hold  8    [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift is off, so every clock gate follows its enable flop.
set_case_analysis 0 [get_ports scan_en]

# The reset synchronizers drive the logic, not the reset pins.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] jicin_ec.common.sdc]

# ----------------------------------------------------------------------------
# Sample ports (forwarded clocks, timed at the pins)
# ----------------------------------------------------------------------------
set rx_inputs [get_ports {rx_data* rx_valid}]
set_input_delay -clock rx_clk -max $rx_budget $rx_inputs
set_input_delay -clock rx_clk -min 1000       $rx_inputs

set tx_inputs [get_ports {tx_data* tx_valid}]
set_input_delay -clock tx_clk -max $tx_budget $tx_inputs
set_input_delay -clock tx_clk -min 1000       $tx_inputs

# ----------------------------------------------------------------------------
# Residual port (core_clk)
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set_input_delay  {*}$core_outside -max $ready_budget    [get_ports res_ready]
set_input_delay  {*}$core_outside -min 0                [get_ports res_ready]
set_output_delay {*}$core_outside -max $residual_budget [get_ports {res_data* res_valid}]
set_output_delay {*}$core_outside -min 0                [get_ports {res_data* res_valid}]

# ----------------------------------------------------------------------------
# AXI4-Lite port (axi_clk)
# ----------------------------------------------------------------------------
set axi_outside [at_mean_arrival axi_clk]

set axi_inputs  [get_ports -filter "direction == input"  s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay  {*}$axi_outside -max $axi_budget $axi_inputs
set_input_delay  {*}$axi_outside -min 0           $axi_inputs
set_output_delay {*}$axi_outside -max $axi_budget $axi_outputs
set_output_delay {*}$axi_outside -min 0           $axi_outputs

# ----------------------------------------------------------------------------
# Reset ports
# ----------------------------------------------------------------------------
# The resets are asynchronous and bounded by their synchronizers' set_max_delay,
# so they carry no budget outside the block.
foreach {clock reset} {core_clk core_rst_n axi_clk axi_rst_n rx_clk rx_rst_n tx_clk tx_rst_n} {
  set_input_delay -clock $clock 0 [get_ports $reset]
}

# ----------------------------------------------------------------------------
# Scan ports, half a cycle of their chain's clock
# ----------------------------------------------------------------------------
# The inputs of the core_clk chains keep the scan_in budget instead of half a
# cycle at both grades. The scan stage gates them with scan_en, which is 0
# here, so in this mode they time no path.
foreach {clock chains} {core_clk {0 1 2 3 4} axi_clk 5 rx_clk 6 tx_clk 7} {
  set outside [at_mean_arrival $clock]
  set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
  set in_budget [expr {$clock eq "core_clk" ? $scan_in_budget : $half}]
  set inputs  [get_ports [lmap chain $chains {format {scan_in[%d]} $chain}]]
  set outputs [get_ports [lmap chain $chains {format {scan_out[%d]} $chain}]]
  set_input_delay  {*}$outside -max $in_budget $inputs
  set_input_delay  {*}$outside -min 0          $inputs
  set_output_delay {*}$outside -max $half      $outputs
  set_output_delay {*}$outside -min 0          $outputs
}
