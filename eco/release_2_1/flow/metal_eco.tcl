# ============================================================================
# metal_eco.tcl : spare cell connections and routing in metal
# ============================================================================

set flow_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]

set start $::env(METAL_START)
set route [expr {[info exists ::env(METAL_ROUTE)] ? $::env(METAL_ROUTE) : 1}]
set report_dir $::env(BUILD_DIR)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# The router weighs nets by slack, so the routed layout is loaded with its
# extraction. A placed layout only takes the connections.
if {$route} {
  load_scenes $start.odb [lindex $flow_corners 0] $start.spef
  set ::clock_tree_built 1
  read_mode_constraints
  add_scenes [lrange $flow_corners 1 end] 1
} else {
  read_db $start.odb
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Connection list
# ----------------------------------------------------------------------------
# Each row moves one pin from the net that the mapping found on it to a new
# one. A row whose cell, type or old net differs from the layout stops the
# stage before anything is changed.
set rows {}
set channel [open $::env(METAL_LIST)]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string match "kind,*" $line]} { continue }
  if {![regexp {^([^,]*),([^,]*),([^,]*),([^,]*),([^,]*),([^,]*),([^,]*),(.*)$} $line \
        -> kind cell type region pin old_net new_net function]} {
    error "ECO list line not understood: $line"
  }
  lappend rows [list $kind $cell $type $pin $old_net $new_net]
}
close $channel
if {[llength $rows] == 0} {
  error "the ECO list holds no connection"
}

set touched {}
foreach row $rows {
  lassign $row kind cell type pin old_net new_net
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} { error "$cell is not in the layout" }
  set master [[$inst getMaster] getName]
  if {$master ne $type} { error "$cell is $master, not $type" }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "FIXED" && $kind eq "spare"} {
    error "spare $cell is [$inst getPlacementStatus], not FIXED"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "$cell has no pin $pin" }
  set net [$iterm getNet]
  set name [expr {$net eq "NULL" ? "" : [$net getName]}]
  if {$name ne $old_net} {
    error "$cell $pin is on '$name', not on '$old_net' as the list says"
  }
  if {$new_net ne "" && [$block findNet $new_net] eq "NULL" && ![string match metal_* $new_net]} {
    error "net $new_net is not in the layout"
  }
  foreach name [list $old_net $new_net] {
    if {$name ne "" && [lsearch -exact $touched $name] < 0} { lappend touched $name }
  }
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# Placement is left as built: no cell is added, moved or sized, and the
# fill stays.
set_routing_layers -signal M2-M7 -clock M4-M7
if {$route} { global_route -start_incremental }

# Spares, their tie nets and the trunk are dont_touch. The flag is lifted
# for the edit alone and set again after it.
set created 0
foreach row $rows {
  lassign $row kind cell type pin old_net new_net
  set inst [$block findInst $cell]
  set iterm [$inst findITerm $pin]
  set net [$block findNet $new_net]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $new_net]
    incr created
  }
  set old [$iterm getNet]
  set kept {}
  foreach object [list $inst $net $old] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend kept $object
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach object $kept { $object setDoNotTouch 1 }
}

if {!$route} {
  save_stage 7_final
  puts "ECO applied: [llength $rows] connections, $created new nets, not routed"
  exit
}

foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $report_dir/7_metal.congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route, M1 to M7
# ----------------------------------------------------------------------------
# Antennas are cured with metal alone, so that no diode or repeater comes in.
detailed_route -top_routing_layer M7 -bridge_antennas \
  -output_drc $report_dir/7_metal.drc.rpt -verbose 1

set antennas [check_antennas -report_file $report_dir/7_metal.antenna.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations after the metal change"
}

# Every row as the list says, after routing
foreach row $rows {
  lassign $row kind cell type pin old_net new_net
  set net [[[$block findInst $cell] findITerm $pin] getNet]
  if {$net eq "NULL" || [$net getName] ne $new_net} {
    error "$cell $pin did not end on $new_net"
  }
}
puts "ECO applied: [llength $rows] connections, $created new nets, [llength $touched] nets routed again"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
save_stage 7_final
write_verilog $::env(BUILD_DIR)/7_final.v

extract_parasitics -ext_model_file $rules
write_spef $::env(BUILD_DIR)/7_final.spef
