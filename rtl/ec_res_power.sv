// ============================================================================
// ec_res_power.sv : running mean of the squared residual
// ============================================================================

module ec_res_power (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] res_data,
  input  logic        accept,
  output logic        busy,
  output logic [29:0] power
);

  // One residual leaves per period of 33 cycles, so the square is formed by
  // shift and add, one bit of the magnitude an edge. A residual is taken at
  // the edge of its transfer, or, when the unit is busy, held and taken at
  // the edge of the update before it. After 16 steps the product register
  // holds the square, and P is updated at the 17th edge:
  //   P(n) = P(n-1) + ((s(n) - P(n-1)) >>> 8)
  // P stays below 2^30, because each step closes at most 1/256 of the
  // distance to a square of at most 2^30, so it needs 30 bits.
  localparam int STEPS = 16;

  logic [15:0] magnitude;
  logic [15:0] operand_q;
  logic [31:0] product_q;
  logic [4:0]  step_q;
  logic        busy_q;
  logic [15:0] held_q;
  logic        held_valid_q;
  logic        update;
  logic        free;
  logic [16:0] partial;
  logic signed [31:0] difference;
  logic signed [31:0] change;

  // The magnitude of -32768 is 32768, which 16 unsigned bits hold
  assign magnitude = res_data[15] ? 16'(-res_data) : res_data;

  assign update  = busy_q && step_q == 5'(STEPS);
  assign free    = !busy_q || update;
  assign busy    = busy_q || held_valid_q;

  // Right-shift multiplier: the low half holds the bits still to be used
  assign partial = {1'b0, product_q[31:16]} + (product_q[0] ? {1'b0, operand_q} : 17'd0);

  assign difference = $signed({1'b0, product_q[30:0]}) - $signed({2'b00, power});
  assign change     = difference >>> 8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q       <= 1'b0;
      held_valid_q <= 1'b0;
      step_q       <= '0;
      power        <= '0;
    end else begin
      if (update) begin
        power <= 30'($signed({2'b00, power}) + change);
      end
      if (free && (held_valid_q || accept)) begin
        busy_q       <= 1'b1;
        step_q       <= '0;
        held_valid_q <= held_valid_q && accept;
      end else begin
        if (update) begin
          busy_q <= 1'b0;
        end else if (busy_q) begin
          step_q <= step_q + 5'd1;
        end
        if (accept) begin
          held_valid_q <= 1'b1;
        end
      end
    end
  end

  // Operands and the product need no reset: they are loaded before use
  always_ff @(posedge clk) begin
    if (free && held_valid_q) begin
      operand_q <= held_q;
      product_q <= {16'd0, held_q};
    end else if (free && accept) begin
      operand_q <= magnitude;
      product_q <= {16'd0, magnitude};
    end else if (busy_q && !update) begin
      product_q <= {partial, product_q[15:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !(free && !held_valid_q)) begin
      held_q <= magnitude;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // At most two residuals leave back to back, and the next needs a new
  // period, so a transfer never finds the holding register full.
  held_room : assert property (@(posedge clk) disable iff (!rst_n)
    accept |-> !(held_valid_q && !update));

  // The square is at most 2^30
  square_range : assert property (@(posedge clk) disable iff (!rst_n)
    update |-> product_q <= 32'h4000_0000);

endmodule
