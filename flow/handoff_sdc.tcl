# ============================================================================
# handoff_sdc.tcl : constraints of one mode with the port budgets resolved
# ============================================================================

# The port budgets count from the register clock pin nearest the tree's mean
# arrival. That pin is chosen here at SS, the corner that sets the budgets'
# setup margin, and written out by name, so that the file needs no helper.
set flow_corners {SS}
source [file join [file dirname [info script]] setup.tcl]

set mode $::env(HANDOFF_MODE)

read_db $::env(BUILD_DIR)/7_final.odb
set_wire_model
read_spef $::env(BUILD_DIR)/7_final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_[string toupper $mode])
set_propagated_clock [all_clocks]

write_sdc -digits 4 $::env(HANDOFF_DIR)/$::env(HANDOFF_NAME).sdc
