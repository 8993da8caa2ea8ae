# ============================================================================
# clock_pair.tcl : core_clk and axi_clk latency and crossing slack
# ============================================================================

set flow_corners [list $::env(PAIR_CORNER)]
source [file join [file dirname [info script]] setup.tcl]

load_final $::env(PAIR_SPEF)

set corner $::env(PAIR_CORNER)
set scene  func_[string tolower $corner]
set out    [open $::env(PAIR_REPORT) w]

# ----------------------------------------------------------------------------
# Latency of each clock at its registers and macros
# ----------------------------------------------------------------------------
# Midway between the early and the late arrival, as the port budgets take it
foreach clock {core_clk axi_clk} {
  set times {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} { error "$clock: no arrival at [get_full_name $pin]" }
    lappend times [expr {($early + $late) / 2.0}]
  }
  if {![llength $times]} { error "$clock: no register clock pins" }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $out [format "latency %s %s sinks %d mean %.1f min %.1f max %.1f" $corner $clock [llength $times] \
    $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# ----------------------------------------------------------------------------
# Worst slack of the paths between the two clocks
# ----------------------------------------------------------------------------
foreach {from to} {axi_clk core_clk core_clk axi_clk} {
  set slacks {}
  foreach delay {max min} {
    set paths [find_timing_paths -scenes $scene -from [get_clocks $from] -to [get_clocks $to] \
      -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { error "no $delay path from $from to $to" }
    lappend slacks [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
  }
  puts $out [format "crossing %s %s to %s setup %.1f hold %.1f" $corner $from $to {*}$slacks]
}
close $out
