# ============================================================================
# setup.tcl : libraries, corner and wire model
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set macros       {fakeram7_256x32 fakeram7_64x28 fakeregfile_32x46}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
  read_lef $platform_dir/lef/$macro.lef
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# LVT first, because the first library sets the units. RVT buffers only model
# the port drivers of the constraints. The SRAM views are typical only and
# serve every corner.
proc corner_libraries {corner} {
  global lib_dir macros
  set files {}
  foreach vt {LVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
  lappend files $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
  foreach macro $macros {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}

# A stage may name its corners before it sources this file; the first is the
# one that a single-corner stage times.
if {![info exists flow_corners]} {
  set flow_corners {SS}
}
set loaded_libraries {}
foreach corner $flow_corners {
  foreach file [corner_libraries $corner] {
    if {$file ni $loaded_libraries} {
      read_liberty $file
      lappend loaded_libraries $file
    }
  }
}

# ----------------------------------------------------------------------------
# Procedures shared by the stages
# ----------------------------------------------------------------------------
proc load_stage {odb_file} {
  read_db $odb_file
  read_sdc $::env(SDC_FUNC)
  set_wire_model
  set_dont_use $::env(DONT_USE_CELLS)
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# The platform's clock wire (51 ohm/um) is far above M5's, where the trunk runs.
proc set_wire_model {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Both modes, each at the given corners of the stage (all by default), as
# scenes MODE_CORNER. With a SPEF file, every scene is timed with it.
proc load_scenes {odb_file {corners ""} {spef_file ""}} {
  global flow_corners
  if {$corners eq ""} { set corners $flow_corners }
  read_db $odb_file
  read_mode_constraints
  set_wire_model
  set_dont_use $::env(DONT_USE_CELLS)
  set_routing_layers -signal M2-M7 -clock M4-M7
  if {$spef_file ne ""} {
    read_spef -name extracted $spef_file
  }
  add_scenes $corners [expr {$spef_file ne ""}]
  set_scene [lindex [scene_names] 0]
}

# Sign-off picks the port budgets' reference pin with one corner loaded, while
# a pin picked with several loaded is the best compromise between them, up to
# 20 ps off the slow corner's mean. A stage therefore reads its constraints
# with the first corner alone and adds the others after.
proc add_scenes {corners {extracted 0}} {
  set spef [expr {$extracted ? [list -spef extracted] : {}}]
  foreach corner $corners {
    foreach mode {func shift} {
      define_scene ${mode}_[string tolower $corner] -mode $mode -liberty [corner_libraries $corner] {*}$spef
    }
  }
}

# The final layout at the loaded corners, its constraints read after its
# parasitics, as sign-off reads them
proc load_final {spef_file} {
  load_scenes $::env(BUILD_DIR)/7_final.odb
  read_spef $spef_file
  set ::clock_tree_built 1
  read_mode_constraints
}

proc scene_names {} {
  set names [lmap scene [sta::scenes] { $scene name }]
  set order {}
  foreach mode {func shift} {
    foreach name $names {
      if {[string match ${mode}_* $name]} { lappend order $name }
    }
  }
  return $order
}

# Once the tree is built, every clock is propagated in every mode: the shift
# constraints have no port budget that would propagate them as a side effect.
proc read_mode_constraints {} {
  read_sdc -mode func  $::env(SDC_FUNC)
  read_sdc -mode shift $::env(SDC_SHIFT)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach mode {shift func} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
}

proc save_stage {name} {
  write_db  $::env(BUILD_DIR)/$name.odb
  write_def $::env(BUILD_DIR)/$name.def
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
set trunk_prefix clk_trunk_

# The regional gates of the loaded design with their enable bits, in bit
# order: interface, hub, then one for each engine whose macros are present.
proc find_clock_gates {} {
  set bits {}
  set engines 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name $inst]
    if {[regexp {^g_engine\[\d+\]\.u_engine\.u_hist\.u_macro$} $name]} { incr engines }
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {$name eq "u_gate_iface.u_icg"} {
      set bit 0
    } elseif {$name eq "u_gate_hub.u_icg"} {
      set bit 1
    } elseif {[regexp {^g_engine\[(\d+)\]\.u_gate\.u_icg$} $name -> engine]} {
      set bit [expr {2 + $engine}]
    } else {
      error "clock gate $name belongs to no region"
    }
    lappend bits [list $bit $name]
  }
  set gates {}
  foreach item [lsort -integer -index 0 $bits] {
    dict set gates [lindex $item 1] [lindex $item 0]
  }
  if {[dict size $gates] != $engines + 2} {
    error "[dict size $gates] clock gates for $engines engines, expected [expr {$engines + 2}]"
  }
  for {set bit 0} {$bit < $engines + 2} {incr bit} {
    if {[lindex [dict values $gates] $bit] != $bit} {
      error "no clock gate for enable bit $bit"
    }
  }
  return $gates
}

proc branch_name {gate_name} {
  if {[regexp {^g_engine\[(\d+)\]} $gate_name -> engine]} { return E$engine }
  regsub {^u_gate_(\w+)\.u_icg$} $gate_name {\1} name
  return $name
}

# The database keeps instance names escaped, as the netlist wrote them.
proc plain_name {object} {
  string map {\\ ""} [$object getName]
}

# Clock pins of registers and macros below a net, through buffers and
# inverters of the tree; clock gates end the walk and are returned as gates.
proc clock_sinks {net {depth 0}} {
  set sinks {}
  if {$depth > 40} { error "clock_sinks: the tree below [$net getName] is over 40 levels deep" }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[clock_sinks [$output getNet] [expr {$depth + 1}]]
        }
      }
    } elseif {[string match ICG* $master]} {
      lappend sinks [list gate $iterm]
    } else {
      lappend sinks [list sink $iterm]
    }
  }
  return $sinks
}

proc iterm_pin {iterm} {
  get_pins "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}
