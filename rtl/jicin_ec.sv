// ============================================================================
// jicin_ec.sv : echo canceller top level and regional clock gates
// ============================================================================

// Engine count from the design file's define, six without it
`ifndef EC_ENGINES
`define EC_ENGINES 6
`endif

// The derivative's cell name is written out, because mutation and the
// netlist views find the top by its literal module line.
`ifndef EC_CELL_320
module jicin_ec #(
`else
module jicin_ec_320 #(
`endif
  parameter int ENGINES = `EC_ENGINES
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  // Receive samples
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [13:0] rx_data,
  input  logic        rx_valid,

  // Reference samples
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic [13:0] tx_data,
  input  logic        tx_valid,

  // Residual
  output logic [15:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,

  // AXI4-Lite
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  // The chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Cycles from an engine's start to its sum_valid
  localparam int ENGINE_LATENCY = 37;

  // Cycles from the sample's visibility to its residual on the port
  localparam int LATENCY_LIMIT = 48;

  assign scan_out = '0;

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  logic core_rst_sync_n;
  logic axi_rst_sync_n;
  logic rx_rst_sync_n;
  logic tx_rst_sync_n;
  logic core_rst_released;
  logic axi_rst_released;
  logic core_port_open;
  logic axi_port_open;

  /* verilator lint_off PINCONNECTEMPTY */
  ec_reset_sync u_core_rst_sync (
    .clk        (core_clk),
    .rst_pin_n  (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n),
    .released   (core_rst_released)
  );

  ec_reset_sync u_axi_rst_sync (
    .clk        (axi_clk),
    .rst_pin_n  (axi_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (axi_rst_sync_n),
    .released   (axi_rst_released)
  );

  ec_reset_sync u_rx_rst_sync (
    .clk        (rx_clk),
    .rst_pin_n  (rx_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rx_rst_sync_n),
    .released   ()
  );

  ec_reset_sync u_tx_rst_sync (
    .clk        (tx_clk),
    .rst_pin_n  (tx_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (tx_rst_sync_n),
    .released   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The AXI readies and valids and res_valid fall as soon as their domain's
  // reset pin is asserted, before any clock edge. In test mode the tester
  // owns the resets, and the ports keep their register timing.
  assign core_port_open = test_mode || core_rst_released;
  assign axi_port_open  = test_mode || axi_rst_released;

  // ==========================================================================
  // Regional clock gates
  // ==========================================================================

  logic [ENGINES+1:0] gate_enable;
  logic               iface_clk;
  logic               hub_clk;
  logic [ENGINES-1:0] engine_clk;

  ec_clock_gate u_gate_iface (
    .clk       (core_clk),
    .enable    (gate_enable[0]),
    .scan_en   (scan_en),
    .gated_clk (iface_clk)
  );

  ec_clock_gate u_gate_hub (
    .clk       (core_clk),
    .enable    (gate_enable[1]),
    .scan_en   (scan_en),
    .gated_clk (hub_clk)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic        link_up;
  logic        clear_request;
  logic        adapt_enable;
  logic        loop_request;
  logic [2:0]  span_setting;
  logic [8:0]  bulk_delay_setting;
  logic [31:0] step_setting;
  logic [4:0]  kp_setting;
  logic [4:0]  ki_setting;
  logic [3:0]  mu_setting;
  logic [1:0]  status_clear;
  logic        link_active;
  logic        coef_valid;
  logic        rx_overflow;
  logic        window_error_seen;
  logic [15:0] recentres;
  logic [31:0] periods;

  // Hub nets, named as the hub's ports
  logic        restart;
  logic        ref_in_reset;
  logic        fifo_available;
  logic [13:0] fifo_data;
  logic        fifo_pop;
  logic [8:0]  write_index;
  logic [5:0]  write_age;
  logic        write_seen;
  logic        period_start;
  logic        period_recentre;
  logic        period_linkup;
  logic [8:0]  stamp_w;
  logic [1:0]  stamp_wraps;
  logic [5:0]  stamp_c;
  logic [8:0]  bulk_delay;
  logic [31:0] step;
  logic [4:0]  kp_shift;
  logic [4:0]  ki_shift;
  logic        loop_enable;
  logic [2:0]  span;
  logic [8:0]  fill;
  logic        filled;
  logic        fresh;
  logic [27:0] x_word;
  logic        window_error;
  logic        result_valid;
  logic [27:0] estimate;
  logic [15:0] error;
  logic [31:0] phase_status;
  logic [8:0]  base_status;
  logic [29:0] res_power;
  logic        res_power_valid;

  ec_regs #(
    .ENGINES (ENGINES)
  ) u_regs (
    .clk           (axi_clk),
    .rst_n         (axi_rst_sync_n),
    .port_open     (axi_port_open),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .link_up       (link_up),
    .clear_request (clear_request),
    .adapt_enable  (adapt_enable),
    .loop_enable   (loop_request),
    .span          (span_setting),
    .bulk_delay    (bulk_delay_setting),
    .step          (step_setting),
    .kp_shift      (kp_setting),
    .ki_shift      (ki_setting),
    .mu_shift      (mu_setting),
    .status_clear  (status_clear),
    .link_active   (link_active),
    .coef_valid    (coef_valid),
    .filled        (filled),
    .fresh         (fresh),
    .rx_overflow   (rx_overflow),
    .window_error  (window_error_seen),
    .phase         (phase_status),
    .base          (base_status),
    .write_index   (write_index),
    .recentres     (recentres),
    .periods       (periods),
    .res_power     (res_power),
    .res_power_valid (res_power_valid)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic        rx_hold_echo;
  logic        tx_hold_echo;
  logic        rx_pair_rst_n;
  logic        tx_pair_rst_n;
  logic        rx_hold_request;
  logic        tx_hold_request;
  logic        rx_visible;
  logic        rx_arrival;
  logic        rx_overflow_event;
  logic        rx_pop;
  logic [13:0] rx_fifo_data;
  logic        adapt;
  logic [3:0]  mu_shift;
  logic        residual_taken;
  logic        res_power_busy;
  logic        clear_we;
  logic [4:0]  clear_addr;

  ec_sequencer #(
    .ENGINES  (ENGINES),
    .RX_DEPTH (20)
  ) u_sequencer (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .link_up            (link_up),
    .clear_request      (clear_request),
    .adapt_enable       (adapt_enable),
    .loop_request       (loop_request),
    .span_setting       (span_setting),
    .bulk_delay_setting (bulk_delay_setting),
    .step_setting       (step_setting),
    .kp_setting         (kp_setting),
    .ki_setting         (ki_setting),
    .mu_setting         (mu_setting),
    .status_clear       (status_clear),
    .link_active        (link_active),
    .coef_valid         (coef_valid),
    .rx_overflow        (rx_overflow),
    .window_error_seen  (window_error_seen),
    .recentres          (recentres),
    .periods            (periods),
    .rx_converter_rst_n (rx_rst_sync_n),
    .tx_converter_rst_n (tx_rst_sync_n),
    .rx_hold_echo       (rx_hold_echo),
    .tx_hold_echo       (tx_hold_echo),
    .rx_pair_rst_n      (rx_pair_rst_n),
    .tx_pair_rst_n      (tx_pair_rst_n),
    .rx_hold_request    (rx_hold_request),
    .tx_hold_request    (tx_hold_request),
    .rx_visible         (rx_visible),
    .rx_arrival         (rx_arrival),
    .rx_overflow_event  (rx_overflow_event),
    .rx_pop             (rx_pop),
    .write_index        (write_index),
    .write_age          (write_age),
    .write_seen         (write_seen),
    .period_start       (period_start),
    .period_recentre    (period_recentre),
    .period_linkup      (period_linkup),
    .stamp_w            (stamp_w),
    .stamp_wraps        (stamp_wraps),
    .stamp_c            (stamp_c),
    .bulk_delay         (bulk_delay),
    .step               (step),
    .kp_shift           (kp_shift),
    .ki_shift           (ki_shift),
    .loop_enable        (loop_enable),
    .adapt              (adapt),
    .mu_shift           (mu_shift),
    .span               (span),
    .restart            (restart),
    .window_error       (window_error),
    .accept             (residual_taken),
    .power_busy         (res_power_busy),
    .clear_we           (clear_we),
    .clear_addr         (clear_addr),
    .gate_enable        (gate_enable)
  );

  assign ref_in_reset = !tx_pair_rst_n;

  // ==========================================================================
  // Sample FIFOs
  // ==========================================================================

  ec_sample_fifo #(
    .DEPTH (20)
  ) u_rx_fifo (
    .wr_clk       (rx_clk),
    .wr_rst_n     (rx_rst_sync_n),
    .wr_valid     (rx_valid),
    .wr_data      (rx_data),
    .wr_hold_echo (rx_hold_echo),
    .clk          (iface_clk),
    .rst_n        (rx_pair_rst_n),
    .hold_request (rx_hold_request),
    .visible      (rx_visible),
    .rdata_o      (rx_fifo_data),
    .pop          (rx_pop),
    .arrival      (rx_arrival),
    .overflow     (rx_overflow_event)
  );

  // The reference stream has no stamps and no overflow flag
  /* verilator lint_off PINCONNECTEMPTY */
  ec_sample_fifo #(
    .DEPTH (8)
  ) u_tx_fifo (
    .wr_clk       (tx_clk),
    .wr_rst_n     (tx_rst_sync_n),
    .wr_valid     (tx_valid),
    .wr_data      (tx_data),
    .wr_hold_echo (tx_hold_echo),
    .clk          (iface_clk),
    .rst_n        (tx_pair_rst_n),
    .hold_request (tx_hold_request),
    .visible      (fifo_available),
    .rdata_o      (fifo_data),
    .pop          (fifo_pop),
    .arrival      (),
    .overflow     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Hub data path
  // ==========================================================================

  logic        ref_read_request;
  logic [8:0]  ref_read_base;
  logic        ref_read_valid;
  logic [55:0] ref_read_samples;
  logic        ref_read_fresh;
  logic [15:0] interpolator_mu;
  logic        interpolated_valid;
  logic [13:0] interpolated_sample;

  ec_ref_buffer u_ref_buffer (
    .clk            (hub_clk),
    .rst_n          (core_rst_sync_n),
    .restart        (restart),
    .ref_in_reset   (ref_in_reset),
    .fifo_available (fifo_available),
    .fifo_data      (fifo_data),
    .fifo_pop       (fifo_pop),
    .write_index    (write_index),
    .write_age      (write_age),
    .write_seen     (write_seen),
    .read_request   (ref_read_request),
    .read_base      (ref_read_base),
    .read_valid     (ref_read_valid),
    .read_samples   (ref_read_samples),
    .read_fresh     (ref_read_fresh)
  );

  ec_farrow u_farrow (
    .clk          (hub_clk),
    .rst_n        (core_rst_sync_n),
    .in_valid     (ref_read_valid),
    .samples      (ref_read_samples),
    .mu           (interpolator_mu),
    .out_valid    (interpolated_valid),
    .out_sample   (interpolated_sample)
  );

  ec_timing_loop #(
    .ENGINES (ENGINES)
  ) u_timing_loop (
    .clk                (hub_clk),
    .rst_n              (core_rst_sync_n),
    .restart            (restart),
    .period_start       (period_start),
    .period_recentre    (period_recentre),
    .period_linkup      (period_linkup),
    .stamp_w            (stamp_w),
    .stamp_wraps        (stamp_wraps),
    .stamp_c            (stamp_c),
    .bulk_delay         (bulk_delay),
    .step               (step),
    .kp_shift           (kp_shift),
    .ki_shift           (ki_shift),
    .loop_enable        (loop_enable),
    .span               (span),
    .write_index        (write_index),
    .write_step         (fifo_pop),
    .read_request       (ref_read_request),
    .read_base          (ref_read_base),
    .read_valid         (ref_read_valid),
    .read_fresh         (ref_read_fresh),
    .mu                 (interpolator_mu),
    .interpolated_valid (interpolated_valid),
    .interpolated       (interpolated_sample),
    .fill               (fill),
    .filled             (filled),
    .fresh              (fresh),
    .x_word             (x_word),
    .window_error       (window_error),
    .result_valid       (result_valid),
    .estimate           (estimate),
    .error              (error),
    .phase_status       (phase_status),
    .base_status        (base_status)
  );

  // ==========================================================================
  // Period start chain
  // ==========================================================================

  // c0 period_start from the sequencer, c1 descriptor from the loop, c2 start
  // at the output stage, c3 its sign, c4 start at every engine.
  logic start_c1_q;
  logic start_c2_q;
  logic start_c3_q;

  always_ff @(posedge hub_clk) begin
    if (!core_rst_sync_n) begin
      start_c1_q <= 1'b0;
      start_c2_q <= 1'b0;
      start_c3_q <= 1'b0;
    end else begin
      start_c1_q <= period_start;
      start_c2_q <= start_c1_q;
      start_c3_q <= start_c2_q;
    end
  end

  // ==========================================================================
  // Transport to the output stage
  // ==========================================================================

  logic [13:0] rx_sample_q;
  logic        residual_start_q;
  logic [13:0] residual_sample_q;
  logic        residual_bypass_q;

  always_ff @(posedge iface_clk) begin
    if (rx_pop) begin
      rx_sample_q <= rx_fifo_data;
    end
  end

  always_ff @(posedge iface_clk) begin
    if (!core_rst_sync_n) begin
      residual_start_q <= 1'b0;
    end else begin
      residual_start_q <= start_c1_q;
    end
  end

  always_ff @(posedge iface_clk) begin
    if (start_c1_q) begin
      residual_sample_q <= rx_sample_q;
      residual_bypass_q <= fill == '0;
    end
  end

  // ==========================================================================
  // Tap engines
  // ==========================================================================

  logic [1:0]            lms_sign;
  logic [ENGINES*43-1:0] sums;
  logic [ENGINES-1:0]    sum_valid;
  logic [27:0]           hand_out [ENGINES];
  logic [ENGINES-1:0]    engine_start;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic        start_q;
    logic [8:0]  fill_q;
    logic        adapt_q;
    logic [1:0]  sign_q;
    logic [3:0]  mu_shift_q;
    logic        clear_we_q;
    logic [4:0]  clear_addr_q;
    logic [27:0] hand_in_q;

    ec_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (gate_enable[2 + e]),
      .scan_en   (scan_en),
      .gated_clk (engine_clk[e])
    );

    // Descriptor transport, placed on the way to the engine
    always_ff @(posedge engine_clk[e]) begin
      if (!core_rst_sync_n) begin
        start_q    <= 1'b0;
        clear_we_q <= 1'b0;
      end else begin
        start_q    <= start_c3_q;
        clear_we_q <= clear_we;
      end
    end

    always_ff @(posedge engine_clk[e]) begin
      clear_addr_q <= clear_addr;
      if (start_c3_q) begin
        fill_q     <= fill;
        adapt_q    <= adapt && filled;
        sign_q     <= lms_sign;
        mu_shift_q <= mu_shift;
      end
    end

    // Hand-over word, from the loop for engine 0 and from the neighbour
    // for the others
    if (e == 0) begin : g_first
      always_ff @(posedge engine_clk[e]) begin
        if (start_c3_q) begin
          hand_in_q <= x_word;
        end
      end
    end else begin : g_next
      always_ff @(posedge engine_clk[e]) begin
        hand_in_q <= hand_out[e - 1];
      end
    end

    ec_tap_engine #(
      .ENGINE_INDEX (e)
    ) u_engine (
      .clk        (engine_clk[e]),
      .rst_n      (core_rst_sync_n),
      .start      (start_q),
      .fill       (fill_q),
      .adapt      (adapt_q),
      .lms_sign   (sign_q),
      .mu_shift   (mu_shift_q),
      .hand_in    (hand_in_q),
      .hand_out   (hand_out[e]),
      .clear_we   (clear_we_q),
      .clear_addr (clear_addr_q),
      .sum        (sums[43*e +: 43]),
      .sum_valid  (sum_valid[e])
    );

    assign engine_start[e] = start_q;

    // The engine takes the hand-over word in its start cycle and the next
    logic [27:0] hand_seen_q;
    logic        start_seen_q;

    always_ff @(posedge core_clk) begin
      start_seen_q <= start_q;
      hand_seen_q  <= hand_in_q;
    end

    hand_held : assert property (@(posedge core_clk) disable iff (!core_rst_sync_n)
      start_seen_q |-> hand_in_q === hand_seen_q);
  end

  // ==========================================================================
  // Adder tree and output stage
  // ==========================================================================

  logic [45:0] total;
  logic        total_valid;
  logic [27:0] residual_estimate;
  logic [15:0] residual_error;
  logic        residual_result_valid;
  logic        res_offer;

  ec_adder_tree #(
    .ENGINES (ENGINES)
  ) u_adder_tree (
    .clk         (iface_clk),
    .rst_n       (core_rst_sync_n),
    .sums        (sums),
    .sums_valid  (sum_valid[0]),
    .span        (span),
    .total       (total),
    .total_valid (total_valid)
  );

  ec_residual u_residual (
    .clk          (iface_clk),
    .rst_n        (core_rst_sync_n),
    .start        (residual_start_q),
    .rx_sample    (residual_sample_q),
    .bypass       (residual_bypass_q),
    .total        (total),
    .total_valid  (total_valid),
    .res_data     (res_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .port_open    (core_port_open),
    .offer        (res_offer),
    .taken        (residual_taken),
    .estimate     (residual_estimate),
    .error        (residual_error),
    .result_valid (residual_result_valid),
    .lms_sign     (lms_sign)
  );

  ec_res_power u_res_power (
    .clk      (iface_clk),
    .rst_n    (core_rst_sync_n),
    .res_data (res_data),
    .taken    (residual_taken),
    .busy     (res_power_busy),
    .power    (res_power),
    .valid    (res_power_valid)
  );

  // Results return to the loop through one transport stage
  always_ff @(posedge hub_clk) begin
    if (!core_rst_sync_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= residual_result_valid;
    end
  end

  always_ff @(posedge hub_clk) begin
    if (residual_result_valid) begin
      estimate <= residual_estimate;
      error    <= residual_error;
    end
  end

  // ==========================================================================
  // Schedule checks
  // ==========================================================================

  // Residual latency. An entry is judged when its period started in the
  // cycle its sample became visible, and it stays judged while res_ready is
  // high.
  logic [4:0] queued_q;
  logic       fresh_start;
  logic       presented;
  logic       res_valid_q;
  logic [1:0] track_count_q;
  logic [5:0] track_age_q [2];
  logic       track_judged_q [2];

  logic       track_slot;

  assign fresh_start = rx_pop && rx_arrival && queued_q == '0;
  assign presented   = res_offer && (!res_valid_q || residual_taken);
  assign track_slot  = track_count_q[0] ^ presented;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n || !rx_pair_rst_n) begin
      queued_q <= '0;
    end else begin
      queued_q <= queued_q + 5'(rx_arrival) - 5'(rx_pop);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      res_valid_q   <= 1'b0;
      track_count_q <= '0;
    end else begin
      res_valid_q <= res_offer;
      for (int i = 0; i < 2; i++) begin
        track_age_q[i]    <= track_age_q[i] + 6'(track_age_q[i] != '1);
        track_judged_q[i] <= track_judged_q[i] && res_ready;
      end
      if (presented) begin
        track_age_q[0]    <= track_age_q[1] + 6'(track_age_q[1] != '1);
        track_judged_q[0] <= track_judged_q[1] && res_ready;
      end
      if (rx_pop) begin
        track_age_q[track_slot]    <= 6'd1;
        track_judged_q[track_slot] <= fresh_start && res_ready;
      end
      track_count_q <= track_count_q + 2'(rx_pop) - 2'(presented);
    end
  end

  residual_latency : assert property (@(posedge core_clk) disable iff (!core_rst_sync_n)
    track_count_q != '0 && track_judged_q[0] |-> 32'(track_age_q[0]) <= LATENCY_LIMIT);

  residual_in_order : assert property (@(posedge core_clk) disable iff (!core_rst_sync_n)
    presented |-> track_count_q != '0);

  // Engines in the span finish together, a fixed time after their start
  logic [ENGINE_LATENCY-1:0] start_history_q;
  logic [2:0]                sum_history_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      start_history_q <= '0;
      sum_history_q   <= '0;
    end else begin
      start_history_q <= {start_history_q[ENGINE_LATENCY-2:0], engine_start[0]};
      sum_history_q   <= {sum_history_q[1:0], sum_valid[0]};
    end
  end

  engine_latency : assert property (@(posedge core_clk) disable iff (!core_rst_sync_n)
    sum_valid[0] == start_history_q[ENGINE_LATENCY-1]);

  tree_latency : assert property (@(posedge core_clk) disable iff (!core_rst_sync_n)
    total_valid == sum_history_q[2]);

  for (genvar e = 1; e < ENGINES; e++) begin : g_check
    engines_together : assert property (@(posedge core_clk) disable iff (!core_rst_sync_n)
      3'(e) < span |-> sum_valid[e] == sum_valid[0] && engine_start[e] == engine_start[0]);
  end

  // The output stage sees a period's start before the engines take its sign
  sign_before_engines : assert property (@(posedge core_clk) disable iff (!core_rst_sync_n)
    start_c3_q |-> $past(residual_start_q));

endmodule
