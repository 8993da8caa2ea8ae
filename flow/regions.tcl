# ============================================================================
# regions.tcl : placement regions, clock gates and their enable flops
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set box_w [expr {[$die xMax] - [$die xMin]}]
set box_h [expr {[$die yMax] - [$die yMin]}]
set site_dbu [expr {round(0.054 * $dbu)}]
set row_dbu  [expr {round(0.270 * $dbu)}]

# Instance names hold brackets, which string match would take as a set.
proc name_pattern {glob} {
  string map [list \[ \\\[ \] \\\]] $glob
}

# ----------------------------------------------------------------------------
# Read the regions
# ----------------------------------------------------------------------------
set region_boxes {}
set region_cells {}
set channel [open $::env(REGIONS) r]
while {[gets $channel line] >= 0} {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} continue
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    box {
      if {[llength $words] != 6} { error "regions: bad box line: $line" }
      lassign [lrange $words 2 5] x0 y0 x1 y1
      set box [list \
        [expr {[$die xMin] + round($x0 * $box_w / $site_dbu) * $site_dbu}] \
        [expr {[$die yMin] + round($y0 * $box_h / $row_dbu) * $row_dbu}] \
        [expr {[$die xMin] + round($x1 * $box_w / $site_dbu) * $site_dbu}] \
        [expr {[$die yMin] + round($y1 * $box_h / $row_dbu) * $row_dbu}]]
      dict lappend region_boxes [lindex $words 1] $box
    }
    cells {
      dict lappend region_cells [lindex $words 1] {*}[lrange $words 2 end]
    }
    default { error "regions: unknown line: $line" }
  }
}
close $channel

proc box_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}
}

proc box_inside {inner boxes} {
  lassign $inner x0 y0 x1 y1
  set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  set covered 0.0
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    set w [expr {min($x1, $bx1) - max($x0, $bx0)}]
    set h [expr {min($y1, $by1) - max($y0, $by0)}]
    if {$w > 0 && $h > 0} { set covered [expr {$covered + double($w) * $h}] }
  }
  expr {$covered >= 0.999 * $area}
}

# ----------------------------------------------------------------------------
# Checks on the boxes
# ----------------------------------------------------------------------------
dict for {name boxes} $region_boxes {
  if {![dict exists $region_cells $name]} { error "regions: $name has no cells" }
  dict for {other other_boxes} $region_boxes {
    if {[string compare $other $name] <= 0} continue
    foreach box $boxes {
      foreach other_box $other_boxes {
        if {[box_overlap $box $other_box]} { error "regions: $name overlaps $other" }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Regions and their members
# ----------------------------------------------------------------------------
# A cell joins the first region, in the order of the file, whose patterns
# match it. The gate enable flops belong to the sequencer but stand beside
# their gates, so they join no region. Macros are fixed already and only count for the
# taps below.
set enable_pattern [name_pattern {u_sequencer.gate_en_q[*}]
set members {}
dict for {name boxes} $region_boxes {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  set patterns [lmap glob [dict get $region_cells $name] { name_pattern $glob }]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [plain_name $inst]
    if {[string match $enable_pattern $inst_name] || [dict exists $members $inst_name]} continue
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        dict set members $inst_name $name
        if {![$inst isFixed]} {
          $group addInst $inst
          incr count
        }
        break
      }
    }
  }
  if {$count == 0} { error "regions: no instance matches the cells of $name" }
  puts [format "Region %-5s %6d cells" $name $count]
}

# ----------------------------------------------------------------------------
# Logic follows its registers
# ----------------------------------------------------------------------------
# Synthesis flattens the design, so only registers keep their module's name.
# The placer keeps cells outside a region out of it, so each other cell joins
# the region that most of its neighbours on small nets are in, pass by pass.
set groups {}
foreach group [$block getGroups] {
  dict set groups [$group getName] $group
}
set region_of {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[dict exists $members $name]} { dict set region_of $inst [dict get $members $name] }
}
set free {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [dict exists $region_of $inst]} continue
  if {[string match $enable_pattern [plain_name $inst]]} continue
  if {[[$inst getMaster] getType] ne "CORE"} continue
  lappend free $inst
}
set max_degree 16
set added 0
for {set pass 0} {$pass < 12 && [llength $free]} {incr pass} {
  set still_free {}
  set found {}
  foreach inst $free {
    set votes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pins [$net getITerms]
      if {[llength $pins] > $max_degree} continue
      foreach pin $pins {
        set other [$pin getInst]
        if {$other ne $inst && [dict exists $region_of $other]} {
          dict incr votes [dict get $region_of $other]
        }
      }
    }
    set best ""
    set best_count 0
    set total 0
    dict for {region count} $votes {
      incr total $count
      if {$count > $best_count} {
        set best $region
        set best_count $count
      }
    }
    if {$best ne "" && $best_count >= 0.6 * $total} {
      lappend found $inst $best
    } else {
      lappend still_free $inst
    }
  }
  foreach {inst region} $found {
    dict set region_of $inst $region
    [dict get $groups $region] addInst $inst
    incr added
  }
  set free $still_free
}
puts "Logic cells joined to regions: $added, left free: [llength $free]"

# Cell area against the free area of each region's boxes.
proc box_area {boxes} {
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
  }
  return $area
}
set region_cell_area {}
foreach group [$block getGroups] {
  set name [$group getName]
  set cells 0.0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
  }
  set room [box_area [dict get $region_boxes $name]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set bbox [$inst getBBox]
    set part {}
    foreach box [dict get $region_boxes $name] {
      lassign $box x0 y0 x1 y1
      set w [expr {min($x1, [$bbox xMax]) - max($x0, [$bbox xMin])}]
      set h [expr {min($y1, [$bbox yMax]) - max($y0, [$bbox yMin])}]
      if {$w > 0 && $h > 0} { set room [expr {$room - double($w) * $h}] }
    }
  }
  dict set region_cell_area $name [expr {$cells / $dbu / $dbu}]
  puts [format "Region %-5s cells %8.1f um2, room %8.1f um2, %5.1f %%" $name \
    [expr {$cells / $dbu / $dbu}] [expr {$room / $dbu / $dbu}] [expr {100.0 * $cells / $room}]]
}

# Each engine's macros must lie in its own region.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^g_engine\[(\d+)\]} [plain_name $inst] -> engine]} continue
  if {![dict exists $region_boxes E$engine]} {
    error "regions: engine $engine of the netlist has no region E$engine"
  }
  set bbox [$inst getBBox]
  set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  if {![box_inside $box [dict get $region_boxes E$engine]]} {
    error "regions: [$inst getName] lies outside region E$engine"
  }
}

# ----------------------------------------------------------------------------
# Gates at their taps
# ----------------------------------------------------------------------------
# A gate's tap is the centre of the regions that its registers and macros are
# in, weighted by their count. Its enable flop stands beside it. Both are
# fixed before placement, so that the clock trunk and the enable paths can be
# planned from the start.
proc region_centre {boxes} {
  set area 0.0
  set sum_x 0.0
  set sum_y 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set part [expr {double($x1 - $x0) * ($y1 - $y0)}]
    set area [expr {$area + $part}]
    set sum_x [expr {$sum_x + $part * ($x0 + $x1) / 2.0}]
    set sum_y [expr {$sum_y + $part * ($y0 + $y1) / 2.0}]
  }
  list [expr {$sum_x / $area}] [expr {$sum_y / $area}]
}

set fixed_boxes {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set bbox [$inst getBBox]
  set halo [expr {[[$inst getMaster] isBlock] ? $dbu : 0}]
  lappend fixed_boxes [list [expr {[$bbox xMin] - $halo}] [expr {[$bbox yMin] - $halo}] \
                            [expr {[$bbox xMax] + $halo}] [expr {[$bbox yMax] + $halo}]]
}

# The taps cut rows at the macros, so one height can hold several rows.
proc rows_at {y} {
  set found {}
  foreach row [[ord::get_db_block] getRows] {
    lassign [$row getOrigin] row_x row_y
    if {$row_y == $y} { lappend found $row }
  }
  return $found
}

# Finds free sites for a run of cells, searching rows outwards from the tap.
proc free_run {x y width} {
  global fixed_boxes site_dbu row_dbu
  for {set step 0} {$step < 200} {incr step} {
    set row_y [expr {$y + (($step + 1) / 2) * ($step % 2 ? 1 : -1) * $row_dbu}]
    set rows [rows_at $row_y]
    if {![llength $rows]} continue
    for {set shift 0} {$shift < 400} {incr shift} {
      foreach sign {1 -1} {
        set run_x [expr {$x + $sign * $shift * $site_dbu}]
        set run [list $run_x $row_y [expr {$run_x + $width}] [expr {$row_y + $row_dbu}]]
        set orient ""
        foreach row $rows {
          set bbox [$row getBBox]
          if {$run_x >= [$bbox xMin] && $run_x + $width <= [$bbox xMax]} {
            set orient [$row getOrient]
            break
          }
        }
        if {$orient eq ""} continue
        set clear 1
        foreach fixed $fixed_boxes {
          if {[box_overlap $run $fixed]} { set clear 0; break }
        }
        if {$clear} { return [list $run_x $row_y $orient] }
      }
    }
  }
  error "regions: no free sites near ($x, $y)"
}

set clock_gates [find_clock_gates]
dict for {gate_name bit} $clock_gates {
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} { error "regions: no clock gate $gate_name" }
  set flops [lsearch -all -inline [lmap inst [$block getInsts] { plain_name $inst }] \
    [name_pattern "u_sequencer.gate_en_q\[$bit\]*"]]
  if {[llength $flops] != 1} { error "regions: [llength $flops] enable flops for bit $bit" }
  set flop [$block findInst [lindex $flops 0]]

  # Registers at the top level have no module name and joined a region by
  # their logic, if at all; those in none do not move the tap.
  set weights {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set sink [$iterm getInst]
    if {$sink eq $gate || ![dict exists $region_of $sink]} continue
    dict incr weights [dict get $region_of $sink]
  }
  if {![dict size $weights]} { error "regions: no register on $gate_name is in a region" }
  set total 0
  set tap_x 0.0
  set tap_y 0.0
  dict for {region count} $weights {
    lassign [region_centre [dict get $region_boxes $region]] centre_x centre_y
    set tap_x [expr {$tap_x + $count * $centre_x}]
    set tap_y [expr {$tap_y + $count * $centre_y}]
    incr total $count
  }
  set tap_x [expr {round($tap_x / $total / $site_dbu) * $site_dbu}]
  set tap_y [expr {[$die yMin] + round(($tap_y / $total - [$die yMin]) / $row_dbu) * $row_dbu}]

  set gate_w [[$gate getMaster] getWidth]
  # The scan stage swaps the flop for its wider scan twin in place.
  set flop_master [$flop getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_L$} [$flop_master getName] -> drive]} {
    set flop_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_L]
  }
  set flop_w [$flop_master getWidth]
  lassign [free_run $tap_x $tap_y [expr {$gate_w + $flop_w}]] x y orient
  foreach {inst inst_x} [list $gate $x $flop [expr {$x + $gate_w}]] {
    $inst setOrient $orient
    $inst setLocation $inst_x $y
    $inst setPlacementStatus FIRM
    set bbox [$inst getBBox]
    lappend fixed_boxes [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  }
  puts [format "Gate %-28s at (%.2f, %.2f), taps %s" $gate_name \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $weights]
}
