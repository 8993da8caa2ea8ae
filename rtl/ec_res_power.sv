// ============================================================================
// ec_res_power.sv : running mean of the squared residual
// ============================================================================

module ec_res_power (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] res_data,
  input  logic        taken,
  output logic        busy,
  output logic [29:0] power,
  output logic        valid
);

  // One residual leaves per period of 33 cycles, so the square is formed by
  // shift and add, one bit of the magnitude an edge, and P is updated at the
  // 17th edge after the transfer:
  //   P(n) = P(n-1) + ((s(n) - P(n-1)) >>> 8)
  // res_ready arrives late, so the transfer is seen one edge later through
  // the output stage's taken flag, with res_data as it was at the transfer
  // in last_q. An idle unit then does the first step as it loads. A residual
  // that comes while the unit is busy waits in held_q and is loaded at the
  // update before it, and one that comes at an update is loaded there, both
  // without the first step. P stays below 2^30, because each step closes at
  // most 1/256 of the distance to a square of at most 2^30.
  localparam int STEPS = 16;

  logic [15:0] last_q;
  logic [15:0] magnitude;
  logic [15:0] operand_q;
  logic [31:0] product_q;
  logic [4:0]  step_q;
  logic        busy_q;
  logic [15:0] held_q;
  logic        held_valid_q;
  logic        update;
  logic        load_held;
  logic        load_new;
  logic        hold_new;
  logic [15:0] load_value;
  logic [16:0] partial;
  logic [16:0] first_partial;
  logic signed [31:0] difference;
  logic signed [31:0] change;

  always_ff @(posedge clk) begin
    last_q <= res_data;
  end

  // The magnitude of -32768 is 32768, which 16 unsigned bits hold
  assign magnitude = last_q[15] ? 16'(-last_q) : last_q;

  assign update    = busy_q && step_q == 5'(STEPS);
  assign load_held = update && held_valid_q;
  assign load_new  = taken && !held_valid_q && (!busy_q || update);
  assign hold_new  = taken && !load_new;
  assign busy      = busy_q || held_valid_q || taken;

  // Right-shift multiplier: the low half holds the bits still to be used
  assign partial       = {1'b0, product_q[31:16]} + (product_q[0] ? {1'b0, operand_q} : 17'd0);
  assign load_value    = load_held ? held_q : magnitude;
  assign first_partial = load_value[0] ? {1'b0, load_value} : 17'd0;

  assign difference = $signed({1'b0, product_q[30:0]}) - $signed({2'b00, power});
  assign change     = difference >>> 8;

  // Control and P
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
      if (load_held || load_new) begin
        busy_q <= 1'b1;
        step_q <= busy_q ? 5'd0 : 5'd1;
      end else if (update) begin
        busy_q <= 1'b0;
      end else if (busy_q) begin
        step_q <= step_q + 5'd1;
      end
      if (hold_new) begin
        held_valid_q <= 1'b1;
      end else if (load_held) begin
        held_valid_q <= 1'b0;
      end
    end
  end

  // VALID (release 2.1): cleared by the core reset as P is, and set at the
  // edge of the first update after it, the edge at which P takes its first
  // value
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (update) begin
      valid <= 1'b1;
    end
  end

  // Operands and product, loaded before use
  always_ff @(posedge clk) begin
    if (load_held || load_new) begin
      operand_q <= load_value;
      product_q <= busy_q ? {16'd0, load_value} : {first_partial, load_value[15:1]};
    end else if (busy_q && !update) begin
      product_q <= {partial, product_q[15:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (hold_new) begin
      held_q <= magnitude;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // At most two residuals leave back to back, and the next needs a new
  // period, so a transfer never finds the holding register full.
  held_room : assert property (@(posedge clk) disable iff (!rst_n)
    taken |-> !held_valid_q);

  // The square is at most 2^30
  square_range : assert property (@(posedge clk) disable iff (!rst_n)
    update |-> product_q <= 32'h4000_0000);

endmodule
