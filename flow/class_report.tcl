# ============================================================================
# class_report.tcl : setup endpoints of one stage, func at SS
# ============================================================================

# One corner, as sign-off times it. Placement parasitics; after the tree the
# constraints are read again on the built tree, as the clock stage does.
set flow_corners {SS}
source [file join [file dirname [info script]] setup.tcl]

set stage $::env(CLASS_STAGE)
load_scenes $::env(BUILD_DIR)/$stage.odb {SS}
if {$stage ne "4_place"} {
  set ::clock_tree_built 1
  read_mode_constraints
}
estimate_parasitics -placement

# Every failing endpoint by its worst path, slack in ps
set scene func_ss
set ends [find_timing_paths -scenes $scene -path_delay max -group_path_count 200000 \
  -endpoint_path_count 1 -slack_max 0]

set out [open $::env(CLASS_OUT) w]
foreach end $ends {
  set start_pin [get_property $end startpoint]
  set end_pin   [get_property $end endpoint]
  puts $out [format "%.1f %s %s" [get_property $end slack] \
    [get_full_name $start_pin] [get_full_name $end_pin]]
}
close $out
