// ============================================================================
// ec_res_power.sv : running mean of the squared residual
// ============================================================================

module ec_res_power (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] res_data,
  input  logic        taken,
  output logic [29:0] power
);

  // The square is taken every cycle, so that in the cycle after a transfer
  // it holds the transferred residual's square, when taken is 1. P stays
  // below 2^30, because each step closes at most 1/256 of the distance to a
  // square of at most 2^30, so it needs 30 bits.
  logic [30:0]        square_q;
  logic signed [31:0] difference;
  logic signed [31:0] step;

  always_ff @(posedge clk) begin
    square_q <= 31'($signed(res_data) * $signed(res_data));
  end

  assign difference = $signed({1'b0, square_q}) - $signed({2'b00, power});
  assign step       = difference >>> 8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power <= '0;
    end else if (taken) begin
      power <= 30'($signed({2'b00, power}) + step);
    end
  end

endmodule
