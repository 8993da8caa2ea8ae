# ============================================================================
# route.tcl : global and detailed routing, fill and final views
# ============================================================================

set flow_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]

load_scenes $::env(BUILD_DIR)/5_clock.odb [lindex $flow_corners 0]
set ::clock_tree_built 1

set report_dir $::env(BUILD_DIR)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# M8 and M9 carry the supply only.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 $::env(ROUTE_ADJUST_LOW)
set_global_routing_layer_adjustment M4-M7 $::env(ROUTE_ADJUST_HIGH)

global_route -congestion_report_file $report_dir/6_route.congestion.rpt -allow_congestion -verbose

# Port budgets against the routed tree
estimate_parasitics -global_routing
read_mode_constraints
add_scenes [lrange $flow_corners 1 end]
estimate_parasitics -global_routing
report_worst_slack -max > $report_dir/6_route.grt_timing.rpt
report_worst_slack -min >> $report_dir/6_route.grt_timing.rpt
report_tns >> $report_dir/6_route.grt_timing.rpt

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/6_route.congestion_repaired.rpt

estimate_parasitics -global_routing
report_worst_slack -max >> $report_dir/6_route.grt_timing.rpt
report_worst_slack -min >> $report_dir/6_route.grt_timing.rpt
report_tns >> $report_dir/6_route.grt_timing.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $report_dir/6_route.drc.rpt -verbose 1

# The kit has no antenna rules, so this only confirms that none are broken.
set antennas [check_antennas -report_file $report_dir/6_route.antenna.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations after detailed routing"
}

# ----------------------------------------------------------------------------
# Fill and views
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 6_route
write_verilog $::env(BUILD_DIR)/6_route.v

extract_parasitics -ext_model_file $rules
write_spef $::env(BUILD_DIR)/6_route.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report $report_dir/6_route.timing.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
foreach scene [scene_names] {
  report_checks -scenes $scene -path_delay max -format end -group_path_count 3 >> $report
  report_checks -scenes $scene -path_delay min -format end -group_path_count 3 >> $report
}
report_clock_latency > $report_dir/6_route.latency.rpt
