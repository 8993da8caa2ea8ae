// ============================================================================
// ec_farrow.sv : cubic Farrow interpolator, scaled by 3/4
// ============================================================================

module ec_farrow (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [55:0] samples,
  input  logic [15:0] mu,
  output logic        out_valid,
  output logic [13:0] out_sample
);

  logic signed [13:0] xm;
  logic signed [13:0] x0;
  logic signed [13:0] x1;
  logic signed [13:0] x2;
  logic signed [14:0] difference_low;
  logic signed [14:0] difference_middle;
  logic signed [14:0] difference_high;
  logic signed [13:0] x0_held;
  logic signed [16:0] c3;
  logic signed [17:0] c2;
  logic signed [17:0] c1;
  logic signed [17:0] base_term;

  logic [8:1]         stage;
  logic               multiply_step;
  logic               sum_step;
  logic signed [17:0] horner;
  logic signed [17:0] addend_now;
  logic signed [17:0] addend_next;
  logic signed [17:0] addend_last;
  logic [8:0]         mu_high_shifted;
  logic [8:0]         mu_low_shifted;
  logic [3:0][2:0]    digit_high;
  logic [3:0][2:0]    digit_low;
  logic               top_high;
  logic               top_low;
  logic signed [25:0] product_high;
  logic signed [25:0] product_low;
  logic signed [26:0] horner_sum;

  // Sample differences
  assign xm = samples[13:0];
  assign x0 = samples[27:14];
  assign x1 = samples[41:28];
  assign x2 = samples[55:42];

  always_ff @(posedge clk) begin
    if (in_valid) begin
      difference_low    <= 15'(xm) - 15'(x0);
      difference_middle <= 15'(x0) - 15'(x1);
      difference_high   <= 15'(x1) - 15'(x2);
      x0_held           <= x0;
    end
  end

  // Radix-4 recoding of mu
  // Each byte of mu is recoded once per sample into four digits {negative,
  // two, one} and a top bit, so that no recode logic is left in a Horner
  // step. The code 111 gives zero with negative set, which the correction
  // bit of the product cancels.
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    booth_digit[2] = bits[2];
    booth_digit[1] = bits == 3'b011 || bits == 3'b100;
    booth_digit[0] = bits[1] ^ bits[0];
  endfunction

  assign mu_high_shifted = {mu[15:8], 1'b0};
  assign mu_low_shifted  = {mu[7:0], 1'b0};

  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int d = 0; d < 4; d++) begin
        digit_high[d] <= booth_digit(mu_high_shifted[2*d +: 3]);
        digit_low[d]  <= booth_digit(mu_low_shifted[2*d +: 3]);
      end
      top_high <= mu[15];
      top_low  <= mu[7];
    end
  end

  // Polynomial coefficients. The last addend is 6 * x0 with the rounding
  // half of the result, both in units of 2^16.
  assign c3        = 17'(difference_middle) * 17'sd2 - 17'(difference_low) - 17'(difference_high);
  assign c2        = 18'(difference_low) * 18'sd3 - 18'(difference_middle) * 18'sd3;
  assign c1        = 18'(difference_high) - 18'(difference_low) * 18'sd2 - 18'(difference_middle) * 18'sd5;
  assign base_term = 18'(x0_held) * 18'sd6 + 18'sd4;

  // Step control
  assign multiply_step = stage[2] || stage[4] || stage[6];
  assign sum_step      = stage[3] || stage[5] || stage[7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage     <= '0;
      out_valid <= 1'b0;
    end else begin
      stage     <= {stage[7:1], in_valid};
      out_valid <= stage[8];
    end
  end

  // One multiplier serves the three Horner steps, because a new sample
  // comes at most once a period. The operands are held until the result.
  // A product sums four digit rows, the top bit's row and the +1 of each
  // negative digit.
  function automatic logic [25:0] booth_row(input logic signed [17:0] value,
                                            input logic [2:0]          digit);
    logic [18:0] selected;

    selected  = {19{digit[1]}} & (19'(value) <<< 1) | {19{digit[0]}} & 19'(value);
    booth_row = 26'(signed'(selected ^ {19{digit[2]}}));
  endfunction

  function automatic logic signed [25:0] booth_product(input logic signed [17:0] value,
                                                       input logic [3:0][2:0]     digits,
                                                       input logic                top);
    logic [25:0] correction;

    booth_product = top ? 26'(value) <<< 8 : '0;
    correction    = '0;
    for (int d = 0; d < 4; d++) begin
      booth_product += booth_row(value, digits[d]) << (2 * d);
      correction[2*d] = digits[d][2];
    end
    booth_product += correction;
  endfunction

  // Each Horner step shifts by 16, as 8 before the sum on the low product and
  // 8 after it. The floor is the same, because the bits dropped first cannot
  // carry into bit 8.
  assign horner_sum = 27'(addend_now) * 27'sd256 + 27'(product_high) + 27'(product_low >>> 8);

  always_ff @(posedge clk) begin
    if (stage[1]) begin
      horner      <= 18'(c3);
      addend_now  <= c2;
      addend_next <= c1;
      addend_last <= base_term;
    end else if (sum_step) begin
      horner      <= 18'(horner_sum >>> 8);
      addend_now  <= addend_next;
      addend_next <= addend_last;
    end
    if (multiply_step) begin
      product_high <= booth_product(horner, digit_high, top_high);
      product_low  <= booth_product(horner, digit_low, top_low);
    end
  end

  // The 3/4 scale bounds the result to +-7680, so the saturation to 14 bits
  // never acts and is left out.
  always_ff @(posedge clk) begin
    if (stage[8]) begin
      out_sample <= horner[16:3];
    end
  end

  // Checks
  input_while_idle : assert property (@(posedge clk) disable iff (!rst_n)
    in_valid |-> stage == '0);

  result_inside_range : assert property (@(posedge clk) disable iff (!rst_n)
    stage[8] |-> horner[17] == horner[16]);

endmodule
