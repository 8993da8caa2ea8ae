# ============================================================================
# handoff.tcl : abstract, timing model and netlist of the final layout
# ============================================================================

# One corner per session, so that the timing model holds that corner's
# delays alone.
set corner $::env(HANDOFF_CORNER)
set flow_corners [list $corner]
source [file join [file dirname [info script]] setup.tcl]

# The files and the library take the block's name. The cell inside each view
# keeps the database's own name.
set out_dir $::env(HANDOFF_DIR)
set name    $::env(HANDOFF_FILE)
set lower   [string tolower $corner]

read_db $::env(BUILD_DIR)/7_final.odb
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_wire_model
read_spef $::env(BUILD_DIR)/7_final.spef

write_timing_model -library_name ${name}_$lower $out_dir/${name}_$lower.lib

# ----------------------------------------------------------------------------
# Corner-free views, written once
# ----------------------------------------------------------------------------
# The notch belongs to the calibration block, so its blockages are taken out
# before the abstract is written; the database itself is not saved again.
if {$corner eq "TT"} {
  set block [ord::get_db_block]
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
  }
  write_abstract_lef $out_dir/$name.lef
  write_verilog $out_dir/$name.v
}
