# ============================================================================
# edit.sed : synchronizer cleared at the clock edge only
# ============================================================================
s/always_ff @(posedge clk or negedge rst_pin_n)/always_ff @(posedge clk)/
