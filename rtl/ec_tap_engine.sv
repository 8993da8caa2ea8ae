// ============================================================================
// ec_tap_engine.sv : 64-tap engine with history, coefficients and LMS
// ============================================================================

module ec_tap_engine #(
  parameter int ENGINE_INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [8:0]  fill,
  input  logic        adapt,
  input  logic [1:0]  lms_sign,
  input  logic [3:0]  mu_shift,
  input  logic [27:0] hand_in,
  output logic [27:0] hand_out,
  input  logic        clear_we,
  input  logic [4:0]  clear_addr,
  output logic [42:0] sum,
  output logic        sum_valid
);

  // Pairs are read from the oldest (offset 62) down to the newest, so the
  // hand-over word lands at the same cycle of every period whatever the gap
  // between periods, and the update word of each pair arrives one slot ahead
  // of its coefficient.
  localparam logic [4:0] OLDEST_PAIR = 5'd31;
  localparam logic [4:0] NEWEST_PAIR = 5'd0;
  localparam logic [2:0] ENGINE_BITS = 3'(ENGINE_INDEX);

  // ==========================================================================
  // Period settings
  // ==========================================================================

  logic [8:0] period_fill;
  logic       period_update;
  logic       period_negate;
  logic [3:0] period_shift;

  always_ff @(posedge clk) begin
    if (start) begin
      period_fill   <= fill;
      period_update <= adapt && lms_sign[0];
      period_negate <= lms_sign[1];
      period_shift  <= mu_shift;
    end
  end

  // ==========================================================================
  // Macro schedule
  // ==========================================================================

  logic [5:0]  head;
  logic        issue_active;
  logic [4:0]  issue_pair;
  logic        history_enable;
  logic        history_write;
  logic [5:0]  history_address;
  logic [27:0] history_write_data;
  logic        coef_read;
  logic [4:0]  coef_read_address;
  logic [1:0]  tap_on_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head           <= '0;
      issue_active   <= 1'b0;
      history_enable <= 1'b0;
      history_write  <= 1'b0;
      coef_read      <= 1'b0;
    end else begin
      history_enable <= start || issue_active;
      history_write  <= start;
      coef_read      <= issue_active;
      if (start) begin
        head         <= head + 6'd1;
        issue_active <= 1'b1;
      end else if (issue_active && issue_pair == NEWEST_PAIR) begin
        issue_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      issue_pair         <= OLDEST_PAIR;
      history_address    <= head + 6'd1;
      history_write_data <= hand_in;
    end else if (issue_active) begin
      issue_pair        <= issue_pair - 5'd1;
      history_address   <= head - {issue_pair, 1'b0};
      coef_read_address <= issue_pair;
      tap_on_issue[0]   <= {ENGINE_BITS, issue_pair, 1'b0} < period_fill;
      tap_on_issue[1]   <= {ENGINE_BITS, issue_pair, 1'b1} < period_fill;
    end
  end

  // ==========================================================================
  // Slot tags: access, word, product
  // ==========================================================================

  logic       valid_access;
  logic       valid_word;
  logic       valid_product;
  logic [4:0] pair_access;
  logic [4:0] pair_word;
  logic [1:0] tap_on_access;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_access  <= 1'b0;
      valid_word    <= 1'b0;
      valid_product <= 1'b0;
    end else begin
      valid_access  <= coef_read;
      valid_word    <= valid_access;
      valid_product <= valid_word;
    end
  end

  always_ff @(posedge clk) begin
    pair_access   <= coef_read_address;
    pair_word     <= pair_access;
    tap_on_access <= tap_on_issue;
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [27:0] history_word;
  logic [45:0] coef_word;
  logic        coef_write;
  logic [4:0]  coef_write_address;
  logic [45:0] coef_write_data;

  ec_hist_ram u_hist (
    .clk          (clk),
    .enable       (history_enable),
    .write_enable (history_write),
    .address      (history_address),
    .write_data   (history_write_data),
    .read_mask    (tap_on_access),
    .read_data    (history_word)
  );

  ec_coef_ram u_coef (
    .clk           (clk),
    .read_enable   (coef_read),
    .read_address  (coef_read_address),
    .read_data     (coef_word),
    .write_enable  (coef_write),
    .write_address (coef_write_address),
    .write_data    (coef_write_data)
  );

  // ==========================================================================
  // Multiply and accumulate
  // ==========================================================================

  // The accumulator stage is also the second stage of both multipliers
  logic signed [22:0] coef_lane    [2];
  logic signed [13:0] sample_lane  [2];
  logic signed [6:0]  sample_upper [2];
  logic signed [7:0]  sample_lower [2];
  logic signed [29:0] product_low  [2];
  logic signed [29:0] product_high [2];

  // Split samples, signed upper and unsigned lower half
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      coef_lane[lane]    = signed'(coef_word[23*lane +: 23]);
      sample_lane[lane]  = signed'(history_word[14*lane +: 14]);
      sample_upper[lane] = signed'(sample_lane[lane][13:7]);
      sample_lower[lane] = signed'({1'b0, sample_lane[lane][6:0]});
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      product_low[lane]  <= coef_lane[lane] * sample_lower[lane];
      product_high[lane] <= coef_lane[lane] * sample_upper[lane];
    end
  end

  logic signed [42:0] pair_total;
  logic signed [42:0] accumulator;

  assign pair_total = 43'(product_low[0]) + 43'(product_low[1])
                    + (43'(product_high[0]) <<< 7) + (43'(product_high[1]) <<< 7);

  // First and last products of a period, decoded a stage ahead
  logic first_product;
  logic last_product;

  always_ff @(posedge clk) begin
    first_product <= pair_word == OLDEST_PAIR;
    last_product  <= valid_word && pair_word == NEWEST_PAIR;
  end

  always_ff @(posedge clk) begin
    if (valid_product) begin
      accumulator <= (first_product ? '0 : accumulator) + pair_total;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= last_product;
    end
  end

  // The adder tree reads the sum for two cycles after sum_valid
  assign sum = accumulator;

  // ==========================================================================
  // Oldest words of the last two periods
  // ==========================================================================

  logic [27:0] oldest_recent;
  logic [27:0] oldest_prior;
  logic        oldest_arrives;

  assign oldest_arrives = valid_word && pair_word == OLDEST_PAIR;

  always_ff @(posedge clk) begin
    if (oldest_arrives) begin
      oldest_recent <= history_word;
      oldest_prior  <= oldest_recent;
    end
  end

  assign hand_out = oldest_prior;

  // ==========================================================================
  // Coefficient update
  // ==========================================================================

  // Settings of the period in the update stages
  logic [3:0] step_shift;
  logic       step_negate;
  logic       step_update;

  always_ff @(posedge clk) begin
    if (coef_read && coef_read_address == OLDEST_PAIR) begin
      step_shift  <= period_shift;
      step_negate <= period_negate;
      step_update <= period_update;
    end
  end

  // Pair k updates from offset 2k+2, the word of the slot before its own. The
  // oldest pair takes the first word of two periods ago in its access slot,
  // before that word moves on. The newest pair's word feeds no update.
  logic        step_load;
  logic [27:0] step_word;
  logic        step_from_oldest;
  logic        step_from_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_from_oldest <= 1'b0;
      step_from_word   <= 1'b0;
    end else begin
      step_from_oldest <= coef_read && coef_read_address == OLDEST_PAIR;
      step_from_word   <= valid_access && pair_access != NEWEST_PAIR;
    end
  end

  assign step_load = step_from_oldest || step_from_word;
  assign step_word = step_from_oldest ? oldest_prior : history_word;

  // Shift and sign
  logic signed [13:0] step_shifted [2];
  logic signed [14:0] step_delta   [2];
  logic               step_write;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      step_shifted[lane] = signed'(step_word[14*lane +: 14]) >>> step_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (step_load) begin
      for (int lane = 0; lane < 2; lane++) begin
        step_delta[lane] <= step_negate ? -15'(step_shifted[lane]) : 15'(step_shifted[lane]);
      end
      step_write <= step_update;
    end
  end

  // Add and saturate
  logic signed [23:0] coef_sum  [2];
  logic [45:0]        coef_next;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      coef_sum[lane] = 24'(signed'(coef_word[23*lane +: 23])) + 24'(step_delta[lane]);
      if (coef_sum[lane][23] != coef_sum[lane][22]) begin
        coef_next[23*lane +: 23] = {coef_sum[lane][23], {22{!coef_sum[lane][23]}}};
      end else begin
        coef_next[23*lane +: 23] = coef_sum[lane][22:0];
      end
    end
  end

  // Write-back three slots after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_write <= 1'b0;
    end else begin
      coef_write <= clear_we || (valid_word && step_write);
    end
  end

  always_ff @(posedge clk) begin
    if (clear_we) begin
      coef_write_address <= clear_addr;
      coef_write_data    <= '0;
    end else if (valid_word) begin
      coef_write_address <= pair_word;
      coef_write_data    <= coef_next;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  period_spacing : assert property (@(posedge clk) disable iff (!rst_n)
    start |-> !issue_active);

  clear_while_idle : assert property (@(posedge clk) disable iff (!rst_n)
    clear_we |-> !(issue_active || coef_read || valid_access || valid_word
                   || valid_product));

  sign_code : assert property (@(posedge clk) disable iff (!rst_n)
    start |-> lms_sign != 2'b10);

endmodule
