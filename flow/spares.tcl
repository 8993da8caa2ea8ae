# ============================================================================
# spares.tcl : spare cell clusters in every placement region
# ============================================================================

# Sourced by the floorplan after regions.tcl, whose boxes, cell areas, fixed
# boxes and free_run it uses.

# ----------------------------------------------------------------------------
# Cluster
# ----------------------------------------------------------------------------
# The tie cell sits in the middle of the run, so that its net stays short.
set spare_roles {
  inv0  INVx2_ASAP7_75t_L
  inv1  INVx2_ASAP7_75t_L
  nand0 NAND2x1_ASAP7_75t_L
  nand1 NAND2x1_ASAP7_75t_L
  nor0  NOR2x1_ASAP7_75t_L
  tie   TIELOx1_ASAP7_75t_L
  nor1  NOR2x1_ASAP7_75t_L
  aoi   AOI22x1_ASAP7_75t_L
  xor   XOR2x1_ASAP7_75t_L
  fa    FAx1_ASAP7_75t_L
  buf   BUFx4_ASAP7_75t_L
  flop  SDFHx1_ASAP7_75t_L
}
set cluster_width 0
foreach {role cell} $spare_roles {
  set spare_master($role) [[ord::get_db] findMaster $cell]
  if {$spare_master($role) eq "NULL"} { error "spares: no cell $cell" }
  incr cluster_width [$spare_master($role) getWidth]
}

# ----------------------------------------------------------------------------
# Flop clocks by region
# ----------------------------------------------------------------------------
# Each spare flop hangs on a clock that the region's own flops use, found from
# the flops that its cell patterns name. A clock that serves less than
# SPARE_CLOCK_SHARE of those flops gets no spare flop there.
set gate_nets {}
dict for {gate_name bit} [find_clock_gates] {
  set net [[[$block findInst $gate_name] findITerm GCLK] getNet]
  if {$net eq "NULL"} { error "spares: clock gate $gate_name drives no net" }
  switch $bit {
    0       { dict set gate_nets iface $net }
    1       { dict set gate_nets hub $net }
    default { dict set gate_nets engine[expr {$bit - 2}] $net }
  }
}
foreach {label port} {ungated core_clk rx_clk rx_clk tx_clk tx_clk axi_clk axi_clk} {
  dict set gate_nets $label [[$block findBTerm $port] getNet]
}
set clock_label {}
dict for {label net} $gate_nets {
  dict set clock_label [$net getName] $label
}

set region_flops {}
foreach inst [$block getInsts] {
  set inst_name [plain_name $inst]
  if {![dict exists $members $inst_name]} continue
  set master [$inst getMaster]
  set clock_pin [$inst findITerm CLK]
  if {[$master isBlock] || $clock_pin eq "NULL" || [string match ICG* [$master getName]]} continue
  set net [$clock_pin getNet]
  if {$net eq "NULL" || ![dict exists $clock_label [$net getName]]} {
    error "spares: flop $inst_name is on no known clock"
  }
  dict update region_flops [dict get $members $inst_name] counts {
    dict incr counts [dict get $clock_label [$net getName]]
  }
}

# Clocks are taken in a fixed order: the region's engine, then the core
# clock from the trunk outwards, then the other ports.
set spare_share $::env(SPARE_CLOCK_SHARE)
set spare_clocks {}
foreach region [dict keys $region_boxes] {
  if {![dict exists $region_flops $region]} { error "spares: region $region holds no flops" }
  set counts [dict get $region_flops $region]
  set total 0
  dict for {label count} $counts { incr total $count }
  set order [lsort -dictionary [lsearch -all -inline [dict keys $counts] engine*]]
  lappend order ungated hub iface rx_clk tx_clk axi_clk
  set clocks {}
  foreach label $order {
    if {[dict exists $counts $label] && [dict get $counts $label] >= $spare_share * $total} {
      lappend clocks $label
    }
  }
  dict set spare_clocks $region $clocks
  puts "Spare clocks $region: $clocks of {$counts}"
}

# ----------------------------------------------------------------------------
# Clusters by region
# ----------------------------------------------------------------------------
# Clusters follow each region's cell area, with at least two in a region and
# one for each clock that it needs. The rest go by the largest remainder.
set cluster_total $::env(SPARE_CLUSTERS)
set spare_counts {}
set area_left 0.0
set clusters_left $cluster_total
dict for {region clocks} $spare_clocks {
  if {![dict exists $region_cell_area $region]} { error "spares: region $region has no cells" }
  set least [expr {max(2, [llength $clocks])}]
  dict set spare_counts $region $least
  incr clusters_left -$least
}
if {$clusters_left < 0} { error "spares: $cluster_total clusters are fewer than the regions need" }
set area_total 0.0
dict for {region area} $region_cell_area {
  set area_total [expr {$area_total + $area}]
}
set shares {}
dict for {region area} $region_cell_area {
  set ideal [expr {double($cluster_total) * $area / $area_total}]
  set extra [expr {max(0, int(floor($ideal)) - [dict get $spare_counts $region])}]
  set extra [expr {min($extra, $clusters_left)}]
  dict incr spare_counts $region $extra
  incr clusters_left -$extra
  lappend shares [list $region [expr {$ideal - [dict get $spare_counts $region]}]]
}
foreach item [lsort -real -decreasing -index 1 $shares] {
  if {$clusters_left == 0} break
  dict incr spare_counts [lindex $item 0]
  incr clusters_left -1
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Spares keep clear of the macro halos and of the trunk's root rows at the
# core_clk pin, which the clock stage fills with its root buffer.
set spare_halo [expr {round($::env(SPARE_HALO) * $dbu)}]
set spare_blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set bbox [$inst getBBox]
  lappend spare_blocked [list [expr {[$bbox xMin] - $spare_halo}] [expr {[$bbox yMin] - $spare_halo}] \
                              [expr {[$bbox xMax] + $spare_halo}] [expr {[$bbox yMax] + $spare_halo}]]
}
set clock_pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
lappend spare_blocked [list [expr {$root_x - 5 * $dbu}] [$die yMin] [expr {$root_x + 5 * $dbu}] \
                            [expr {[$die yMin] + 4 * $row_dbu}]]
set saved_fixed_boxes $fixed_boxes
set fixed_boxes [concat $fixed_boxes $spare_blocked]

# ----------------------------------------------------------------------------
# Pattern
# ----------------------------------------------------------------------------
# A cluster fits at a point of a square lattice over the region's boxes if
# its run lies in one box and one row and clear of every fixed cell and
# keep-out. Such points are counted for a shrinking pitch until there are
# enough, and every k-th is kept, so that the clusters spread evenly.
proc lattice_points {boxes pitch run_width} {
  global fixed_boxes row_dbu site_dbu
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
  set points {}
  for {set y [expr {$y0 + $pitch / 2.0}]} {$y < $y1} {set y [expr {$y + $pitch}]} {
    for {set x [expr {$x0 + $pitch / 2.0}]} {$x < $x1} {set x [expr {$x + $pitch}]} {
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x < $bx0 || $x >= $bx1 || $y < $by0 || $y >= $by1} continue
        set run_x [expr {round(($x - $run_width / 2) / $site_dbu) * $site_dbu}]
        set run_y [expr {$by0 + round(($y - $by0) / $row_dbu) * $row_dbu}]
        set run [list $run_x $run_y [expr {$run_x + $run_width}] [expr {$run_y + $row_dbu}]]
        set clear [expr {$run_x >= $bx0 && $run_x + $run_width <= $bx1 && $run_y + $row_dbu <= $by1}]
        if {$clear} {
          set clear 0
          foreach row [rows_at $run_y] {
            set bbox [$row getBBox]
            if {$run_x >= [$bbox xMin] && $run_x + $run_width <= [$bbox xMax]} { set clear 1; break }
          }
        }
        foreach fixed $fixed_boxes {
          if {!$clear} break
          if {[box_overlap $run $fixed]} { set clear 0 }
        }
        if {$clear} { lappend points [list $run_x $run_y] }
        break
      }
    }
  }
  return $points
}

set spare_total 0
dict for {region count} $spare_counts {
  set boxes [dict get $region_boxes $region]
  set pitch [expr {sqrt([box_area $boxes] / $count)}]
  set points [lattice_points $boxes $pitch $cluster_width]
  while {[llength $points] < $count} {
    set pitch [expr {0.95 * $pitch}]
    set points [lattice_points $boxes $pitch $cluster_width]
  }
  set clocks [dict get $spare_clocks $region]

  for {set cluster 0} {$cluster < $count} {incr cluster} {
    lassign [lindex $points [expr {$cluster * [llength $points] / $count}]] point_x point_y
    lassign [free_run $point_x $point_y $cluster_width] x y orient

    set prefix spare_${region}_${cluster}
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    set clock [lindex $clocks [expr {$cluster % [llength $clocks]}]]
    foreach {role cell} $spare_roles {
      set inst [odb::dbInst_create $block $spare_master($role) ${prefix}_$role]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [$spare_master($role) getWidth]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {$role eq "tie" && [$mterm getIoType] eq "OUTPUT"} {
          $iterm connect $tie_net
        } elseif {$role eq "flop" && [$mterm getName] eq "CLK"} {
          $iterm connect [dict get $gate_nets $clock]
        } elseif {[$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      # The tree builder must still reach the flop's clock pin, so only the
      # gates and the tie are held from here on.
      if {$role ne "flop"} {
        $inst setDoNotTouch 1
      }
      set bbox [$inst getBBox]
      lappend fixed_boxes [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
      lappend saved_fixed_boxes [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
      incr spare_total
    }
    $tie_net setDoNotTouch 1
    puts [format "Spare %-12s at (%.2f, %.2f), flop on %s" $prefix \
      [expr {double($x - $cluster_width) / $dbu}] [expr {double($y) / $dbu}] $clock]
  }
}
set fixed_boxes $saved_fixed_boxes
puts "Spare clusters: [join [lmap {region count} $spare_counts { format {%s %d} $region $count }] {, }]"
puts "Spare cells: $spare_total"
