// ============================================================================
// ec_residual.sv : echo subtraction, rounding, saturation and output stage
// ============================================================================

module ec_residual (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [13:0] rx_sample,
  input  logic        bypass,
  // The bits below the rounding point only matter through bit 17
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [45:0] total,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        total_valid,
  output logic [15:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,
  // Low from the assertion of core_rst_n until its synchronizer releases
  input  logic        port_open,
  output logic        offer,
  output logic        taken,
  output logic [27:0] estimate,
  output logic [15:0] error,
  output logic        result_valid,
  output logic [1:0]  lms_sign
);

  localparam logic [1:0] SIGN_PLUS  = 2'b01;
  localparam logic [1:0] SIGN_MINUS = 2'b11;
  localparam logic [1:0] SIGN_ZERO  = 2'b00;

  // ==========================================================================
  // Samples waiting for their estimate
  // ==========================================================================

  logic [13:0] waiting_sample [2];
  logic        waiting_bypass [2];
  logic        waiting_write;
  logic        waiting_read;
  logic [1:0]  waiting_count;
  logic        error_due;

  always_ff @(posedge clk) begin
    if (start) begin
      waiting_sample[waiting_write] <= rx_sample;
      waiting_bypass[waiting_write] <= bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_write <= 1'b0;
      waiting_read  <= 1'b0;
      waiting_count <= '0;
    end else begin
      if (start) begin
        waiting_write <= !waiting_write;
      end
      if (error_due) begin
        waiting_read <= !waiting_read;
      end
      waiting_count <= waiting_count + 2'(start) - 2'(error_due);
    end
  end

  // ==========================================================================
  // Rounding
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (total_valid) begin
      estimate <= total[45:18] + 28'(total[17]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_due <= 1'b0;
    end else begin
      error_due <= total_valid;
    end
  end

  // ==========================================================================
  // Subtraction and saturation
  // ==========================================================================

  logic signed [15:0] scaled_sample;
  logic signed [28:0] difference;
  logic [15:0]        error_next;

  assign scaled_sample = signed'({waiting_sample[waiting_read], 2'b00});
  assign difference    = 29'(scaled_sample) - 29'(signed'(estimate));

  always_comb begin
    if (waiting_bypass[waiting_read]) begin
      error_next = scaled_sample;
    end else if (difference > 29'sd32767) begin
      error_next = 16'h7fff;
    end else if (difference < -29'sd32768) begin
      error_next = 16'h8000;
    end else begin
      error_next = difference[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (error_due) begin
      error <= error_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= error_due;
    end
  end

  // ==========================================================================
  // Output register and spare entry
  // ==========================================================================

  // res_ready arrives late, so it is registered at the pin in ready_q and
  // read nowhere else. Both entries are loaded one edge ahead for either
  // outcome of the pending transfer: the output register as the port stays
  // when the residual waits, the spare entry as it moves on after a transfer.
  // ready_q then picks one, which keeps every port cycle of a stage that
  // reads res_ready directly.
  logic        ready_q;
  logic        offered_q;
  logic        output_valid_q;
  logic [15:0] output_data_q;
  logic        spare_valid_q;
  logic [15:0] spare_data_q;
  logic        spare_waiting;

  // ready_q has no reset, so the pin sees no gate ahead of the flop. Its
  // value is not used while offered_q is 0, and the reset clears offered_q.
  always_ff @(posedge clk) begin
    ready_q <= res_ready;
  end

  // The port's valid drops with the reset pin. port_open gates each entry
  // ahead of the choice, which keeps ready_q one cell from the pin.
  assign offer         = ready_q ? spare_valid_q : output_valid_q;
  assign res_valid     = ready_q ? spare_valid_q && port_open : output_valid_q && port_open;
  assign res_data      = ready_q ? spare_data_q : output_data_q;
  assign taken         = ready_q && offered_q;
  assign spare_waiting = spare_valid_q && offered_q && !ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offered_q      <= 1'b0;
      output_valid_q <= 1'b0;
      spare_valid_q  <= 1'b0;
      output_data_q  <= '0;
      spare_data_q   <= '0;
    end else begin
      offered_q      <= offer;
      output_valid_q <= offer || error_due;
      spare_valid_q  <= spare_waiting || error_due;
      output_data_q  <= error_due && !offer ? error_next : res_data;
      if (!spare_waiting) begin
        spare_data_q <= error_due ? error_next : res_data;
      end
    end
  end

  // ==========================================================================
  // Sign history for the coefficient update
  // ==========================================================================

  // A start sees sgn(e(n-2)). The residual of the previous period may or may
  // not be out by then, so the sign is taken from the latest or the one
  // before, counting a residual that is formed in the start cycle itself.
  logic [1:0] sign_latest;
  logic [1:0] sign_prior;
  logic [1:0] error_sign;
  logic [1:0] latest_next;
  logic [1:0] prior_next;
  logic       previous_waiting;

  // Sign of the new residual
  always_comb begin
    if (error_next == '0) begin
      error_sign = SIGN_ZERO;
    end else if (error_next[15]) begin
      error_sign = SIGN_MINUS;
    end else begin
      error_sign = SIGN_PLUS;
    end
  end

  // Sign for the next start
  assign latest_next      = error_due ? error_sign : sign_latest;
  assign prior_next       = error_due ? sign_latest : sign_prior;
  assign previous_waiting = waiting_count != 2'(error_due);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sign_latest <= SIGN_ZERO;
      sign_prior  <= SIGN_ZERO;
      lms_sign    <= SIGN_ZERO;
    end else begin
      sign_latest <= latest_next;
      sign_prior  <= prior_next;
      if (start) begin
        lms_sign <= previous_waiting ? latest_next : prior_next;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  waiting_room : assert property (@(posedge clk) disable iff (!rst_n)
    start |-> waiting_count - 2'(error_due) < 2'd2);

  waiting_order : assert property (@(posedge clk) disable iff (!rst_n)
    error_due |-> waiting_count != '0);

  // Both entries full means two residuals outstanding, so no period runs
  output_room : assert property (@(posedge clk) disable iff (!rst_n)
    error_due |-> !spare_waiting);

endmodule
