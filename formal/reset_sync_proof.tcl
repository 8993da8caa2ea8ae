# ============================================================================
# reset_sync_proof.tcl : induction proof of the reset synchronizer
# ============================================================================

# Design under proof, with stage_q brought out for the harness
yosys read_verilog -sv $::env(PROOF_RTL)
yosys read_verilog $::env(PROOF_CELLS)
yosys proc
yosys expose ec_reset_sync/stage_q

# Harness
yosys read_verilog -sv -formal formal/reset_sync_proof.sv
yosys hierarchy -check -top reset_sync_proof
yosys proc
yosys flatten
yosys opt_clean

# The asynchronous clear and the clock edge become logic of one global step,
# so that the pin can change between edges.
yosys clk2fflogic
yosys opt_clean
yosys stat

# Unbounded proof by temporal induction
yosys sat -tempinduct -prove-asserts -set-assumes -maxsteps 20 -timeout 60 -verify \
  -show clk -show rst_pin_n -show edges -show stage_q -show rst_sync_n \
  -show clear_at_once -show held_first_edge -show released_second_edge -show stages_follow_edges
