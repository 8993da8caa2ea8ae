// ============================================================================
// ec_regs.sv : AXI4-Lite slave and register file
// ============================================================================

module ec_regs #(
  parameter int ENGINES = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  // Low from the assertion of axi_rst_n until its synchronizer releases
  input  logic        port_open,

  // AXI4-Lite, byte address bits 1:0 ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Settings
  output logic        link_up,
  output logic        clear_request,
  output logic        adapt_enable,
  output logic        loop_enable,
  output logic [2:0]  span,
  output logic [8:0]  bulk_delay,
  output logic [31:0] step,
  output logic [4:0]  kp_shift,
  output logic [4:0]  ki_shift,
  output logic [3:0]  mu_shift,
  output logic [1:0]  status_clear,

  // Core status, read in the cycle of the read
  input  logic        link_active,
  input  logic        coef_valid,
  input  logic        filled,
  input  logic        fresh,
  input  logic        rx_overflow,
  input  logic        window_error,
  input  logic [31:0] phase,
  input  logic [8:0]  base,
  input  logic [8:0]  write_index,
  input  logic [15:0] recentres,
  input  logic [31:0] periods,
  input  logic [29:0] res_power,
  input  logic        res_power_valid
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [9:0] REG_ID         = 10'h000;
  localparam logic [9:0] REG_CTRL       = 10'h001;
  localparam logic [9:0] REG_SPAN       = 10'h002;
  localparam logic [9:0] REG_BULK_DELAY = 10'h003;
  localparam logic [9:0] REG_STEP       = 10'h004;
  localparam logic [9:0] REG_LOOP_GAIN  = 10'h005;
  localparam logic [9:0] REG_MU_SHIFT   = 10'h006;
  localparam logic [9:0] REG_STATUS     = 10'h007;
  localparam logic [9:0] REG_PHASE      = 10'h008;
  localparam logic [9:0] REG_BASE       = 10'h009;
  localparam logic [9:0] REG_RECENTRES  = 10'h00A;
  localparam logic [9:0] REG_PERIODS    = 10'h00B;
  localparam logic [9:0] REG_RES_POWER  = 10'h00C;

  localparam logic [31:0] ID_VALUE   = {16'h4A45, 8'(ENGINES), 8'h05};
  localparam logic [2:0]  SPAN_MAX   = 3'(ENGINES);
  localparam logic [8:0]  BULK_MIN   = 9'd8;
  localparam logic [8:0]  BULK_MAX   = 9'd488;

  // ==========================================================================
  // Write channels
  // ==========================================================================

  logic        aw_held_q;
  logic [9:0]  aw_word_q;
  logic        w_held_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        b_valid_q;
  logic [1:0]  b_resp_q;
  logic        aw_fire;
  logic        w_fire;
  logic        write_fire;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [31:0] write_mask;
  logic        write_mapped;

  // Readies and valids come from registers that the reset clears and from
  // port_open, which drops with the reset pin before the next edge, so no
  // channel shows a ready or a response while axi_rst_n is low. test_mode
  // holds port_open at 1, so in shift no port output depends on an input in
  // the same cycle (the shift budgets leave no room for a path through the
  // reset bypass).
  logic        port_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready_q <= 1'b0;
    end else begin
      port_ready_q <= 1'b1;
    end
  end

  assign s_axi_awready = port_open && port_ready_q && !aw_held_q && !b_valid_q;
  assign s_axi_wready  = port_open && port_ready_q && !w_held_q && !b_valid_q;
  assign s_axi_bvalid  = port_open && b_valid_q;
  assign s_axi_bresp   = b_resp_q;

  assign aw_fire    = s_axi_awvalid && s_axi_awready;
  assign w_fire     = s_axi_wvalid && s_axi_wready;
  assign write_fire = (aw_fire || aw_held_q) && (w_fire || w_held_q);
  assign write_word = aw_held_q ? aw_word_q : s_axi_awaddr[11:2];
  assign write_data = w_held_q ? w_data_q : s_axi_wdata;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write_mask[8*i +: 8] = {8{w_held_q ? w_strb_q[i] : s_axi_wstrb[i]}};
    end
  end

  assign write_mapped = write_word <= REG_RES_POWER;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_held_q <= 1'b0;
      w_held_q  <= 1'b0;
      b_valid_q <= 1'b0;
    end else begin
      if (write_fire) begin
        aw_held_q <= 1'b0;
        w_held_q  <= 1'b0;
        b_valid_q <= 1'b1;
      end else begin
        if (aw_fire) begin
          aw_held_q <= 1'b1;
        end
        if (w_fire) begin
          w_held_q <= 1'b1;
        end
        if (s_axi_bready) begin
          b_valid_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_fire) begin
      aw_word_q <= s_axi_awaddr[11:2];
    end
    if (w_fire) begin
      w_data_q <= s_axi_wdata;
      w_strb_q <= s_axi_wstrb;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_resp_q <= RESP_OKAY;
    end else if (write_fire) begin
      b_resp_q <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic [3:0]  ctrl_q;
  logic [2:0]  span_q;
  logic [8:0]  bulk_delay_q;
  logic [31:0] step_q;
  logic [4:0]  kp_shift_q;
  logic [4:0]  ki_shift_q;
  logic [3:0]  mu_shift_q;
  logic [3:0]  ctrl_merged;
  logic [2:0]  span_merged;
  logic [8:0]  bulk_merged;
  logic [31:0] step_merged;
  logic [4:0]  kp_merged;
  logic [4:0]  ki_merged;
  logic [3:0]  mu_merged;
  logic [2:0]  span_written;
  logic [8:0]  bulk_written;

  // Byte strobes first, then the clamps on the merged field
  assign ctrl_merged = (ctrl_q & ~write_mask[3:0]) | (write_data[3:0] & write_mask[3:0]);
  assign span_merged = (span_q & ~write_mask[2:0]) | (write_data[2:0] & write_mask[2:0]);
  assign bulk_merged = (bulk_delay_q & ~write_mask[8:0]) | (write_data[8:0] & write_mask[8:0]);
  assign step_merged = (step_q & ~write_mask) | (write_data & write_mask);
  assign kp_merged   = (kp_shift_q & ~write_mask[4:0]) | (write_data[4:0] & write_mask[4:0]);
  assign ki_merged   = (ki_shift_q & ~write_mask[12:8]) | (write_data[12:8] & write_mask[12:8]);
  assign mu_merged   = (mu_shift_q & ~write_mask[3:0]) | (write_data[3:0] & write_mask[3:0]);

  always_comb begin
    if (span_merged == 3'd0) begin
      span_written = 3'd1;
    end else if (span_merged > SPAN_MAX) begin
      span_written = SPAN_MAX;
    end else begin
      span_written = span_merged;
    end
  end

  always_comb begin
    if (bulk_merged < BULK_MIN) begin
      bulk_written = BULK_MIN;
    end else if (bulk_merged > BULK_MAX) begin
      bulk_written = BULK_MAX;
    end else begin
      bulk_written = bulk_merged;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_q       <= '0;
      span_q       <= SPAN_MAX;
      bulk_delay_q <= 9'd64;
      step_q       <= '0;
      kp_shift_q   <= 5'd2;
      ki_shift_q   <= 5'd10;
      mu_shift_q   <= 4'd2;
      status_clear <= '0;
    end else begin
      status_clear <= '0;
      if (write_fire) begin
        case (write_word)
          REG_CTRL: begin
            ctrl_q <= ctrl_merged;
          end
          REG_SPAN: begin
            span_q <= span_written;
          end
          REG_BULK_DELAY: begin
            bulk_delay_q <= bulk_written;
          end
          REG_STEP: begin
            step_q <= step_merged;
          end
          REG_LOOP_GAIN: begin
            kp_shift_q <= kp_merged;
            ki_shift_q <= ki_merged;
          end
          REG_MU_SHIFT: begin
            mu_shift_q <= mu_merged;
          end
          REG_STATUS: begin
            status_clear <= write_data[9:8] & write_mask[9:8];
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign link_up       = ctrl_q[0];
  assign clear_request = ctrl_q[1];
  assign adapt_enable  = ctrl_q[2];
  assign loop_enable   = ctrl_q[3];
  assign span          = span_q;
  assign bulk_delay    = bulk_delay_q;
  assign step          = step_q;
  assign kp_shift      = kp_shift_q;
  assign ki_shift      = ki_shift_q;
  assign mu_shift      = mu_shift_q;

  // ==========================================================================
  // Read channels
  // ==========================================================================

  logic        r_valid_q;
  logic [31:0] r_data_q;
  logic [1:0]  r_resp_q;
  logic        ar_fire;
  logic [9:0]  read_word;
  logic [31:0] read_value;

  assign s_axi_arready = port_open && port_ready_q && !r_valid_q;
  assign s_axi_rvalid  = port_open && r_valid_q;
  assign s_axi_rdata   = r_data_q;
  assign s_axi_rresp   = r_resp_q;

  assign ar_fire   = s_axi_arvalid && s_axi_arready;
  assign read_word = s_axi_araddr[11:2];

  always_comb begin
    case (read_word)
      REG_ID:         read_value = ID_VALUE;
      REG_CTRL:       read_value = {28'd0, ctrl_q};
      REG_SPAN:       read_value = {29'd0, span_q};
      REG_BULK_DELAY: read_value = {23'd0, bulk_delay_q};
      REG_STEP:       read_value = step_q;
      REG_LOOP_GAIN:  read_value = {19'd0, ki_shift_q, 3'd0, kp_shift_q};
      REG_MU_SHIFT:   read_value = {28'd0, mu_shift_q};
      REG_STATUS:     read_value = {22'd0, window_error, rx_overflow, 4'd0, fresh, filled, coef_valid, link_active};
      REG_PHASE:      read_value = phase;
      REG_BASE:       read_value = {7'd0, write_index, 7'd0, base};
      REG_RECENTRES:  read_value = {16'd0, recentres};
      REG_PERIODS:    read_value = periods;
      REG_RES_POWER:  read_value = {res_power_valid, 1'b0, res_power};
      default:        read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid_q <= 1'b0;
    end else if (ar_fire) begin
      r_valid_q <= 1'b1;
    end else if (s_axi_rready) begin
      r_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_data_q <= '0;
      r_resp_q <= RESP_OKAY;
    end else if (ar_fire) begin
      r_data_q <= read_value;
      r_resp_q <= (read_word <= REG_RES_POWER) ? RESP_OKAY : RESP_SLVERR;
    end
  end

endmodule
