// ============================================================================
// ec_timing_loop.sv : phase step, re-centre, fill count and loop filter
// ============================================================================

module ec_timing_loop #(
  parameter int ENGINES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        period_start,
  input  logic        period_recentre,
  input  logic        period_linkup,
  input  logic [8:0]  stamp_w,
  input  logic [1:0]  stamp_wraps,
  input  logic [5:0]  stamp_c,
  input  logic [8:0]  bulk_delay,
  input  logic [31:0] step,
  input  logic [4:0]  kp_shift,
  input  logic [4:0]  ki_shift,
  input  logic        loop_enable,
  input  logic [2:0]  span,
  input  logic [8:0]  write_index,
  input  logic        write_step,
  output logic        read_request,
  output logic [8:0]  read_base,
  input  logic        read_valid,
  input  logic        read_fresh,
  output logic [15:0] mu,
  input  logic        interpolated_valid,
  input  logic [13:0] interpolated,
  output logic [8:0]  fill,
  output logic        filled,
  output logic        fresh,
  output logic [27:0] x_word,
  output logic        window_error,
  input  logic        result_valid,
  input  logic [27:0] estimate,
  input  logic [15:0] error,
  output logic [31:0] phase_status,
  output logic [8:0]  base_status
);

  // 2^32 / 34, rounded
  localparam logic [31:0] RECENTRE_STEP = 32'd126322568;
  localparam int          FRACTIONS     = 64;
  localparam logic [8:0]  FILL_LIMIT    = 9'd511;
  localparam logic [8:0]  WINDOW_LOW    = 9'd4;
  localparam logic [8:0]  WINDOW_HIGH   = 9'd508;

  typedef logic [31:0] phase_table_t [FRACTIONS];

  function automatic phase_table_t recentre_phases();
    phase_table_t table_values;
    for (int k = 0; k < FRACTIONS; k++) begin
      table_values[k] = 32'(k) * RECENTRE_STEP;
    end
    return table_values;
  endfunction

  // Phase of each re-centre offset, in 34ths of a sample. Only 0 to 33
  // occur, but the table covers every 6-bit offset so that no read passes
  // its end.
  localparam phase_table_t RECENTRE_PHASE = recentre_phases();

  // ==========================================================================
  // Period start: fill count and sample word
  // ==========================================================================

  logic        x_pending_fresh;
  logic [13:0] x_pending;
  logic [8:0]  fill_next;
  logic        filled_next;
  logic        period_parity;
  logic        loop_slot [2];
  logic [4:0]  kp_slot [2];
  logic [4:0]  ki_slot [2];

  always_comb begin
    if (period_recentre || !x_pending_fresh) begin
      fill_next = '0;
    end else if (fill == FILL_LIMIT) begin
      fill_next = FILL_LIMIT;
    end else begin
      fill_next = fill + 9'd1;
    end
  end

  assign filled_next = fill_next >= {span, 6'd2};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill          <= '0;
      filled        <= 1'b0;
      fresh         <= 1'b0;
      x_word        <= '0;
      period_parity <= 1'b0;
    end else if (restart) begin
      fill          <= '0;
      filled        <= 1'b0;
      fresh         <= 1'b0;
      x_word        <= '0;
      period_parity <= 1'b0;
    end else if (period_start) begin
      fill          <= fill_next;
      filled        <= filled_next;
      fresh         <= x_pending_fresh && !period_recentre;
      x_word        <= {x_word[13:0], period_recentre ? 14'd0 : x_pending};
      period_parity <= !period_parity;
    end
  end

  // Loop settings of each period, for the detector of the period before it
  always_ff @(posedge clk) begin
    if (period_start) begin
      loop_slot[period_parity] <= loop_enable && filled_next;
      kp_slot[period_parity]   <= kp_shift;
      ki_slot[period_parity]   <= ki_shift;
    end
  end

  // ==========================================================================
  // Period schedule: re-centre, step, window check, interpolation
  // ==========================================================================

  logic [5:1]  schedule;
  logic        recentre;
  logic        linkup;
  logic [8:0]  stamp_index;
  logic [5:0]  stamp_cycles;
  logic [5:0]  linkup_cycles;
  logic [6:0]  cycle_offset;
  logic        behind;
  logic [5:0]  fraction;
  logic [5:0]  recentre_fraction;
  logic [8:0]  recentre_base;
  logic [30:0] corr_slot [2];
  logic [30:0] corr;
  logic [31:0] phase_step;
  logic [8:0]  base;
  logic [31:0] phase;
  logic [8:0]  base_next;
  logic [31:0] phase_next;
  logic [32:0] phase_sum;
  logic        slip_forward;
  logic        slip_back;
  logic [8:0]  base_plus_one;
  logic [8:0]  base_plus_two;
  logic [8:0]  window_distance;
  logic        window_good;
  logic [9:0]  stamp_wait;
  logic        stamp_expired;
  logic [10:0] recentre_distance;
  logic        recentre_lost;
  logic        window_lost;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      schedule <= '0;
    end else if (restart) begin
      schedule <= '0;
    end else begin
      schedule <= {schedule[4:1], period_start};
    end
  end

  always_ff @(posedge clk) begin
    if (period_start) begin
      recentre     <= period_recentre;
      linkup       <= period_linkup;
      stamp_index  <= stamp_w;
      stamp_cycles <= stamp_c;
    end
  end

  // Re-centre offset from the link-up stamp
  assign cycle_offset = 7'(stamp_cycles) - 7'(linkup_cycles);
  assign behind       = !linkup && cycle_offset[6];

  always_comb begin
    if (linkup) begin
      fraction = '0;
    end else if (behind) begin
      fraction = cycle_offset[5:0] + 6'd34;
    end else begin
      fraction = cycle_offset[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (schedule[1] && linkup) begin
      linkup_cycles <= stamp_cycles;
    end
    if (schedule[1]) begin
      recentre_fraction <= fraction;
      recentre_base     <= stamp_index - bulk_delay - 9'(behind);
      corr              <= corr_slot[period_parity];
    end
  end

  // phase_step holds STEP for one cycle and then the sum with the correction
  always_ff @(posedge clk) begin
    if (schedule[1]) begin
      phase_step <= step;
    end
    if (schedule[2]) begin
      phase_step <= saturate32(33'($signed(phase_step)) + 33'($signed(corr)));
    end
  end

  always_ff @(posedge clk) begin
    if (schedule[3]) begin
      base  <= recentre ? recentre_base : base_next;
      phase <= recentre ? RECENTRE_PHASE[recentre_fraction] : phase_next;
    end
  end

  // The signed step is added as an unsigned word. A carry with a positive
  // step then means a slip forward, and no carry with a negative step a slip
  // back.
  assign phase_sum     = {1'b0, phase} + {1'b0, phase_step};
  assign slip_forward  = !phase_step[31] && phase_sum[32];
  assign slip_back     = phase_step[31] && !phase_sum[32];
  assign base_plus_one = base + 9'd1;
  assign base_plus_two = base + 9'd2;

  always_ff @(posedge clk) begin
    if (schedule[4]) begin
      phase_next <= phase_sum[31:0];
      if (slip_forward) begin
        base_next <= base_plus_two;
      end else if (slip_back) begin
        base_next <= base;
      end else begin
        base_next <= base_plus_one;
      end
    end
  end

  // Status copies, away from the step path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_status  <= '0;
      phase_status <= '0;
    end else if (schedule[4]) begin
      base_status  <= base;
      phase_status <= phase;
    end
  end

  // Real distance of the base behind w
  // A write that carries the distance past 511 sets window_lost. A re-centre
  // takes the flag from the stamp's wait and sets it from 511 on, because a
  // carry in c4, before base_next follows the new base, is not seen, and a
  // base 511 behind fails the check whatever its step.
  assign stamp_wait        = {1'b0, write_index} - {1'b0, stamp_index};
  assign stamp_expired     = stamp_wraps[1] || (stamp_wraps[0] && !stamp_wait[9]);
  assign recentre_distance = 11'(stamp_wait[8:0]) + 11'(bulk_delay) + 11'(behind) + 11'(write_step);
  assign recentre_lost     = stamp_expired || recentre_distance >= 11'd511;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_lost <= 1'b0;
    end else if (schedule[3] && recentre) begin
      window_lost <= recentre_lost;
    end else if (write_step && window_distance == 9'd511 && !(schedule[4] && recentre)) begin
      window_lost <= 1'b1;
    end
  end

  // Window check and read of the next sample
  assign window_distance = write_index - base_next;
  assign window_good     = !window_lost && window_distance >= WINDOW_LOW && window_distance <= WINDOW_HIGH;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      window_error <= 1'b0;
    end else begin
      read_request <= schedule[5] && window_good;
      window_error <= schedule[5] && !window_good;
    end
  end

  assign read_base = base_next;
  assign mu        = phase_next[31:16];

  always_ff @(posedge clk) begin
    if (read_valid) begin
      x_pending_fresh <= read_fresh;
    end
    if (interpolated_valid) begin
      x_pending <= interpolated;
    end
  end

  // ==========================================================================
  // Loop detector and filter
  // ==========================================================================

  logic               result_arrived;
  logic [27:0]        result_estimate;
  logic [15:0]        result_error;
  logic               result_parity;
  logic signed [17:0] estimate_limited;
  logic signed [17:0] estimate_previous;
  logic signed [17:0] estimate_older;
  logic signed [15:0] error_previous;
  logic signed [18:0] estimate_change;

  logic [5:1]         detect;
  logic signed [17:0] slope;
  logic signed [5:0]  slope_high;
  logic signed [6:0]  slope_middle;
  logic signed [6:0]  slope_low;
  logic signed [21:0] product_high;
  logic signed [22:0] product_middle;
  logic signed [22:0] product_low;
  logic signed [33:0] product;
  logic               loop_active;
  logic [4:0]         kp;
  logic [4:0]         ki;
  logic signed [33:0] integral_step;
  logic signed [30:0] integral;
  logic signed [33:0] proportional;
  logic               corr_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_arrived <= 1'b0;
    end else if (restart) begin
      result_arrived <= 1'b0;
    end else begin
      result_arrived <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      result_estimate <= estimate;
      result_error    <= error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      detect <= '0;
    end else if (restart) begin
      detect <= '0;
    end else begin
      detect <= {detect[4:1], result_arrived};
    end
  end

  // Slope of the estimate around the period before this result
  assign estimate_limited = saturate18(result_estimate);
  assign estimate_change  = 19'(estimate_limited) - 19'(estimate_older);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      estimate_previous <= '0;
      estimate_older    <= '0;
      error_previous    <= '0;
      result_parity     <= 1'b0;
    end else if (restart) begin
      estimate_previous <= '0;
      estimate_older    <= '0;
      error_previous    <= '0;
      result_parity     <= 1'b0;
    end else begin
      if (result_arrived) begin
        estimate_previous <= estimate_limited;
        estimate_older    <= estimate_previous;
        result_parity     <= !result_parity;
      end
      if (detect[1]) begin
        error_previous <= result_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_arrived) begin
      slope       <= 18'(estimate_change >>> 1);
      loop_active <= loop_slot[result_parity];
      kp          <= kp_slot[result_parity];
      ki          <= ki_slot[result_parity];
    end
  end

  // Detector product in two stages. error_previous still holds the error of
  // the period before this result, and takes the new one after the product.
  assign slope_high   = slope[17:12];
  assign slope_middle = {1'b0, slope[11:6]};
  assign slope_low    = {1'b0, slope[5:0]};

  always_ff @(posedge clk) begin
    if (detect[1]) begin
      product_high   <= 22'(error_previous) * 22'(slope_high);
      product_middle <= 23'(error_previous) * 23'(slope_middle);
      product_low    <= 23'(error_previous) * 23'(slope_low);
    end
    if (detect[2]) begin
      product <= 34'(product_high) * 34'sd4096 + 34'(product_middle) * 34'sd64 + 34'(product_low);
    end
  end

  // Filter
  always_ff @(posedge clk) begin
    if (detect[3]) begin
      integral_step <= product >>> ki;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      proportional <= '0;
    end else if (restart) begin
      proportional <= '0;
    end else if (detect[3] && loop_active) begin
      proportional <= product >>> kp;
    end else if (detect[3]) begin
      proportional <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      integral <= '0;
    end else if (restart) begin
      integral <= '0;
    end else if (detect[4] && loop_active) begin
      integral <= saturate31(35'(integral) + 35'(integral_step));
    end
  end

  // Corrections of the last two detectors. A result comes 40 to 50 cycles
  // after its period starts, so the detector of period n-3 is done by the
  // start of period n and the one of period n-1 not yet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_slot[0] <= '0;
      corr_slot[1] <= '0;
      corr_parity  <= 1'b1;
    end else if (restart) begin
      corr_slot[0] <= '0;
      corr_slot[1] <= '0;
      corr_parity  <= 1'b1;
    end else if (detect[5]) begin
      corr_slot[corr_parity] <= saturate31(35'(integral) + 35'(proportional));
      corr_parity            <= !corr_parity;
    end
  end

  // ==========================================================================
  // Saturation
  // ==========================================================================

  function automatic logic [31:0] saturate32(input logic [32:0] value);
    logic [31:0] result;
    if (value[32] && !value[31]) begin
      result = 32'h8000_0000;
    end else if (!value[32] && value[31]) begin
      result = 32'h7FFF_FFFF;
    end else begin
      result = value[31:0];
    end
    return result;
  endfunction

  function automatic logic signed [30:0] saturate31(input logic signed [34:0] value);
    logic signed [30:0] result;
    if (value > 35'sh3FFF_FFFF) begin
      result = 31'sh3FFF_FFFF;
    end else if (value < -35'sh4000_0000) begin
      result = -31'sh4000_0000;
    end else begin
      result = value[30:0];
    end
    return result;
  endfunction

  function automatic logic signed [17:0] saturate18(input logic [27:0] value);
    logic signed [17:0] result;
    if (value[27] && value[26:17] != '1) begin
      result = -18'sh2_0000;
    end else if (!value[27] && value[26:17] != '0) begin
      result = 18'sh1_FFFF;
    end else begin
      result = value[17:0];
    end
    return result;
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  span_in_range : assert property (@(posedge clk) disable iff (!rst_n)
    period_start |-> span >= 3'd1 && 32'(span) <= ENGINES);

  schedule_idle_at_period_start : assert property (@(posedge clk) disable iff (!rst_n)
    period_start |-> schedule == '0);

endmodule
