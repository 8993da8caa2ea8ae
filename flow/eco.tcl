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

# ----------------------------------------------------------------------------
# Hold on short branches
# ----------------------------------------------------------------------------
# A port timed in both modes (res_ready) fans out to registers through cones
# whose short and long branches share the pin's delay chain. Repair pads the
# shared part or the D pin, which costs the long branch its setup, and gives
# up. Each remaining miss is padded instead at the pin nearest its endpoint
# whose late paths still have room for one more cell.
proc setup_through {pin scenes} {
  set paths [find_timing_paths -through $pin -path_delay max -scenes $scenes -group_path_count 1]
  if {![llength $paths]} { return 1e9 }
  tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
}

proc pad_hold_misses {cell margin room rounds} {
  set scenes [scene_names]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set misses [find_timing_paths -path_delay min -scenes $scenes -slack_max $margin \
      -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $misses]} break
    set padded {}
    foreach path $misses {
      foreach point [lreverse [lrange [get_property $path points] 1 end]] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "input"} continue
        if {[get_full_name $pin] in $padded} break
        if {[setup_through $pin $scenes] < $room} continue
        if {[catch {insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold_pad -net_name hold_pad_net}]} continue
        lappend padded [get_full_name $pin]
        incr added
        break
      }
    }
    puts [format "Hold pad round %d: %d misses, worst %.2f ps, %d pins padded" $round [llength $misses] \
      [get_property [lindex $misses 0] slack] [llength $padded]]
    if {![llength $padded]} break
  }
  return $added
}

set pads [pad_hold_misses $::env(HOLD_PAD_CELL) $::env(HOLD_MARGIN) \
  [expr {$::env(SETUP_MARGIN) + $::env(HOLD_PAD_ROOM)}] 12]
puts "Hold pad cells: $pads"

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
