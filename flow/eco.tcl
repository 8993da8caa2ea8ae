# ============================================================================
# eco.tcl : setup and hold repair on the routed layout
# ============================================================================

set flow_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]

# Port budgets against the extracted tree, as sign-off reads them
load_scenes $::env(BUILD_DIR)/6_route.odb [lindex $flow_corners 0] $::env(BUILD_DIR)/6_route.spef
set ::clock_tree_built 1
read_mode_constraints
add_scenes [lrange $flow_corners 1 end] 1

set report_dir $::env(BUILD_DIR)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

set report $report_dir/7_eco.before.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Fill comes out so that new cells find room, and only the nets whose pins
# moved are routed again.
remove_fillers
global_route -start_incremental
repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental

detailed_route -output_drc $report_dir/7_eco.drc.rpt -verbose 1

set antennas [check_antennas -report_file $report_dir/7_eco.antenna.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations after the repair"
}

# ----------------------------------------------------------------------------
# Fill and final views
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 7_final
write_verilog $::env(BUILD_DIR)/7_final.v

extract_parasitics -ext_model_file $rules
write_spef $::env(BUILD_DIR)/7_final.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report $report_dir/7_final.timing.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
foreach scene [scene_names] {
  report_checks -scenes $scene -path_delay max -format end -group_path_count 3 >> $report
  report_checks -scenes $scene -path_delay min -format end -group_path_count 3 >> $report
}

# Worst slack and total of the misses, by scene
proc scene_slack {scene delay} {
  set paths [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  set worst [tcl::mathfunc::min {*}[lmap path [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1] {
    get_property $path slack
  }]]
  list $worst $total [llength $paths]
}
set channel [open $report_dir/7_final.scenes.rpt w]
puts $channel [format "%-9s %10s %12s %6s %10s %12s %6s" scene setup_wns setup_tns ends hold_wns hold_tns ends]
foreach scene [scene_names] {
  lassign [scene_slack $scene max] setup_worst setup_total setup_count
  lassign [scene_slack $scene min] hold_worst hold_total hold_count
  puts $channel [format "%-9s %10.2f %12.2f %6d %10.2f %12.2f %6d" $scene \
    $setup_worst $setup_total $setup_count $hold_worst $hold_total $hold_count]
}
close $channel
