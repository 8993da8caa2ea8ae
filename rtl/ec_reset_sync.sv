// ============================================================================
// ec_reset_sync.sv : reset synchronizer with test bypass
// ============================================================================

// The only asynchronous reset of the design. Both stages stay out of the scan
// chains, and test_mode hands the reset pin straight to the logic.
module ec_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_sync_n,
  output logic released
);

  logic [1:0] stage_q;

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  // The reset pin reaches the logic only through this kit gate, kept as
  // written, so that case analysis on test_mode = 0 cuts it off in func
  // whatever synthesis makes of the rest of the bypass.
  logic pin_bypass;

  AND2x2_ASAP7_75t_L u_bypass (
    .A (test_mode),
    .B (rst_pin_n),
    .Y (pin_bypass)
  );

  assign rst_sync_n = pin_bypass || (!test_mode && stage_q[1]);

  // Second stage alone, which the pin clears at once
  assign released = stage_q[1];

endmodule
