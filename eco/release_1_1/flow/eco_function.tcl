# ============================================================================
# eco_function.tcl : functional ECO on the routed release layout
# ============================================================================

set flow_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]

set start_dir  $::env(ECO_START_DIR)
set report_dir $::env(BUILD_DIR)
set rules      $::env(PLATFORM_DIR)/rcx_patterns.rules

read_db $start_dir/7_final.odb
set_wire_model
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7

set db    [ord::get_db]
set block [ord::get_db_block]
source $::env(ECO_CONES)

# Names in the database keep the netlist's escapes.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

set sequential {^(DFF|SDF|DHL|DLL|ICG|fake)}
set touched {}

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------
# Fill comes out so that new cells find room. Global routing follows the
# edits from here on.
remove_fillers
set start_names {}
set start_places {}
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] [$inst getPlacementStatus]
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# Cells of the release must keep their places through every step.
proc count_moved {step} {
  global block start_places
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [dict get $start_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      lappend moved $name
    }
  }
  puts "ECO: [llength $moved] cells of the release moved by $step [lrange $moved 0 4]"
  return [llength $moved]
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Connections of the patch
# ----------------------------------------------------------------------------
# A port's logic starts behind its input buffer and hold chain: the walk
# follows buffers while a net has that one load.
proc port_logic_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  while {1} {
    set loads [loads_of $net]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

proc patch_net {reference} {
  global block touched
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    }
    inst {
      set inst [$block findInst [db_name $name]]
      if {$inst eq "NULL"} { error "the patch reads $name/$pin, which the layout lacks" }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} { error "$name/$pin is unconnected" }
    }
    port {
      set net [port_logic_net $name]
    }
    default {
      error "unknown reference $reference"
    }
  }
  dict set touched [$net getName] 1
  return $net
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# New registers get the scan twin of their drive under their own name.
set new_registers {}
set old_data_nets {}
foreach item $eco_registers {
  lassign $item name master data clock
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_L$} $master -> drive]} { error "no scan twin for $master" }
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] [db_name $name]]
    set output [odb::dbNet_create $block "eco_[regsub -all {[^A-Za-z0-9]+} $name _]qn"]
    [$inst findITerm QN] connect $output
    lappend new_registers [list $inst $clock]
  } else {
    set old [[$inst findITerm D] getNet]
    [$inst findITerm D] disconnect
    lappend old_data_nets $old
    dict set touched [$old getName] 1
  }
}
foreach item $eco_registers {
  lassign $item name master data clock
  set inst [$block findInst [db_name $name]]
  [$inst findITerm D] connect [patch_net $data]
}

# ----------------------------------------------------------------------------
# Gates of the cones
# ----------------------------------------------------------------------------
set new_gates {}
foreach item $eco_gates {
  lassign $item name master pins
  if {[$block findInst $name] ne "NULL"} { error "$name is already in the layout" }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach connection $pins {
    [$inst findITerm [lindex $connection 0]] connect [patch_net [lrange $connection 1 end]]
  }
  lappend new_gates $inst
}

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------
# The old cones of the changed registers go, gate by gate, from their data
# nets back to the first cell that still has a load.
set removed {}
set pending [lmap net $old_data_nets { $net getName }]
while {[llength $pending]} {
  set net [$block findNet [lindex $pending end]]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL"} continue
  if {[llength [$net getBTerms]] || [llength [loads_of $net]]} continue
  set driver [driver_of $net]
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {[regexp $sequential [[$inst getMaster] getName]]} continue
  set live 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [loads_of [$iterm getNet]]]} { set live 1 }
  }
  if {$live} continue
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} { lappend inputs $other } else { lappend outputs $other }
  }
  lappend removed "[$inst getName] [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
  foreach other $outputs {
    if {[llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} { odb::dbNet_destroy $other }
  }
  foreach other $inputs {
    dict set touched [$other getName] 1
    lappend pending [$other getName]
  }
}
puts "ECO: [llength $new_registers] registers and [llength $new_gates] gates added, [llength $removed] cells removed"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# A new register starts at the mean place of the registers and ports that
# start its cone, so that it sits beside its data and leaves the slack of the
# cycle to the logic. A gate then starts at the mean place of the cells on
# its nets, over rounds as new gates settle. Every cell of the release is
# locked while the new ones are legalised.
set new_insts [concat [lmap item $new_registers { lindex $item 0 }] $new_gates]
set places {}
foreach inst $new_insts {
  dict set places [$inst getName] {}
}

proc cone_sources {inst} {
  set sources {}
  set seen {}
  set pending [list [[$inst findITerm D] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] { lappend sources [list port $bterm] }
      continue
    }
    set cell [$driver getInst]
    if {[string match eco_* [$cell getName]]} {
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
      }
    } else {
      lappend sources [list inst $cell]
    }
  }
  return $sources
}

proc source_place {source} {
  global places
  lassign $source kind object
  if {$kind eq "port"} {
    set box [[lindex [$object getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[dict exists $places [$object getName]]} { return [dict get $places [$object getName]] }
  return [centre $object]
}

set register_sources {}
foreach item $new_registers {
  set inst [lindex $item 0]
  dict set register_sources [$inst getName] [cone_sources $inst]
}
for {set round 0} {$round < 4} {incr round} {
  dict for {name sources} $register_sources {
    set points {}
    foreach source $sources {
      set place [source_place $source]
      if {$place ne {}} { lappend points $place }
    }
    if {[llength $points]} {
      set sum_x 0
      set sum_y 0
      foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      dict set places $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
  }
}

# A register whose data is a constant sits at the mean of the others.
set placed [lmap {name place} $places { expr {$place eq {} ? [continue] : $place} }]
set sum_x 0
set sum_y 0
foreach place $placed {
  incr sum_x [lindex $place 0]
  incr sum_y [lindex $place 1]
}
dict for {name sources} $register_sources {
  if {[dict get $places $name] eq {}} {
    dict set places $name [list [expr {$sum_x / [llength $placed]}] [expr {$sum_y / [llength $placed]}]]
  }
}

for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_gates {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      if {[llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $places [$neighbour getName]]} {
          set place [dict get $places [$neighbour getName]]
          if {$place eq {}} continue
        } else {
          set place [centre $neighbour]
        }
        incr sum_x [lindex $place 0]
        incr sum_y [lindex $place 1]
        incr count
      }
    }
    if {$count} {
      dict set places [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_insts {
  set place [dict get $places [$inst getName]]
  if {$place eq {}} { error "[$inst getName] connects to nothing placed" }
  $inst setLocation [lindex $place 0] [lindex $place 1]
  $inst setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
  if {[dict exists $start_names [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_names $name]} { $inst setPlacementStatus [dict get $start_names $name] }
}
count_moved placement

# ----------------------------------------------------------------------------
# Clocks of the new registers
# ----------------------------------------------------------------------------
# Each new register takes the nearest leaf of the tree below its region's
# gate, with at most a few new sinks on each leaf.
proc tree_leaves {net {depth 0}} {
  if {$depth > 40} { error "the tree below [$net getName] is over 40 levels deep" }
  set leaves {}
  set sinks 0
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      lappend leaves {*}[tree_leaves [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    } else {
      incr sinks
    }
  }
  if {$sinks} { lappend leaves [list $net [centre [[driver_of $net] getInst]] $sinks] }
  return $leaves
}

set leaf_limit 6
set leaf_added {}
foreach item $new_registers {
  lassign $item inst clock
  lassign $clock kind name pin
  if {$kind ne "inst"} { error "[$inst getName] is clocked from a port, which has no region" }
  set gate [$block findInst [db_name $name]]
  if {$gate eq "NULL"} { error "no clock gate $name" }
  set best ""
  foreach leaf [tree_leaves [[$gate findITerm $pin] getNet]] {
    lassign $leaf net place sinks
    set key [$net getName]
    if {[dict exists $leaf_added $key] && [dict get $leaf_added $key] >= $leaf_limit} continue
    set length [distance $place [centre $inst]]
    if {$best eq "" || $length < [lindex $best 1]} { set best [list $net $length] }
  }
  if {$best eq ""} { error "no leaf of $name has room for [$inst getName]" }
  set net [lindex $best 0]
  [$inst findITerm CLK] connect $net
  dict incr leaf_added [$net getName]
  dict set touched [$net getName] 1
}
puts "ECO: new registers on [dict size $leaf_added] leaves of the tree"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Scan enable from the nearest first-level buffer of the enable tree.
set enable_nets {}
foreach net [$block getNets] {
  if {[regexp {^scan_en_buf_0_\d+_net$} [$net getName]]} {
    lappend enable_nets [list $net [centre [[driver_of $net] getInst]]]
  }
}
if {![llength $enable_nets]} { error "no scan enable buffers" }
foreach item $new_registers {
  set inst [lindex $item 0]
  set best ""
  foreach candidate $enable_nets {
    set length [distance [lindex $candidate 1] [centre $inst]]
    if {$best eq "" || $length < [lindex $best 1]} { set best [list [lindex $candidate 0] $length] }
  }
  [$inst findITerm SE] connect [lindex $best 0]
  dict set touched [[lindex $best 0] getName] 1
}

# The new registers join the core_clk chain whose flop lies nearest to their
# mean place, behind that flop, in nearest-neighbour order.
set chains {}
set channel [open $start_dir/3_scan.chains r]
while {[gets $channel line] >= 0} {
  lassign $line chain clock name
  dict lappend chains $chain [list $clock $name]
}
close $channel

set sum_x 0
set sum_y 0
foreach item $new_registers {
  lassign [centre [lindex $item 0]] x y
  incr sum_x $x
  incr sum_y $y
}
set middle [list [expr {$sum_x / [llength $new_registers]}] [expr {$sum_y / [llength $new_registers]}]]

set best ""
dict for {chain members} $chains {
  if {[lindex $members 0 0] ne "core_clk"} continue
  for {set index 0} {$index < [llength $members] - 1} {incr index} {
    set inst [$block findInst [lindex $members $index 1]]
    set length [distance [centre $inst] $middle]
    if {$best eq "" || $length < [lindex $best 2]} { set best [list $chain $index $length] }
  }
}
lassign $best chain_id position
set members [dict get $chains $chain_id]
set host [$block findInst [lindex $members $position 1]]
set next [$block findInst [lindex $members [expr {$position + 1}] 1]]

set order {}
set left [lmap item $new_registers { lindex $item 0 }]
set here [centre $host]
while {[llength $left]} {
  set best_index 0
  set best_length ""
  for {set index 0} {$index < [llength $left]} {incr index} {
    set length [distance [centre [lindex $left $index]] $here]
    if {$best_length eq "" || $length < $best_length} {
      set best_length $length
      set best_index $index
    }
  }
  set inst [lindex $left $best_index]
  lappend order $inst
  set left [lreplace $left $best_index $best_index]
  set here [centre $inst]
}

set previous [[$host findITerm QN] getNet]
foreach inst $order {
  [$inst findITerm SI] connect $previous
  set previous [[$inst findITerm QN] getNet]
}
set host_net [[$next findITerm SI] getNet]
[$next findITerm SI] disconnect
[$next findITerm SI] connect $previous
dict set touched [$host_net getName] 1
dict set touched [$previous getName] 1

set channel [open $report_dir/3_scan.chains w]
dict for {chain members} $chains {
  set index 0
  foreach member $members {
    puts $channel "$chain [lindex $member 0] [lindex $member 1]"
    if {$chain == $chain_id && $index == $position} {
      foreach inst $order {
        puts $channel "$chain [lindex $member 0] [$inst getName]"
      }
    }
    incr index
  }
}
close $channel
puts "ECO: [llength $order] registers join chain $chain_id behind [$host getName]"

global_connect

# ----------------------------------------------------------------------------
# Repair of the new logic
# ----------------------------------------------------------------------------
# Cells of the release and the nets between them are held, so that repair
# sizes and buffers only the new logic and the nets that reach it.
read_mode_constraints
set ::clock_tree_built 1
read_mode_constraints
add_scenes $flow_corners
set_scene [lindex [scene_names] 0]

set held_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $start_names [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set new_names {}
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]]} { dict set new_names [$inst getName] 1 }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set reaches 0
  foreach iterm [$net getITerms] {
    if {[dict exists $new_names [[$iterm getInst] getName]]} { set reaches 1; break }
  }
  if {!$reaches} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

foreach inst [$block getInsts] {
  if {[dict exists $start_names [$inst getName]]} { $inst setPlacementStatus LOCKED }
}

estimate_parasitics -placement
set report $report_dir/7_eco.placed.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
repair_design
repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
count_moved repair
estimate_parasitics -placement
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report

foreach inst $held_insts { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_names $name]} { $inst setPlacementStatus [dict get $start_names $name] }
}
count_moved "placement of the repair"
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
    }
  }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Only the nets whose pins changed lose their wires and are routed again.
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO: $rerouted nets lose their wires"
global_route -end_incremental -congestion_report_file $report_dir/7_eco.congestion.rpt
count_moved "global routing"

detailed_route -output_drc $report_dir/7_eco.drc.rpt -verbose 1
if {[count_moved "detailed routing"]} {
  error "cells of the release moved"
}

# ----------------------------------------------------------------------------
# Fill and final views
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage 7_final
write_verilog $::env(BUILD_DIR)/7_final.v

set added {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $start_names [$inst getName]] && ![string match FILLER* $master]} {
    lappend added "[$inst getName] $master"
  }
}
set channel [open $report_dir/7_eco.cells.rpt w]
puts $channel "added [llength $added]"
foreach item $added { puts $channel "+ $item" }
puts $channel "removed [llength $removed]"
foreach item $removed { puts $channel "- $item" }
close $channel

extract_parasitics -ext_model_file $rules
write_spef $::env(BUILD_DIR)/7_final.spef
