// ============================================================================
// reset_x_tb.sv : four-state check of control outputs after each reset
// ============================================================================
`timescale 1ns/1ps

// Cell name of the design, as the RTL selects it
`ifdef EC_CELL_320
`define EC_TOP jicin_ec_320
`else
`define EC_TOP jicin_ec
`endif

module reset_x_tb;

  // ==========================================================================
  // Speed grade
  // ==========================================================================
  // The grade is the one whose core_clk period +period_ns gives within 1%.
  // Converter clocks run at 34 core_clk periods, and other times are grade
  // 1's scaled by the ratio of the two core_clk periods.
  localparam real GRADE_1_PERIOD_NS = 0.94118;
  localparam real GRADE_2_PERIOD_NS = 0.84211;

  real core_period_ns    = 0.0;
  real time_scale        = 1.0;
  int  grade             = 0;
  int  core_half_ps      = 0;
  int  converter_half_ps = 0;

  initial begin : take_grade
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("RESET-X FAIL: no +period_ns=NS given");
      $error("no +period_ns given");
      $finish;
    end
    if (core_period_ns > 0.99 * GRADE_1_PERIOD_NS && core_period_ns < 1.01 * GRADE_1_PERIOD_NS)
      grade = 1;
    else if (core_period_ns > 0.99 * GRADE_2_PERIOD_NS && core_period_ns < 1.01 * GRADE_2_PERIOD_NS)
      grade = 2;
    else begin
      $display("RESET-X FAIL: +period_ns=%0.5f is within 1%% of neither grade", core_period_ns);
      $error("+period_ns of no grade");
      $finish;
    end
    time_scale        = core_period_ns / GRADE_1_PERIOD_NS;
    core_half_ps      = int'(core_period_ns * 500.0);
    converter_half_ps = int'(34 * core_period_ns * 1000.0) / 2;
    $display("core_clk period %0.5f ns, speed grade %0d", core_period_ns, grade);
  end

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================
  logic core_clk = 1'b0;
  logic axi_clk  = 1'b0;
  logic rx_clk   = 1'b0;
  logic tx_clk   = 1'b0;

  // axi_clk rises on every second core_clk rise, in the same process.
  initial begin
    wait (grade != 0);
    forever begin
      #(core_half_ps / 1000.0);
      core_clk = 1'b1;
      axi_clk  = ~axi_clk;
      #(core_half_ps / 1000.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    wait (grade != 0);
    forever #(converter_half_ps / 1000.0) rx_clk = ~rx_clk;
  end

  initial begin
    wait (grade != 0);
    #(7.3 * time_scale);
    forever #(converter_half_ps / 1000.0) tx_clk = ~tx_clk;
  end

  logic        core_rst_n = 1'b1;
  logic        axi_rst_n  = 1'b1;
  logic        rx_rst_n   = 1'b1;
  logic        tx_rst_n   = 1'b1;

  logic [15:0] res_data;
  logic        res_valid;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic [7:0]  scan_out;

  `EC_TOP dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .rx_data       (14'h0),
    .rx_valid      (1'b0),
    .tx_clk        (tx_clk),
    .tx_rst_n      (tx_rst_n),
    .tx_data       (14'h0),
    .tx_valid      (1'b0),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_ready     (1'b1),
    .s_axi_awaddr  (12'h0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'h0),
    .s_axi_wstrb   (4'h0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (12'h0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  int errors     = 0;
  bit axi_known  = 1'b0;
  bit core_known = 1'b0;

  always @(posedge axi_clk) begin
    if (axi_known && $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
      errors++;
      if (errors <= 10)
        $display("%0.3f ns  AXI control outputs aw/w ready %b%b, bvalid %b, arready %b, rvalid %b",
                 $realtime, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid);
    end
  end

  always @(posedge core_clk) begin
    if (core_known && $isunknown(res_valid)) begin
      errors++;
      if (errors <= 10) $display("%0.3f ns  res_valid is %b", $realtime, res_valid);
    end
  end

  // ==========================================================================
  // Resets in turn
  // ==========================================================================
  task automatic pulse_axi();
    axi_rst_n = 1'b0;
    repeat (3) @(posedge axi_clk);
    axi_known = 1'b1;
    repeat (4) @(posedge axi_clk);
    @(negedge axi_clk) axi_rst_n = 1'b1;
    repeat (40) @(posedge axi_clk);
  endtask

  task automatic pulse_core();
    core_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    core_known = 1'b1;
    repeat (8) @(posedge core_clk);
    @(negedge core_clk) core_rst_n = 1'b1;
    repeat (80) @(posedge core_clk);
  endtask

  task automatic pulse_rx();
    rx_rst_n = 1'b0;
    repeat (4) @(posedge rx_clk);
    @(negedge rx_clk) rx_rst_n = 1'b1;
    repeat (8) @(posedge rx_clk);
  endtask

  task automatic pulse_tx();
    tx_rst_n = 1'b0;
    repeat (4) @(posedge tx_clk);
    @(negedge tx_clk) tx_rst_n = 1'b1;
    repeat (8) @(posedge tx_clk);
  endtask

  // At power-up every reset is asserted and they are released in turn,
  // registers first, so that no domain runs on unknown state. Each output
  // is judged from the point where its own reset has acted. The second
  // round asserts each reset alone with the rest of the block running.
  initial begin
    wait (grade != 0);
    #(0.1 * time_scale);
    $display("power-up: axi_rst_n, core_rst_n, rx_rst_n and tx_rst_n released in turn");
    core_rst_n = 1'b0;
    rx_rst_n   = 1'b0;
    tx_rst_n   = 1'b0;
    pulse_axi();
    @(negedge core_clk) core_known = 1'b1;
    @(negedge core_clk) core_rst_n = 1'b1;
    repeat (80) @(posedge core_clk);
    @(negedge rx_clk) rx_rst_n = 1'b1;
    repeat (8) @(posedge rx_clk);
    @(negedge tx_clk) tx_rst_n = 1'b1;
    repeat (8) @(posedge tx_clk);

    $display("running: each reset alone");
    pulse_rx();
    pulse_tx();
    pulse_core();
    pulse_axi();

    if (errors == 0) begin
      $display("RESET-X PASS");
    end else begin
      $display("RESET-X FAIL: %0d cycles with unknown control outputs", errors);
      $error("%0d cycles with unknown control outputs", errors);
    end
    $finish;
  end

  initial begin
    wait (grade != 0);
    #(100000 * time_scale);
    $display("RESET-X FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
