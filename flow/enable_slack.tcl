# ============================================================================
# enable_slack.tcl : gating check slack at the regional clock gates
# ============================================================================

set flow_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]

load_scenes $::env(BUILD_DIR)/7_final.odb
set ::clock_tree_built 1
read_mode_constraints
read_spef $::env(BUILD_DIR)/7_final.spef

# Each line gives the setup and hold slack of the enable at one gate in one
# scene, or "none" where the timer finds no check there.
proc check_slack {scene pin delay} {
  with_output_to_variable text {
    report_checks -scenes $scene -to $pin -path_delay $delay -format end -digits 2
  }
  if {[regexp {(-?[\d.]+)\s+\((MET|VIOLATED)\)} $text -> slack]} {
    return $slack
  }
  return none
}

set clock_gates [find_clock_gates]
set out [open $::env(ENABLE_REPORT) w]

# The gate count of the netlist: interface, hub and one an engine. The check
# compares it with the design file.
set engines 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^g_engine\[\d+\]\.u_engine\.u_hist\.u_macro$} [plain_name $inst]]} { incr engines }
}
puts $out "netlist gates [expr {$engines + 2}]"
foreach gate_name [dict keys $clock_gates] {
  set pin [get_pins "$gate_name/ENA"]
  foreach scene [scene_names] {
    puts $out [format "enable %s %s setup %s hold %s" $gate_name $scene \
      [check_slack $scene $pin max] [check_slack $scene $pin min]]
  }
}
close $out
