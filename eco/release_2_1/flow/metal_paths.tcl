# ============================================================================
# metal_paths.tcl : timing of the paths that the metal change made
# ============================================================================

set flow_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]

load_scenes $::env(BUILD_DIR)/7_final.odb [lindex $flow_corners 0] $::env(BUILD_DIR)/7_final.spef
set ::clock_tree_built 1
read_mode_constraints
add_scenes [lrange $flow_corners 1 end] 1

set report_dir $::env(BUILD_DIR)

set report $report_dir/7_final.timing.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report

# New nets of the ECO list
set nets {}
set channel [open $::env(METAL_LIST)]
while {[gets $channel line] >= 0} {
  set fields [split $line ,]
  set name [lindex $fields 6]
  if {[string match metal_* $name] && [lsearch -exact $nets $name] < 0} { lappend nets $name }
}
close $channel
if {[llength $nets] == 0} {
  error "the ECO list names no new net"
}

# Setup at SS and hold at FF of the worst path through each new net
set channel [open $report_dir/7_metal.paths.rpt w]
puts $channel [format "%-9s %-5s %-24s %9s  %s" scene check net slack_ps "startpoint -> endpoint"]
foreach scene [scene_names] {
  set delay [expr {[string match *_ff $scene] ? "min" : "max"}]
  foreach name $nets {
    set paths [find_timing_paths -scenes $scene -path_delay $delay -through [get_nets $name] -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $channel [format "%-9s %-5s %-24s %9s  %s" $scene $delay $name - "no constrained path"]
      continue
    }
    set path [lindex $paths 0]
    puts $channel [format "%-9s %-5s %-24s %9.1f  %s -> %s" $scene $delay $name [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $channel
