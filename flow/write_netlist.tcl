# ============================================================================
# write_netlist.tcl : Verilog netlist of one stage's layout
# ============================================================================

read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Ports left out
# ----------------------------------------------------------------------------
# A port that is taken off keeps its net, which becomes an internal wire.
# Every pattern must match, so that a renamed port is not silently compared.
set patterns [expr {[info exists ::env(NETLIST_DROP_PORTS)] ? $::env(NETLIST_DROP_PORTS) : ""}]
foreach pattern $patterns {
  set dropped 0
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
      incr dropped
    }
  }
  if {$dropped == 0} {
    error "no port matches $pattern"
  }
  puts "Dropped $dropped ports matching $pattern"
}

# ----------------------------------------------------------------------------
# Instances left out
# ----------------------------------------------------------------------------
# Spare cells have no function, so they are taken out by name, with the nets
# that only they use. Every pattern must match.
set patterns [expr {[info exists ::env(NETLIST_DROP_INSTS)] ? $::env(NETLIST_DROP_INSTS) : ""}]
foreach pattern $patterns {
  set insts {}
  set nets {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    lappend insts $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
  }
  if {![llength $insts]} {
    error "no instance matches $pattern"
  }

  # The layout holds them dont_touch, which the database enforces.
  dict for {name net} $nets {
    $net setDoNotTouch 0
  }
  foreach inst $insts {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  dict for {name net} $nets {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  set dropped [llength $insts]
  puts "Dropped $dropped instances matching $pattern"
}

# ----------------------------------------------------------------------------
# Cells without logic
# ----------------------------------------------------------------------------
# Taps and end caps have supply pins only and no timing view.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {!$signal} { lappend physical [$master getName] }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_FILE)
