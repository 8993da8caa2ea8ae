# ============================================================================
# clock_report.tcl : core_clk latency by branch and gate placement
# ============================================================================

# One corner per session, since a pin's arrival property is the worst over
# all scenes loaded.
set flow_corners [list $::env(CLOCK_CORNER)]
source [file join [file dirname [info script]] setup.tcl]

load_scenes $::env(BUILD_DIR)/7_final.odb
set ::clock_tree_built 1
read_mode_constraints
read_spef $::env(BUILD_DIR)/7_final.spef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set out   [open $::env(CLOCK_REPORT) w]

# ----------------------------------------------------------------------------
# Regions of the branches
# ----------------------------------------------------------------------------
# The regions stage's boxes, in database units. The interface branch serves
# the hub's FIFOs and the output region.
set region_boxes {}
set channel [open $::env(REGIONS) r]
while {[gets $channel line] >= 0} {
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {[lindex $words 0] ne "box"} continue
  lassign [lrange $words 2 5] x0 y0 x1 y1
  set width  [expr {[$die xMax] - [$die xMin]}]
  set height [expr {[$die yMax] - [$die yMin]}]
  dict lappend region_boxes [lindex $words 1] [list \
    [expr {$x0 * $width}] [expr {$y0 * $height}] [expr {$x1 * $width}] [expr {$y1 * $height}]]
}
close $channel
set branch_regions {iface {OUT HUB} hub {HUB}}

proc inside_regions {inst regions} {
  global region_boxes
  set bbox [$inst getBBox]
  set x [expr {([$bbox xMin] + [$bbox xMax]) / 2.0}]
  set y [expr {([$bbox yMin] + [$bbox yMax]) / 2.0}]
  foreach region $regions {
    foreach box [dict get $region_boxes $region] {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Gates on the trunk
# ----------------------------------------------------------------------------
set clock_gates [find_clock_gates]
set gate_names [dict keys $clock_gates]
foreach gate_name $gate_names {
  set branch [branch_name $gate_name]
  if {[string match E* $branch]} {
    dict set branch_regions $branch $branch
  }
  if {![dict exists $branch_regions $branch]} { error "branch $branch has no region" }
  foreach region [dict get $branch_regions $branch] {
    if {![dict exists $region_boxes $region]} { error "region $region of branch $branch is not in $::env(REGIONS)" }
  }
}
set branch_nets {}
foreach gate_name $gate_names {
  set branch [branch_name $gate_name]
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    puts $out "gate $gate_name missing"
    continue
  }
  set clock_net [[$gate findITerm CLK] getNet]
  set driver "none"
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [plain_name [$iterm getInst]] }
  }
  set on_trunk [expr {[string match ${trunk_prefix}* [$clock_net getName]] &&
                      [string match ${trunk_prefix}* $driver] ? "yes" : "no"}]
  set copies 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || $inst eq $gate} continue
    if {[plain_name $inst] in $gate_names} continue
    if {[inside_regions $inst [dict get $branch_regions $branch]]} { incr copies }
  }
  puts $out [format "gate %s branch %s net %s driver %s on_trunk %s copies %d" \
    $gate_name $branch [$clock_net getName] $driver $on_trunk $copies]
  dict set branch_nets $branch [[$gate findITerm GCLK] getNet]
}
dict set branch_nets free [$block findNet ${trunk_prefix}free]
set gate_count 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { incr gate_count }
}
puts $out "gates total $gate_count"

# What the netlist holds: a gate for the interface, the hub and each engine,
# and every clock pin of the SRAM views. The check compares these with the
# design file.
set engines 0
set macro_clock_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp {^g_engine\[\d+\]\.u_engine\.u_hist\.u_macro$} [plain_name $inst]]} { incr engines }
  foreach pin [get_lib_pins -of_objects [get_lib_cells */[[$inst getMaster] getName]]] {
    if {[get_property $pin is_clock]} { incr macro_clock_pins }
  }
}
puts $out "netlist gates [expr {$engines + 2}] sram_clock_pins $macro_clock_pins"

# ----------------------------------------------------------------------------
# Latency at every core_clk register and SRAM clock pin
# ----------------------------------------------------------------------------
proc branch_pins {net} {
  set pins {}
  foreach item [clock_sinks $net] {
    lassign $item kind iterm
    if {$kind eq "sink"} {
      set inst [$iterm getInst]
      lappend pins [list [iterm_pin $iterm] [[$inst getMaster] isBlock] [string match spare_* [$inst getName]]]
    }
  }
  return $pins
}

set pins {}
dict for {branch net} $branch_nets {
  if {$net eq "NULL"} {
    puts $out "branch $branch missing"
    continue
  }
  dict set pins $branch [branch_pins $net]
}

foreach corner $flow_corners {
  set scene func_[string tolower $corner]
  set_scene $scene
  set all {}
  set all_macros 0
  set all_spares 0
  dict for {branch branch_pins} $pins {
    set latencies {}
    set macros 0
    set spares 0
    foreach item $branch_pins {
      lassign $item pin is_macro is_spare
      lappend latencies [get_property $pin arrival_max_rise]
      incr macros $is_macro
      incr spares $is_spare
    }
    lappend all {*}$latencies
    incr all_macros $macros
    incr all_spares $spares
    set low  [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    puts $out [format "latency %s %s sinks %d macros %d spares %d min %.1f max %.1f skew %.1f" \
      $corner $branch [llength $latencies] $macros $spares $low $high [expr {$high - $low}]]
  }
  set low  [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  puts $out [format "latency %s block sinks %d macros %d spares %d min %.1f max %.1f skew %.1f" \
    $corner [llength $all] $all_macros $all_spares $low $high [expr {$high - $low}]]
}
close $out
