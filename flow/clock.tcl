# ============================================================================
# clock.tcl : core clock trunk, regional trees and repair
# ============================================================================

set flow_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]

load_scenes $::env(BUILD_DIR)/4_place.odb [lindex $flow_corners 0]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set site_dbu [expr {round(0.054 * $dbu)}]
set row_dbu  [expr {round(0.270 * $dbu)}]

set trunk_cell $::env(CLOCK_TRUNK_CELL)
set tap_cell   $::env(CLOCK_TAP_CELL)
set delay_cell $::env(CLOCK_DELAY_CELL)
set tree_cells $::env(CLOCK_TREE_CELLS)

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} { error "no cell $name" }
  return $found
}

proc micron {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# ----------------------------------------------------------------------------
# Gates and their taps
# ----------------------------------------------------------------------------
# Each gate stands where the regions stage put it, at its tap. Placement
# marked it dont_touch, which is lifted while the trunk is wired.
set clock_gates [find_clock_gates]
set gates [dict keys $clock_gates]
set taps {}
foreach gate_name $gates {
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL" || ![$gate isPlaced]} { error "clock gate $gate_name is missing or unplaced" }
  $gate setDoNotTouch 0
  set bbox [$gate getBBox]
  dict set taps [branch_name $gate_name] [list [$bbox xMin] [$bbox yMin] $gate]
}

# The ungated core_clk registers (sequencer, reset synchronizer, enable
# flops) hang on their own branch, tapped at their centre.
set port_net [[$block findBTerm core_clk] getNet]
set free_pins {}
set sum_x 0
set sum_y 0
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  lappend free_pins $iterm
  set bbox [$inst getBBox]
  incr sum_x [$bbox xMin]
  incr sum_y [$bbox yMin]
}
if {[llength $free_pins] == 0} { error "core_clk has no ungated registers" }
dict set taps free [list [expr {$sum_x / [llength $free_pins]}] [expr {$sum_y / [llength $free_pins]}] {}]

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# A root buffer at the port drives a buffer in the neck of the L, which fans
# out to one tap buffer beside each gate. The neck buffer sits at the centre
# of the taps' bounding box, so that its longest branches are alike.
set xs [lmap {name tap} $taps { lindex $tap 0 }]
set ys [lmap {name tap} $taps { lindex $tap 1 }]
set neck_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set neck_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]

set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [expr {[$die yMin] + 2 * $row_dbu}]

proc add_buffer {name cell x y input_net output_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [master $cell] $name]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Net names differ from every buffer name: a netlist cannot hold a wire and
# an instance of the same name.
set neck_net [odb::dbNet_create $block ${trunk_prefix}to_neck]
set fan_net  [odb::dbNet_create $block ${trunk_prefix}fan]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
}
set trunk_buffers {}
lappend trunk_buffers [add_buffer ${trunk_prefix}root $trunk_cell $root_x $root_y $port_net $neck_net]
lappend trunk_buffers [add_buffer ${trunk_prefix}neck $trunk_cell $neck_x $neck_y $neck_net $fan_net]
set trunk_nets [list $neck_net $fan_net]

set branch_nets {}
dict for {name tap} $taps {
  lassign $tap x y gate
  set net [odb::dbNet_create $block ${trunk_prefix}$name]
  set buffer [add_buffer ${trunk_prefix}tap_$name $tap_cell $x [expr {$y + $row_dbu}] $fan_net $net]
  lappend trunk_buffers $buffer
  if {$name eq "free"} {
    foreach iterm $free_pins { $iterm connect $net }
    dict set branch_nets free $net
  } else {
    [$gate findITerm CLK] connect $net
    lappend trunk_nets $net
    dict set branch_nets $name [[$gate findITerm GCLK] getNet]
  }
  puts [format "Tap %-6s at (%.1f, %.1f)" $name [micron $x] [micron $y]]
}
puts [format "Neck buffer at (%.1f, %.1f)" [micron $neck_x] [micron $neck_y]]
detailed_placement

# The trunk runs on M5 and M6 at twice the spacing. The kit's width tables
# allow only the least width or five times it on these layers, and no cut is
# as wide as the wider metal, so the router would draw a wider rule at the
# least width without its spacing.
create_ndr -name clock_trunk -spacing {M5:M6 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_net_routing -layers M5-M6 [get_nets [$net getName]]
}
foreach buffer $trunk_buffers {
  $buffer setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Regional trees
# ----------------------------------------------------------------------------
# Trees are built below each gate and on the ungated branch only, so that the
# trunk stays as placed. The other clocks get their own trees from the port.
# Gates are never copied.
set tree_nets [lmap {name net} $branch_nets { $net getName }]
foreach port {axi_clk rx_clk tx_clk} {
  lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $tree_cells -no_gate_clones \
  -apply_ndr none -max_skew $::env(CLOCK_TREE_SKEW) -max_slew $::env(CLOCK_TREE_SLEW)

# ----------------------------------------------------------------------------
# Root of the ungated branch
# ----------------------------------------------------------------------------
# The tree builder may hang the ungated branch's leaf buffers on the tap net
# itself, and a delay step there then drives every leaf, so one step moved the
# derivative's branch by about 100 ps. Where CLOCK_FREE_ROOT names a cell, a
# root buffer below the tap takes the leaves over, and the steps go ahead of
# it, each driving one pin as on a gated branch.
set free_root ""
if {$::env(CLOCK_FREE_ROOT) ne ""} {
  set box [[$block findInst ${trunk_prefix}tap_free] getBBox]
  set buffer [insert_buffer -buffer_cell $::env(CLOCK_FREE_ROOT) -net ${trunk_prefix}free \
    -location [list [micron [$box xMin]] [micron [$box yMin]]] \
    -buffer_name ${trunk_prefix}free_root -net_name ${trunk_prefix}free_root_in]
  if {[string match *dbInst $buffer]} {
    set free_root $buffer
  } else {
    set free_root [$block findInst [get_full_name $buffer]]
  }
  lappend trunk_buffers $free_root
  puts "Ungated branch root [$free_root getName] ([[$free_root getMaster] getName])"
}

# ----------------------------------------------------------------------------
# Balance the branches
# ----------------------------------------------------------------------------
# The trees below the gates are balanced each on its own, so the branches
# differ by their size. Delay buffers go in at the root of each early branch
# until its mean latency is within half a buffer of the latest branch as
# built, and axi_clk is brought to the interface branch, with which it
# exchanges data.
proc mean_latency {net} {
  set sum 0.0
  set count 0
  foreach item [clock_sinks $net] {
    lassign $item kind iterm
    if {$kind ne "sink"} continue
    set sum [expr {$sum + [get_property [iterm_pin $iterm] arrival_max_rise]}]
    incr count
  }
  if {$count == 0} { error "no clock sinks below [$net getName]" }
  expr {$sum / $count}
}

proc delay_branch {name net} {
  global trunk_prefix delay_cell trunk_buffers
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne ""} {
    set box [$driver getBBox]
  } else {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  }
  set location [list [micron [$box xMax]] [micron [$box yMin]]]
  set buffer [insert_buffer -buffer_cell $delay_cell -net [$net getName] -location $location \
    -buffer_name ${trunk_prefix}delay_$name -net_name ${trunk_prefix}${name}_delay]
  if {[string match *dbInst $buffer]} {
    set inst $buffer
  } else {
    set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
  }
  lappend trunk_buffers $inst
  return [[$inst findITerm Y] getNet]
}

# A step that leaves a branch further from the target than it was is taken
# out again where CLOCK_SETTLE_NEAREST is 1, and the branch stays there.
proc remove_delay {inst} {
  global trunk_buffers
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  foreach iterm [$input getITerms] {
    $iterm disconnect
    $iterm connect $output
  }
  set trunk_buffers [lsearch -all -inline -not -exact $trunk_buffers $inst]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $input
  return $output
}

set branch_roots {}
dict for {name tap} $taps {
  dict set branch_roots $name [[ord::get_db_block] findNet ${trunk_prefix}$name]
}
if {$free_root ne ""} {
  dict set branch_roots free [[$free_root findITerm A] getNet]
}
set settled {}
set last_steps {}
set axi_root [[$block findBTerm axi_clk] getNet]
set tolerance [expr {0.5 * $::env(CLOCK_DELAY_STEP)}]
for {set round 0} {$round < 16} {incr round} {
  estimate_parasitics -placement
  set means {}
  dict for {name net} $branch_nets {
    dict set means $name [mean_latency $net]
  }
  set axi_mean [mean_latency [[$block findBTerm axi_clk] getNet]]
  if {$round == 0} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
  }
  puts "Round $round: [join [lmap {name mean} $means { format {%s %.1f} $name $mean }] {, }], axi_clk [format %.1f $axi_mean]"

  set moved 0
  dict for {name step} $last_steps {
    lassign $step before inst
    set mean [dict get $means $name]
    if {abs($target - $mean) > abs($target - $before)} {
      puts [format "Round %d: %s step back out, %.1f ps is further from %.1f than %.1f" $round $name $mean $target $before]
      dict set branch_roots $name [remove_delay $inst]
      dict set means $name $before
      lappend settled $name
    }
  }
  set last_steps {}
  dict for {name mean} $means {
    if {$target - $mean <= $tolerance || $name in $settled} continue
    dict set branch_roots $name [delay_branch $name [dict get $branch_roots $name]]
    if {$::env(CLOCK_SETTLE_NEAREST)} {
      set net [dict get $branch_roots $name]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set last_steps $name [list $mean [$iterm getInst]] }
      }
    }
    incr moved
  }
  if {[dict get $means iface] - $axi_mean > $tolerance} {
    set axi_root [delay_branch axi $axi_root]
    incr moved
  }
  if {$moved == 0} break
}

foreach inst $trunk_buffers {
  set net [[$inst findITerm Y] getNet]
  if {[$net getNonDefaultRule] eq "NULL"} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
detailed_placement
foreach inst $trunk_buffers {
  $inst setPlacementStatus FIRM
}


# ----------------------------------------------------------------------------
# Trunk threshold
# ----------------------------------------------------------------------------
# The trunk stays LVT unless the latest branch is past the insertion limit;
# then its buffers alone go to SLVT.
estimate_parasitics -placement
set latest [tcl::mathfunc::max {*}[lmap {name net} $branch_nets { mean_latency $net }]]
if {$latest > $::env(CLOCK_INSERTION_LIMIT)} {
  puts [format "Mean latency %.1f ps is over %s ps: trunk buffers to SLVT" $latest $::env(CLOCK_INSERTION_LIMIT)]
  foreach inst $trunk_buffers {
    regsub {_L$} [[$inst getMaster] getName] _SL fast
    $inst swapMaster [master $fast]
  }
}


# Repairs leave the trunk and the gates as they are from here on, and the
# spare flops, which the tree has now reached.
set_dont_touch [get_cells [lmap inst $trunk_buffers { $inst getName }]]
set_dont_touch [get_cells -filter "ref_name =~ ICG*" *]
set_dont_touch [get_cells spare_*_flop]

report_clock_latency > $::env(BUILD_DIR)/5_clock.tree.rpt

# ----------------------------------------------------------------------------
# Repair with the tree
# ----------------------------------------------------------------------------
# Port budgets count from the tree's mean arrival, so the constraints are read
# again now that it stands.
set ::clock_tree_built 1
estimate_parasitics -placement
read_mode_constraints
add_scenes [lrange $flow_corners 1 end]
estimate_parasitics -placement

# Setup is repaired first, so that the chains below see the slack that the
# logic will have and not that of the unrepaired netlist.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# ----------------------------------------------------------------------------
# Hold delay behind the input pins
# ----------------------------------------------------------------------------
# Shift inputs are timed against the clock pin with a minimum delay of 0,
# while the tree puts about 270 ps in front of the registers. Each input that
# misses hold gets one chain of delay cells right behind its pin, which all of
# its loads share, instead of repair padding every load on its own. A chain
# stops while the input still has setup slack for one more cell at SS.
proc port_slack {port delay} {
  set paths [find_timing_paths -from $port -path_delay $delay -scenes [scene_names] -group_path_count 1]
  if {![llength $paths]} { return "" }
  tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
}

set hold_cell $::env(PORT_HOLD_CELL)
set hold_ports {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in {core_clk axi_clk rx_clk tx_clk scan_en test_mode}} continue
  lappend hold_ports $port
}
set port_cells {}
for {set round 0} {$round < 24} {incr round} {
  set added 0
  foreach port $hold_ports {
    set hold [port_slack $port min]
    set setup [port_slack $port max]
    if {$hold eq "" || $hold >= $::env(HOLD_MARGIN)} continue
    if {$setup ne "" && $setup < $::env(SETUP_MARGIN) + $::env(PORT_HOLD_SETUP_RESERVE)} continue
    set name [get_full_name $port]
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    set location [list [micron [$box xMin]] [micron [$box yMin]]]
    set index [llength $port_cells]
    set buffer [insert_buffer -buffer_cell $hold_cell -net [get_full_name [get_nets -of_objects $port]] \
      -location $location -buffer_name port_hold_$index -net_name port_hold_net_$index]
    lappend port_cells [expr {[string match *dbInst $buffer] ? $buffer : [$block findInst [get_full_name $buffer]]}]
    incr added
  }
  if {$added == 0} break
  estimate_parasitics -placement
}
puts "Port hold cells: [llength $port_cells] in $round rounds"
foreach port $hold_ports {
  set hold [port_slack $port min]
  if {$hold ne "" && $hold < $::env(HOLD_MARGIN) + 20} {
    puts [format "Port %-14s hold %7.2f setup %7.2f" [get_full_name $port] $hold [port_slack $port max]]
  }
}
# The chains keep their cell through every later repair, because a larger
# or faster cell there gives up hold at FF for little setup at SS. The mark
# is kept in the database. insert_buffer appends a number to each name.
if {[llength $port_cells]} {
  detailed_placement
  set_dont_touch [get_cells [lmap inst $port_cells { $inst getName }]]
  estimate_parasitics -placement
}

repair_design
repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage 5_clock

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_clock_latency > $::env(BUILD_DIR)/5_clock.latency.rpt
set report $::env(BUILD_DIR)/5_clock.timing.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
foreach scene [scene_names] {
  report_checks -scenes $scene -path_delay max -format end -group_path_count 3 >> $report
  report_checks -scenes $scene -path_delay min -format end -group_path_count 3 >> $report
}
