# ============================================================================
# path_report.tcl : worst paths of one scene, by class
# ============================================================================

# One corner per session, as sign-off times them, and the constraints read
# after the parasitics: the port budgets' reference pin is chosen from the
# arrivals of the corners that are loaded.
set flow_corners [list $::env(PATH_CORNER)]
source [file join [file dirname [info script]] setup.tcl]

load_final $::env(PATH_SPEF)

set scene   $::env(PATH_MODE)_[string tolower $::env(PATH_CORNER)]
set delay   $::env(PATH_DELAY)
set count   $::env(PATH_COUNT)
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
proc unit_of {name} {
  if {[regexp {^g_engine\[(\d+)\]} $name -> engine]} { return E$engine }
  if {[string match u_adder_tree.* $name]} { return tree }
  foreach hub {u_ref_buffer u_farrow u_timing_loop u_sequencer} {
    if {[string match $hub.* $name]} { return hub }
  }
  return iface
}

proc path_class {start end start_macro end_macro start_port end_port} {
  if {$start_macro || $end_macro} { return macro }
  if {$start_port || $end_port} { return interface }
  set from [unit_of $start]
  set to   [unit_of $end]
  if {$from eq "tree" || $to eq "tree"} { return "adder tree" }
  if {[string match E* $from] && [string match E* $to]} {
    return [expr {$from eq $to ? "inside an engine" : "engine to engine"}]
  }
  if {$from eq "hub" || $to eq "hub"} { return "hub and loop" }
  if {[string match E* $from] || [string match E* $to]} { return "engine to engine" }
  return interface
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
# With PATH_SKIP_PORTS set, paths from or to a port are left out, so that the
# list shows the worst paths of the logic itself.
set skip_ports [expr {[info exists ::env(PATH_SKIP_PORTS)] && $::env(PATH_SKIP_PORTS)}]
set ends [find_timing_paths -scenes $scene -path_delay $delay -group_path_count [expr {$count * 50}] \
  -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} { error "no paths in scene $scene" }
set ranked [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]]

set out [open $::env(PATH_REPORT) w]
puts $out [format "%-4s %9s %-17s %5s %6s %8s %-8s %s" rank slack_ps class cells chain wire_um from to]
set rank 0
foreach item $ranked {
  if {$rank >= $count} break
  lassign $item slack end
  set start_pin [get_property $end startpoint]
  set end_pin   [get_property $end endpoint]
  set start_port [get_property $start_pin is_port]
  set end_port   [get_property $end_pin is_port]
  set start_name [expr {$start_port ? [get_full_name $start_pin] : [get_full_name [get_property $start_pin instance]]}]
  set end_name   [expr {$end_port ? [get_full_name $end_pin] : [get_full_name [get_property $end_pin instance]]}]
  if {$skip_ports && ($start_port || $end_port)} continue
  set start_macro [expr {!$start_port && [[[$block findInst $start_name] getMaster] isBlock]}]
  set end_macro   [expr {!$end_port && [[[$block findInst $end_name] getMaster] isBlock]}]

  # Cells and wire of the data path, from the launch pin to the endpoint
  set cells 0
  set chain 0
  set wire 0
  set seen {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      set net [get_nets -of_objects [get_ports [get_full_name $pin]]]
    } else {
      set net [get_property $pin net]
      if {[get_property $pin direction] eq "output"} {
        set inst_name [get_full_name [get_property $pin instance]]
        if {$inst_name ne $start_name} {
          incr cells
          if {[regexp {^(port_hold_|hold\d)} $inst_name]} { incr chain }
        }
      }
    }
    if {$net eq ""} continue
    set net_name [get_full_name $net]
    if {$net_name in $seen} continue
    lappend seen $net_name
    set db_net [$block findNet $net_name]
    if {$db_net ne "NULL" && [$db_net getWire] ne "NULL"} {
      incr wire [[$db_net getWire] getLength]
    }
  }
  set class [path_class $start_name $end_name $start_macro $end_macro $start_port $end_port]
  incr rank
  puts $out [format "%-4d %9.2f %-17s %5d %6d %8.1f %s %s" $rank $slack [string map {" " _} $class] \
    $cells $chain [expr {double($wire) / $dbu}] $start_name $end_name]
}
close $out
