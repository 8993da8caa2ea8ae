# ============================================================================
# floorplan.tcl : L-shaped outline, pins, macros, taps and grid
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(BUILD_DIR)/synth.v
link_design $::env(DESIGN_TOP)
read_sdc $::env(SDC_FUNC)
set_wire_model
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Die and notch are set by value, so that every release of the block keeps
# the outline and pins of the first. Both lie on the macro grid of 8 rows
# (2.16 um) and 8 sites (0.432 um), so macros can sit flush with every edge.
set site_width  0.054
set row_height  0.270
set width       $::env(DIE_WIDTH)
set height      $::env(DIE_HEIGHT)
set sites       [expr {int(round($width / $site_width))}]
set rows        [expr {int(round($height / $row_height))}]
if {$sites % 8 || $rows % 8} {
  error "outline $width x $height um is off the macro grid"
}

set design_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set design_area [expr {$design_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------
set notch_x0 $::env(NOTCH_X)
set notch_y0 $::env(NOTCH_Y)
set notch_box [list $notch_x0 $notch_y0 $width $height]
puts [format "Outline %.3f x %.3f um, notch from (%.3f, %.3f), design area %.1f um2, L area %.1f um2" \
  $width $height $notch_x0 $notch_y0 $design_area \
  [expr {$width * $height - ($width - $notch_x0) * ($height - $notch_y0)}]]

create_blockage -region $notch_box

# Rows that reach into the notch are cut back to its west edge. East of it,
# the row under the notch goes too, so that no supply rail runs along the
# notch's south edge.
set notch_x0_dbu [expr {round($notch_x0 * $dbu)}]
set notch_y0_dbu [expr {round($notch_y0 * $dbu)}]
set row_height_dbu [expr {round($row_height * $dbu)}]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  if {$row_y < $notch_y0_dbu - $row_height_dbu} continue
  set site   [$row getSite]
  set name   [$row getName]
  set orient [$row getOrient]
  set count  [expr {($notch_x0_dbu - $row_x) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $count [$site getWidth]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each edge is {layer x0 y0 x1 y1}, run from its west or south end. Pins on
# the notch sit just inside the L, because the notch is blocked on all layers.
set edges [dict create \
  south       [list M5 0 0 $width 0] \
  west        [list M4 0 0 0 $height] \
  notch_south [list M5 $notch_x0 $notch_y0 $width $notch_y0] \
  notch_west  [list M4 $notch_x0 $notch_y0 $notch_x0 $height]]

proc expand_bus {name} {
  if {![regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base msb lsb]} {
    return [list $name]
  }
  set bits {}
  set step [expr {$msb >= $lsb ? -1 : 1}]
  for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
    lappend bits "$base\[$bit\]"
  }
  return $bits
}

set sections {}
set channel [open $::env(PIN_ORDER) r]
while {[gets $channel line] >= 0} {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} continue
  if {[llength $line] == 3 && [dict exists $edges [lindex $line 0]]} {
    lappend sections [list {*}$line {}]
    continue
  }
  if {![llength $sections]} {
    error "pin order: port $line comes before any edge"
  }
  set section [lindex $sections end]
  lset section 3 [concat [lindex $section 3] [expand_bus $line]]
  lset sections end $section
}
close $channel

# Pins on the notch keep a track's width from its blockage.
set pin_depth 0.5
set pin_clearance 0.1
set placed_pins {}
foreach section $sections {
  lassign $section edge first last ports
  lassign [dict get $edges $edge] layer x0 y0 x1 y1
  set count [llength $ports]
  set index 0
  foreach port $ports {
    if {[$block findBTerm $port] eq "NULL"} {
      error "pin order: $port is no port of the design"
    }
    set share [expr {$count == 1 ? $first : $first + ($last - $first) * $index / double($count - 1)}]
    set x [expr {$x0 + ($x1 - $x0) * $share}]
    set y [expr {$y0 + ($y1 - $y0) * $share}]
    switch $edge {
      south       { set y [expr {$y + $pin_depth / 2}] }
      west        { set x [expr {$x + $pin_depth / 2}] }
      notch_south { set y [expr {$y - $pin_depth / 2 - $pin_clearance}] }
      notch_west  { set x [expr {$x - $pin_depth / 2 - $pin_clearance}] }
    }
    # Pins sit on their layer's tracks, or the router cannot leave them.
    if {$layer eq "M5"} {
      set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    } else {
      set y [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
    }
    set size [expr {$layer eq "M5" ? [list 0.024 $pin_depth] : [list $pin_depth 0.024]}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size
    lappend placed_pins $port
    incr index
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed_pins} {
    error "pin order: port [$bterm getName] has no place"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Macro origins snap to 0.432 um in x (sites and M5 tracks) and 2.16 um in y
# (rows and M4 tracks), so their M4 pins stay on track. The box is sized in
# the same steps, so macros can sit flush with every edge.
proc snap {value step} {
  expr {round($value / $step) * $step}
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# The M8 straps run in pairs at an 8 um pitch, VSS first, from the offset
# that pdn.tcl gives them. With MACRO_ON_STRAPS set, every macro holds the
# whole width of one M8 strap of each net, so that its own M7 straps drop
# full via arrays on both. A macro that misses one moves by whole row groups
# to the nearest place that holds both, and put_macro returns the move.
proc centred_offset {length} {
  set spare [expr {fmod($length - 4.2, 8.0)}]
  if {$spare >= 1.6} {
    return [expr {0.8 + $spare / 2.0}]
  }
  expr {$spare / 2.0}
}

proc holds_straps {y macro_h} {
  global height
  set first [centred_offset $height]
  foreach centre_offset {0.0 2.6} {
    set held 0
    for {set centre [expr {$first + $centre_offset}]} {$centre < $height} {set centre [expr {$centre + 8.0}]} {
      if {$centre - 0.8 >= $y - 1e-6 && $centre + 0.8 <= $y + $macro_h + 1e-6} { set held 1 }
    }
    if {!$held} { return 0 }
  }
  return 1
}

set placed_macros {}
proc clear_of_macros {x y macro_w macro_h} {
  global placed_macros
  foreach box $placed_macros {
    lassign $box x1 y1 x2 y2
    if {$x < $x2 + 1.0 && $x + $macro_w > $x1 - 1.0 && $y < $y2 + 1.0 && $y + $macro_h > $y1 - 1.0} {
      return 0
    }
  }
  return 1
}

proc put_macro {name x y orient} {
  global width height placed_macros
  lassign [macro_size $name] macro_w macro_h
  set x [snap [expr {min(max($x, 0.0), $width - $macro_w)}] 0.432]
  set y [snap [expr {min(max($y, 0.0), $height - $macro_h)}] 2.16]
  if {$x + $macro_w > $width}   { set x [expr {$x - 0.432}] }
  if {$y + $macro_h > $height}  { set y [expr {$y - 2.16}] }
  set move 0.0
  if {$::env(MACRO_ON_STRAPS)} {
    set found 0
    foreach steps {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
      set trial [expr {$y + $steps * 2.16}]
      if {$trial < -1e-6 || $trial + $macro_h > $height + 1e-6} continue
      if {![clear_of_macros $x $trial $macro_w $macro_h]} continue
      if {[holds_straps $trial $macro_h]} {
        set move [expr {$steps * 2.16}]
        set y $trial
        set found 1
        break
      }
    }
    if {!$found} { error "macro $name: no place within six row groups holds an M8 strap of each net" }
    if {$move != 0.0} { puts [format "Macro %s moved %+.2f um onto the straps" $name $move] }
  }
  lappend placed_macros [list $x $y [expr {$x + $macro_w}] [expr {$y + $macro_h}]]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  return $move
}

# Engines along the north or south edge put their two macros side by side,
# pins facing the gap between them where the products are formed. Engines on
# the west or east side stack theirs against that edge, pins facing inwards.
set pin_gap 10.0
proc place_engine {engine side centre} {
  global width height pin_gap
  set hist "g_engine\[$engine\].u_engine.u_hist.u_macro"
  set coef "g_engine\[$engine\].u_engine.u_coef.u_macro"
  lassign [macro_size $hist] hist_w hist_h
  lassign [macro_size $coef] coef_w coef_h
  switch $side {
    north - south {
      set cx [expr {$centre * $width}]
      set hist_y [expr {$side eq "north" ? $height - $hist_h : 0}]
      set coef_y [expr {$side eq "north" ? $height - $coef_h : 0}]
      put_macro $hist [expr {$cx - $pin_gap / 2 - $hist_w}] $hist_y MY
      put_macro $coef [expr {$cx + $pin_gap / 2}] $coef_y R0
    }
    west - east {
      set cy [expr {$centre * $height}]
      set orient [expr {$side eq "west" ? "MY" : "R0"}]
      set hist_x [expr {$side eq "west" ? 0 : $width - $hist_w}]
      set coef_x [expr {$side eq "west" ? 0 : $width - $coef_w}]
      set move [put_macro $hist $hist_x [expr {$cy + 1.0}] $orient]
      put_macro $coef $coef_x [expr {$cy - 1.0 - $coef_h + $move}] $orient
    }
  }
}

# Engine chain from the hub: the first two go west along the north leg, the
# third down the west side and the last into the east leg. Those between
# are spread east along the south side, between the registers and the leg.
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] &&
      [regexp {^g_engine\[(\d+)\]\.u_engine\.u_hist\.u_macro$} [plain_name $inst] -> engine]} {
    lappend engines $engine
  }
}
set engines [lsort -integer $engines]
set engine_count [llength $engines]
for {set engine 0} {$engine < max($engine_count, 4)} {incr engine} {
  if {[lindex $engines $engine] ne $engine} {
    error "engines: expected 0 to N-1 with N of 4 or more, found {$engines}"
  }
}
puts "Engines in the netlist: $engine_count"

# The netlist must come from the design file that the flow was given: its
# define EC_ENGINES, or six where it has none.
set channel [open $::env(DESIGN_FILE) r]
set design_text [read $channel]
close $channel
set design_engines 6
regexp {"EC_ENGINES"\s*:\s*"?(\d+)} $design_text -> design_engines
if {$engine_count != $design_engines} {
  error "engines: the netlist has $engine_count, $::env(DESIGN_FILE) asks for $design_engines"
}

set leg_share   [expr {$notch_x0 / $width}]
set south_first 0.44
set south_last  0.74
set south_count [expr {$engine_count - 4}]
foreach engine $engines {
  if {$engine == 0} {
    place_engine $engine north [expr {0.72 * $leg_share}]
  } elseif {$engine == 1} {
    place_engine $engine north [expr {0.28 * $leg_share}]
  } elseif {$engine == 2} {
    place_engine $engine west 0.60
  } elseif {$engine == $engine_count - 1} {
    place_engine $engine east 0.30
  } else {
    set step [expr {$south_count > 1 ? ($south_last - $south_first) / ($south_count - 1) : 0.0}]
    place_engine $engine south [expr {$south_first + ($engine - 3) * $step}]
  }
}

# The reference buffer sits in the hub, west of the inner corner, pins east.
set ref u_ref_buffer.u_ram.u_macro
lassign [macro_size $ref] ref_w ref_h
put_macro $ref [expr {$notch_x0 - $pin_gap - 2.0 - $ref_w}] [expr {$notch_y0 - 4.0 - 0.5 * $ref_h}] MY

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# ----------------------------------------------------------------------------
# Regions, clock gates and spare cells
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] spares.tcl]

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] pdn.tcl]

# pdngen drops whole straps at a routing blockage and then fails to repair the
# channels, so the grid is built over the box and cut back to the notch edge.
set notch_x1_dbu [expr {round($width * $dbu)}]
set notch_y1_dbu [expr {round($height * $dbu)}]
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      if {$x2 <= $notch_x0_dbu || $y2 <= $notch_y0_dbu} continue
      if {[$box isVia] || ($x1 >= $notch_x0_dbu && $y1 >= $notch_y0_dbu)} {
        odb::dbSBox_destroy $box
        continue
      }
      set layer [$box getTechLayer]
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      # A piece shorter than a row both ways is a stub that no via reaches.
      set stub [expr {round(0.27 * $dbu)}]
      if {$x1 < $notch_x0_dbu && ($notch_x0_dbu - $x1 >= $stub || $y2 - $y1 >= $stub)} {
        odb::dbSBox_create $swire $layer $x1 $y1 $notch_x0_dbu $y2 $shape
      }
      if {$y1 < $notch_y0_dbu && $x2 > $notch_x0_dbu &&
          ($x2 - max($x1, $notch_x0_dbu) >= $stub || $notch_y0_dbu - $y1 >= $stub)} {
        odb::dbSBox_create $swire $layer [expr {max($x1, $notch_x0_dbu)}] $y1 $x2 $notch_y0_dbu $shape
      }
    }
  }
}
# The grid's upper straps and M9 pins also reach a few nanometres past the
# die, which the router counts as faults: they are cut back to the die. The M1
# rails on the die's edge are drawn that way and stay.
set die_box [$block getDieArea]
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {M7 M8 M9}} continue
      set x1 [expr {max([$box xMin], [$die_box xMin])}]
      set y1 [expr {max([$box yMin], [$die_box yMin])}]
      set x2 [expr {min([$box xMax], [$die_box xMax])}]
      set y2 [expr {min([$box yMax], [$die_box yMax])}]
      if {$x1 != [$box xMin] || $y1 != [$box yMin] || $x2 != [$box xMax] || $y2 != [$box yMax]} {
        set layer [$box getTechLayer]
        set shape [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 $shape
      }
    }
  }
}
# Pins of the straps in the east leg keep their part below the notch, where
# they feed that leg's grid.
foreach net_name {VDD VSS} {
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      set x1 [expr {max([$box xMin], [$die_box xMin])}]
      set y1 [expr {max([$box yMin], [$die_box yMin])}]
      set x2 [expr {min([$box xMax], [$die_box xMax])}]
      set y2 [expr {min([$box yMax], [$die_box yMax])}]
      if {$x2 > $notch_x0_dbu && $y2 > $notch_y0_dbu} {
        if {$x1 < $notch_x0_dbu} {
          set x2 $notch_x0_dbu
        } elseif {$y1 < $notch_y0_dbu} {
          set y2 $notch_y0_dbu
        } else {
          odb::dbBox_destroy $box
          continue
        }
      }
      if {$x1 != [$box xMin] || $y1 != [$box yMin] || $x2 != [$box xMax] || $y2 != [$box yMax]} {
        set layer [$box getTechLayer]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
      }
    }
  }
}

foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer $notch_x0_dbu $notch_y0_dbu $notch_x1_dbu $notch_y1_dbu
}

check_power_grid -net VDD -floorplanning -error_file $::env(BUILD_DIR)/2_floorplan.vdd.rpt
check_power_grid -net VSS -floorplanning -error_file $::env(BUILD_DIR)/2_floorplan.vss.rpt

save_stage 2_floorplan
