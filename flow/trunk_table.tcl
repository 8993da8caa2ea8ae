# ============================================================================
# trunk_table.tcl : clock trunk tables of the final layout
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(BUILD_DIR)/7_final.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set corners $::env(TRUNK_CORNERS)

proc micron {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# A simple reStructuredText table under a title, its widths from the cells.
proc rst_table {title header rows} {
  set widths [lmap cell $header { string length $cell }]
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set lines [list ".. table:: $title" "" "   $rule"]
  foreach row [list $header {} {*}$rows {}] {
    if {![llength $row]} {
      lappend lines "   $rule"
      continue
    }
    set cells [lmap cell $row width $widths { format %-*s $width $cell }]
    lappend lines "   [string trimright [join $cells "  "]]"
  }
  lappend lines ""
  join $lines \n
}

# ----------------------------------------------------------------------------
# Port
# ----------------------------------------------------------------------------
set notch ""
foreach blockage [$block getBlockages] {
  if {$notch ne ""} { error "more than one placement blockage, expected the notch alone" }
  set notch [$blockage getBBox]
}
if {$notch eq ""} { error "no placement blockage, so no notch" }

proc pin_edge {box} {
  global die notch
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  set reach [expr {round(0.2 * $::dbu)}]
  if {[$box xMin] >= [$notch xMin] && [$notch yMin] - [$box yMax] <= $reach && [$box yMax] <= [$notch yMin]} {
    return notch_south
  }
  if {[$box yMin] >= [$notch yMin] && [$notch xMin] - [$box xMax] <= $reach && [$box xMax] <= [$notch xMin]} {
    return notch_west
  }
  error "pin box ([$box xMin] [$box yMin] [$box xMax] [$box yMax]) lies on no edge"
}

set port [$block findBTerm core_clk]
if {$port eq "NULL"} { error "no core_clk port" }
set pin_boxes [concat {*}[lmap bpin [$port getBPins] { $bpin getBoxes }]]
if {[llength $pin_boxes] != 1} { error "core_clk has [llength $pin_boxes] pin shapes, expected 1" }
set pin_box [lindex $pin_boxes 0]
set port_rows [list [list core_clk \
  [micron [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
  [micron [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]] \
  [pin_edge $pin_box] [[$pin_box getTechLayer] getName]]]

# ----------------------------------------------------------------------------
# Trunk buffers and gates
# ----------------------------------------------------------------------------
set clock_gates [find_clock_gates]
set branches [concat [lmap gate [dict keys $clock_gates] { branch_name $gate }] free]

proc place_of {inst} {
  set box [$inst getBBox]
  list [micron [$box xMin]] [micron [$box yMin]]
}

proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return none }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return [plain_name [$other getInst]] }
  }
  if {[llength [$net getBTerms]]} { return "[[lindex [$net getBTerms] 0] getName] port" }
  return none
}

# Delay buffers are named after their branch, with the number that the
# buffer insertion gave them. The axi_clk chain comes last.
proc delay_branch {suffix} {
  set index 0
  foreach branch [concat $::branches axi] {
    if {[regexp "^delay_${branch}\\d+\$" $suffix]} { return $index }
    incr index
  }
  return -1
}

# Root, neck, taps in branch order, the ungated branch's root where the
# clock stage set one, then the delay buffers of each branch.
set roles {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {![string match ${trunk_prefix}* $name]} continue
  set suffix [string range $name [string length $trunk_prefix] end]
  if {$suffix eq "root"} {
    dict set roles $name [list 0 root "" $inst]
  } elseif {$suffix eq "neck"} {
    dict set roles $name [list 1 neck "" $inst]
  } elseif {[regexp {^tap_(\w+)$} $suffix -> branch] && $branch in $branches} {
    dict set roles $name [list [expr {2 + [lsearch $branches $branch]}] tap $branch $inst]
  } elseif {[regexp {^free_root\d*$} $suffix]} {
    dict set roles $name [list 50 "branch root" free $inst]
  } elseif {[set order [delay_branch $suffix]] >= 0} {
    set branch [lindex [concat $branches axi] $order]
    dict set roles $name [list [expr {100 + $order}] delay $branch $inst]
  } else {
    error "trunk instance $name has no known role"
  }
}
foreach needed [concat ${trunk_prefix}root ${trunk_prefix}neck [lmap branch $branches { string cat ${trunk_prefix}tap_ $branch }]] {
  if {![dict exists $roles $needed]} { error "trunk buffer $needed is missing" }
}

set buffer_rows {}
set order_keys [lsort -dictionary -index 0 [lmap {name role} $roles { list $name [lindex $role 0] }]]
foreach item [lsort -real -index 1 $order_keys] {
  set name [lindex $item 0]
  lassign [dict get $roles $name] _ role branch inst
  if {$branch eq "axi"} { set branch axi_clk }
  lappend buffer_rows [list $name $role [expr {$branch eq "" ? "all" : $branch}] \
    [[$inst getMaster] getName] {*}[place_of $inst] [driver_of [$inst findITerm A]]]
}

set gate_rows {}
dict for {gate_name bit} $clock_gates {
  set gate [$block findInst $gate_name]
  lappend gate_rows [list [branch_name $gate_name] $gate_name $bit [[$gate getMaster] getName] \
    {*}[place_of $gate] [driver_of [$gate findITerm CLK]]]
}
set free_tap [$block findInst ${trunk_prefix}tap_free]
lappend gate_rows [list free "${trunk_prefix}tap_free (no gate)" none [[$free_tap getMaster] getName] \
  {*}[place_of $free_tap] [driver_of [$free_tap findITerm A]]]

# ----------------------------------------------------------------------------
# Trunk nets, their rule and layers
# ----------------------------------------------------------------------------
# The trunk nets are the port net and the nets that the trunk buffers drive,
# in the order of the buffer table.
set trunk_nets [list [$port getNet]]
foreach row $buffer_rows {
  set net [[[$block findInst [lindex $row 0]] findITerm Y] getNet]
  if {$net eq "NULL"} { error "trunk buffer [lindex $row 0] drives nothing" }
  lappend trunk_nets $net
}

set rules {}
set net_lengths {}
set drawn_widths {}
set shape [odb::dbShape]
foreach net $trunk_nets {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} { dict set rules [$rule getName] $rule }
  set wire [$net getWire]
  if {$wire eq "NULL"} { error "trunk net [$net getName] has no routed wire" }
  set lengths {}
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [$shapes isPatch]} continue
    set layer [[$shape getTechLayer] getName]
    dict incr lengths $layer [expr {abs([$shape getDX] - [$shape getDY])}]
    if {$rule ne "NULL"} { dict lappend drawn_widths $layer [expr {min([$shape getDX], [$shape getDY])}] }
  }
  dict set net_lengths [$net getName] [list [expr {$rule eq "NULL" ? "default" : [$rule getName]}] $lengths]
}
set used_layers [lsort -dictionary -unique [concat {*}[lmap {name item} $net_lengths { dict keys [lindex $item 1] }]]]

set net_rows {}
dict for {name item} $net_lengths {
  lassign $item rule_name lengths
  set total 0
  set row [list $name $rule_name]
  foreach layer $used_layers {
    if {[dict exists $lengths $layer]} {
      lappend row [format %.1f [micron [dict get $lengths $layer]]]
      incr total [dict get $lengths $layer]
    } else {
      lappend row ""
    }
  }
  lappend net_rows [list {*}$row [format %.1f [micron $total]]]
}

# Width and spacing of each layer that the trunk wires use, the layer's own
# values beside the rule's and the widths that the router drew. A rule
# spacing of 0 keeps the layer's.
set rule_rows {}
dict for {rule_name rule} $rules {
  foreach layer_rule [$rule getLayerRules] {
    set layer [$layer_rule getLayer]
    if {[$layer getName] ni $used_layers} continue
    set spacing [$layer_rule getSpacing]
    set drawn none
    if {[dict exists $drawn_widths [$layer getName]]} {
      set drawn [lmap width [lsort -integer -unique [dict get $drawn_widths [$layer getName]]] { micron $width }]
    }
    lappend rule_rows [list $rule_name [$layer getName] [micron [$layer getWidth]] [micron [$layer_rule getWidth]] \
      [join $drawn ", "] [micron [$layer getSpacing]] [expr {$spacing == 0 ? "as layer" : [micron $spacing]}]]
  }
}
if {![llength $rule_rows]} { error "the trunk nets have no non-default rule" }

# ----------------------------------------------------------------------------
# Insertion delay by branch and corner
# ----------------------------------------------------------------------------
# Every line of each clock report must be one of the forms below, and each
# corner must give exactly one latency line for every branch and the block.
set latency {}
set sink_counts {}
foreach corner $corners {
  set path $::env(BUILD_DIR)/7_final.clock_$corner.rpt
  if {![file exists $path]} { error "clock report $path is missing" }
  set channel [open $path r]
  set number 0
  set report_gates {}
  set design_gates ""
  set total ""
  while {[gets $channel line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq ""} continue
    switch -regexp -matchvar match -- $line {
      {^gate (\S+) branch (\S+) net \S+ driver \S+ on_trunk (?:yes|no) copies \d+$} {
        dict set report_gates [lindex $match 1] [lindex $match 2]
      }
      {^gates total (\d+)$} {
        set total [lindex $match 1]
      }
      {^netlist gates (\d+) sram_clock_pins \d+$} {
        set design_gates [lindex $match 1]
      }
      {^latency (\S+) (\S+) sinks (\d+) macros (\d+) spares (\d+) min (-?[\d.]+) max (-?[\d.]+) skew (-?[\d.]+)$} {
        lassign $match -> line_corner branch sinks macros spares low high skew
        if {$line_corner ne $corner} { error "$path:$number: latency of corner $line_corner in the $corner report" }
        if {[dict exists $latency $corner $branch]} { error "$path:$number: second latency line for $branch" }
        dict set latency $corner $branch [list $low $high $skew]
        if {[dict exists $sink_counts $branch] && [dict get $sink_counts $branch] ne [list $sinks $macros $spares]} {
          error "$path:$number: $branch has $sinks sinks, $macros SRAM clock pins and $spares spare flops, other corners differ"
        }
        dict set sink_counts $branch [list $sinks $macros $spares]
      }
      default {
        error "$path:$number: line not understood: $line"
      }
    }
  }
  close $channel
  if {$design_gates eq "" || $total eq ""} { error "$path: the design or gate total line is missing" }
  if {[dict size $report_gates] != $design_gates || $total != $design_gates} {
    error "$path: [dict size $report_gates] gate lines and $total gates for $design_gates gates of the design"
  }
  dict for {gate_name bit} $clock_gates {
    if {![dict exists $report_gates $gate_name]} { error "$path: no line for gate $gate_name" }
  }
  foreach branch [concat $branches block] {
    if {![dict exists $latency $corner $branch]} { error "$path: no latency line for $branch" }
  }
  if {[dict size [dict get $latency $corner]] != [llength $branches] + 1} {
    error "$path: latency lines for branches that the design does not have"
  }
}

set sink_rows {}
set latency_rows {}
foreach branch [concat $branches block] {
  lappend sink_rows [list $branch {*}[dict get $sink_counts $branch]]
  set row [list $branch]
  foreach corner $corners {
    lappend row {*}[dict get $latency $corner $branch]
  }
  lappend latency_rows $row
}

# ----------------------------------------------------------------------------
# Write the tables
# ----------------------------------------------------------------------------
set source [expr {[info exists ::env(TRUNK_SOURCE)] ? $::env(TRUNK_SOURCE) : "the final layout"}]
set command [expr {[info exists ::env(TRUNK_COMMAND)] ? $::env(TRUNK_COMMAND) : "make doc-trunk"}]
set title [file tail [regsub {\.new$} $::env(TRUNK_TABLE) ""]]
set out [open $::env(TRUNK_TABLE) w]
puts $out "..
   ===========================================================================
   $title : clock trunk of the final layout
   ===========================================================================

   Generated by flow/trunk_table.tcl ($command) from 7_final.odb and
   [join [lmap corner $corners { string cat 7_final.clock_ $corner .rpt }] {, }] of
   $source. Edits are lost when it is run again.
"
puts $out "The trunk below is that of $source.\n"
puts $out "The core_clk port is placed as listed below (centre of the pin shape).\n"
puts $out [rst_table "core_clk port" {Port {x (um)} {y (um)} Edge Layer} $port_rows]

puts $out "Every buffer of the trunk and of the branch delays, the axi_clk chain included, is listed below\
  with its lower-left corner and the cell that drives it.\n"
puts $out [rst_table "Trunk buffers" {Instance Role Branch Cell {x (um)} {y (um)} {Driven by}} $buffer_rows]

puts $out "The regional gates, in enable bit order, and the tap of the ungated branch are placed as follows.\n"
puts $out [rst_table "Regional gates" {Branch Instance Bit Cell {x (um)} {y (um)} {Driven by}} $gate_rows]

puts $out "The trunk nets carry the non-default rule below on the layers that their wires use, and the\
  routed segments have the widths given beside it.\n"
puts $out [rst_table "Trunk wire rule" {Rule Layer {Layer width (um)} {Rule width (um)} {Routed width (um)}
  {Layer spacing (um)} {Rule spacing (um)}} $rule_rows]

puts $out "Each trunk net is routed with the length below on each layer, a blank cell meaning none.\n"
puts $out [rst_table "Trunk wire length (um)" [list Net Rule {*}$used_layers Total] $net_rows]

puts $out "Each branch ends at the register and SRAM clock pins counted below, and the block line counts them all.\
  The spare flops are counted among the sinks and again on their own.\n"
puts $out [rst_table "Clock sinks by branch" {Branch Sinks {SRAM clock pins} {Spare flops}} $sink_rows]

set header [list Branch]
foreach corner $corners {
  lappend header "$corner min" "$corner max" "$corner skew"
}
puts $out "The insertion delay and skew of core_clk are given in ps for each branch and corner.\n"
puts -nonewline $out [rst_table "Insertion delay and skew (ps)" $header $latency_rows]
close $out
puts "Wrote $::env(TRUNK_TABLE)"
