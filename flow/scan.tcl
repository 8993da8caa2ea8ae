# ============================================================================
# scan.tcl : scan flop swap, chain stitching and scan enable tree
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# No constraints here: they name the flops that the swap rebuilds.
read_db $::env(BUILD_DIR)/2_floorplan.odb
set_wire_model
set_dont_use $::env(DONT_USE_CELLS)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# A two-input cell at a port's pin, its output net taking the port's loads
proc gate_port {port_name cell_name side_net} {
  set block [ord::get_db_block]
  set port_net [port_net $port_name]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set name [string map {[ _ ] {}} $port_name]_gate
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $cell_name] $name]
  set gated [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $gated
  }
  [$gate findITerm A] connect $port_net
  [$gate findITerm B] connect $side_net
  [$gate findITerm Y] connect $gated
  set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED
  return $gated
}

proc excluded {name} {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Swap DFFHQN for SDFH
# ----------------------------------------------------------------------------
# scan_replace fails on ASAP7, so each flop is rebuilt under its own name with
# the scan twin of the same drive, SE on scan_en and SI left for stitching.
set scan_en_net [port_net scan_en]
set swapped {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_L$} [[$inst getMaster] getName] -> drive]} continue
  set name [$inst getName]
  if {[excluded $name]} continue
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  # The floorplan put each flop into its region, and the gate enable flops
  # beside their gates, so the new flop takes over both.
  set group  [$inst getGroup]
  set placed [$inst isPlaced]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_en_net
  if {$group ne "NULL"} { $group addInst $scan }
  if {$placed} {
    $scan setOrient $orient
    $scan setLocation $x $y
    $scan setPlacementStatus $status
  }
  lappend swapped $scan
}
global_connect
puts "Swapped [llength $swapped] flops for SDFH"

# ----------------------------------------------------------------------------
# First global placement
# ----------------------------------------------------------------------------
global_placement -skip_io -density $::env(PLACE_DENSITY)

# ----------------------------------------------------------------------------
# Chains by clock and location
# ----------------------------------------------------------------------------
# The clock port of a flop is found through clock gates and buffers.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine order: bands of five rows, west to east and back.
proc serpentine {insts} {
  set band [expr {round(5 * 0.27 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

set families {}
foreach scan $swapped {
  dict lappend families [clock_root [$scan findITerm CLK]] $scan
}
if {[dict exists $families ""]} {
  error "[llength [dict get $families {}]] scan flops have no clock port"
}

set chain_file [open $::env(BUILD_DIR)/3_scan.chains w]
set chain 0
foreach {clock count} [string map {: " "} $::env(SCAN_CHAINS)] {
  if {![dict exists $families $clock]} {
    error "no scan flops on $clock"
  }
  set ordered [serpentine [dict get $families $clock]]
  dict unset families $clock
  set total [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last  [expr {($part + 1) * $total / $count - 1}]
    set members [lrange $ordered $first $last]

    # The chain starts at the end of its band nearer its scan_in pin, so that
    # the input wire leaves room for hold delay within the functional budget.
    set pin_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    lassign [centre [lindex $members 0]] head_x head_y
    lassign [centre [lindex $members end]] tail_x tail_y
    if {abs($tail_x - $pin_x) + abs($tail_y - $pin_y) < abs($head_x - $pin_x) + abs($head_y - $pin_y)} {
      set members [lreverse $members]
    }

    # A chain never ends on a synchronizer's first stage.
    set end [expr {[llength $members] - 1}]
    while {$end > 0 && [string match *.meta_q* [[lindex $members $end] getName]]} {
      incr end -1
    }
    set members [concat [lrange $members 0 $end-1] [lrange $members $end+1 end] [lindex $members $end]]

    set previous [port_net "scan_in\[$chain\]"]
    if {$clock eq "core_clk"} {
      set previous [gate_port "scan_in\[$chain\]" AND2x2_ASAP7_75t_L $scan_en_net]
    }
    foreach scan $members {
      [$scan findITerm SI] connect $previous
      set previous [[$scan findITerm QN] getNet]
      puts $chain_file "$chain $clock [$scan getName]"
    }

    # scan_out is driven by a tied buffer in the RTL netlist: rewire its input.
    set out_net [port_net "scan_out\[$chain\]"]
    set out_driver ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} { set out_driver [$iterm getInst] }
    }
    if {$out_driver eq ""} {
      error "scan_out\[$chain\] has no driver"
    }
    [$out_driver findITerm A] disconnect
    [$out_driver findITerm A] connect $previous
    incr chain
  }
}
close $chain_file
if {[dict size $families]} {
  error "scan flops on clocks without chains: [dict keys $families]"
}

# ----------------------------------------------------------------------------
# Port gates
# ----------------------------------------------------------------------------
# The core_clk scan inputs reach their chains through an AND with scan_en
# (above), and res_ready its register through an AND with the inverse, so
# that neither port starts a path in the mode that does not use it. Each
# port's hold delay is then bounded by the other mode's setup no longer.
set scan_en_low [odb::dbNet_create $block scan_en_low_net]
set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] scan_en_low]
[$inverter findITerm A] connect $scan_en_net
[$inverter findITerm Y] connect $scan_en_low
set box [[lindex [[$block findBTerm res_ready] getBPins] 0] getBBox]
$inverter setLocation [$box xMin] [$box yMin]
$inverter setPlacementStatus PLACED
gate_port res_ready AND2x2_ASAP7_75t_L $scan_en_low

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# scan_en is held by case analysis in the functional constraints, so repair
# would not buffer it. Each buffer takes a cluster of loads in serpentine order
# and sits at its centre, level by level up to the port.
set buffer_master [$db findMaster $::env(SCAN_BUFFER)]
set fanout $::env(SCAN_FANOUT)
set loads $swapped
set level 0
while {[llength $loads] > $fanout} {
  set drivers {}
  set ordered [serpentine $loads]
  for {set index 0} {$index < [llength $ordered]} {incr index $fanout} {
    set cluster [lrange $ordered $index [expr {$index + $fanout - 1}]]
    set name "scan_en_buf_${level}_[expr {$index / $fanout}]"
    set net [odb::dbNet_create $block "${name}_net"]
    set sum_x 0
    set sum_y 0
    foreach inst $cluster {
      set pin [expr {$level == 0 ? "SE" : "A"}]
      [$inst findITerm $pin] disconnect
      [$inst findITerm $pin] connect $net
      lassign [centre $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $buffer_master $name]
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_en_net
    $buffer setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
    $buffer setPlacementStatus PLACED
    lappend drivers $buffer
  }
  set loads $drivers
  incr level
}
global_connect
detailed_placement

save_stage 3_scan
