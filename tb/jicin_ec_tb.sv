// ============================================================================
// jicin_ec_tb.sv : self-checking top-level testbench of Jicin-EC
// ============================================================================
`timescale 1ns/1ps

// Cell name of the design, as the RTL selects it
`ifdef EC_CELL_320
`define EC_TOP jicin_ec_320
`else
`define EC_TOP jicin_ec
`endif

module jicin_ec_tb;

  // ==========================================================================
  // Register map and constants
  // ==========================================================================
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_SPAN       = 12'h008;
  localparam logic [11:0] ADDR_BULK_DELAY = 12'h00C;
  localparam logic [11:0] ADDR_STEP       = 12'h010;
  localparam logic [11:0] ADDR_LOOP_GAIN  = 12'h014;
  localparam logic [11:0] ADDR_MU_SHIFT   = 12'h018;
  localparam logic [11:0] ADDR_STATUS     = 12'h01C;
  localparam logic [11:0] ADDR_PHASE      = 12'h020;
  localparam logic [11:0] ADDR_BASE       = 12'h024;
  localparam logic [11:0] ADDR_RECENTRES  = 12'h028;
  localparam logic [11:0] ADDR_PERIODS    = 12'h02C;
  localparam logic [11:0] ADDR_RES_POWER  = 12'h030;

  // Engine count of the build, from the same define as the RTL: six for
  // the 384-tap block, five for the 320-tap derivative
`ifdef EC_ENGINES
  localparam int          ENGINES         = `EC_ENGINES;
`else
  localparam int          ENGINES         = 6;
`endif

  // Release 3.0: [31:16] 0x4A45, [15:8] ENGINES, [7:0] release 0x05
  localparam logic [31:0] ID_VALUE        = {16'h4A45, 8'(ENGINES), 8'h05};

  // RES_POWER: [31] VALID, [30] reads 0, [29:0] P
  localparam logic [31:0] POWER_VALID     = 32'h8000_0000;

  localparam logic [31:0] CTRL_LINK_UP    = 32'h0000_0001;
  localparam logic [31:0] CTRL_CLEAR      = 32'h0000_0002;
  localparam logic [31:0] CTRL_ADAPT      = 32'h0000_0004;
  localparam logic [31:0] CTRL_LOOP       = 32'h0000_0008;

  localparam logic [31:0] LINK_ACTIVE     = 32'h0000_0001;
  localparam logic [31:0] COEF_VALID      = 32'h0000_0002;
  localparam logic [31:0] FILLED          = 32'h0000_0004;
  localparam logic [31:0] FRESH           = 32'h0000_0008;
  localparam logic [31:0] RX_OVERFLOW     = 32'h0000_0100;
  localparam logic [31:0] WINDOW_ERROR    = 32'h0000_0200;

  localparam logic [1:0]  OKAY            = 2'b00;
  localparam logic [1:0]  SLVERR          = 2'b10;

  localparam int          DEPTH           = 65536;
  localparam logic [31:0] CASE_TAG        = 32'h4A45_4331;

  // Sample edge to visibility takes up to 4 cycles, and visibility to
  // res_valid up to 48.
  localparam int          LATENCY_MAX     = 52;

  // Receive FIFO depth, from which the overflow stalls are sized
  localparam int          RX_FIFO_DEPTH   = 20;

  // Receive FIFO of 20 plus the output stage, less a margin of four.
  localparam int          BACKLOG_MAX     = RX_FIFO_DEPTH + 2 - 4;

  // A held read waits 40 axi_clk cycles, which spans two residual periods.
  localparam int          HOLD_CYCLES     = 40;

  // A backlog drains at one receive sample every 33 cycles at most.
  localparam int          ACCEPT_CYCLES   = 33;

  // ==========================================================================
  // Speed grade
  // ==========================================================================
  // The grade is the one whose core_clk period +period_ns gives within 1%.
  // Both grades run the same cycles, so a time in ns below is grade 1's
  // figure times time_scale, the ratio of the two core_clk periods, and the
  // stream timing of the case files must be that of the grade.
  localparam real GRADE_1_PERIOD_NS = 0.94118;
  localparam real GRADE_2_PERIOD_NS = 0.84211;
  localparam int  RX_CYCLES         = 34;
  localparam int  LEAD_CYCLES       = 17;
  localparam real TX_OFFSET         = 312.5e-6;

  real   core_period_ns = 0.0;
  int    grade          = 0;
  real   time_scale     = 1.0;
  int    grade_rx_ps    = 0;
  int    grade_tx_ps [3];
  int    grade_lead_ps  = 0;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic core_clk       = 1'b0;
  logic axi_clk        = 1'b0;
  event axi_tick;

  // Rising edge k, or the falling edge after it, in ps
  function automatic longint core_edge_ps(input longint k, input bit falling);
    return longint'((real'(k) + (falling ? 0.5 : 0.0)) * (core_period_ns * 1000.0));
  endfunction

  // Edges are placed on the rounded multiples of the period, so that the
  // mean period is exact. axi_clk rises on every second core_clk rise, and
  // axi_tick marks the middle of its high phase, where the bench drives.
  initial begin : clock_core
    longint now_ps;
    longint edge_ps;
    longint k;

    wait (grade != 0);
    now_ps    = 0;
    k         = 1;

    forever begin
      edge_ps = core_edge_ps(k, 1'b0);
      if (edge_ps > now_ps) #((edge_ps - now_ps) / 1000.0);
      now_ps   = edge_ps;
      core_clk = 1'b1;
      axi_clk  = (k % 2 == 0);

      edge_ps = core_edge_ps(k, 1'b1);
      #((edge_ps - now_ps) / 1000.0);
      now_ps   = edge_ps;
      core_clk = 1'b0;
      if (axi_clk) -> axi_tick;
      k++;
    end
  end

  longint core_cycle = 0;
  longint axi_cycle  = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge axi_clk)  axi_cycle  <= axi_cycle + 1;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic        core_rst_n    = 1'b1;
  logic        axi_rst_n     = 1'b1;
  logic        rx_rst_n      = 1'b1;
  logic        tx_rst_n      = 1'b1;
  logic        rx_clk;
  logic        rx_valid;
  logic [13:0] rx_data;
  logic        tx_clk;
  logic        tx_valid;
  logic [13:0] tx_data;
  logic [15:0] res_data;
  logic        res_valid;
  logic        res_ready     = 1'b0;

  logic [11:0] s_axi_awaddr  = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata   = '0;
  logic [3:0]  s_axi_wstrb   = '0;
  logic        s_axi_wvalid  = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready  = 1'b0;
  logic [11:0] s_axi_araddr  = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready  = 1'b0;

  logic        test_mode     = 1'b0;
  logic [7:0]  scan_out;

  `EC_TOP dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .rx_data       (rx_data),
    .rx_valid      (rx_valid),
    .tx_clk        (tx_clk),
    .tx_rst_n      (tx_rst_n),
    .tx_data       (tx_data),
    .tx_valid      (tx_valid),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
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
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  ec_sample_source #(.DEPTH(DEPTH)) rx_source (
    .clk   (rx_clk),
    .valid (rx_valid),
    .data  (rx_data)
  );

  ec_sample_source #(.DEPTH(DEPTH)) tx_source (
    .clk   (tx_clk),
    .valid (tx_valid),
    .data  (tx_data)
  );

  // ==========================================================================
  // Case data
  // ==========================================================================
  typedef struct {
    int          rx_count;
    int          tx_count;
    logic [31:0] ctrl;
    logic [31:0] span;
    logic [31:0] bulk_delay;
    logic [31:0] step;
    logic [31:0] loop_gain;
    logic [31:0] mu_shift;
    int          exact_count;
    int          rx_first;
    int          tx_first;
    int          exp_first;
    int          rms_bound;
    int          slips_forward;
    int          slips_back;
    logic [31:0] phase_last;
  } session_t;

  string       test_name = "";
  string       cases_dir = "tests/cases";
  logic [31:0] param [64];
  logic [15:0] expected [DEPTH];
  logic [31:0] power_expected [DEPTH];
  int          power_words = 0;
  logic [31:0] id_model    = 'x;
  int          sessions    = 0;
  int          rx_period   = 0;
  int          tx_period   = 0;
  int          tx_lead     = 0;
  session_t    session;

  // Event marks: residual index, receive sample, leading bypass residuals
  int          marks       = 0;
  bit          events_modelled = 1'b0;
  int          mark_residual [5];
  int          mark_sample   [5];
  int          mark_length   [5];

  // ==========================================================================
  // Reporting
  // ==========================================================================
  int  errors   = 0;
  bit  finished = 1'b0;

  // Runs without case files clear this, and skip the summaries of the
  // RES_POWER reads and the latency that every case run must meet.
  bit  case_checks = 1'b1;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("%0.3f ns  core cycle %0d  ERROR %s", $realtime, core_cycle, message);
  endfunction

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (case_checks) begin
      power_summary();
      latency_summary();
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("%0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  initial begin : error_limit
    wait (errors >= 20);
    finish_run();
  end

  real watchdog_ns = 0.0;

  initial begin : watchdog
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // ==========================================================================
  // Residual monitor
  // ==========================================================================
  logic [15:0] got_value [DEPTH];
  longint      got_cycle [DEPTH];
  longint      rx_edge_cycle [DEPTH];
  int          got_count      = 0;
  int          rx_offered     = 0;
  int          exact_limit    = 0;
  int          residual_limit = 0;
  int          model_compared = 0;
  bit          session_open   = 1'b0;
  bit          latency_watch  = 1'b0;
  bit          link_down_window = 1'b0;

  int          core_reset_edges = 0;
  bit          core_judged      = 1'b0;
  bit          hold_pending     = 1'b0;
  logic [15:0] held_data        = '0;
  logic        valid_last_edge  = 1'b0;

  // A receive sample is visible in the core_clk cycle that begins at the
  // third rise after its rx_clk edge. The edge times come from the bench's
  // own clocks, and an rx_clk edge at the instant of a rise counts as after
  // that rise. A cycle is numbered by the rise that begins it, which is the
  // value of core_cycle during the cycle.
  //
  // The specification starts the period of receive sample i in its visible
  // cycle when the period of sample i - 1 did so too, or when residual
  // i - 1 left at least 34 cycles earlier, and when residual i - 2 left at
  // least four cycles earlier. The four cycles leave room for a count of
  // outstanding residuals that sees each accept through registers.
  // Residual i is judged when its period started
  // so, it belongs to sample i, and res_ready was high from the visible
  // cycle to its first res_valid cycle. A backlog thus ends the judging
  // until the residuals catch up with the samples.
  localparam int VISIBLE_RISES   = 3;
  localparam int VISIBLE_LATENCY = 48;

  longint rx_visible_cycle [DEPTH];
  longint offer_cycle       = -1;
  longint ready_low_cycle   = -1;
  bit     latency_mapped    = 1'b0;
  bit     latency_chain     = 1'b0;
  int     latency_judged    = 0;
  longint latency_max       = -1;
  int     first_offers      = 0;
  int     first_offers_low  = 0;

  // Rises of core_clk at or before at_ps
  function automatic longint core_rises_by(input longint at_ps);
    longint k;
    k = longint'($floor(real'(at_ps) / (core_period_ns * 1000.0)));
    while (k > 0 && core_edge_ps(k, 1'b0) > at_ps) k--;
    while (core_edge_ps(k + 1, 1'b0) <= at_ps) k++;
    return k;
  endfunction

  // The time goes through a variable, because Verilator takes $realtime in
  // an expression as a whole number of time units.
  function automatic void note_visible_cycle(input int sample);
    realtime now;
    now = $realtime;
    rx_visible_cycle[sample] = core_rises_by(longint'(now * 1000.0)) + VISIBLE_RISES;
  endfunction

  // First res_valid cycle of the residual at the port, and whether
  // res_ready is low in it
  function automatic void note_offer();
    offer_cycle = core_cycle;
    first_offers++;
    if (res_ready !== 1'b1) first_offers_low++;
  endfunction

  // Called at a transfer, before record_residual
  function automatic void judge_visible_latency();
    longint visible;
    longint latency;
    bit     on_time;
    on_time = 1'b0;
    if (latency_mapped && got_count < rx_offered && offer_cycle >= 0) begin
      visible = rx_visible_cycle[got_count];
      on_time = (got_count < 2 || got_cycle[got_count - 2] + 4 <= visible) &&
                (got_count < 1 || latency_chain || got_cycle[got_count - 1] + 34 <= visible);
    end
    latency_chain = on_time;
    if (!on_time || ready_low_cycle >= visible) return;

    latency = offer_cycle - visible;
    latency_judged++;
    if (latency > latency_max) latency_max = latency;
    if (latency > VISIBLE_LATENCY)
      fail($sformatf("residual %0d left %0d cycles after its visible cycle (at most %0d)",
                     got_count, latency, VISIBLE_LATENCY));
  endfunction

  // A run that judges no residual fails, because the bound went unchecked.
  // The backlog run must drop res_ready often in the first cycle of an
  // offer, where an output stage can send a residual twice or lose it, and
  // must compare every residual with the model in order.
  localparam int FIRST_OFFERS_LOW_MIN = 200;

  function automatic void latency_summary();
    $display("latency from visible: max %0d cycles over %0d residuals", latency_max, latency_judged);
    $display("first offers: %0d, %0d of them with res_ready low, %0d residuals compared with the model",
             first_offers, first_offers_low, model_compared);
    if (latency_judged == 0) fail("no residual was judged against the latency bound from its visible cycle");
    if (test_name == "backlog") begin
      if (first_offers_low < FIRST_OFFERS_LOW_MIN)
        fail($sformatf("res_ready was low in the first cycle of %0d offers, at least %0d needed",
                       first_offers_low, FIRST_OFFERS_LOW_MIN));
      if (model_compared < session.rx_count)
        fail($sformatf("%0d residuals compared with the model, the case has %0d", model_compared, session.rx_count));
    end
  endfunction

  always @(posedge rx_clk) begin
    if (rx_valid === 1'b1 && rx_offered < DEPTH) begin
      rx_edge_cycle[rx_offered] = core_cycle;
      note_visible_cycle(rx_offered);
      rx_offered++;
    end
  end

  function automatic void record_residual(input logic [15:0] value);
    logic [15:0] model;

    if (!session_open) begin
      fail($sformatf("residual %0d transferred outside a session", $signed(value)));
      return;
    end
    if (got_count >= DEPTH) return;

    got_value[got_count] = value;
    got_cycle[got_count] = core_cycle;

    if (got_count < exact_limit) begin
      model_compared++;
      model = expected[session.exp_first + got_count];
      if (value !== model)
        fail($sformatf("residual %0d of the session: expected %0d, seen %0d",
                       got_count, $signed(model), $signed(value)));
    end

    if (latency_watch && got_count < rx_offered &&
        core_cycle - rx_edge_cycle[got_count] > LATENCY_MAX)
      fail($sformatf("residual %0d left %0d cycles after its rx_clk edge (at most %0d)",
                     got_count, core_cycle - rx_edge_cycle[got_count], LATENCY_MAX));

    if (residual_limit > 0 && got_count >= residual_limit)
      fail($sformatf("residual %0d is one more than the %0d receive samples", got_count, residual_limit));

    got_count++;
  endfunction

  // The first core_clk rise after core_rst_n falls resets the output stage,
  // so res_valid is 0 from the cycle that this rise begins, through the cycle
  // that begins at the first rise with core_rst_n high. A residual offered
  // in the cycle in which core_rst_n falls is lost, not transferred. At
  // power-up the clock gate in front of the output stage is unknown until
  // that first rise, so res_valid is judged from the second one.
  bit          core_reset_fell   = 1'b0;
  bit          core_power_up     = 1'b0;
  bit          valid_must_be_low = 1'b0;
  bit          transfer_last     = 1'b0;

  always @(negedge core_rst_n) begin
    core_reset_fell = 1'b1;
    core_power_up   = core_cycle == 0;
  end

  always @(posedge core_clk) begin
    power_reset_edge();
    if (valid_must_be_low && res_valid !== 1'b0)
      fail($sformatf("res_valid is %b in cycle %0d of a core reset, where it must be 0 (rise %0d after core_rst_n fell)",
                     res_valid, core_cycle, core_reset_edges));
    if (res_ready !== 1'b1) ready_low_cycle = core_cycle;

    if (core_reset_fell || core_rst_n !== 1'b1) begin
      if (core_reset_fell) core_reset_edges = 0;
      core_reset_fell   = 1'b0;
      core_reset_edges++;
      valid_must_be_low = core_reset_edges >= (core_power_up ? 2 : 1);
      if (valid_must_be_low) core_judged = 1'b1;
      hold_pending      = 1'b0;
      valid_last_edge   = 1'b0;
      transfer_last     = 1'b0;
    end else begin
      valid_must_be_low = 1'b0;
      if (core_judged) begin
        if ($isunknown(res_valid)) begin
          fail("res_valid is unknown");
        end else begin
          if (hold_pending && (res_valid !== 1'b1 || res_data !== held_data))
            fail($sformatf("residual %0d withdrawn or changed to %b/%0d before its transfer",
                           $signed(held_data), res_valid, $signed(res_data)));
          if (res_valid === 1'b1 && link_down_window)
            fail("res_valid is high while the link is down");
          if (res_valid === 1'b1 && (valid_last_edge !== 1'b1 || transfer_last)) note_offer();
          if (res_valid === 1'b1 && res_ready === 1'b1) begin
            if ($isunknown(res_data)) fail("res_data is unknown at a transfer");
            else power_transfer(res_data);
            judge_visible_latency();
            record_residual(res_data);
          end
          hold_pending    = (res_valid === 1'b1) && (res_ready !== 1'b1);
          transfer_last   = (res_valid === 1'b1) && (res_ready === 1'b1);
          held_data       = res_data;
          valid_last_edge = res_valid;
        end
      end
    end
  end

  // ==========================================================================
  // RES_POWER tracker
  // ==========================================================================
  // The log holds, in edge order, the core_clk edge at which RES_POWER takes
  // each value. The n-th transfer after a core reset, at edge k(n), updates
  // at u(n) = max(k(n), u(n-1)) + 17. A read accepted at edge E returns the
  // last value taken at or before edge E - 1. Edges are counted as
  // core_cycle reads at them, as for got_cycle.
  //
  // A core reset clears P within two edges of its assertion, so the clear
  // is logged at the second edge E1 + 1, and a read accepted at E1 + 1 may
  // also return 0. Updates due at E1 or later are dropped.
  //
  // While every residual since the reset at the start of the run matched
  // the case's expected residuals, the values are those of the model in
  // NAME.power.hex. The model follows every case through all its events,
  // so no read may be judged against the bench's own sum.
  //
  // The log holds whole register words: 0 for a clear, which clears VALID
  // with P, and VALID | P for an update. A read at u(1), the first update
  // after a core reset, thus expects 0 and one at u(1) + 1 expects VALID.
  localparam int POWER_STEPS = 17;

  longint      power_edge       [DEPTH];
  longint      power_k          [DEPTH];
  longint      power_value      [DEPTH];
  bit          power_clear      [DEPTH];
  bit          power_model      [DEPTH];
  bit          power_first_seen [DEPTH];
  int          power_count      = 0;
  longint      power_now        = 0;
  longint      power_due        = -1;
  int          power_transfers  = 0;
  int          power_late_holds = 0;
  bit          power_reset_seen = 1'b0;
  int          power_next       = -1;

  int          power_reads       = 0;
  int          power_reads_model = 0;
  bit          power_read_pending = 1'b0;
  longint      power_read_edge    = 0;
  string       power_read_kinds   = "";
  string       power_what       = "RES_POWER read";
  int          power_what_count [string];
  int          power_kind_count [string];
  bit          power_need       [string];

  // ID reads, held reads and pairs of reads around u(1)
  int          id_reads          = 0;
  int          held_reads        = 0;
  int          held_updates      = 0;
  int          held_same         = 0;
  int          held_same_updates = 0;
  int          power_pairs       = 0;

  // Placement of the reads
  bit          traffic_shaped  = 1'b0;
  bit          power_reading   = 1'b0;
  bit          power_released  = 1'b0;
  bit          power_probed    = 1'b0;

  always @(negedge core_rst_n) power_reset_seen = 1'b1;

  function automatic void power_log(input longint at_edge, input longint k, input longint value,
                                    input bit clear, input bit model);
    if (power_count >= DEPTH) begin
      if (power_count == DEPTH) fail("RES_POWER log full");
      power_count = DEPTH + 1;
      return;
    end
    power_edge[power_count]  = at_edge;
    power_k[power_count]     = k;
    power_value[power_count] = value;
    power_clear[power_count] = clear;
    power_model[power_count] = model;
    power_first_seen[power_count] = 1'b0;
    power_count++;
  endfunction

  // Called on every core_clk edge before the transfer monitor. The first
  // edge after an assertion of core_rst_n drops the updates still due and
  // logs the clear.
  function automatic void power_reset_edge();
    if (!power_reset_seen) return;
    power_reset_seen = 1'b0;
    while (power_count > 0 && power_count <= DEPTH && !power_clear[power_count - 1] &&
           power_edge[power_count - 1] >= core_cycle) begin
      power_count--;
      $display("%0.3f ns  core reset at edge %0d drops the update at edge %0d of the transfer at edge %0d",
               $realtime, core_cycle, power_edge[power_count], power_k[power_count]);
    end
    power_now  = 0;
    power_due  = -1;
    if (!events_modelled) power_next = -1;
    power_log(core_cycle + 1, core_cycle, 0, 1'b1, 1'b1);
  endfunction

  // Called for every residual transferred, before record_residual.
  function automatic void power_transfer(input logic [15:0] value);
    longint e;
    longint next;
    longint word;
    longint update;
    int     index;
    bit     model;
    e     = longint'($signed(value));
    model = 1'b0;
    if (power_next >= 0) begin
      index = session.exp_first + got_count;
      if (session_open && got_count < exact_limit && index == power_next &&
          index < power_words && value === expected[index]) begin
        word  = longint'(power_expected[index]);
        next  = word & 64'h3FFF_FFFF;
        model = 1'b1;
        power_next++;
      end else begin
        power_next = -1;
      end
    end
    // Past the end of the model's vectors P is formed here, and every read
    // of it is reported as one not checked against the model.
    if (!model) begin
      next = power_now + ((e * e - power_now) >>> 8);
      if (next < 0 || next > (longint'(1) << 30))
        fail($sformatf("bench RES_POWER %0d outside 0 to 2^30", next));
      word = longint'(POWER_VALID) | next;
    end
    if (power_due == core_cycle + 2 && valid_last_edge !== 1'b1) power_late_holds++;
    update    = ((power_due > core_cycle) ? power_due : core_cycle) + POWER_STEPS;
    power_due = update;
    power_now = next;
    power_transfers++;
    power_log(update, core_cycle, word, 1'b0, model);
  endfunction

  // Kinds of a read accepted at edge E, from the log: at an update edge, one
  // edge after it, and whether that update is the second of two transfers in
  // consecutive cycles.
  function automatic string power_update_kinds(input int around, input longint at_edge);
    string kinds;
    kinds = "";
    for (int j = (around < 4) ? 0 : around - 4; j < around + 4 && j < power_count; j++) begin
      if (power_clear[j]) continue;
      if (power_edge[j] == at_edge) kinds = {kinds, "|at u(n)"};
      if (power_edge[j] == at_edge - 1) kinds = {kinds, "|at u(n) + 1"};
      if (j > 0 && power_clear[j - 1] && power_edge[j] == at_edge) begin
        kinds = {kinds, "|at u(1)"};
        power_first_seen[j - 1] = 1'b1;
      end
      if (j > 0 && power_clear[j - 1] && power_edge[j] == at_edge - 1) begin
        kinds = {kinds, "|at u(1) + 1"};
        power_first_seen[j - 1] = 1'b1;
      end
      if (j > 0 && !power_clear[j - 1] && power_k[j] == power_k[j - 1] + 1 &&
          (power_edge[j] == at_edge || power_edge[j] == at_edge - 1))
        kinds = {kinds, "|at u(n) or u(n) + 1, second of two back-to-back transfers"};
    end
    return kinds;
  endfunction

  function automatic void power_count_kinds(input string kinds);
    int start;
    start = 0;
    for (int c = 1; c <= kinds.len(); c++) begin
      if (c == kinds.len() || kinds[c] == "|") begin
        if (c > start + 1) begin
          if (power_kind_count.exists(kinds.substr(start + 1, c - 1)))
            power_kind_count[kinds.substr(start + 1, c - 1)]++;
          else
            power_kind_count[kinds.substr(start + 1, c - 1)] = 1;
        end
        start = c;
      end
    end
  endfunction

  function automatic void power_check_read(input longint accept_edge, input logic [31:0] data,
                                           input logic [1:0] response, input string reset_kinds);
    int     i;
    longint want;
    bit     model;
    bit     zero_too;
    string  also;
    string  source;
    string  kinds;
    i = power_count - 1;
    while (i >= 0 && power_edge[i] > accept_edge - 1) i--;
    want     = (i >= 0) ? power_value[i] : 0;
    model    = (i >= 0) ? power_model[i] : 1'b1;
    zero_too = (i + 1 < power_count) && power_clear[i + 1] && power_edge[i + 1] == accept_edge;
    also = zero_too ? " or 0 (core reset)" : "";
    if (i < 0) source = "nothing logged";
    else if (power_clear[i]) source = $sformatf("cleared by the core reset at edge %0d", power_k[i]);
    else source = $sformatf("P after the transfer at edge k = %0d, update at u = %0d, %s",
                            power_k[i], power_edge[i], model ? "model" : "bench");

    kinds = {reset_kinds, power_update_kinds(i + 1, accept_edge)};
    if (power_what.substr(0, 11) == "steady state") kinds = {kinds, "|steady state"};
    power_count_kinds(kinds);

    power_reads++;
    if (power_what_count.exists(power_what)) power_what_count[power_what]++;
    else power_what_count[power_what] = 1;
    if (power_what.substr(0, 4) == "first" || power_what.substr(0, 5) == "second")
      $display("%0.3f ns  %s: accepted at core edge %0d, 0x%08h, expected 0x%08h%s", $realtime,
               power_what, accept_edge, data, 32'(want), also);
    if (model) power_reads_model++;

    if (response !== OKAY || !(data === 32'(want) || (zero_too && data === 32'h0)))
      fail($sformatf("%s: RES_POWER read accepted at core edge E = %0d returned 0x%08h (VALID %b, response %b), expected 0x%08h (VALID %b)%s (%s%s)",
                     power_what, accept_edge, data, data[31], response, 32'(want), want[31], also, source,
                     (kinds == "") ? "" : {"; read ", kinds.substr(1, kinds.len() - 1)}));
  endfunction

  // ==========================================================================
  // Reads against resets and the link
  // ==========================================================================
  // A read of RES_POWER is judged when its data is taken. Its accept edge is
  // classed against the resets: accepted while a reset pin is low, or at the
  // first axi_clk edge after the pin rose. After axi_rst_n the port takes
  // nothing for two or three edges, so a read presented during the reset
  // and held up to its acceptance counts as taken in both.
  bit     first_edge_core = 1'b0;
  bit     first_edge_rx   = 1'b0;
  bit     first_edge_tx   = 1'b0;
  bit     axi_waiting     = 1'b0;
  bit     axi_presented   = 1'b0;
  longint status_edge     = -1;
  longint status_due      = -1;

  always @(posedge core_rst_n) first_edge_core = 1'b1;
  always @(posedge rx_rst_n)   first_edge_rx   = 1'b1;
  always @(posedge tx_rst_n)   first_edge_tx   = 1'b1;
  always @(posedge axi_rst_n)  axi_waiting     = 1'b1;

  function automatic string power_reset_kinds();
    string kinds;
    kinds = "";
    if (!session_open) return kinds;
    if (core_rst_n === 1'b0) kinds = {kinds, "|in core_rst_n"};
    if (rx_rst_n === 1'b0)   kinds = {kinds, "|in rx_rst_n"};
    if (tx_rst_n === 1'b0)   kinds = {kinds, "|in tx_rst_n"};
    if (first_edge_core)     kinds = {kinds, "|first cycle after core_rst_n"};
    if (first_edge_rx)       kinds = {kinds, "|first cycle after rx_rst_n"};
    if (first_edge_tx)       kinds = {kinds, "|first cycle after tx_rst_n"};
    if (axi_waiting) begin
      kinds = {kinds, "|first cycle after axi_rst_n"};
      if (axi_presented) kinds = {kinds, "|presented in axi_rst_n"};
    end
    return kinds;
  endfunction

  always @(posedge axi_clk) begin
    if (axi_rst_n !== 1'b1) begin
      power_read_pending = 1'b0;
      axi_waiting        = 1'b0;
      axi_presented      = s_axi_arvalid === 1'b1 && s_axi_araddr[11:2] == ADDR_RES_POWER[11:2];
    end else begin
      if (power_read_pending && s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
        power_read_pending = 1'b0;
        power_check_read(power_read_edge, s_axi_rdata, s_axi_rresp, power_read_kinds);
      end
      if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
        power_read_pending = (s_axi_araddr[11:2] == ADDR_RES_POWER[11:2]);
        power_read_edge    = core_cycle;
        power_read_kinds   = power_reset_kinds();
        if (s_axi_araddr[11:2] == ADDR_STATUS[11:2]) begin
          status_edge = core_cycle;
          status_due  = power_due;
        end
        if (core_clk !== 1'b1 || core_cycle != 2 * axi_cycle + 1)
          fail($sformatf("edge count: axi_clk edge %0d is not core_clk edge %0d", axi_cycle, core_cycle));
      end
      // the port must take a held request at its first ready edge
      if (axi_waiting && (s_axi_arready === 1'b1 || s_axi_arvalid !== 1'b1)) begin
        axi_waiting   = 1'b0;
        axi_presented = 1'b0;
      end
      // The link goes down only after the update of the last residual that
      // it transferred, so LINK_ACTIVE = 0 read at edge E means u < E - 1.
      if (status_edge >= 0 && s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
        if (s_axi_rdata[0] === 1'b0 && status_due >= status_edge - 1)
          fail($sformatf("LINK_ACTIVE reads 0 at core edge %0d, before the RES_POWER update at edge %0d",
                         status_edge, status_due));
        status_edge = -1;
      end
    end
    first_edge_core = 1'b0;
    first_edge_rx   = 1'b0;
    first_edge_tx   = 1'b0;
  end

  // Every reset asserted in mid-traffic needs a read while it is held (for
  // axi_rst_n, presented while it is held) and one in the first cycle after
  // it. Every run with transfers needs reads at an update edge and one edge
  // later, and every case run a read in steady state.
  function automatic void power_needs(input string kind);
    power_need[kind] = 1'b1;
  endfunction

  function automatic void power_summary();
    foreach (power_what_count[what])
      $display("RES_POWER reads: %5d  %s", power_what_count[what], what);
    foreach (power_kind_count[kind])
      $display("RES_POWER reads by kind: %5d  %s", power_kind_count[kind], kind);
    $display("RES_POWER: %0d reads judged, %0d against the model's P; %0d transfers, %0d transfers and resets logged, P %0d",
             power_reads, power_reads_model, power_transfers, power_count, power_now);
    if (power_reads_model != power_reads)
      fail($sformatf("%0d RES_POWER reads judged against the bench's own sum, not the model's P",
                     power_reads - power_reads_model));
    if (power_transfers > 0) begin
      power_needs("at u(n)");
      power_needs("at u(n) + 1");
      power_needs("at u(1)");
      power_needs("at u(1) + 1");
    end
    for (int j = 0; j + 1 < power_count && j + 1 <= DEPTH; j++)
      if (power_clear[j] && !power_clear[j + 1] && !power_first_seen[j])
        fail($sformatf("no RES_POWER read at u(1) or u(1) + 1 after the core reset at edge %0d (u(1) = %0d)",
                       power_k[j], power_edge[j + 1]));
    foreach (power_need[kind])
      if (!power_kind_count.exists(kind))
        fail($sformatf("no RES_POWER read %s, which this run needs", kind));
    $display("ID: %0d reads; held reads: %0d, %0d updates of RES_POWER during a held RES_POWER read",
             id_reads, held_reads, held_updates);
    $display("held reads with the same register next: %0d, %0d updates of RES_POWER during them",
             held_same, held_same_updates);
    $display("RES_POWER: %0d pairs of reads on both sides of u(1) after one core reset", power_pairs);
    if (power_transfers > 0 && power_pairs == 0) fail("no pair of RES_POWER reads on both sides of u(1) after one core reset");
    if (id_reads == 0) fail("no read of ID was judged");
    if (held_reads < 6) fail($sformatf("%0d held reads, at least 6 needed (ID, STATUS, RES_POWER)", held_reads));
    if (held_same < 3) fail($sformatf("%0d held reads with the same register next, at least 3 needed", held_same));
    if (held_same_updates == 0) fail("no update of RES_POWER came during a held read of it with RES_POWER next");
    if (held_updates == 0) fail("no update of RES_POWER came during a held read of it");
  endfunction

  // ==========================================================================
  // Residual ready
  // ==========================================================================
  // READY_ONE and READY_TWO raise res_ready for one or two edges and then
  // hold it low, so that single transfers fall on chosen edges. READY_SKIP
  // holds it low for one edge and then high, which moves one transfer by an
  // edge.
  typedef enum {READY_HIGH, READY_LOW, READY_RANDOM, READY_ONE, READY_TWO, READY_SKIP} ready_mode_t;

  ready_mode_t ready_mode = READY_HIGH;

  function automatic int backlog();
    return rx_offered - got_count;
  endfunction

  always @(negedge core_clk) begin
    case (ready_mode)
      READY_HIGH:   res_ready = 1'b1;
      READY_LOW:    res_ready = 1'b0;
      READY_RANDOM: res_ready = (backlog() >= BACKLOG_MAX - 2) || ($urandom_range(3) != 0);
      READY_ONE:    begin res_ready = 1'b1; ready_mode = READY_LOW; end
      READY_TWO:    begin res_ready = 1'b1; ready_mode = READY_ONE; end
      READY_SKIP:   begin res_ready = 1'b0; ready_mode = READY_HIGH; end
    endcase
  end

  // The latency bound holds only while no backlog has formed, so the first
  // stretch of low res_ready ends the latency check of a session.
  task automatic set_ready(input ready_mode_t mode);
    if (mode != READY_HIGH) latency_watch = 1'b0;
    ready_mode = mode;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  task automatic axi_write(input  logic [11:0] address,
                           input  logic [31:0] value,
                           input  logic [3:0]  strobe,
                           input  int          aw_delay,
                           input  int          w_delay,
                           input  int          b_delay,
                           output logic [1:0]  response,
                           output longint      accept_cycle);
    longint aw_cycle;
    longint w_cycle;

    @(axi_tick);
    fork
      begin
        repeat (aw_delay) @(axi_tick);
        s_axi_awaddr  = address;
        s_axi_awvalid = 1'b1;
        do @(posedge axi_clk); while (s_axi_awready !== 1'b1);
        aw_cycle = axi_cycle;
        @(axi_tick);
        s_axi_awvalid = 1'b0;
        s_axi_awaddr  = 12'($urandom);
      end
      begin
        repeat (w_delay) @(axi_tick);
        s_axi_wdata  = value;
        s_axi_wstrb  = strobe;
        s_axi_wvalid = 1'b1;
        do @(posedge axi_clk); while (s_axi_wready !== 1'b1);
        w_cycle = axi_cycle;
        @(axi_tick);
        s_axi_wvalid = 1'b0;
        s_axi_wdata  = $urandom;
        s_axi_wstrb  = 4'($urandom);
      end
    join
    accept_cycle = (aw_cycle > w_cycle) ? aw_cycle : w_cycle;

    repeat (b_delay) @(axi_tick);
    s_axi_bready = 1'b1;
    do @(posedge axi_clk); while (s_axi_bvalid !== 1'b1);
    response = s_axi_bresp;
    @(axi_tick);
    s_axi_bready = 1'b0;
  endtask

  // With at_tick set the caller is already at a drive point, and the
  // address goes out at once.
  task automatic axi_read(input  logic [11:0] address,
                          input  int          ar_delay,
                          input  int          r_delay,
                          input  bit          at_tick,
                          output logic [31:0] value,
                          output logic [1:0]  response,
                          output longint      accept_cycle);
    if (!at_tick) @(axi_tick);
    repeat (ar_delay) @(axi_tick);
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    do @(posedge axi_clk); while (s_axi_arready !== 1'b1);
    accept_cycle = axi_cycle;
    @(axi_tick);
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = 12'($urandom);

    repeat (r_delay) @(axi_tick);
    s_axi_rready = 1'b1;
    do @(posedge axi_clk); while (s_axi_rvalid !== 1'b1);
    value    = s_axi_rdata;
    response = s_axi_rresp;
    @(axi_tick);
    s_axi_rready = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] value);
    logic [1:0] response;
    longint     accepted;
    axi_write(address, value, 4'hF, 0, 0, 0, response, accepted);
    if (response !== OKAY)
      fail($sformatf("write of 0x%03h: response %b, expected OKAY", address, response));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] value);
    logic [1:0] response;
    longint     accepted;
    axi_read(address, 0, 0, 1'b0, value, response, accepted);
    if (response !== OKAY)
      fail($sformatf("read of 0x%03h: response %b, expected OKAY", address, response));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] seen;
    read_reg(address, seen);
    if (seen !== value)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, seen, value));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    for (int tries = 0; tries < 3000; tries++) begin
      read_reg(ADDR_STATUS, status);
      if ((status & mask) === value) return;
    end
    fail($sformatf("STATUS never showed %s", what));
  endtask

  // ==========================================================================
  // AXI monitor
  // ==========================================================================
  int          axi_reset_edges = 0;
  bit          axi_judged      = 1'b0;
  bit          aw_done         = 1'b0;
  bit          w_done          = 1'b0;
  bit          write_busy      = 1'b0;
  bit          read_busy       = 1'b0;
  bit          b_hold          = 1'b0;
  bit          r_hold          = 1'b0;
  logic [1:0]  held_bresp      = '0;
  logic [1:0]  held_rresp      = '0;
  logic [31:0] held_rdata      = '0;

  always @(posedge axi_clk) begin
    if (axi_rst_n !== 1'b1) begin
      axi_reset_edges++;
      {aw_done, w_done, write_busy, read_busy, b_hold, r_hold} = '0;
      if (axi_reset_edges >= 3) begin
        axi_judged = 1'b1;
        if ({s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000)
          fail($sformatf("AXI readies aw/w/ar = %b%b%b during an axi reset",
                         s_axi_awready, s_axi_wready, s_axi_arready));
        if ({s_axi_bvalid, s_axi_rvalid} !== 2'b00)
          fail($sformatf("bvalid/rvalid = %b%b during an axi reset", s_axi_bvalid, s_axi_rvalid));
      end
    end else begin
      axi_reset_edges = 0;
      if (axi_judged) begin
        if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
          fail($sformatf("AXI control outputs unknown: aw/w/ar ready %b%b%b, b/r valid %b%b",
                         s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));

        // write channels
        if (write_busy && (s_axi_awready === 1'b1 || s_axi_wready === 1'b1))
          fail("awready or wready high while a write waits for its response");
        if (b_hold && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== held_bresp))
          fail("write response withdrawn or changed before bready");
        if (s_axi_bvalid === 1'b1 && !write_busy)
          fail("bvalid without an accepted write");
        if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) write_busy = 1'b0;
        if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) aw_done = 1'b1;
        if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) w_done = 1'b1;
        if (aw_done && w_done) begin
          write_busy = 1'b1;
          aw_done    = 1'b0;
          w_done     = 1'b0;
        end
        b_hold     = s_axi_bvalid === 1'b1 && s_axi_bready !== 1'b1;
        held_bresp = s_axi_bresp;

        // read channels
        if (read_busy && s_axi_arready === 1'b1)
          fail("arready high while a read waits for its data");
        if (r_hold && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== held_rdata || s_axi_rresp !== held_rresp))
          fail("read data withdrawn or changed before rready");
        if (s_axi_rvalid === 1'b1 && !read_busy)
          fail("rvalid without an accepted read");
        if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) read_busy = 1'b0;
        if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) read_busy = 1'b1;
        r_hold     = s_axi_rvalid === 1'b1 && s_axi_rready !== 1'b1;
        held_rdata = s_axi_rdata;
        held_rresp = s_axi_rresp;
      end
    end
  end

  // A transfer in progress when axi_rst_n asserts is lost, also when the
  // pin rises again before the next axi_clk edge.
  always @(negedge axi_rst_n) begin
    {aw_done, w_done, write_busy, read_busy, b_hold, r_hold} = '0;
    power_read_pending = 1'b0;
    status_edge        = -1;
  end

  // ==========================================================================
  // Case loading
  // ==========================================================================
  function automatic bit near(input real value, input real target);
    return value > 0.99 * target && value < 1.01 * target;
  endfunction

  // A grade-1 time in ps at this grade, to the ps
  function automatic int grade_ps(input int grade_1_ps);
    return int'(real'(grade_1_ps) * time_scale);
  endfunction

  // The grade's stream timing, from its own core_clk period: a receive
  // period of 34 cycles and reference ones 312.5 ppm either side, to the
  // ps, and a lead of 17 cycles rounded down, so that an edge that the
  // model counts 16 cycles ahead is not 17 by a fraction of a ps.
  task automatic take_grade();
    real period_ps;
    int  offset_ps;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      fail("no +period_ns=NS given");
      finish_run();
    end
    if (near(core_period_ns, GRADE_1_PERIOD_NS)) grade = 1;
    else if (near(core_period_ns, GRADE_2_PERIOD_NS)) grade = 2;
    else begin
      fail($sformatf("+period_ns=%0.5f is within 1%% of neither grade (%0.5f, %0.5f ns)",
                     core_period_ns, GRADE_1_PERIOD_NS, GRADE_2_PERIOD_NS));
      finish_run();
    end
    time_scale     = core_period_ns / GRADE_1_PERIOD_NS;
    cases_dir      = (grade == 1) ? "tests/cases" : "tests/cases/sg2";
    // Other engine counts have their own grade-1 cases in a subfolder.
    if (ENGINES != 6) begin
      if (grade != 1) begin
        fail($sformatf("%0d engines run at grade 1 only, +period_ns=%0.5f is grade %0d",
                       ENGINES, core_period_ns, grade));
        finish_run();
      end
      cases_dir = $sformatf("tests/cases/e%0d", ENGINES);
    end
    period_ps      = ((grade == 1) ? GRADE_1_PERIOD_NS : GRADE_2_PERIOD_NS) * 1000.0;
    grade_rx_ps    = int'(RX_CYCLES * period_ps);
    offset_ps      = int'(grade_rx_ps * TX_OFFSET);
    grade_tx_ps    = '{grade_rx_ps - offset_ps, grade_rx_ps, grade_rx_ps + offset_ps};
    grade_lead_ps  = int'($floor(LEAD_CYCLES * period_ps));
  endtask

  // The case's stream timing against the grade's
  task automatic check_timeline(input string prefix, input bit same_periods);
    bit tx_known;
    tx_known = 1'b0;
    foreach (grade_tx_ps[i])
      if (tx_period == grade_tx_ps[i] && (!same_periods || i == 1)) tx_known = 1'b1;
    if (rx_period != grade_rx_ps || !tx_known || tx_lead != grade_lead_ps) begin
      fail($sformatf("%s.param.hex: rx %0d ps, tx %0d ps, lead %0d ps are not the timing of grade %0d (rx %0d ps, tx %0d, %0d or %0d ps, lead %0d ps)",
                     prefix, rx_period, tx_period, tx_lead, grade, grade_rx_ps,
                     grade_tx_ps[0], grade_tx_ps[1], grade_tx_ps[2], grade_lead_ps));
      finish_run();
    end
  endtask

  function automatic int count_words(input string path);
    int          fd;
    int          words;
    logic [31:0] word;
    fd = $fopen(path, "r");
    if (fd == 0) return -1;
    words = 0;
    while ($fscanf(fd, "%h", word) == 1) words++;
    $fclose(fd);
    return words;
  endfunction

  // The model's ID word is word 5 of the parameter file, and it must be the
  // ID of the release that the bench is written for.
  task automatic take_model_id(input string prefix);
    id_model = param[5];
    if (id_model !== ID_VALUE) begin
      fail($sformatf("%s.param.hex: the model's ID is 0x%08h, release 3.0 has 0x%08h",
                     prefix, id_model, ID_VALUE));
      finish_run();
    end
  endtask

  // Every word of power.hex follows an update, so VALID is set and bit 30
  // is clear.
  task automatic check_power_words(input string prefix);
    for (int i = 0; i < power_words; i++)
      if (power_expected[i][31:30] !== 2'b10) begin
        fail($sformatf("%s.power.hex word %0d is 0x%08h: VALID must be 1 and bit 30 0 after an update",
                       prefix, i, power_expected[i]));
        finish_run();
      end
  endtask

  task automatic load_regs_param();
    string prefix;
    void'($value$plusargs("cases=%s", cases_dir));
    prefix = {cases_dir, "/regs"};
    if (count_words({prefix, ".param.hex"}) != 64) begin
      fail($sformatf("%s.param.hex is missing or not 64 words", prefix));
      finish_run();
    end
    $readmemh({prefix, ".param.hex"}, param);
    if (param[4] !== CASE_TAG) begin
      fail($sformatf("%s.param.hex: bad tag %h", prefix, param[4]));
      finish_run();
    end
    rx_period = int'(param[1]);
    tx_period = int'(param[2]);
    tx_lead   = int'(param[3]);
    check_timeline(prefix, 1'b1);
    take_model_id(prefix);
  endtask

  function automatic session_t session_params(input int index);
    session_t    s;
    int          base;
    base            = 16 + 16 * index;
    s.rx_count      = int'(param[base + 0]);
    s.tx_count      = int'(param[base + 1]);
    s.ctrl          = param[base + 2];
    s.span          = param[base + 3];
    s.bulk_delay    = param[base + 4];
    s.step          = param[base + 5];
    s.loop_gain     = param[base + 6];
    s.mu_shift      = param[base + 7];
    s.exact_count   = int'(param[base + 8]);
    s.rx_first      = int'(param[base + 9]);
    s.tx_first      = int'(param[base + 10]);
    s.exp_first     = int'(param[base + 11]);
    s.rms_bound     = int'(param[base + 12]);
    s.slips_forward = int'(param[base + 13]);
    s.slips_back    = int'(param[base + 14]);
    s.phase_last    = param[base + 15];
    return s;
  endfunction

  task automatic load_case(input string name);
    string    prefix;
    int       words [4];
    string    suffix [4] = '{"param", "rx", "tx", "exp"};
    session_t s;
    real      span_ns;

    void'($value$plusargs("cases=%s", cases_dir));
    prefix = {cases_dir, "/", name};
    foreach (suffix[i]) begin
      words[i] = count_words({prefix, ".", suffix[i], ".hex"});
      if (words[i] < 0) begin
        fail($sformatf("case file %s.%s.hex is missing", prefix, suffix[i]));
        finish_run();
      end
    end
    if (words[0] != 64) begin
      fail($sformatf("%s.param.hex has %0d words, expected 64", prefix, words[0]));
      finish_run();
    end

    $readmemh({prefix, ".param.hex"}, param);
    $readmemh({prefix, ".exp.hex"}, expected);
    power_words = count_words({prefix, ".power.hex"});
    if (power_words != words[3]) begin
      fail($sformatf("%s.power.hex has %0d words, expected %0d (one per residual)", prefix, power_words, words[3]));
      finish_run();
    end
    $readmemh({prefix, ".power.hex"}, power_expected);
    check_power_words(prefix);
    rx_source.load({prefix, ".rx.hex"});
    tx_source.load({prefix, ".tx.hex"});

    sessions  = int'(param[0]);
    marks     = (sessions == 1) ? int'(param[47]) : 0;
    events_modelled = sessions == 1 && param[46] == 32'd1;
    if (marks > 5) begin
      fail($sformatf("%s.param.hex: %0d event marks, at most 5", prefix, marks));
      finish_run();
    end
    for (int i = 0; i < marks; i++) begin
      mark_residual[i] = int'(param[48 + 3 * i]);
      mark_sample[i]   = int'(param[49 + 3 * i]);
      mark_length[i]   = int'(param[50 + 3 * i]);
    end
    rx_period = int'(param[1]);
    tx_period = int'(param[2]);
    tx_lead   = int'(param[3]);
    if (param[4] !== CASE_TAG || sessions < 1 || sessions > 3 ||
        rx_period < 1000 || tx_period < 1000 || tx_lead < 0) begin
      fail($sformatf("%s.param.hex: bad header %h %h %h %h %h", prefix,
                     param[0], param[1], param[2], param[3], param[4]));
      finish_run();
    end
    check_timeline(prefix, 1'b0);
    take_model_id(prefix);
    settings_load(prefix);

    span_ns = 0.0;
    for (int i = 0; i < sessions; i++) begin
      s = session_params(i);
      if (s.rx_count < 1 || s.exact_count > s.rx_count ||
          s.rx_first + s.rx_count > words[1] || s.tx_first + s.tx_count > words[2] ||
          s.exp_first + s.exact_count > words[3] || s.rx_count > DEPTH || words[3] > DEPTH) begin
        fail($sformatf("%s session %0d does not fit its vector files", prefix, i));
        finish_run();
      end
      span_ns += (s.rx_count * real'(rx_period) + tx_lead) / 1000.0;
    end
    watchdog_ns = 2.0 * span_ns + 200000.0 * time_scale;
    $display("case %s: %0d sessions, rx %0d ps, tx %0d ps, lead %0d ps",
             name, sessions, rx_period, tx_period, tx_lead);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // The resets fall after time 0 and before the first clock edge, so that
  // every simulator sees the asynchronous assertion as an event. Each is
  // held for eight receive periods.
  task automatic reset_all();
    #(0.1 * time_scale);
    core_rst_n = 1'b0;
    axi_rst_n  = 1'b0;
    rx_rst_n   = 1'b0;
    tx_rst_n   = 1'b0;
    #(8 * rx_period / 1000.0);
    @(negedge rx_clk) rx_rst_n = 1'b1;
    @(negedge tx_clk) tx_rst_n = 1'b1;
    @(axi_tick);
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;
    #(8 * rx_period / 1000.0);
    @(axi_tick);
  endtask

  // ==========================================================================
  // Session protocol
  // ==========================================================================
  function automatic logic [31:0] clamp(input logic [31:0] value, input int low, input int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  task automatic program_registers();
    write_reg(ADDR_SPAN,       session.span);
    write_reg(ADDR_BULK_DELAY, session.bulk_delay);
    write_reg(ADDR_STEP,       session.step);
    write_reg(ADDR_LOOP_GAIN,  session.loop_gain);
    write_reg(ADDR_MU_SHIFT,   session.mu_shift);
    expect_reg(ADDR_SPAN,       clamp(session.span, 1, ENGINES),   "SPAN read back");
    expect_reg(ADDR_BULK_DELAY, clamp(session.bulk_delay, 8, 488), "BULK_DELAY read back");
    expect_reg(ADDR_STEP,       session.step,                      "STEP read back");
    expect_reg(ADDR_LOOP_GAIN,  session.loop_gain & 32'h1F1F,      "LOOP_GAIN read back");
    expect_reg(ADDR_MU_SHIFT,   session.mu_shift & 32'hF,          "MU_SHIFT read back");
  endtask

  task automatic link_up(input logic [31:0] ctrl);
    link_down_window = 1'b0;
    write_reg(ADDR_CTRL, ctrl | CTRL_LINK_UP);
    wait_status(LINK_ACTIVE, LINK_ACTIVE, "LINK_ACTIVE after link-up");
  endtask

  // SPAN is captured as FLUSH starts, so a write that lands during FLUSH
  // waits for the next link-up.
  task automatic link_up_span_late(input logic [31:0] ctrl);
    logic [31:0] status;
    logic [31:0] late;
    late = ENGINES + 1 - clamp(session.span, 1, ENGINES);
    link_down_window = 1'b0;
    write_reg(ADDR_CTRL, ctrl | CTRL_LINK_UP);
    write_reg(ADDR_SPAN, late);
    read_reg(ADDR_STATUS, status);
    if (status[0] !== 1'b0)
      fail("FLUSH ended before the SPAN write that it must ignore");
    wait_status(LINK_ACTIVE, LINK_ACTIVE, "LINK_ACTIVE after link-up");
  endtask

  task automatic link_down();
    write_reg(ADDR_CTRL, session.ctrl & ~(CTRL_LINK_UP | CTRL_CLEAR));
    wait_status(LINK_ACTIVE, 32'h0, "LINK_ACTIVE = 0 after link-down");
    link_down_window = 1'b1;
  endtask

  // The first reference edge comes six periods of the slower stream after
  // the falling core_clk edge of the present cycle. The model's stamps
  // count core_clk edges from that placement.
  task automatic start_streams();
    longint start_ps;
    start_ps = core_edge_ps(core_cycle, 1'b1) + 6 * ((rx_period > tx_period) ? rx_period : tx_period);
    tx_source.start(start_ps,           session.tx_first, session.tx_count);
    rx_source.start(start_ps + tx_lead, session.rx_first, session.rx_count);
  endtask

  function automatic logic [15:0] bypass_value(input int k);
    return {rx_source.sample(session.rx_first + k), 2'b00};
  endfunction

  // Returns the receive sample index in [low, high] whose bypass residuals
  // match length residuals from first on, or -1.
  function automatic int find_bypass_run(input int first, input int low, input int high, input int length);
    bit ok;
    for (int k = low; k <= high; k++) begin
      ok = 1'b1;
      for (int j = 0; j < length; j++)
        if (first + j >= got_count || k + j >= session.rx_count ||
            got_value[first + j] !== bypass_value(k + j)) ok = 1'b0;
      if (ok) return k;
    end
    return -1;
  endfunction

  // Names the residuals around a gap of dropped samples that are bypass
  // values, for the report of a misplaced re-centre.
  function automatic string bypass_near(input int gap, input int dropped);
    string found;
    int    k;
    found = "";
    for (int i = gap - 24; i < gap + 24 && i < got_count; i++) begin
      k = (i < gap) ? i : i + dropped;
      if (got_value[i] === bypass_value(k)) found = {found, $sformatf(" %0d", k)};
    end
    return (found == "") ? "; no bypass residual near the gap" : {"; bypass residuals of samples", found};
  endfunction

  // Waits until the residuals stop, or until target have arrived.
  task automatic settle(input int target);
    int last;
    int quiet;
    last  = got_count;
    quiet = 0;
    while (quiet < 600 && !(target > 0 && got_count >= target)) begin
      @(negedge core_clk);
      if (got_count != last) quiet = 0;
      else quiet++;
      last = got_count;
    end
    wait_core(200);
  endtask

  function automatic bit rms_within(input int bound, output real rms);
    longint sum;
    int     first;
    int     length;
    first  = (got_count > 256) ? got_count - 256 : 0;
    length = got_count - first;
    sum    = 0;
    for (int i = first; i < got_count; i++)
      sum += longint'($signed(got_value[i])) * longint'($signed(got_value[i]));
    rms = (length > 0) ? $sqrt(real'(sum) / length) : 0.0;
    return length > 0 && sum <= longint'(bound) * bound * length;
  endfunction

  // ==========================================================================
  // Traffic on res_ready
  // ==========================================================================
  longint drain_cycles    = 0;
  longint drain_residuals = 0;

  // Holds res_ready low, then measures the cycles per residual from the
  // first transfer after the release until the backlog is gone.
  task automatic stall_and_measure(input int cycles);
    int first;
    int last;
    int seen;

    set_ready(READY_LOW);
    wait_core(cycles);
    set_ready(READY_HIGH);

    first = got_count;
    wait (got_count > first);
    seen = got_count;
    last = -1;
    while (last < 0) begin
      @(negedge core_clk);
      if (got_count != seen) begin
        seen = got_count;
        if (backlog() <= 1) last = got_count - 1;
      end
    end
    if (last > first) begin
      drain_cycles    += got_cycle[last] - got_cycle[first];
      drain_residuals += last - first;
      $display("drain after a stall of %0d cycles: %0d residuals in %0d cycles",
               cycles, last - first, got_cycle[last] - got_cycle[first]);
    end
  endtask

  task automatic traffic_workload();
    int mark;
    wait (rx_offered >= session.rx_count / 8);
    stall_and_measure(450);
    mark = rx_offered;
    wait (rx_offered >= mark + 32 || rx_offered >= session.rx_count);
    if (rx_offered + 64 < session.rx_count) stall_and_measure(450);
    else fail("workload session too short for the second stall");
  endtask

  // Stalls until the backlog nearly fills the receive FIFO, then drains it
  // with res_ready toggling, so that periods run back to back for long spells.
  task automatic traffic_backlog();
    int held;
    int stalls;
    int first;
    stalls = 0;
    wait (rx_offered >= 16);
    while (rx_offered + 48 < session.rx_count) begin
      set_ready(READY_LOW);
      held = 0;
      while (backlog() < BACKLOG_MAX - 1 && held < 520) begin
        @(negedge core_clk);
        held++;
      end
      set_ready(READY_RANDOM);
      first = rx_offered;
      while (backlog() > 3 && rx_offered < session.rx_count) @(negedge core_clk);
      set_ready(READY_HIGH);
      stalls++;
      $display("stall %0d: res_ready low for %0d cycles, backlog drained over %0d samples",
               stalls, held, rx_offered - first);
      wait_core(34 * 8);
    end
  endtask

  // A backlog delays the periods against the write index, so a bulk delay
  // within 22 samples of the window's upper limit runs with res_ready high.
  task automatic traffic_mild();
    if (session.bulk_delay > 486) return;
    wait (rx_offered >= session.rx_count / 3);
    set_ready(READY_RANDOM);
    wait (rx_offered >= session.rx_count / 2);
    set_ready(READY_LOW);
    wait_core(300);
    set_ready(READY_RANDOM);
    wait (rx_offered >= session.rx_count * 3 / 4);
    set_ready(READY_HIGH);
  endtask

  task automatic shape_traffic();
    case (test_name)
      "workload": traffic_workload();
      "backlog":  traffic_backlog();
      "lag10", "span", "bulk", "slip", "fullscale": traffic_mild();
      default: ;
    endcase
    traffic_shaped = 1'b1;
    wait (rx_offered >= session.rx_count);
    set_ready(READY_HIGH);
  endtask

  // ==========================================================================
  // RES_POWER reads
  // ==========================================================================
  // The tracker judges every read of RES_POWER; these tasks place them.
  // power_what names the place in an error report.

  // Returns the core_clk edge at which the port took the read.
  task automatic power_read(input string what, input bit at_tick, output longint accept_edge);
    logic [31:0] value;
    logic [1:0]  response;
    longint      accepted;
    power_what = what;
    axi_read(ADDR_RES_POWER, 0, 0, at_tick, value, response, accepted);
    accept_edge = 2 * accepted + 1;
  endtask

  task automatic power_read_any(input string what);
    longint accept_edge;
    power_read(what, 1'b0, accept_edge);
  endtask

  // A drive point precedes axi_clk edge core_cycle + 1, so a read placed
  // for edge at_edge goes out at the last drive point before it. Callers
  // that are not at a drive point call between two core_clk edges.
  task automatic power_read_at(input longint at_edge, input string what);
    longint accept_edge;
    if (at_edge % 2 != 1 || core_cycle > at_edge) begin
      fail($sformatf("%s: core edge %0d is no axi_clk edge ahead", what, at_edge));
      return;
    end
    while (core_cycle + 1 < at_edge) @(axi_tick);
    power_read(what, 1'b1, accept_edge);
    if (accept_edge != at_edge)
      fail($sformatf("%s: read placed for core edge %0d was accepted at %0d", what, at_edge, accept_edge));
  endtask

  // Waits for a residual that res_valid offers with res_ready high and
  // reads RES_POWER at its update edge u, or at u + 1 when after is set.
  // Reads go out on odd edges only, so a transfer whose update has the
  // wrong parity is held back by one edge with READY_SKIP.
  task automatic power_update_read(input bit after, input string what);
    logic   valid_before;
    longint k;
    longint update;
    int     first;
    int     waited;

    valid_before = 1'b1;
    waited       = 0;
    forever begin
      @(posedge core_clk);
      #(0.1 * core_period_ns);
      if (res_valid === 1'b1 && valid_before !== 1'b1 && ready_mode == READY_HIGH &&
          res_ready === 1'b1 && core_rst_n === 1'b1) break;
      valid_before = res_valid;
      if (++waited > 400) return;
    end

    k      = core_cycle;
    update = ((power_due > k) ? power_due : k) + POWER_STEPS;
    if ((update + after) % 2 == 0) begin
      ready_mode = READY_SKIP;
      k++;
      update = ((power_due > k) ? power_due : k) + POWER_STEPS;
    end
    first = power_transfers;
    power_read_at(update + after, what);
    if (power_transfers == first || power_k[power_count - 1] > update)
      fail($sformatf("%s: no transfer at edge %0d for the update at %0d", what, k, update));
  endtask

  task automatic power_update_reads(input string what);
    power_update_read(1'b0, {what, ", at u(n)"});
    power_update_read(1'b1, {what, ", at u(n) + 1"});
  endtask

  // Reads at u(1) of the first transfer after a core reset, or at u(1) + 1
  // when after is set. VALID is 0 up to u(1) and 1 from u(1) + 1 on. Reads
  // are taken on axi_clk edges, every second core_clk edge, and the next
  // read two axi_clk edges after one at the earliest, so one core reset
  // cannot have reads at both u(1) and u(1) + 1. With pair set, the read
  // at u(1) is followed by one at u(1) + 4, and the one at u(1) + 1 comes
  // after one at u(1) - 3, the closest on the other side.
  task automatic power_first_read(input bit after, input string what, input bit pair = 1'b0);
    logic   valid_before;
    longint k;
    longint update;
    int     waited;
    int     clear;
    string  name;

    name = after ? {what, ", at u(1) + 1"} : {what, ", at u(1)"};
    valid_before = 1'b1;
    waited       = 0;
    forever begin
      @(posedge core_clk);
      #(0.1 * core_period_ns);
      if (power_count > 0 && !power_clear[power_count - 1]) begin
        fail($sformatf("%s: a transfer came first", name));
        return;
      end
      if (res_valid === 1'b1 && valid_before !== 1'b1 && ready_mode == READY_HIGH &&
          res_ready === 1'b1 && core_rst_n === 1'b1 && power_due < 0) break;
      valid_before = res_valid;
      if (++waited > 20000) begin
        fail($sformatf("%s: no first transfer after the core reset", name));
        return;
      end
    end

    k      = core_cycle;
    update = k + POWER_STEPS;
    if ((update + after) % 2 == 0) begin
      ready_mode = READY_SKIP;
      k++;
      update++;
    end
    if (pair && after) power_read_at(update - 3, {what, ", at u(1) - 3 before the read at u(1) + 1"});
    power_read_at(update + after, name);
    if (pair && !after) power_read_at(update + 4, {what, ", at u(1) + 4 after the read at u(1)"});
    if (pair) power_pairs++;
    clear = power_count - 1;
    while (clear >= 0 && !power_clear[clear]) clear--;
    if (clear < 0 || clear + 1 >= power_count || power_edge[clear + 1] != update)
      fail($sformatf("%s: the first update after the core reset is not at edge %0d", name, update));
  endtask

  // ID against the model's word
  task automatic id_check(input string what);
    logic [31:0] value;
    logic [1:0]  response;
    longint      accepted;
    axi_read(ADDR_ID, 0, 0, 1'b0, value, response, accepted);
    id_reads++;
    if (response !== OKAY || value !== id_model)
      fail($sformatf("%s: ID reads 0x%08h (response %b), the model has 0x%08h", what, value, response, id_model));
  endtask

  // DR-20: a read held with RREADY low while the next request waits with
  // ARVALID high, for another register or the same one. RDATA and RRESP
  // must hold until the data is taken, and the next read must then return
  // its own sample of its register. STATUS is judged on the bits of
  // status_mask, which the caller knows for the whole of the two reads.
  logic [31:0] held_status_mask  = 32'h0;
  logic [31:0] held_status_value = 32'h0;

  function automatic void held_status_check(input string what, input logic [31:0] data);
    if ((data & held_status_mask) !== held_status_value)
      fail($sformatf("%s: STATUS reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, data, held_status_value, held_status_mask));
  endfunction

  task automatic held_read(input logic [11:0] address, input logic [11:0] next_address,
                           input int hold, input string what);
    logic [31:0] data;
    logic [1:0]  response;
    longint      accept_edge;
    longint      release_edge;
    int          changes;

    if (address == ADDR_RES_POWER) power_what = {what, ", held"};
    @(axi_tick);
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    do @(posedge axi_clk); while (s_axi_arready !== 1'b1);
    accept_edge = core_cycle;
    @(axi_tick);
    s_axi_araddr = next_address;

    do @(posedge axi_clk); while (s_axi_rvalid !== 1'b1);
    data     = s_axi_rdata;
    response = s_axi_rresp;
    changes  = 0;
    repeat (hold) begin
      @(posedge axi_clk);
      if (s_axi_rvalid !== 1'b1 || s_axi_rdata !== data || s_axi_rresp !== response) begin
        if (changes == 0)
          fail($sformatf("%s: read of 0x%03h held with rready low and 0x%03h presented: rvalid %b, rdata 0x%08h, rresp %b, held 0x%08h, %b",
                         what, address, next_address, s_axi_rvalid, s_axi_rdata, s_axi_rresp, data, response));
        changes++;
      end
      if (s_axi_arready === 1'b1) fail($sformatf("%s: next read accepted while one is held", what));
    end
    release_edge = core_cycle;

    @(axi_tick);
    s_axi_rready = 1'b1;
    do @(posedge axi_clk); while (s_axi_rvalid !== 1'b1);
    @(axi_tick);
    s_axi_rready = 1'b0;
    if (address == ADDR_ID && (data !== id_model || response !== OKAY))
      fail($sformatf("%s: held ID read returned 0x%08h (response %b), the model has 0x%08h", what, data, response, id_model));
    if (address != ADDR_ID && response !== OKAY)
      fail($sformatf("%s: held read of 0x%03h: response %b", what, address, response));
    if (address == ADDR_STATUS) held_status_check({what, ", held"}, data);
    if (address == ADDR_RES_POWER)
      for (int j = power_count - 1; j >= 0 && power_edge[j] > accept_edge; j--)
        if (!power_clear[j] && power_edge[j] < release_edge) begin
          held_updates++;
          if (next_address == address) held_same_updates++;
        end

    if (next_address == ADDR_RES_POWER) power_what = {what, ", the next read"};
    do @(posedge axi_clk); while (s_axi_arready !== 1'b1);
    @(axi_tick);
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = 12'($urandom);
    s_axi_rready  = 1'b1;
    do @(posedge axi_clk); while (s_axi_rvalid !== 1'b1);
    data     = s_axi_rdata;
    response = s_axi_rresp;
    @(axi_tick);
    s_axi_rready = 1'b0;
    if (response !== OKAY || (next_address == ADDR_ID && data !== id_model))
      fail($sformatf("%s: read of 0x%03h after the held one returned 0x%08h, response %b", what, next_address, data, response));
    if (next_address == ADDR_STATUS) held_status_check({what, ", the next read"}, data);
    held_reads++;
    if (next_address == address) held_same++;
  endtask

  task automatic held_reads_all(input int hold, input string what,
                                input logic [31:0] status_mask, input logic [31:0] status_value);
    held_status_mask  = status_mask;
    held_status_value = status_value;
    held_read(ADDR_ID,        ADDR_RES_POWER, hold, {what, ": ID held, RES_POWER next"});
    held_read(ADDR_STATUS,    ADDR_ID,        hold, {what, ": STATUS held, ID next"});
    held_read(ADDR_RES_POWER, ADDR_STATUS,    hold, {what, ": RES_POWER held, STATUS next"});
    held_read(ADDR_ID,        ADDR_ID,        hold, {what, ": ID held, ID next"});
    held_read(ADDR_STATUS,    ADDR_STATUS,    hold, {what, ": STATUS held, STATUS next"});
    held_read(ADDR_RES_POWER, ADDR_RES_POWER, hold, {what, ": RES_POWER held, RES_POWER next"});
  endtask

  // Reads at varied spacing until receive sample 'sample' is due, and a
  // pair placed on an update edge once the link carries traffic.
  task automatic power_reads_until(input int sample, input string what);
    int i;
    i = 0;
    while (rx_offered < sample && rx_offered < session.rx_count) begin
      if (i == 4 && link_down_window == 1'b0) power_update_reads(what);
      power_read_any(what);
      repeat ((i * 7) % 11) @(axi_tick);
      i++;
    end
  endtask

  // Reads back to back while power_reading is set (a reset held), then one
  // from the drive point at which power_released is set, so that the port
  // takes it at the first axi_clk edge after the release.
  task automatic power_reads_in_reset(input string what);
    longint accept_edge;
    if (power_reading) power_read_any({"first read while ", what, " is held"});
    if (power_reading) id_check({"ID while ", what, " is held"});
    while (power_reading) power_read_any({what, " held in mid-traffic"});
    wait (power_released);
    power_read({"first read after ", what, " is released"}, 1'b1, accept_edge);
    id_check({"ID after ", what, " is released"});
  endtask

  // Transfers placed against the axi_clk edges with READY_ONE and
  // READY_TWO, and reads accepted at their update edges. From a drive point
  // N0 the next core_clk edges are P1 (axi_clk falls), P2 (rises), P3 and
  // P4. res_ready is set from a negedge, so a mode written 0.25 periods
  // after N0 raises it for P2 and one written 1.25 periods after for P3.
  // With updates 17 edges on, a transfer at P3 updates on an axi_clk edge
  // and one at P2 an edge before one.
  task automatic power_probe();
    int     first;
    longint k;
    longint update;
    bit     pair;
    bit     late;
    string  name;

    $display("%0.3f ns  RES_POWER probe from receive sample %0d", $realtime, rx_offered);
    for (int trial = 0; trial < 8; trial++) begin
      pair = trial % 4 >= 2;
      late = trial % 2 == 1;
      name = $sformatf("probe: %s at %s", pair ? "two transfers" : "one transfer", late ? "P3" : "P2");
      if (backlog() >= 8) begin
        set_ready(READY_HIGH);
        wait (backlog() <= 2);
      end
      set_ready(READY_LOW);
      do @(negedge core_clk); while (res_valid !== 1'b1);
      if (pair) wait_core(80);
      @(axi_tick);
      k = core_cycle + (late ? 2 : 1);
      first = power_count;
      fork
        begin
          #((late ? 1.25 : 0.25) * core_period_ns);
          ready_mode = pair ? READY_TWO : READY_ONE;
        end
        // a read at the transfer edge returns the value before it
        if (!late) power_read_at(k, {name, ": read at k"});
      join
      wait_core(4);

      if (power_count - first != (pair ? 2 : 1) || power_edge[first] != k + POWER_STEPS ||
          (pair && power_edge[first + 1] != k + 2 * POWER_STEPS)) begin
        fail($sformatf("%s: %0d updates from the transfer at edge %0d, placed for %0d from edge %0d",
                       name, power_count - first, power_edge[first] - POWER_STEPS, pair ? 2 : 1, k));
        continue;
      end
      update = power_edge[first];
      case (trial % 4)
        0: begin
          power_read_at(update - 3, {name, ": read at u(n) - 3"});
          power_read_at(update + 1, {name, ": read at u(n) + 1"});
        end
        1: begin
          power_read_at(update,     {name, ": read at u(n)"});
          power_read_at(update + 4, {name, ": read at u(n) + 4"});
        end
        2: begin
          power_read_at(update + 1,               {name, ": read at u(1) + 1"});
          power_read_at(update + POWER_STEPS,     {name, ": read at u(2)"});
        end
        default: begin
          power_read_at(update,                   {name, ": read at u(1)"});
          power_read_at(update + POWER_STEPS + 1, {name, ": read at u(2) + 1"});
        end
      endcase
    end

    // A residual that appears 14 edges after the transfer before it and
    // leaves at once is held two edges before that transfer's update, one
    // edge after res_data took it. The next sample's residual appears about
    // 34 edges after this one, so the transfer of this one is swept around
    // 20 edges after it appeared.
    first = power_late_holds;
    for (int hold = 15; hold <= 22; hold++) begin
      if (backlog() >= 8) begin
        set_ready(READY_HIGH);
        wait (backlog() <= 2);
      end
      set_ready(READY_LOW);
      do @(negedge core_clk); while (res_valid !== 1'b0);
      do @(negedge core_clk); while (res_valid !== 1'b1);
      wait_core(hold - 1);
      #(0.25 * core_period_ns);
      ready_mode = READY_HIGH;
      power_read_any("probe: transfer held two edges before an update");
      wait_core(60);
      power_read_any("probe: transfer held two edges before an update");
    end
    if (power_late_holds == first)
      fail("probe: no transfer came two edges before the update of the one before it");
    set_ready(READY_HIGH);
    power_probed = 1'b1;
  endtask

  // Sessions without events: reads throughout the traffic, a write now and
  // then (read-only: OKAY and ignored), reads placed on update edges, and
  // the probe in workload and lag10 once their own traffic shaping is over.
  task automatic power_steady();
    logic [1:0] response;
    longint     accepted;
    int         i;
    i = 0;
    while (rx_offered + 2 < session.rx_count) begin
      if ((test_name == "workload" || test_name == "lag10") && !power_probed && traffic_shaped &&
          rx_offered >= session.rx_count / 2 && rx_offered + 200 < session.rx_count)
        power_probe();
      if (i % 64 == 32) begin
        axi_write(ADDR_RES_POWER, 32'hFFFF_FFFF - i, 4'hF, 0, 0, 0, response, accepted);
        if (response !== OKAY) fail($sformatf("write of RES_POWER in traffic: response %b, expected OKAY", response));
      end
      if (i % 64 == 8 && traffic_shaped && ready_mode == READY_HIGH) power_update_reads("steady state");
      power_read_any("steady state");
      repeat ((i * 7) % 11) @(axi_tick);
      i++;
    end
  endtask

  // ==========================================================================
  // Events in mid-traffic
  // ==========================================================================
  // A re-link is judged at the end of the session: the residual index at
  // which it starts, the receive samples that can carry its first bypass
  // residual, and how many bypass residuals of consecutive samples follow.
  int relinks         = 0;
  int relink_residual [4];
  int relink_low      [4];
  int relink_high     [4];
  int relink_length   [4];

  // Receive samples whose residuals must be bypass values, and the offset
  // from a residual index to its sample index once samples were lost.
  int bypass_from   = 0;
  int bypass_to     = 0;
  int sample_offset = 0;

  int recentres_expected = 0;
  int periods_base       = -1;
  bit undisturbed        = 1'b1;
  int overflow_gap       = 0;

  // Waits until sample n is the next one due, and for the period of sample
  // n - 1 to start.
  task automatic at_sample(input int n);
    wait (rx_offered >= n);
    wait_core(8);
  endtask

  task automatic note_relink(input int residual, input int low, input int high, input int length);
    relink_residual[relinks] = residual;
    relink_low[relinks]      = low;
    relink_high[relinks]     = high;
    relink_length[relinks]   = length;
    relinks++;
  endtask

  task automatic disturb(input string what);
    $display("%0.3f ns  %s at receive sample %0d", $realtime, what, rx_offered);
    if (undisturbed) exact_limit = session.exact_count;
    undisturbed    = 1'b0;
    latency_watch  = 1'b0;
    latency_mapped = 1'b0;
  endtask

  task automatic relink(input int length);
    int low;
    int residual;
    low      = rx_offered;
    residual = got_count;
    link_up(session.ctrl & ~CTRL_CLEAR);
    note_relink(residual, low, rx_offered + 4, length);
    recentres_expected++;
  endtask

  function automatic int bypass_length();
    return (session.bulk_delay / 2 < 16) ? session.bulk_delay / 2 : 16;
  endfunction

  // DRAIN must wait for res_ready when residuals are outstanding.
  task automatic link_down_in_traffic(input bit stalled);
    logic [31:0] status;
    if (stalled) set_ready(READY_LOW);
    write_reg(ADDR_CTRL, session.ctrl & ~(CTRL_LINK_UP | CTRL_CLEAR));
    if (stalled) begin
      repeat (3) begin
        wait_core(24);
        read_reg(ADDR_STATUS, status);
        if (status[0] !== 1'b1)
          fail("LINK_ACTIVE fell while residuals were still waiting for res_ready");
      end
      set_ready(READY_HIGH);
    end
    wait_status(LINK_ACTIVE, 32'h0, "LINK_ACTIVE = 0 after a link-down in mid-traffic");
    link_down_window = 1'b1;
  endtask

  task automatic events_linkdown();
    power_reads_until(490, "steady state before the link-down");
    at_sample(500);
    disturb("link-down");
    link_down_in_traffic(1'b0);
    power_reads_until(536, "link down: RES_POWER holds");
    at_sample(540);
    relink(bypass_length());
    power_reads_until(2190, "after the link-up: not cleared");

    at_sample(2200);
    disturb("link-down with res_ready low");
    link_down_in_traffic(1'b1);
    power_reads_until(2236, "link down after a stall: RES_POWER holds");
    at_sample(2240);
    relink(bypass_length());
    power_reads_until(session.rx_count, "after the second link-up");
  endtask

  // res_ready falls after the residual of the sample before
  // OVERFLOW_STALL_FROM, so that two residuals fill the output stage and
  // RX_FIFO_DEPTH samples, up to sample 917, the receive FIFO. It rises
  // between the edges of samples 917 and 918, and the first pop frees its
  // entry for the sample of the third rx_clk edge after it, so samples 918
  // and 919 are dropped. The re-centre must fall on the first sample after
  // the gap, which keeps the alignment, so its residual is a bypass value.
  localparam int OVERFLOW_FIRST_DROP = 918;
  localparam int OVERFLOW_STALL_FROM = OVERFLOW_FIRST_DROP - 2 - RX_FIFO_DEPTH;

  task automatic events_overflow();
    logic [31:0] status;

    power_reads_until(OVERFLOW_STALL_FROM - 10, "steady state before the overflow");
    at_sample(OVERFLOW_STALL_FROM);
    wait (got_count >= OVERFLOW_STALL_FROM);
    disturb("res_ready low");
    set_ready(READY_LOW);
    power_reading = 1'b1;
    fork
      begin
        wait (rx_offered >= OVERFLOW_FIRST_DROP);
        wait_core(4);
        set_ready(READY_HIGH);
        power_reading = 1'b0;
      end
      while (power_reading) power_read_any("res_ready low until the overflow: RES_POWER holds");
    join
    recentres_expected++;

    at_sample(930);
    read_reg(ADDR_STATUS, status);
    if (status[8] !== 1'b1) fail("RX_OVERFLOW not set after the receive FIFO overflowed");
    write_reg(ADDR_STATUS, RX_OVERFLOW);
    read_reg(ADDR_STATUS, status);
    if (status[8] !== 1'b0) fail("RX_OVERFLOW still set after its W1C once the FIFO drained");
    overflow_gap = OVERFLOW_FIRST_DROP;
    power_reads_until(session.rx_count, "after the overflow");
  endtask

  // The receive reset covers the edges of samples 500 to 503. The release
  // comes shortly after a falling rx_clk edge, clear of the synchronizer's
  // window, so the write side takes samples again from the tenth rising
  // edge after it, and the first period after it is a bypassed re-centre.
  localparam int RX_RESET_FIRST_EDGE = 10;

  // The reference stream resumes at the tenth tx_clk edge after its
  // release, and no period is fresh until about BULK_DELAY periods after
  // the re-centre on it, so half of that after the tenth edge is bypass.
  localparam int TX_RESET_FIRST_EDGE = 10;

  task automatic events_resets_data();
    int released;
    int residual;
    int k;

    power_reads_until(490, "steady state before rx_rst_n");
    at_sample(500);
    disturb("rx_rst_n");
    power_needs("in rx_rst_n");
    power_needs("first cycle after rx_rst_n");
    @(negedge rx_clk);
    rx_rst_n = 1'b0;
    power_reading  = 1'b1;
    power_released = 1'b0;
    fork
      begin
        repeat (3) @(negedge rx_clk);
        power_reading = 1'b0;
        // released at a drive point, clear of both clocks' edges
        @(negedge rx_clk);
        @(axi_tick);
        rx_rst_n = 1'b1;
        released = rx_offered;
        residual = got_count;
        power_released = 1'b1;
      end
      power_reads_in_reset("rx_rst_n");
    join
    recentres_expected++;

    wait (got_count > residual);
    k = find_bypass_run(residual, released, released + 2 * RX_RESET_FIRST_EDGE, 1);
    if (k < 0) begin
      fail($sformatf("first residual after the rx reset (%0d) is no bypass of samples %0d to %0d",
                     $signed(got_value[residual]), released, released + 2 * RX_RESET_FIRST_EDGE));
    end else begin
      if (k != released + RX_RESET_FIRST_EDGE - 1)
        fail($sformatf("sample %0d on edge %0d after the rx reset release was the first taken, expected edge %0d",
                       k, k - released + 1, RX_RESET_FIRST_EDGE));
      note_relink(residual, k, k, 1);
      sample_offset = k - residual;
    end

    power_reads_until(2191, "between the rx and tx resets");
    at_sample(2201);
    disturb("tx_rst_n");
    power_needs("in tx_rst_n");
    power_needs("first cycle after tx_rst_n");
    @(negedge tx_clk);
    tx_rst_n    = 1'b0;
    bypass_from = rx_offered + 2;
    power_reading  = 1'b1;
    power_released = 1'b0;
    fork
      begin
        wait (rx_offered >= 2202);
        power_reading = 1'b0;
        wait (rx_offered >= 2203);
        @(negedge tx_clk);
        @(axi_tick);
        tx_rst_n    = 1'b1;
        bypass_to   = rx_offered + TX_RESET_FIRST_EDGE + session.bulk_delay / 2;
        power_released = 1'b1;
      end
      power_reads_in_reset("tx_rst_n");
    join
    recentres_expected++;
    power_reads_until(session.rx_count, "after the tx reset");
  endtask

  // After a core reset each write side takes samples again from the eighth
  // or ninth edge of its clock after the release.
  localparam int CORE_RESET_FIRST_EDGE = 8;
  localparam int CORE_RESET_LAST_EDGE  = 9;

  // A core_rst_n pulse shorter than a core_clk period, between two rising
  // edges, must still reset the core domain through the synchronizer. It
  // is preceded by an overflow, so that it has a sticky bit to clear.
  task automatic core_reset_pulse();
    logic [31:0] value;
    logic [1:0]  response;
    longint      accepted;
    longint      accept_edge;
    longint      dropped;
    int          low;
    int          residual;

    // overflow from sample 400
    power_reads_until(390, "steady state before the overflow");
    at_sample(400);
    disturb("res_ready low until RX_OVERFLOW");
    if (!events_modelled) exact_limit = (got_count < exact_limit) ? got_count : exact_limit;
    set_ready(READY_LOW);
    wait_status(RX_OVERFLOW, RX_OVERFLOW, "RX_OVERFLOW before the core reset pulse");
    set_ready(READY_HIGH);

    // The pulse follows a transfer, so that no residual is due on the
    // two edges that the synchronizer holds in reset, and it comes between
    // that transfer and its update, which it must drop. While the backlog
    // drains, the transfer after the rx_clk edge of sample 444 comes within
    // a cycle of that edge, so the pulse ends about 32 cycles before the
    // next rx_clk edge and 10 before the next tx_clk edge, and the model
    // takes the eighth edge of both clocks.
    at_sample(444);
    residual = got_count;
    wait (got_count > residual);
    dropped = power_due;
    @(negedge core_clk);
    disturb("core_rst_n pulse");
    power_needs("first cycle after core_rst_n");
    #(0.1 * core_period_ns);
    core_rst_n = 1'b0;
    #(0.3 * core_period_ns);
    core_rst_n = 1'b1;
    residual   = got_count;
    low        = rx_offered;

    // RES_POWER is cleared within two edges, so the first read may come
    // early enough to see either value; the second one must see 0, and so
    // must one after the edge of the dropped update.
    power_read("first read after a short core_rst_n pulse", 1'b1, accept_edge);
    power_read_any("second read after a short core_rst_n pulse");
    if (dropped < 0 || power_due >= 0 || power_count < 1 || !power_clear[power_count - 1])
      fail($sformatf("the short core_rst_n pulse dropped no update (due %0d)", dropped));
    else
      power_read_at(dropped + 1 + (dropped % 2), "read after the update edge that the short core_rst_n pulse dropped");
    axi_read(ADDR_PERIODS, 0, 0, 1'b0, value, response, accepted);
    if (response !== OKAY || value !== 32'h0)
      fail($sformatf("PERIODS in the first access after the RES_POWER reads after a short core reset pulse: 0x%08h, response %b",
                     value, response));
    read_reg(ADDR_STATUS, value);
    if ((value & (LINK_ACTIVE | COEF_VALID | RX_OVERFLOW | WINDOW_ERROR)) !== 32'h0)
      fail($sformatf("STATUS right after a short core reset pulse: 0x%08h", value));
    expect_reg(ADDR_RECENTRES, 32'h0, "RECENTRES after a short core reset pulse");

    id_check("ID after a short core reset pulse");

    wait_status(LINK_ACTIVE | COEF_VALID, LINK_ACTIVE | COEF_VALID,
                "the link-up that follows a short core reset pulse");
    if (got_count != residual)
      fail($sformatf("%0d residuals left between a short core reset pulse and the new link-up",
                     got_count - residual));
    note_relink(residual, low + CORE_RESET_FIRST_EDGE - 1, low + CORE_RESET_LAST_EDGE - 1, bypass_length());
    power_first_read(1'b0, "first update after a short core_rst_n pulse", 1'b1);
  endtask

  task automatic events_resets_ctrl();
    logic [31:0] value;
    logic [1:0]  response;
    longint      accepted;
    longint      accept_edge;
    int          low;
    int          residual;

    // The overflow and the pulse come before the core reset at sample 500,
    // which clears all that they change, so the RMS bound still holds.
    core_reset_pulse();

    // core reset over samples 500 to 540, then the link comes up by itself
    // Asserted half an axi_clk cycle after a drive point, so that the first
    // read, accepted at the second core_clk edge after the assertion plus
    // one, is the first that must see RES_POWER cleared. Released at the
    // first drive point after the rx_clk edge of sample 539, about 32 cycles
    // before the next rx_clk edge and 10 before the next tx_clk edge, so
    // the model takes the eighth edge of both clocks.
    power_reads_until(490, "after the core_rst_n pulse");
    at_sample(500);
    disturb("core_rst_n");
    @(axi_tick);
    @(negedge core_clk);
    core_rst_n  = 1'b0;
    power_needs("in core_rst_n");
    power_needs("first cycle after core_rst_n");
    residual    = got_count;
    if (!events_modelled) exact_limit = (got_count < exact_limit) ? got_count : exact_limit;
    power_reading  = 1'b1;
    power_released = 1'b0;
    fork
      begin
        wait (rx_offered >= 539);
        power_reading = 1'b0;
        wait (rx_offered >= 540);
        @(axi_tick);
        core_rst_n = 1'b1;
        low        = rx_offered;
        power_released = 1'b1;
      end
      power_reads_in_reset("core_rst_n");
    join

    axi_read(ADDR_PERIODS, 0, 0, 1'b0, value, response, accepted);
    if (response !== OKAY || value !== 32'h0)
      fail($sformatf("PERIODS in the access after the first RES_POWER read after a core reset: 0x%08h, response %b", value, response));
    read_reg(ADDR_STATUS, value);
    if ((value & (COEF_VALID | RX_OVERFLOW | WINDOW_ERROR)) !== 32'h0)
      fail($sformatf("STATUS right after a core reset: 0x%08h", value));
    expect_reg(ADDR_RECENTRES, 32'h0, "RECENTRES after a core reset");

    wait_status(LINK_ACTIVE | COEF_VALID, LINK_ACTIVE | COEF_VALID, "the link-up that follows a core reset");
    if (got_count != residual)
      fail($sformatf("%0d residuals left between the core reset and the new link-up", got_count - residual));
    note_relink(residual, low + CORE_RESET_FIRST_EDGE - 1, low + CORE_RESET_LAST_EDGE - 1, bypass_length());
    power_first_read(1'b1, "first update after core_rst_n", 1'b1);
    recentres_expected = 1;
    periods_base       = residual;

    // register reset at sample 900, link-up at 940. The port takes no
    // read in the axi reset, so a read presented in it waits and is taken
    // at the first ready edge after the release, with the running value.
    power_reads_until(890, "steady state after the core reset");
    at_sample(900);
    disturb("axi_rst_n");
    power_needs("presented in axi_rst_n");
    power_needs("first cycle after axi_rst_n");
    @(axi_tick);
    axi_rst_n = 1'b0;
    repeat (4) @(axi_tick);
    fork
      power_read("first read after axi_rst_n is released, presented in the reset", 1'b1, accept_edge);
      begin
        repeat (8) @(axi_tick);
        axi_rst_n = 1'b1;
      end
    join

    axi_read(ADDR_CTRL, 0, 0, 1'b0, value, response, accepted);
    if (response !== OKAY || value !== 32'h0)
      fail($sformatf("CTRL in the access after the first RES_POWER read after an axi reset: 0x%08h, response %b", value, response));
    id_check("ID after axi_rst_n");
    expect_reg(ADDR_SPAN,       ENGINES,       "SPAN after an axi reset");
    expect_reg(ADDR_BULK_DELAY, 32'd64,        "BULK_DELAY after an axi reset");
    expect_reg(ADDR_STEP,       32'h0,         "STEP after an axi reset");
    expect_reg(ADDR_LOOP_GAIN,  32'h0000_0A02, "LOOP_GAIN after an axi reset");
    expect_reg(ADDR_MU_SHIFT,   32'd2,         "MU_SHIFT after an axi reset");

    wait_status(LINK_ACTIVE, 32'h0, "the link-down that follows an axi reset");
    link_down_window = 1'b1;
    program_registers();
    power_reads_until(936, "link down after the axi reset: RES_POWER holds");
    at_sample(940);
    relink(bypass_length());
    power_reads_until(session.rx_count, "after the axi reset and the link-up");
  endtask

  // The schedules are those that the model's events assume, and every
  // re-centre falls clear of the stamp's open window.
  task automatic session_events();
    case (test_name)
      "linkdown":    events_linkdown();
      "overflow":    events_overflow();
      "resets_data": events_resets_data();
      "resets_ctrl": events_resets_ctrl();
      default: begin
        settings_run();
        power_steady();
      end
    endcase
  endtask

  // ==========================================================================
  // Settings written while running
  // ==========================================================================
  // A write of NAME.writes.hex is accepted at the axi_clk edge that begins
  // cycle V(n) + offset, V(n) being the visible cycle of receive sample n.
  // Edges are numbered as core_cycle reads at them, so V(n) begins at edge
  // rx_edge_cycle[n] + 2 and the axi_clk edges are odd. PHASE is then read
  // in the middle of each of the next four periods.
  localparam int SETTING_WORDS = 10;
  localparam int SETTINGS_MAX  = 64;
  localparam int PHASE_MIDDLE  = 16;

  int          setting_count   = 0;
  logic [31:0] setting_shifts  = '0;
  logic [31:0] setting_words [SETTING_WORDS * SETTINGS_MAX];
  int          setting_session = 0;
  int          settings_done   = 0;

  task automatic settings_load(input string prefix);
    setting_count  = int'(param[6]);
    setting_shifts = param[7];
    if (setting_count == 0) begin
      if (setting_shifts != 0) begin
        fail($sformatf("%s.param.hex: start shifts 0x%0h without writes", prefix, setting_shifts));
        finish_run();
      end
      return;
    end
    if (setting_count > SETTINGS_MAX || events_modelled || marks > 0 ||
        count_words({prefix, ".writes.hex"}) != SETTING_WORDS * setting_count) begin
      fail($sformatf("%s.writes.hex: %0d writes do not fit the case", prefix, setting_count));
      finish_run();
    end
    $readmemh({prefix, ".writes.hex"}, setting_words);
    for (int i = 0; i < setting_count; i++)
      if (setting_words[SETTING_WORDS * i] >= sessions) begin
        fail($sformatf("%s.writes.hex: write %0d names session %0d", prefix, i, setting_words[SETTING_WORDS * i]));
        finish_run();
      end
    $display("case %s: %0d writes while periods run", prefix, setting_count);
  endtask

  // Every earlier session must have made its writes. A session whose
  // writes hold from c0 starts its streams one core_clk cycle later, so
  // that c0 falls on an axi_clk edge.
  task automatic settings_align(input int index);
    int earlier;
    earlier = 0;
    for (int i = 0; i < setting_count; i++)
      if (setting_words[SETTING_WORDS * i] < index) earlier++;
    if (settings_done != earlier)
      fail($sformatf("%0d of %0d writes made before session %0d", settings_done, earlier, index));
    setting_session = index;
    if (setting_shifts[index]) @(negedge core_clk);
  endtask

  // Waits for the rx_clk edge of sample n and returns the edge that begins
  // V(n) + offset.
  task automatic settings_edge(input int sample, input int offset, output longint at_edge);
    wait (rx_offered > sample);
    at_edge = rx_edge_cycle[sample] + 2 + offset;
  endtask

  task automatic setting_write(input int record, output int sample);
    int          base;
    int          offset;
    logic [11:0] address;
    logic [31:0] value;
    logic [3:0]  strobe;
    longint      at_edge;
    longint      accepted;
    string       name;

    base    = SETTING_WORDS * record;
    sample  = int'(setting_words[base + 1]);
    offset  = int'(signed'(setting_words[base + 2]));
    address = setting_words[base + 3][11:0];
    value   = setting_words[base + 4];
    strobe  = setting_words[base + 5][3:0];
    name    = $sformatf("write %0d of 0x%08h to 0x%03h, strobes %b, from V(%0d) + %0d",
                        record, value, address, strobe, sample, offset);
    if (sample + 5 > session.rx_count) begin
      fail({name, ": the session is too short"});
      return;
    end

    settings_edge(sample, offset, at_edge);
    if (at_edge % 2 != 1) begin
      fail($sformatf("%s: V(n) + %0d begins at core edge %0d, which is no axi_clk edge", name, offset, at_edge));
      return;
    end
    while (core_cycle + 1 < at_edge) @(axi_tick);
    if (core_cycle + 1 != at_edge)
      fail($sformatf("%s: drive point for core edge %0d missed", name, at_edge));

    // The period of sample n starts in V(n) only with res_ready high and
    // no backlog.
    if (ready_mode != READY_HIGH || res_ready !== 1'b1 || !latency_watch || got_count + 1 < sample)
      fail($sformatf("%s: res_ready %b, %0d residuals for %0d samples, no place without a backlog",
                     name, res_ready, got_count, sample));
    if ({s_axi_awvalid, s_axi_wvalid, s_axi_bready} !== 3'b000)
      fail({name, ": write channels busy"});

    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = value;
    s_axi_wstrb   = strobe;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    @(posedge axi_clk);
    accepted = core_cycle;
    while (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1) begin
      @(posedge axi_clk);
      accepted = core_cycle;
    end
    if (accepted != at_edge)
      fail($sformatf("%s: accepted at core edge %0d, placed for %0d", name, accepted, at_edge));
    @(axi_tick);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_awaddr  = 12'($urandom);
    s_axi_wdata   = $urandom;
    s_axi_wstrb   = 4'($urandom);
    while (s_axi_bvalid !== 1'b1) @(posedge axi_clk);
    if (s_axi_bresp !== OKAY) fail($sformatf("%s: response %b", name, s_axi_bresp));
    @(axi_tick);
    s_axi_bready = 1'b0;
  endtask

  task automatic phase_read(input int sample, input logic [31:0] expected, input string what);
    logic [31:0] value;
    logic [1:0]  response;
    longint      at_edge;
    longint      accepted;
    settings_edge(sample, PHASE_MIDDLE, at_edge);
    at_edge |= 1;
    while (core_cycle + 1 < at_edge) @(axi_tick);
    axi_read(ADDR_PHASE, 0, 0, 1'b1, value, response, accepted);
    if (2 * accepted + 1 != at_edge)
      fail($sformatf("%s: PHASE read placed for core edge %0d was accepted at %0d", what, at_edge, 2 * accepted + 1));
    if (response !== OKAY || value !== expected)
      fail($sformatf("%s: PHASE in period %0d reads 0x%08h (response %b), the model has 0x%08h",
                     what, sample, value, response, expected));
  endtask

  task automatic settings_run();
    int sample;
    int made;
    made = 0;
    for (int i = 0; i < setting_count; i++) begin
      if (setting_words[SETTING_WORDS * i] != setting_session) continue;
      setting_write(i, sample);
      for (int k = 1; k <= 4; k++)
        phase_read(sample + k, setting_words[SETTING_WORDS * i + 5 + k],
                   $sformatf("write %0d, from V(%0d) + %0d", i, sample,
                             int'(signed'(setting_words[SETTING_WORDS * i + 2]))));
      power_read_any("settings written while running");
      settings_done++;
      made++;
    end
    if (made > 0)
      $display("%0.3f ns  session %0d: %0d writes while periods run, PHASE read after each",
               $realtime, setting_session, made);
  endtask

  // ==========================================================================
  // Sessions
  // ==========================================================================
  int tx_written = 0;
  bit tx_known   = 1'b1;

  task automatic check_relinks();
    int k;
    for (int i = 0; i < relinks; i++) begin
      k = find_bypass_run(relink_residual[i], relink_low[i], relink_high[i], relink_length[i]);
      if (k < 0) begin
        k = find_bypass_run(relink_residual[i], relink_low[i] - 8, relink_high[i] + 64, relink_length[i]);
        fail($sformatf("residuals from %0d on are no run of %0d bypass values of consecutive samples in %0d to %0d%s",
                       relink_residual[i], relink_length[i], relink_low[i], relink_high[i],
                       (k < 0) ? "" : $sformatf(" (the run starts at sample %0d)", k)));
      end else if (i == relinks - 1 && got_count - relink_residual[i] != session.rx_count - k) begin
        fail($sformatf("%0d residuals after the last re-link from sample %0d, expected %0d",
                       got_count - relink_residual[i], k, session.rx_count - k));
      end
    end
  endtask

  // Every event falls on the receive sample that the model assumes: the
  // residual at each mark is the first of a run of bypass values from that
  // sample on.
  task automatic check_marks();
    int k;
    for (int i = 0; i < marks; i++) begin
      k = find_bypass_run(mark_residual[i], mark_sample[i] - 8, mark_sample[i] + 8, mark_length[i]);
      if (k != mark_sample[i])
        fail($sformatf("event mark %0d: residual %0d starts %0d bypass values at sample %0d, the model assumes sample %0d",
                       i, mark_residual[i], mark_length[i], k, mark_sample[i]));
    end
  endtask

  task automatic check_session_end(input int index, input logic [31:0] periods_before,
                                   input logic [31:0] recentres_before);
    logic [31:0] status;
    logic [31:0] value;
    int          span;
    logic [8:0]  base;
    real         rms;
    int          dropped;

    read_reg(ADDR_STATUS, status);
    span = clamp(session.span, 1, ENGINES);

    if (undisturbed) begin
      if (got_count != session.rx_count)
        fail($sformatf("session %0d: %0d residuals for %0d receive samples", index, got_count, session.rx_count));
      if ((status & (LINK_ACTIVE | COEF_VALID | RX_OVERFLOW | WINDOW_ERROR)) !== (LINK_ACTIVE | COEF_VALID))
        fail($sformatf("session %0d: STATUS 0x%08h at the end", index, status));
      if (session.rx_count > session.bulk_delay + 8 && status[3] !== 1'b1)
        fail($sformatf("session %0d: FRESH is 0 at the end", index));
      if (session.rx_count > session.bulk_delay + 64 * span + 16 && status[2] !== 1'b1)
        fail($sformatf("session %0d: FILLED is 0 at the end", index));
      expect_reg(ADDR_PERIODS,   periods_before + session.rx_count, "PERIODS after an undisturbed session");
      power_what = "RES_POWER after an undisturbed session";
      expect_reg(ADDR_RES_POWER, power_expected[session.exp_first + session.rx_count - 1],
                 "RES_POWER after an undisturbed session, from power.hex");
      expect_reg(ADDR_RECENTRES, recentres_before + 1,              "RECENTRES after an undisturbed session");

      // The first period has b = w_first + 1 - BULK_DELAY, and every step
      // adds one, plus one per forward slip, less one per backward slip.
      if (tx_known) begin
        read_reg(ADDR_BASE, value);
        base = 9'(tx_written + 1 - int'(session.bulk_delay) + session.rx_count - 1 +
                  session.slips_forward - session.slips_back);
        if (value[8:0] !== base)
          fail($sformatf("session %0d: BASE.b is %0d, expected %0d from %0d forward and %0d backward slips",
                         index, value[8:0], base, session.slips_forward, session.slips_back));
        if (value[24:16] !== 9'(tx_written + session.tx_count))
          fail($sformatf("session %0d: BASE.w is %0d, expected %0d", index, value[24:16],
                         9'(tx_written + session.tx_count)));
      end
      // The loop's low bits move the phase long before they move a
      // residual, so the phase of the last period is checked exactly.
      expect_reg(ADDR_PHASE, session.phase_last, "PHASE of the last period");
      if ((session.ctrl & CTRL_LOOP) == 0 && session.phase_last !== 32'(session.step * (session.rx_count - 1)))
        fail($sformatf("session %0d: PHASE word 0x%08h of the case is not %0d steps", index,
                       session.phase_last, session.rx_count - 1));
    end else begin
      power_read_any("end of a session with events");
      // A core reset clears both counters.
      if (periods_base >= 0) begin
        expect_reg(ADDR_PERIODS,   32'(got_count - periods_base), "PERIODS since the core reset");
        expect_reg(ADDR_RECENTRES, 32'(recentres_expected),       "RECENTRES since the core reset");
      end else begin
        read_reg(ADDR_RECENTRES, value);
        if (value - recentres_before < recentres_expected)
          fail($sformatf("session %0d: %0d re-centres, expected at least %0d",
                         index, value - recentres_before, recentres_expected));
      end
      // Samples that meet a full FIFO while the link is down set no flag.
      if ((status & (WINDOW_ERROR | ((overflow_gap > 0) ? 32'h0 : RX_OVERFLOW))) !== 32'h0)
        fail($sformatf("session %0d: STATUS 0x%08h at the end", index, status));
      if (overflow_gap > 0) begin
        dropped = session.rx_count - got_count;
        if (dropped < 1 || dropped > 4)
          fail($sformatf("session %0d: %0d receive samples lost in the overflow, expected 1 to 4", index, dropped));
        else if (got_value[overflow_gap] !== bypass_value(overflow_gap + dropped))
          fail($sformatf("residual of sample %0d after the overflow gap: expected the bypass %0d of a re-centre, seen %0d%s",
                         overflow_gap + dropped, $signed(bypass_value(overflow_gap + dropped)),
                         $signed(got_value[overflow_gap]), bypass_near(overflow_gap, dropped)));
      end
      check_relinks();
      check_marks();
      if (events_modelled) begin
        if (got_count != session.exact_count)
          fail($sformatf("session %0d: %0d residuals through the events, the model has %0d",
                         index, got_count, session.exact_count));
        power_what = "RES_POWER at the end of a session with events";
        expect_reg(ADDR_RES_POWER, power_expected[session.exp_first + session.exact_count - 1],
                   "RES_POWER at the end of a session with events, from power.hex");
      end
      for (int k = bypass_from; k < bypass_to && k - sample_offset < got_count; k++)
        if (got_value[k - sample_offset] !== bypass_value(k))
          fail($sformatf("residual of sample %0d around the reference reset: expected bypass %0d, seen %0d",
                         k, $signed(bypass_value(k)), $signed(got_value[k - sample_offset])));
    end

    if (session.rms_bound > 0) begin
      if (!rms_within(session.rms_bound, rms))
        fail($sformatf("session %0d: RMS of the last residuals %0.1f, bound %0d", index, rms, session.rms_bound));
      else
        $display("session %0d: RMS of the last residuals %0.1f, bound %0d", index, rms, session.rms_bound);
    end
  endtask

  task automatic run_session(input int index);
    logic [31:0] periods_before;
    logic [31:0] recentres_before;

    session = session_params(index);
    $display("%0.3f ns  session %0d: %0d rx, %0d tx, CTRL 0x%0h, SPAN %0d, BULK_DELAY %0d, STEP 0x%08h, %0d exact",
             $realtime, index, session.rx_count, session.tx_count, session.ctrl, session.span,
             session.bulk_delay, session.step, session.exact_count);

    program_registers();
    read_reg(ADDR_PERIODS,   periods_before);
    read_reg(ADDR_RECENTRES, recentres_before);
    power_read_any("link down before the session");

    got_count          = 0;
    rx_offered         = 0;
    exact_limit        = session.exact_count;
    residual_limit     = session.rx_count;
    relinks            = 0;
    bypass_from        = 0;
    bypass_to          = 0;
    recentres_expected = 1;
    periods_base       = -1;
    overflow_gap       = 0;
    sample_offset      = 0;
    undisturbed        = 1'b1;
    traffic_shaped     = 1'b0;
    session_open       = 1'b1;
    set_ready(READY_HIGH);
    latency_watch      = 1'b1;
    latency_mapped     = 1'b1;

    if (test_name == "span") link_up_span_late(session.ctrl);
    else link_up(session.ctrl);
    settings_align(index);
    start_streams();
    if (index == 0) begin
      power_first_read(1'b1, "first update of the case", 1'b1);
      held_reads_all(HOLD_CYCLES, "start of the case", ~(FILLED | FRESH), LINK_ACTIVE | COEF_VALID);
    end
    fork
      shape_traffic();
      session_events();
    join
    settle(undisturbed ? session.rx_count : 0);
    check_session_end(index, periods_before, recentres_before);

    link_down();
    session_open   = 1'b0;
    latency_mapped = 1'b0;
    if (undisturbed) tx_written += session.tx_count;
    else tx_known = 1'b0;

    // A receive reset while the link is down must not wake the data path.
    if (test_name == "resets_data" && index == 0) begin
      @(negedge rx_clk) rx_rst_n = 1'b0;
      repeat (3) @(negedge rx_clk);
      rx_rst_n = 1'b1;
      repeat (4) @(negedge rx_clk);
    end
  endtask

  task automatic run_sessions();
    // P runs from 0 after the reset of the run, on the case's power.hex.
    power_next = 0;
    power_needs("steady state");
    for (int i = 0; i < sessions; i++) run_session(i);
    if ((test_name == "workload" || test_name == "lag10") && !power_probed)
      fail("the RES_POWER probe did not run");
    if (test_name == "workload") begin
      if (drain_residuals == 0) begin
        fail("no backlog drain was measured");
      end else begin
        longint tenths;
        tenths = (10 * drain_cycles + drain_residuals / 2) / drain_residuals;
        $display("FIGURE cycles_per_sample %0d.%0d", tenths / 10, tenths % 10);
        if (tenths > 10 * ACCEPT_CYCLES)
          fail($sformatf("the backlog drained at %0d.%0d cycles per sample, at most %0d",
                         tenths / 10, tenths % 10, ACCEPT_CYCLES));
      end
    end
  endtask

  // ==========================================================================
  // Register test
  // ==========================================================================
  task automatic regs_defaults(input string what);
    id_check(what);
    expect_reg(ADDR_CTRL,       32'h0,         what);
    expect_reg(ADDR_SPAN,       ENGINES,       what);
    expect_reg(ADDR_BULK_DELAY, 32'd64,        what);
    expect_reg(ADDR_STEP,       32'h0,         what);
    expect_reg(ADDR_LOOP_GAIN,  32'h0000_0A02, what);
    expect_reg(ADDR_MU_SHIFT,   32'd2,         what);
  endtask

  task automatic regs_map();
    logic [31:0] value;
    logic [1:0]  response;
    longint      accepted;
    logic [11:0] unmapped [5] = '{12'h034, 12'h038, 12'h0FC, 12'h404, 12'hFFC};
    int          span_in  [8] = '{0, 1, 2, 3, 4, 5, 6, 7};
    int          bulk_in  [8] = '{0, 7, 8, 9, 300, 488, 489, 511};
    int          bulk_out [8] = '{8, 8, 8, 9, 300, 488, 488, 488};

    regs_defaults("default after reset");
    expect_reg(ADDR_STATUS,    32'h0, "STATUS default");
    expect_reg(ADDR_PHASE,     32'h0, "PHASE default");
    expect_reg(ADDR_BASE,      32'h0, "BASE default");
    expect_reg(ADDR_RECENTRES, 32'h0, "RECENTRES default");
    expect_reg(ADDR_PERIODS,   32'h0, "PERIODS default");
    power_what = "RES_POWER default";
    expect_reg(ADDR_RES_POWER, 32'h0, "RES_POWER default");

    // RES_POWER (release 1.1): mapped and read-only, OKAY for both
    axi_write(ADDR_RES_POWER, 32'hFFFF_FFFF, 4'hF, 0, 0, 0, response, accepted);
    if (response !== OKAY)
      fail($sformatf("write of RES_POWER at 0x030: response %b, expected OKAY", response));
    power_what = "RES_POWER after a write";
    axi_read(ADDR_RES_POWER, 0, 0, 1'b0, value, response, accepted);
    if (response !== OKAY || value !== 32'h0)
      fail($sformatf("read of RES_POWER at 0x030 after a write: 0x%08h, response %b, expected 0 and OKAY", value, response));
    power_what = "RES_POWER at offset 0x033";
    expect_reg(12'h033, 32'h0, "RES_POWER at offset 0x033");

    // unmapped addresses, from 0x034 on
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], 0, 0, 1'b0, value, response, accepted);
      if (response !== SLVERR || value !== 32'h0)
        fail($sformatf("read of unmapped 0x%03h: 0x%08h, response %b", unmapped[i], value, response));
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, 0, 0, 0, response, accepted);
      if (response !== SLVERR)
        fail($sformatf("write of unmapped 0x%03h: response %b", unmapped[i], response));
    end
    regs_defaults("after writes to unmapped addresses");

    // address bits [1:0]
    expect_reg(12'h003, id_model, "ID at offset 3");
    write_reg(12'h012, 32'h5555_AAAA);
    expect_reg(ADDR_STEP, 32'h5555_AAAA, "STEP written at offset 0x012");

    // fields and clamps
    write_reg(ADDR_CTRL, 32'hFFFF_FFFE);
    expect_reg(ADDR_CTRL, 32'h0000_000E, "CTRL reserved bits");
    write_reg(ADDR_CTRL, 32'h0);
    foreach (span_in[i]) begin
      write_reg(ADDR_SPAN, span_in[i]);
      expect_reg(ADDR_SPAN, clamp(span_in[i], 1, ENGINES), $sformatf("SPAN after a write of %0d", span_in[i]));
    end
    foreach (bulk_in[i]) begin
      write_reg(ADDR_BULK_DELAY, bulk_in[i]);
      expect_reg(ADDR_BULK_DELAY, bulk_out[i], $sformatf("BULK_DELAY after a write of %0d", bulk_in[i]));
    end
    foreach (unmapped[i]) begin
      write_reg(ADDR_STEP, 32'h8000_0001 ^ (32'h1111_1111 * i));
      expect_reg(ADDR_STEP, 32'h8000_0001 ^ (32'h1111_1111 * i), "STEP pattern");
    end
    write_reg(ADDR_LOOP_GAIN, 32'hFFFF_FFFF);
    expect_reg(ADDR_LOOP_GAIN, 32'h0000_1F1F, "LOOP_GAIN reserved bits");
    write_reg(ADDR_MU_SHIFT, 32'hFFFF_FFFF);
    expect_reg(ADDR_MU_SHIFT, 32'h0000_000F, "MU_SHIFT reserved bits");
    write_reg(ADDR_STATUS, 32'hFFFF_FCFF);
    expect_reg(ADDR_STATUS, 32'h0, "STATUS after a write of ones outside the W1C bits");
    write_reg(ADDR_STATUS, RX_OVERFLOW | WINDOW_ERROR);
    expect_reg(ADDR_STATUS, 32'h0, "STATUS after a W1C of clear bits");

    // read-only registers
    write_reg(ADDR_ID,        32'h0);
    write_reg(ADDR_PHASE,     32'hFFFF_FFFF);
    write_reg(ADDR_BASE,      32'hFFFF_FFFF);
    write_reg(ADDR_RECENTRES, 32'hFFFF_FFFF);
    write_reg(ADDR_PERIODS,   32'hFFFF_FFFF);
    write_reg(ADDR_RES_POWER, 32'hFFFF_FFFF);
    power_what = "RES_POWER after a write";
    expect_reg(ADDR_RES_POWER, 32'h0,    "RES_POWER after a write");
    expect_reg(ADDR_ID,        id_model, "ID after a write");
    expect_reg(ADDR_PHASE,     32'h0,    "PHASE after a write");
    expect_reg(ADDR_BASE,      32'h0,    "BASE after a write");
    expect_reg(ADDR_RECENTRES, 32'h0,    "RECENTRES after a write");
    expect_reg(ADDR_PERIODS,   32'h0,    "PERIODS after a write");
  endtask

  task automatic regs_strobes();
    logic [1:0] response;
    longint     accepted;

    write_reg(ADDR_STEP, 32'h0);
    axi_write(ADDR_STEP, 32'hAABB_CCDD, 4'b0001, 0, 0, 0, response, accepted);
    expect_reg(ADDR_STEP, 32'h0000_00DD, "STEP after strobe 0001");
    axi_write(ADDR_STEP, 32'h1122_3344, 4'b0100, 0, 0, 0, response, accepted);
    expect_reg(ADDR_STEP, 32'h0022_00DD, "STEP after strobe 0100");
    axi_write(ADDR_STEP, 32'hAABB_CCDD, 4'b1010, 0, 0, 0, response, accepted);
    expect_reg(ADDR_STEP, 32'hAA22_CCDD, "STEP after strobe 1010");
    axi_write(ADDR_STEP, 32'h0, 4'b0000, 0, 0, 0, response, accepted);
    expect_reg(ADDR_STEP, 32'hAA22_CCDD, "STEP after strobe 0000");

    write_reg(ADDR_CTRL, 32'h0);
    axi_write(ADDR_CTRL, 32'h0000_000C, 4'b1110, 0, 0, 0, response, accepted);
    expect_reg(ADDR_CTRL, 32'h0, "CTRL after a write without strobe 0");

    write_reg(ADDR_LOOP_GAIN, 32'h0000_0E02);
    axi_write(ADDR_LOOP_GAIN, 32'h0000_1515, 4'b0010, 0, 0, 0, response, accepted);
    expect_reg(ADDR_LOOP_GAIN, 32'h0000_1502, "LOOP_GAIN after strobe 0010");

    write_reg(ADDR_BULK_DELAY, 32'd64);
    axi_write(ADDR_BULK_DELAY, 32'h0000_0100, 4'b0010, 0, 0, 0, response, accepted);
    expect_reg(ADDR_BULK_DELAY, 32'd320, "BULK_DELAY after strobe 0010");
    axi_write(ADDR_BULK_DELAY, 32'h0000_01AB, 4'b0001, 0, 0, 0, response, accepted);
    expect_reg(ADDR_BULK_DELAY, 32'd427, "BULK_DELAY after strobe 0001");

    axi_write(ADDR_MU_SHIFT, 32'h0000_0009, 4'b1110, 0, 0, 0, response, accepted);
    expect_reg(ADDR_MU_SHIFT, 32'h0000_000F, "MU_SHIFT after a write without strobe 0");
  endtask

  // Address and data in either order, and late ready on the responses.
  task automatic regs_handshakes();
    logic [31:0] value;
    logic [1:0]  response;
    longint      accepted;

    axi_write(ADDR_STEP, 32'h0101_0101, 4'hF, 0, 3, 0, response, accepted);
    expect_reg(ADDR_STEP, 32'h0101_0101, "STEP written address first");
    axi_write(ADDR_STEP, 32'h0202_0202, 4'hF, 3, 0, 4, response, accepted);
    expect_reg(ADDR_STEP, 32'h0202_0202, "STEP written data first");
    axi_write(ADDR_STEP, 32'h0303_0303, 4'hF, 1, 1, 5, response, accepted);
    axi_read(ADDR_STEP, 2, 5, 1'b0, value, response, accepted);
    if (value !== 32'h0303_0303 || response !== OKAY)
      fail($sformatf("STEP read with late rready: 0x%08h, response %b", value, response));
  endtask

  // A second request is presented while the first response waits for its
  // ready. It must wait too, and the held response must not change.
  task automatic regs_back_pressure();
    logic [1:0] response;

    write_reg(ADDR_STEP, 32'h1357_9BDF);
    write_reg(ADDR_MU_SHIFT, 32'd6);

    // reads
    @(axi_tick);
    s_axi_araddr  = ADDR_STEP;
    s_axi_arvalid = 1'b1;
    do @(posedge axi_clk); while (s_axi_arready !== 1'b1);
    @(axi_tick);
    s_axi_araddr  = ADDR_MU_SHIFT;
    repeat (6) @(axi_tick);
    if (s_axi_rvalid !== 1'b1 || s_axi_rdata !== 32'h1357_9BDF)
      fail($sformatf("first read not held while a second waits: rvalid %b, rdata 0x%08h", s_axi_rvalid, s_axi_rdata));
    s_axi_rready = 1'b1;
    do @(posedge axi_clk); while (s_axi_rvalid !== 1'b1);
    @(axi_tick);
    s_axi_rready = 1'b0;
    do @(posedge axi_clk); while (s_axi_arready !== 1'b1);
    @(axi_tick);
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b1;
    do @(posedge axi_clk); while (s_axi_rvalid !== 1'b1);
    if (s_axi_rdata !== 32'd6) fail($sformatf("second read returned 0x%08h, expected 6", s_axi_rdata));
    @(axi_tick);
    s_axi_rready = 1'b0;

    // writes
    axi_write_request(ADDR_STEP, 32'h2468_ACE0);
    fork
      axi_write_request(ADDR_MU_SHIFT, 32'd11);
      begin
        repeat (6) @(axi_tick);
        if (s_axi_bvalid !== 1'b1) fail("no response held for the first write");
        s_axi_bready = 1'b1;
        do @(posedge axi_clk); while (s_axi_bvalid !== 1'b1);
        response = s_axi_bresp;
        @(axi_tick);
        s_axi_bready = 1'b0;
      end
    join
    s_axi_bready = 1'b1;
    do @(posedge axi_clk); while (s_axi_bvalid !== 1'b1);
    @(axi_tick);
    s_axi_bready = 1'b0;
    if (response !== OKAY) fail($sformatf("first of two writes: response %b", response));
    expect_reg(ADDR_STEP,     32'h2468_ACE0, "STEP after a write held by its response");
    expect_reg(ADDR_MU_SHIFT, 32'd11,        "MU_SHIFT written behind a held response");

    held_reads_all(8, "register test, no traffic", 32'hFFFF_FFFF, 32'h0);
  endtask

  // Presents a write from a drive point and returns once both channels are
  // taken, leaving the response to the caller.
  task automatic axi_write_request(input logic [11:0] address, input logic [31:0] value);
    bit aw_taken;
    bit w_taken;
    s_axi_awaddr  = address;
    s_axi_wdata   = value;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    aw_taken      = 1'b0;
    w_taken       = 1'b0;
    while (!(aw_taken && w_taken)) begin
      @(posedge axi_clk);
      if (s_axi_awvalid && s_axi_awready === 1'b1) aw_taken = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)   w_taken  = 1'b1;
      @(axi_tick);
      if (aw_taken) s_axi_awvalid = 1'b0;
      if (w_taken)  s_axi_wvalid  = 1'b0;
    end
  endtask

  // A read and a write of one register accepted in the same cycle: the read
  // returns the old value. The write's accept is the later of its two.
  task automatic regs_same_cycle();
    logic [31:0] value;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    longint      write_cycle;
    longint      read_cycle;
    int          delays [4][3] = '{'{0, 0, 0}, '{0, 1, 1}, '{1, 0, 1}, '{0, 0, 1}};
    int          coincident;
    logic [31:0] old_value;
    logic [31:0] new_value;

    coincident = 0;
    foreach (delays[i]) begin
      old_value = 32'h1000_0000 + i;
      new_value = 32'h2000_0000 + i;
      write_reg(ADDR_STEP, old_value);
      fork
        axi_write(ADDR_STEP, new_value, 4'hF, delays[i][0], delays[i][1], 0, write_response, write_cycle);
        axi_read(ADDR_STEP, delays[i][2], 0, 1'b0, value, read_response, read_cycle);
      join
      if (read_cycle == write_cycle) coincident++;
      if (value !== ((read_cycle > write_cycle) ? new_value : old_value))
        fail($sformatf("read accepted %0d cycles after the write returned 0x%08h",
                       read_cycle - write_cycle, value));
      expect_reg(ADDR_STEP, new_value, "STEP after a write beside a read");
    end
    if (coincident == 0) fail("no read and write of one register were accepted in the same cycle");
  endtask

  // RX_OVERFLOW is set by every receive sample while the FIFO stays full.
  // A W1C accepted in cycle c followed by a read in c + 1 sees the bit set
  // only when the hardware set it in cycle c. Sweeping c over one sample
  // period must find that cycle once, and clear the bit elsewhere.
  task automatic load_regs_vectors();
    string prefix;
    int    words [3];
    string suffix [3] = '{"rx", "exp", "power"};
    void'($value$plusargs("cases=%s", cases_dir));
    prefix = {cases_dir, "/regs"};
    foreach (suffix[i]) begin
      words[i] = count_words({prefix, ".", suffix[i], ".hex"});
      if (words[i] < 1 || words[i] > 4096) begin
        fail($sformatf("%s.%s.hex has %0d words, expected 1 to 4096", prefix, suffix[i], words[i]));
        finish_run();
      end
    end
    if (words[1] != words[2]) begin
      fail($sformatf("%s: %0d residuals and %0d RES_POWER values", prefix, words[1], words[2]));
      finish_run();
    end
    rx_source.load({prefix, ".rx.hex"});
    $readmemh({prefix, ".exp.hex"}, expected);
    $readmemh({prefix, ".power.hex"}, power_expected);
    power_words = words[2];
    check_power_words(prefix);
  endtask

  // The first stream of the register test leaves 24 residuals with
  // res_ready high, and then fills the output stage and the receive FIFO.
  localparam int REGS_READY_RESIDUALS = 24;
  localparam int REGS_FIRST_STREAM    = REGS_READY_RESIDUALS + 2 + RX_FIFO_DEPTH;

  // The second stream meets a full receive FIFO, and the port must take it
  // up again at the sample that the model's vectors assume.
  task automatic regs_check_resume();
    int first;
    int seen;
    int model;
    first = REGS_FIRST_STREAM;
    seen  = find_bypass_run(first, 0, 200, 8);
    model = -1;
    for (int k = 0; k <= 200 && model < 0; k++) begin
      model = k;
      for (int j = 0; j < 8; j++)
        if (expected[first + j] !== bypass_value(k + j)) model = -1;
    end
    if (seen != model || model < 0)
      fail($sformatf("the second stream resumed at sample %0d, the model assumes sample %0d", seen, model));
  endtask

  task automatic regs_sticky();
    logic [31:0] value;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    longint      write_cycle;
    longint      read_cycle;
    int          kept;
    int          cleared;
    int          residual;

    // The model's vectors start with full-scale bypass residuals: -32768
    // from P = 0 (square 2^30), then 32764 and -32768 again.
    load_regs_vectors();
    tx_source.fill_random(4096);
    session               = '{default: 0};
    session.rx_count      = 4096;
    session.tx_count      = 4096;
    session.bulk_delay    = 64;
    session.exact_count   = power_words;
    got_count             = 0;
    rx_offered            = 0;
    exact_limit           = power_words;
    residual_limit        = power_words;
    power_next            = 0;
    session_open          = 1'b1;
    latency_mapped        = 1'b1;
    set_ready(READY_HIGH);

    // LINK_UP written 0 during FLUSH: FLUSH finishes with its clear pass,
    // then DRAIN and DOWN, and no period starts.
    write_reg(ADDR_CTRL, CTRL_LINK_UP);
    write_reg(ADDR_CTRL, 32'h0);
    wait_core(34 * 8);
    expect_reg(ADDR_STATUS,    COEF_VALID, "STATUS after LINK_UP was withdrawn in FLUSH");
    expect_reg(ADDR_PERIODS,   32'h0,      "PERIODS after LINK_UP was withdrawn in FLUSH");
    expect_reg(ADDR_RECENTRES, 32'h0,      "RECENTRES after LINK_UP was withdrawn in FLUSH");

    link_up(32'h0);
    expect_reg(ADDR_STATUS, LINK_ACTIVE | COEF_VALID, "STATUS after the first link-up");

    // Until the reference samples are fresh every residual is a bypass
    // value. The last 22 samples of the stream fill the output stage and
    // the receive FIFO without a drop, which must set no flag.
    session.rx_count = REGS_FIRST_STREAM;
    start_streams();
    power_first_read(1'b1, "register test, first full-scale residual", 1'b1);
    held_reads_all(HOLD_CYCLES, "register test, first stream", ~(FILLED | FRESH), LINK_ACTIVE | COEF_VALID);
    if (got_count >= REGS_READY_RESIDUALS)
      fail($sformatf("held reads of the register test ran on to residual %0d", got_count));
    wait (got_count >= REGS_READY_RESIDUALS);
    set_ready(READY_LOW);
    for (int i = 0; i < REGS_READY_RESIDUALS; i++)
      if (got_value[i] !== bypass_value(i))
        fail($sformatf("residual %0d before the reference is fresh: expected %0d, seen %0d",
                       i, $signed(bypass_value(i)), $signed(got_value[i])));
    power_read_any("register test, after full-scale bypass residuals");
    wait (rx_offered >= session.rx_count);
    wait_core(34 * 8);
    read_reg(ADDR_STATUS, value);
    if (value[8] !== 1'b0) fail("RX_OVERFLOW set by a full receive FIFO with no sample dropped");

    // samples are dropped from here on
    latency_mapped   = 1'b0;
    session.rx_count = 4096;
    start_streams();
    wait_status(RX_OVERFLOW, RX_OVERFLOW, "RX_OVERFLOW with res_ready held low");
    residual = got_count;

    kept    = 0;
    cleared = 0;
    for (int c = 0; c < 17; c++) begin
      @(posedge rx_clk);
      repeat (c) @(axi_tick);
      fork
        axi_write(ADDR_STATUS, RX_OVERFLOW, 4'hF, 0, 0, 0, write_response, write_cycle);
        axi_read(ADDR_STATUS, 1, 0, 1'b0, value, read_response, read_cycle);
      join
      if (read_cycle != write_cycle + 1) begin
        fail($sformatf("STATUS read accepted %0d cycles after its W1C, not 1", read_cycle - write_cycle));
      end else if (value[8] === 1'b1) begin
        kept++;
      end else begin
        cleared++;
      end
    end
    $display("W1C sweep over one sample period: RX_OVERFLOW kept %0d times, cleared %0d times", kept, cleared);
    if (kept == 0) fail("no W1C of RX_OVERFLOW met its hardware set: the clear must lose");
    if (cleared == 0) fail("W1C never cleared RX_OVERFLOW");

    // The sample after the gap is re-centred once the 20 queued ahead of
    // it have left.
    set_ready(READY_HIGH);
    wait_core(34 * 24);
    power_update_reads("register test");
    for (int i = 0; i < 24; i++) power_read_any("register test, random residuals");
    if (power_now == 0) fail("no residual power built up in the register test");
    regs_check_resume();
    write_reg(ADDR_STATUS, RX_OVERFLOW);
    read_reg(ADDR_STATUS, value);
    if (value[8] !== 1'b0) fail("RX_OVERFLOW still set after its W1C once the FIFO drained");
    read_reg(ADDR_RECENTRES, value);
    if (value < 2) fail($sformatf("RECENTRES is %0d after link-up and overflow", value));
    read_reg(ADDR_STATUS, value);
    if (value[9] !== 1'b0) fail("WINDOW_ERROR set in the register test");

    write_reg(ADDR_CTRL, 32'h0);
    wait_status(LINK_ACTIVE, 32'h0, "LINK_ACTIVE = 0 after link-down");
    link_down_window = 1'b1;
    power_read_any("register test, link down");
    if (got_count != power_words)
      fail($sformatf("%0d residuals in the register test, the model has %0d", got_count, power_words));
    session.rx_count = 0;
    session.tx_count = 0;
    start_streams();
    wait_core(34 * 8);
    session_open = 1'b0;
  endtask

  // A write and a read wait for their responses when axi_rst_n asserts.
  // Both are lost, every ready stays low in reset, and the registers
  // return to their defaults.
  task automatic regs_reset();
    logic [31:0] value;
    logic [1:0]  response;
    longint      accepted;
    int          waited;
    logic [2:0]  taken;

    write_reg(ADDR_STEP, 32'h1234_5678);
    write_reg(ADDR_MU_SHIFT, 32'd9);

    @(axi_tick);
    s_axi_awaddr  = ADDR_STEP;
    s_axi_wdata   = 32'hCAFE_0001;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_araddr  = ADDR_MU_SHIFT;
    s_axi_arvalid = 1'b1;
    waited = 0;
    while ((s_axi_awvalid || s_axi_wvalid || s_axi_arvalid) && waited < 16) begin
      @(posedge axi_clk);
      taken = {s_axi_awready === 1'b1, s_axi_wready === 1'b1, s_axi_arready === 1'b1};
      @(axi_tick);
      if (taken[2]) s_axi_awvalid = 1'b0;
      if (taken[1]) s_axi_wvalid  = 1'b0;
      if (taken[0]) s_axi_arvalid = 1'b0;
      waited++;
    end
    repeat (3) @(axi_tick);
    if (s_axi_bvalid !== 1'b1 || s_axi_rvalid !== 1'b1)
      fail("no pending responses to lose in the axi reset");

    axi_rst_n = 1'b0;
    repeat (4) @(axi_tick);
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_arvalid = 1'b1;
    repeat (4) @(axi_tick);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    axi_rst_n = 1'b1;

    axi_read(ADDR_STEP, 0, 0, 1'b1, value, response, accepted);
    if (value !== 32'h0 || response !== OKAY)
      fail($sformatf("STEP in the first access after an axi reset: 0x%08h, response %b", value, response));
    regs_defaults("after an axi reset");
    power_read_any("register test, after an axi reset");
  endtask

  // test_mode hands the reset pin straight to the logic, so the readies
  // rise on the first axi_clk edge after the release. Without it they wait
  // for both synchronizer stages.
  task automatic regs_test_mode();
    bit [1:0] early;
    for (int mode = 0; mode < 2; mode++) begin
      @(axi_tick);
      test_mode = mode[0];
      @(axi_tick);
      axi_rst_n = 1'b0;
      repeat (4) @(axi_tick);
      axi_rst_n = 1'b1;
      @(axi_tick);
      early[mode] = s_axi_awready === 1'b1 && s_axi_wready === 1'b1 && s_axi_arready === 1'b1;
      repeat (4) @(axi_tick);
    end
    test_mode = 1'b0;
    if (early !== 2'b10)
      fail($sformatf("readies one edge after an axi reset: %b without test_mode, %b with it",
                     early[0], early[1]));
    regs_defaults("after an axi reset in test mode");
    power_read_any("register test, after an axi reset in test mode");
  endtask

  // A core reset falls while res_valid waits for res_ready, with the spare
  // entry and the receive FIFO holding more residuals behind it. The
  // monitor judges res_valid from the first rise after the fall. LINK_UP is
  // written 0 during the reset, so nothing of the old stream may leave.
  task automatic regs_core_reset_held();
    logic [31:0] value;
    int          residual;

    session                = '{default: 0};
    session.rx_count       = 12;
    session.tx_count       = 12;
    session.bulk_delay     = 64;
    got_count              = 0;
    rx_offered             = 0;
    exact_limit            = 0;
    residual_limit         = session.rx_count;
    session_open           = 1'b1;
    set_ready(READY_HIGH);

    link_up(32'h0);
    start_streams();
    wait (got_count >= 2);
    set_ready(READY_LOW);
    wait (rx_offered >= session.rx_count);
    wait_core(34 * 2);
    @(negedge core_clk);
    if (res_valid !== 1'b1 || backlog() < 4)
      fail($sformatf("no residual held with entries behind it at the core reset: res_valid %b, %0d residuals waiting",
                     res_valid, backlog()));
    residual = got_count;
    $display("%0.3f ns  core reset with a residual held and %0d more waiting", $realtime, backlog() - 1);
    #(0.3 * core_period_ns);
    core_rst_n       = 1'b0;
    link_down_window = 1'b1;
    write_reg(ADDR_CTRL, 32'h0);
    set_ready(READY_HIGH);
    wait_core(16);
    @(negedge core_clk);
    core_rst_n = 1'b1;

    wait_core(34 * 4);
    if (got_count != residual)
      fail($sformatf("%0d residuals left after a core reset that fell while one was held", got_count - residual));
    read_reg(ADDR_STATUS, value);
    if (value !== 32'h0) fail($sformatf("STATUS after a core reset with a residual held: 0x%08h", value));
    expect_reg(ADDR_PERIODS, 32'h0, "PERIODS after a core reset with a residual held");
    power_what = "RES_POWER after a core reset with a residual held";
    expect_reg(ADDR_RES_POWER, 32'h0, "RES_POWER after a core reset with a residual held");
    session.rx_count = 0;
    session.tx_count = 0;
    start_streams();
    session_open = 1'b0;
  endtask

  task automatic run_regs();
    regs_map();
    regs_strobes();
    regs_handshakes();
    regs_back_pressure();
    regs_same_cycle();
    regs_sticky();
    regs_reset();
    regs_test_mode();
    regs_core_reset_held();
  endtask

  // ==========================================================================
  // Runs without case files
  // ==========================================================================
  // The receive stream holds a distinct 14-bit code at every position. The
  // coefficients are cleared at link-up, and before FILLED the estimate
  // stays zero, so every residual is the bypass value 4 r(n) and names the
  // receive sample that it belongs to.
  localparam int          CODES       = 16384;
  localparam int          CODE_STEP   = 5257;
  localparam int          CODE_OFFSET = 1234;
  localparam logic [31:0] PHASE_K     = 32'd126322568;
  localparam logic [31:0] CTRL_RUN    = 32'h0000_000F;
  localparam logic [31:0] CTRL_BYPASS = CTRL_LINK_UP | CTRL_CLEAR;

  int     position_of [CODES];
  int     rx_position = -1;
  longint rx_rise_of [CODES];
  int     tx_offered  = 0;

  function automatic logic [13:0] code_at(input int position);
    return 14'((position * CODE_STEP + CODE_OFFSET) % CODES);
  endfunction

  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  always @(posedge rx_clk) begin
    if (!case_checks && rx_valid === 1'b1) begin
      rx_position = position_of[rx_data];
      rx_rise_of[rx_position] = core_rises_by(now_ps());
    end
  end

  // Core rise at or before each reference edge, by the count of edges
  longint tx_rise_at [DEPTH];

  always @(posedge tx_clk) begin
    if (!case_checks && tx_valid === 1'b1) begin
      tx_rise_at[tx_offered % DEPTH] = core_rises_by(now_ps());
      tx_offered++;
    end
  end

  function automatic int value_position(input logic [15:0] value);
    if (value[1:0] !== 2'b00) return -1;
    return position_of[value[15:2]];
  endfunction

  // Distance between two stream positions, modulo the code count
  function automatic int position_step(input int from, input int to);
    int step;
    step = (to - from) % CODES;
    if (step < 0) step += CODES;
    if (step >= CODES / 2) step -= CODES;
    return step;
  endfunction

  // Residuals from first on must be bypass values of consecutive receive
  // samples, the first of them at a position from low to high.
  function automatic bit check_stream(input string what, input int first, input int low, input int high);
    int position;
    int previous;
    if (first >= got_count) begin
      fail($sformatf("%s: no residual", what));
      return 1'b0;
    end
    previous = 0;
    for (int i = first; i < got_count; i++) begin
      position = value_position(got_value[i]);
      if (position < 0) begin
        fail($sformatf("%s: residual %0d (%0d) is no bypass value of a receive sample",
                       what, i - first, $signed(got_value[i])));
        return 1'b0;
      end
      if (i == first && (position_step(low, position) < 0 || position_step(position, high) < 0)) begin
        fail($sformatf("%s: the first residual belongs to receive sample %0d, expected one of samples %0d to %0d",
                       what, position, low, high));
        return 1'b0;
      end
      if (i > first && position_step(previous, position) != 1) begin
        fail($sformatf("%s: residual %0d belongs to receive sample %0d, which follows sample %0d",
                       what, i - first, position, previous));
        return 1'b0;
      end
      previous = position;
    end
    return 1'b1;
  endfunction

  task automatic await_residuals(input int count, input string what);
    int target;
    int waited;
    target = got_count + count;
    waited = 0;
    while (got_count < target && waited < 40 * RX_CYCLES * count) begin
      @(negedge core_clk);
      waited++;
    end
    if (got_count < target)
      fail($sformatf("%s: %0d of %0d residuals", what, count - (target - got_count), count));
  endtask

  task automatic port_setup(input real watchdog_us);
    case_checks = 1'b0;
    id_model    = ID_VALUE;
    rx_period   = grade_rx_ps;
    tx_period   = grade_rx_ps;
    tx_lead     = grade_lead_ps;
    for (int i = 0; i < CODES; i++) position_of[code_at(i)] = i;
    for (int i = 0; i < DEPTH; i++) rx_source.put(i, code_at(i));
    tx_source.fill_random(DEPTH);
    session            = '{default: 0};
    session.rx_count   = DEPTH;
    session.tx_count   = DEPTH;
    session.bulk_delay = 64;
    got_count          = 0;
    rx_offered         = 0;
    exact_limit        = 0;
    residual_limit     = 0;
    latency_watch      = 1'b0;
    latency_mapped     = 1'b0;
    watchdog_ns        = watchdog_us * 1000.0 * time_scale;
  endtask

  // Both streams at the receive period, the reference tx_shift_ps after a
  // core_clk rise and the receive stream the lead after it
  task automatic port_streams(input longint tx_shift_ps);
    longint start_ps;
    start_ps = core_edge_ps(core_cycle + 8 * RX_CYCLES, 1'b0) + tx_shift_ps;
    tx_source.start(start_ps,           0, DEPTH);
    rx_source.start(start_ps + tx_lead, 0, DEPTH);
  endtask

  task automatic port_start(input logic [31:0] ctrl, input longint tx_shift_ps);
    rx_source.configure(rx_period, grade_ps(7300));
    tx_source.configure(tx_period, grade_ps(23300));
    reset_all();
    session_open = 1'b1;
    set_ready(READY_HIGH);
    link_up(ctrl);
    port_streams(tx_shift_ps);
    await_residuals(8, "first residuals after the link-up");
  endtask

  task automatic port_link_down();
    write_reg(ADDR_CTRL, 32'h0);
    wait_status(LINK_ACTIVE, 32'h0, "LINK_ACTIVE = 0 after link-down");
    link_down_window = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Phantom samples after a core reset or a late converter clock start
  // --------------------------------------------------------------------------
  localparam int PHANTOM_RESIDUALS = 24;

  // After LINK_UP the residuals must be those of consecutive receive
  // samples offered after the write, and w can count no more reference
  // samples than were offered after it.
  task automatic phantom_link_up(input string what);
    int          first;
    int          low;
    int          tx_first;
    int          written;
    logic [31:0] base;
    logic [1:0]  response;
    longint      accepted;

    first    = got_count;
    low      = rx_position + 1;
    tx_first = tx_offered;
    link_down_window = 1'b0;
    axi_write(ADDR_CTRL, CTRL_RUN, 4'hF, 0, 0, 0, response, accepted);
    wait_status(LINK_ACTIVE, LINK_ACTIVE, {what, ": LINK_ACTIVE after LINK_UP"});
    await_residuals(PHANTOM_RESIDUALS, what);
    read_reg(ADDR_BASE, base);
    written = tx_offered - tx_first;
    if (int'(base[24:16]) > written)
      fail($sformatf("%s: BASE[24:16] is %0d with %0d reference samples offered since LINK_UP",
                     what, base[24:16], written));
    void'(check_stream(what, first, low, low + 16));
  endtask

  // Link-down with both streams running, a core reset of a few cycles
  // while the link is down, and LINK_UP written after it
  task automatic phantom_core_reset(input int trial, input int down_cycles, input int low_cycles,
                                    input int up_cycles);
    string what;
    what = $sformatf("core reset %0d (%0d cycles down, %0d low, LINK_UP %0d after)",
                     trial, down_cycles, low_cycles, up_cycles);
    port_link_down();
    wait_core(down_cycles);
    #(0.3 * core_period_ns);
    core_rst_n = 1'b0;
    wait_core(low_cycles);
    #(0.3 * core_period_ns);
    core_rst_n = 1'b1;
    wait_core(up_cycles);
    phantom_link_up(what);
  endtask

  // Power-up state of the flops without reset, which models the arbitrary
  // state of silicon at power-up. The deposits are made by
  // tb/power_up_state.sv, which the project's own bench builds bind in at
  // power_up_event. The sign-off's bench may not reach inside the design,
  // so it builds without that file and runs from the simulator's start
  // state.
  logic [4:0] power_up_hold;
  logic [4:0] power_up_rx_pointer;
  logic [3:0] power_up_tx_pointer;
  event       power_up_event;

  task automatic power_up_state(input logic [4:0] hold, input logic [4:0] rx_pointer,
                                input logic [3:0] tx_pointer);
    power_up_hold       = hold;
    power_up_rx_pointer = rx_pointer;
    power_up_tx_pointer = tx_pointer;
    -> power_up_event;
    #0;
  endtask

  // Every reset low from power-up with the converter clocks stopped,
  // core_rst_n released last, the converter clocks started clock_cycles
  // after it and LINK_UP written up_cycles after it. Power-ups after the
  // first halt the converter clocks and assert every reset again.
  task automatic phantom_power_up(input int trial, input logic [4:0] hold, input logic [4:0] rx_pointer,
                                  input logic [3:0] tx_pointer, input int reset_cycles,
                                  input int clock_cycles, input int up_cycles);
    string  what;
    longint start_ps;
    int     from;

    what = $sformatf("power-up %0d (state %b, pointers %0d and %0d, reset %0d, clocks %0d, LINK_UP %0d)",
                     trial, hold, rx_pointer, tx_pointer, reset_cycles, clock_cycles, up_cycles);
    if (trial > 0) begin
      rx_source.halt();
      tx_source.halt();
      #(2 * rx_period / 1000.0);
    end
    core_rst_n = 1'b0;
    axi_rst_n  = 1'b0;
    rx_rst_n   = 1'b0;
    tx_rst_n   = 1'b0;
    link_down_window = 1'b1;
    power_up_state(hold, rx_pointer, tx_pointer);
    wait_core(reset_cycles);
    rx_rst_n  = 1'b1;
    tx_rst_n  = 1'b1;
    @(axi_tick);
    axi_rst_n = 1'b1;
    wait_core(4);
    #(0.3 * core_period_ns);
    core_rst_n = 1'b1;

    fork
      begin
        wait_core(clock_cycles);
        start_ps = now_ps() + rx_period * 3 / 4;
        from     = (rx_position + 1) % CODES;
        if (trial == 0) begin
          tx_source.configure(tx_period, start_ps);
          rx_source.configure(rx_period, start_ps + tx_lead);
          tx_source.start(start_ps + tx_period,           from, DEPTH - from);
          rx_source.start(start_ps + tx_lead + rx_period, from, DEPTH - from);
        end else begin
          tx_source.resume(start_ps,           from, DEPTH - from);
          rx_source.resume(start_ps + tx_lead, from, DEPTH - from);
        end
      end
      begin
        wait_core(up_cycles);
        phantom_link_up(what);
      end
    join
  endtask

  task automatic run_phantom();
    logic [4:0] states [8] = '{5'b11111, 5'b11100, 5'b00011, 5'b00000,
                               5'b11000, 5'b00111, 5'b10101, 5'b01010};
    port_setup(2000.0);
    session_open = 1'b1;
    set_ready(READY_HIGH);

    // power-ups, the first of them that of the run
    #(0.1 * time_scale);
    for (int trial = 0; trial < 16; trial++)
      phantom_power_up(trial, states[trial % 8], 5'((trial * 11 + 5) % 32), 4'((trial * 5 + 3) % 16),
                       (trial < 8) ? 40 : 600, 20 + (trial * 37) % 200, 9 + (trial * 29) % 100);

    // short core resets while the link is down
    for (int trial = 0; trial < 180; trial++)
      phantom_core_reset(trial, 100 + (trial * 13) % 200, 5 + (trial * 7) % 36, (trial * 17) % 111);
  endtask

  // --------------------------------------------------------------------------
  // Phase of a re-centre at equal rates
  // --------------------------------------------------------------------------
  // At equal rates every stamp of the running streams has the same c_a
  // within the synchronizers' two cycles, so a re-centre gives dc of -2
  // to 2 and PHASE is 0, K, 2K, 32K or 33K.
  function automatic bit phase_aligned(input logic [31:0] phase);
    return phase == 32'd0 || phase == PHASE_K || phase == 2 * PHASE_K ||
           phase == 32 * PHASE_K || phase == 33 * PHASE_K;
  endfunction

  function automatic string phase_name(input logic [31:0] phase);
    for (int k = 0; k < 34; k++)
      if (phase == k * PHASE_K) return $sformatf("%0dK", k);
    return $sformatf("0x%08h", phase);
  endfunction

  task automatic recentre_trial(input int trial, input int shift_ps, input int bulk_delay, input int stall);
    logic [31:0] value;
    longint      anchor_ps;
    string       what;

    what = $sformatf("phase %0d (reference %0d ps after the receive edge, BULK_DELAY %0d)",
                     trial, shift_ps, bulk_delay);
    port_link_down();
    write_reg(ADDR_BULK_DELAY, bulk_delay);
    anchor_ps = rx_source.anchor_ps + rx_period * ((now_ps() - rx_source.anchor_ps) / rx_period + 4) + shift_ps;
    tx_source.start(anchor_ps, 0, DEPTH);
    #(6 * rx_period / 1000.0);
    link_up(CTRL_BYPASS);
    await_residuals(30, {what, ": periods before the stall"});

    // overflow, then a re-centre on the first sample taken after it
    set_ready(READY_LOW);
    wait_core(stall * RX_CYCLES);
    set_ready(READY_HIGH);
    read_reg(ADDR_STATUS, value);
    if (value[8] !== 1'b1) fail($sformatf("%s: RX_OVERFLOW not set by a stall of %0d periods", what, stall));
    write_reg(ADDR_STATUS, RX_OVERFLOW);
    await_residuals(RX_FIFO_DEPTH + 16, {what, ": periods after the overflow"});
    read_reg(ADDR_PHASE, value);
    if (!phase_aligned(value))
      fail($sformatf("%s: PHASE is %s after the re-centre of an overflow, expected 0, K, 2K, 32K or 33K",
                     what, phase_name(value)));

    // receive release
    @(negedge rx_clk);
    rx_rst_n = 1'b0;
    repeat (3) @(negedge rx_clk);
    @(axi_tick);
    rx_rst_n = 1'b1;
    await_residuals(40, {what, ": periods after the receive reset"});
    read_reg(ADDR_PHASE, value);
    if (!phase_aligned(value))
      fail($sformatf("%s: PHASE is %s after the re-centre of a receive reset, expected 0, K, 2K, 32K or 33K",
                     what, phase_name(value)));
  endtask

  task automatic run_recentre_phase();
    int bulk [4] = '{20, 64, 150, 400};
    port_setup(1000.0);
    port_start(CTRL_BYPASS, 0);
    for (int trial = 0; trial < 16; trial++)
      recentre_trial(trial, trial * rx_period / 16, bulk[trial % 4], RX_FIFO_DEPTH + 4 + (trial * 5) % 13);
  endtask

  // --------------------------------------------------------------------------
  // Stall of res_ready within 16 receive periods
  // --------------------------------------------------------------------------
  // The output stage has filled at edge T, at which the second residual
  // becomes available. That is the edge at which the first one was offered,
  // moved by the distance of the two samples' rx_clk edges. res_ready is
  // sampled high again at edge T + 34 N - 2.
  task automatic stall_trial(input int trial, input int periods, input int lead_cycles);
    logic [31:0] status;
    longint      offered;
    longint      filled;
    longint      release_edge;
    int          first;
    int          held;
    int          waited;
    string       what;

    what  = $sformatf("stall %0d of %0d receive periods", trial, periods);
    first = got_count;
    wait (got_count > first);
    wait_core(lead_cycles);
    set_ready(READY_LOW);
    do @(posedge core_clk); while (!(res_valid === 1'b1 && res_ready !== 1'b1));
    offered = core_cycle;
    first   = got_count;
    held    = value_position(res_data);
    if (held < 0) begin
      fail($sformatf("%s: residual %0d held by the port is no bypass value", what, $signed(res_data)));
      return;
    end
    while (position_step((held + 1) % CODES, rx_position) < 0) @(posedge rx_clk);
    filled       = offered + rx_rise_of[(held + 1) % CODES] - rx_rise_of[held];
    release_edge = filled + RX_CYCLES * periods - 2;
    while (core_cycle < release_edge - 1) @(negedge core_clk);
    #(0.25 * core_period_ns);
    set_ready(READY_HIGH);

    // the backlog drains at one sample every 34 periods
    waited = 0;
    while (!(got_count > first && position_step(value_position(got_value[got_count - 1]), rx_position) <= 1) &&
           waited < (periods + 4) * 40 * RX_CYCLES) begin
      @(negedge core_clk);
      waited++;
    end
    read_reg(ADDR_STATUS, status);
    if (status[8] !== 1'b0) begin
      fail($sformatf("%s: RX_OVERFLOW set", what));
      write_reg(ADDR_STATUS, RX_OVERFLOW);
    end
    void'(check_stream(what, first, held, held));
  endtask

  task automatic run_stall16();
    int periods [6] = '{16, 13, 15, 12, 14, 16};
    logic [31:0] value;
    int          first;
    port_setup(1000.0);
    port_start(CTRL_BYPASS, 0);
    first = got_count - 8;
    foreach (periods[i]) stall_trial(i, periods[i], (i * 11) % RX_CYCLES);
    void'(check_stream("residuals of the whole run", first, value_position(got_value[first]),
                       value_position(got_value[first])));
    expect_reg(ADDR_RECENTRES, 32'd1, "RECENTRES after the stalls");
    read_reg(ADDR_STATUS, value);
    if ((value & (LINK_ACTIVE | RX_OVERFLOW | WINDOW_ERROR)) !== LINK_ACTIVE)
      fail($sformatf("STATUS 0x%08h after the stalls", value));
  endtask

  // --------------------------------------------------------------------------
  // Reference reset just before a tx_clk edge
  // --------------------------------------------------------------------------
  task automatic ref_reset_trial(input int trial, input int lead_ps);
    logic [31:0] base;
    longint      edge_ps;
    int          w_start;
    bit          changed;
    string       what;

    what = $sformatf("tx_rst_n %0d, falling %0d ps before a tx_clk edge", trial, lead_ps);
    @(posedge tx_clk);
    edge_ps = now_ps();
    wait_core(8);
    read_reg(ADDR_BASE, base);
    w_start = base[24:16];
    #((edge_ps + tx_period - lead_ps - now_ps()) / 1000.0);
    tx_rst_n = 1'b0;
    changed = 1'b0;
    for (int i = 0; i < 4; i++) begin
      wait_core(6 + 14 * i);
      read_reg(ADDR_BASE, base);
      if (int'(base[24:16]) != w_start && !changed) begin
        fail($sformatf("%s: BASE[24:16] reads %0d in the reset, %0d before it", what, base[24:16], w_start));
        changed = 1'b1;
      end
    end
    @(negedge tx_clk);
    @(axi_tick);
    tx_rst_n = 1'b1;
    repeat (8) @(negedge rx_clk);
  endtask

  task automatic run_ref_reset_edge();
    port_setup(500.0);
    port_start(CTRL_BYPASS, longint'(0.9 * core_period_ns * 1000.0));
    for (int trial = 0; trial < 14; trial++)
      ref_reset_trial(trial, int'((200 + 100 * trial) * time_scale));
  endtask

  // --------------------------------------------------------------------------
  // Short receive reset between two rx_clk edges
  // --------------------------------------------------------------------------
  task automatic rx_pulse_trial(input int trial, input int periods, input int release_ps, input int width_ps);
    logic [31:0] status;
    string       what;

    what = $sformatf("rx_rst_n pulse %0d of %0d ps, released %0d ps before an rx_clk edge, %0d periods after the last reset",
                     trial, width_ps, release_ps, periods);
    repeat (periods - 6) @(negedge rx_clk);
    #((rx_period - rx_period / 2 - release_ps - width_ps) / 1000.0);
    rx_rst_n = 1'b0;
    #(width_ps / 1000.0);
    rx_rst_n = 1'b1;
    repeat (5) @(negedge rx_clk);
    read_reg(ADDR_STATUS, status);
    if (status[8] !== 1'b0) begin
      fail($sformatf("%s: RX_OVERFLOW set with res_ready high", what));
      write_reg(ADDR_STATUS, RX_OVERFLOW);
    end
  endtask

  task automatic run_rx_reset_short();
    logic [31:0] value;
    int          first;
    int          position;
    int          previous;
    int          pulses;
    port_setup(500.0);
    port_start(CTRL_BYPASS, 0);
    first  = got_count - 8;
    pulses = 0;
    for (int trial = 0; trial < 48; trial++) begin
      rx_pulse_trial(trial, 15 + trial % 8, int'((1000 + 500 * (trial / 8)) * time_scale),
                     int'((200 + 200 * (trial % 3)) * time_scale));
      pulses++;
    end
    await_residuals(8, "residuals after the last pulse");

    // each sample once, in order
    previous = value_position(got_value[first]);
    for (int i = first + 1; i < got_count; i++) begin
      position = value_position(got_value[i]);
      if (position < 0 || position_step(previous, position) < 1) begin
        fail($sformatf("residual %0d belongs to receive sample %0d after sample %0d", i, position, previous));
        break;
      end
      previous = position;
    end
    expect_reg(ADDR_RECENTRES, 32'(1 + pulses), "RECENTRES after the link-up and the pulses");
    read_reg(ADDR_STATUS, value);
    if ((value & (LINK_ACTIVE | RX_OVERFLOW | WINDOW_ERROR)) !== LINK_ACTIVE)
      fail($sformatf("STATUS 0x%08h after the pulses", value));
  endtask

  // --------------------------------------------------------------------------
  // axi_rst_n alone with a request held
  // --------------------------------------------------------------------------
  // A request goes out just after an axi_clk edge and axi_rst_n falls before
  // the next one. It stays low for low_cycles core cycles, or with
  // low_cycles 0 rises again before that edge. The master holds the request
  // until a ready takes it. No ready may come at an edge with axi_rst_n
  // low or at the first two edges after it rises, and the request must then
  // be taken and answered.
  task automatic axi_reset_trial(input int trial, input int kind, input real fall_cycles, input int low_cycles);
    logic [11:0] address;
    logic [31:0] value;
    bit          reading;
    bit          aw_taken;
    bit          w_taken;
    bit          answered;
    int          after;
    int          edges;
    bit          rose;
    bit          ready_seen;
    string       request;
    string       width;
    string       readies;
    string       early;
    string       what;

    reading = kind == 0;
    address = (kind == 2) ? 12'h100 : ((kind == 0) ? ADDR_STATUS : ADDR_ID);
    request = reading ? "read of" : "write to";
    readies = reading ? "ARREADY" : "AWREADY or WREADY";
    width   = "rising before the next edge";
    if (low_cycles > 0) width = $sformatf("low for %0d cycles", low_cycles);
    what    = $sformatf("axi reset %0d, %s 0x%03h, axi_rst_n falling %0.1f cycles after the request, %s",
                        trial, request, address, fall_cycles, width);

    if (!reading) value = $urandom;
    @(axi_tick);
    if (reading) begin
      s_axi_araddr  = address;
      s_axi_arvalid = 1'b1;
    end else begin
      s_axi_awaddr  = address;
      s_axi_wdata   = value;
      s_axi_wstrb   = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid  = 1'b1;
    end
    early      = "";
    aw_taken   = 1'b0;
    w_taken    = 1'b0;
    answered   = 1'b0;
    rose       = 1'b0;
    ready_seen = 1'b0;
    after      = 0;
    fork
      begin
        #(fall_cycles * core_period_ns);
        axi_rst_n = 1'b0;
        if (low_cycles > 0) #(low_cycles * core_period_ns);
        else #(0.25 * core_period_ns);
        axi_rst_n = 1'b1;
        rose = 1'b1;
      end
      begin
        edges = 0;
        while (!answered && edges < 40) begin
          @(posedge axi_clk);
          edges++;
          if (rose) after++;
          if ((axi_rst_n !== 1'b1 || (rose && after <= 2)) && !ready_seen &&
              ((reading && s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) ||
               (!reading && ((s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) ||
                             (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1))))) begin
            ready_seen = 1'b1;
            if (axi_rst_n !== 1'b1) early = $sformatf("%s is 1 at an axi_clk edge with axi_rst_n low", readies);
            else early = $sformatf("%s is 1 at axi_clk edge %0d after axi_rst_n rose", readies, after);
          end
          if (reading && s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
            answered = 1'b1;
            if (s_axi_rresp !== OKAY) fail($sformatf("%s: response %b", what, s_axi_rresp));
          end
          if (!reading && s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
            answered = 1'b1;
            if (s_axi_bresp !== ((kind == 2) ? SLVERR : OKAY)) fail($sformatf("%s: response %b", what, s_axi_bresp));
          end
          if (reading && s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
            @(axi_tick);
            s_axi_arvalid = 1'b0;
            s_axi_rready  = 1'b1;
          end else if (!reading) begin
            aw_taken = aw_taken || (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1);
            w_taken  = w_taken || (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1);
            if (aw_taken || w_taken) begin
              @(axi_tick);
              if (aw_taken) s_axi_awvalid = 1'b0;
              if (w_taken)  s_axi_wvalid  = 1'b0;
              if (aw_taken && w_taken) s_axi_bready = 1'b1;
            end
          end
        end
      end
    join
    if (!answered && (s_axi_arvalid === 1'b1 || s_axi_awvalid === 1'b1 || s_axi_wvalid === 1'b1))
      early = {early, (early == "") ? "" : ", and ", "the request was never taken"};
    else if (!answered)
      early = {early, (early == "") ? "" : ", and ", "the request taken got no response"};
    if (early != "") fail($sformatf("%s: %s", what, early));
    @(axi_tick);
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_rready  = 1'b0;
    s_axi_bready  = 1'b0;
    expect_reg(ADDR_CTRL, 32'h0, {what, ": CTRL after the reset"});
  endtask

  task automatic run_axi_reset();
    real fall [2] = '{0.2, 1.0};
    int  low  [4] = '{2, 9, 30, 0};
    int  trial;
    port_setup(500.0);
    port_start(CTRL_BYPASS, 0);
    trial = 0;
    foreach (low[l])
      for (int kind = 0; kind < 3; kind++)
        foreach (fall[f]) begin
          if (trial > 0) begin
            wait_status(LINK_ACTIVE, 32'h0, "the link-down that follows an axi reset");
            link_down_window = 1'b1;
            link_up(CTRL_BYPASS);
          end
          wait_core(40);
          axi_reset_trial(trial, kind, fall[f], low[l]);
          trial++;
        end
  endtask

  // --------------------------------------------------------------------------
  // axi_rst_n with a response waiting for its ready
  // --------------------------------------------------------------------------
  // The slave has accepted a read or a write and shows RVALID (BVALID) while
  // the master holds the ready low. axi_rst_n falls just after an axi_clk
  // edge, and the master raises the ready at the same instant. The transfer
  // is lost, so the valid must be 0 from the fall on, at every edge in the
  // reset and at the edges after it, and the master never takes a response.
  localparam int RESPONSE_EDGES_AFTER = 6;

  task automatic axi_response_trial(input int trial, input int kind, input int low_cycles, input real width);
    logic [11:0] address;
    logic [31:0] pattern;
    logic        valid;
    bit          reading;
    bit          rose;
    bit          seen;
    int          edges;
    int          after;
    real         low_ns;
    string       request;
    string       valid_name;
    string       pulse;
    string       found;
    string       what;

    reading = kind < 3;
    address = (kind == 0) ? ADDR_STATUS : ((kind == 2) ? ADDR_BULK_DELAY : ADDR_ID);
    if (reading) begin
      request    = "read of";
      valid_name = "RVALID";
    end else begin
      request    = "write to";
      valid_name = "BVALID";
    end
    if (low_cycles > 0) pulse = $sformatf("low for %0d cycles", low_cycles);
    else pulse = $sformatf("low for %0.1f cycles, before the next axi_clk edge", width);
    low_ns = ((low_cycles > 0) ? real'(low_cycles) : width) * core_period_ns;
    what   = $sformatf("axi response %0d, %s 0x%03h waiting, axi_rst_n %s", trial, request, address, pulse);

    // request taken, response shown with its ready low
    @(axi_tick);
    if (reading) begin
      s_axi_araddr  = address;
      s_axi_arvalid = 1'b1;
      do @(posedge axi_clk); while (s_axi_arready !== 1'b1);
      @(axi_tick);
      s_axi_arvalid = 1'b0;
      s_axi_araddr  = 12'($urandom);
    end else begin
      axi_write_request(address, $urandom);
    end
    do @(posedge axi_clk); while ((reading ? s_axi_rvalid : s_axi_bvalid) !== 1'b1);
    repeat (trial % 3) @(posedge axi_clk);

    // fall just after an edge, ready raised with it
    @(posedge axi_clk);
    #(0.1 * core_period_ns);
    if ((reading ? s_axi_rvalid : s_axi_bvalid) !== 1'b1) begin
      fail($sformatf("%s: no response waiting when axi_rst_n falls", what));
      return;
    end
    axi_rst_n = 1'b0;
    if (reading) s_axi_rready = 1'b1;
    else s_axi_bready = 1'b1;
    #(0.05 * core_period_ns);
    found = "";
    valid = reading ? s_axi_rvalid : s_axi_bvalid;
    if (valid !== 1'b0) found = $sformatf("%s is %b just after axi_rst_n fell, before any axi_clk edge", valid_name, valid);

    rose = 1'b0;
    seen = 1'b0;
    fork
      begin
        #(low_ns - 0.05 * core_period_ns);
        axi_rst_n = 1'b1;
        rose      = 1'b1;
      end
      begin
        edges = 0;
        after = 0;
        while (after < RESPONSE_EDGES_AFTER) begin
          @(posedge axi_clk);
          edges++;
          if (rose) after++;
          valid = reading ? s_axi_rvalid : s_axi_bvalid;
          if (!seen && valid !== 1'b0) begin
            seen = 1'b1;
            if (found != "") found = {found, ", and "};
            if (rose) found = {found, $sformatf("%s is %b with its ready high at axi_clk edge %0d after axi_rst_n rose", valid_name, valid, after)};
            else found = {found, $sformatf("%s is %b with its ready high at axi_clk edge %0d with axi_rst_n low", valid_name, valid, edges)};
            found = {found, ", so the lost response is taken"};
          end
        end
      end
    join
    if (found != "") fail($sformatf("%s: %s", what, found));
    @(axi_tick);
    s_axi_rready = 1'b0;
    s_axi_bready = 1'b0;

    // the port works again from its defaults
    expect_reg(ADDR_CTRL, 32'h0, {what, ": CTRL after the reset"});
    pattern = 32'(trial % 16);
    write_reg(ADDR_MU_SHIFT, pattern);
    expect_reg(ADDR_MU_SHIFT, pattern, {what, ": MU_SHIFT written after the reset"});
  endtask

  task automatic run_axi_resp_reset();
    int  low   [8] = '{2, 0, 30, 0, 9, 0, 3, 17};
    real width [8] = '{0.0, 0.3, 0.0, 1.0, 0.0, 1.7, 0.0, 0.0};
    int  trial;
    port_setup(500.0);
    port_start(CTRL_BYPASS, 0);
    trial = 0;
    foreach (low[l])
      for (int kind = 0; kind < 4; kind++) begin
        if (trial > 0) begin
          wait_status(LINK_ACTIVE, 32'h0, "the link-down that follows an axi reset");
          link_down_window = 1'b1;
          link_up(CTRL_BYPASS);
        end
        wait_core(40 + (trial * 5) % 23);
        axi_response_trial(trial, kind, low[l], width[l]);
        trial++;
      end
  endtask

  // --------------------------------------------------------------------------
  // core_rst_n with a residual on offer
  // --------------------------------------------------------------------------
  // A residual is on offer when core_rst_n falls just after a core_clk edge:
  // held, with res_ready low and the output stage full, or with res_ready
  // high throughout. res_ready rises (stays high) with the fall. The
  // residuals of the output stage are lost, so res_valid must be 0 from the
  // fall on, at every core_clk edge until the first residual of the link-up
  // that follows, which takes the sample of the eighth or ninth rx_clk edge
  // after the release.
  task automatic res_reset_trial(input int trial, input bit held, input int low_cycles,
                                 input real fall_offset, input real release_point);
    int    residual;
    int    position;
    int    edges;
    int    waited;
    bit    released;
    bit    seen;
    bit    offered;
    real   low_ns;
    string offer;
    string pulse;
    string found;
    string what;

    if (held) offer = "residual held with res_ready low";
    else offer = "res_ready high";
    if (low_cycles > 0) pulse = $sformatf("low for %0d cycles", low_cycles);
    else pulse = $sformatf("rising %0.2f cycles after the edge", release_point);
    low_ns = ((low_cycles > 0) ? real'(low_cycles) : release_point - fall_offset) * core_period_ns;
    what   = $sformatf("core reset %0d, %s, core_rst_n falling %0.2f cycles after an edge and %s",
                       trial, offer, fall_offset, pulse);

    // a residual on offer, the output stage full when held
    if (held) begin
      set_ready(READY_LOW);
      do @(posedge core_clk); while (!(res_valid === 1'b1 && res_ready !== 1'b1));
      wait_core(RX_CYCLES + 4 + (trial * 7) % RX_CYCLES);
    end else begin
      wait_core((trial * 5) % RX_CYCLES);
    end
    waited = 0;
    do begin
      @(posedge core_clk);
      #(fall_offset * core_period_ns);
      offered = res_valid === 1'b1;
      waited++;
    end while (!offered && waited < 4 * RX_CYCLES);
    if (!offered) begin
      fail($sformatf("%s: no residual on offer", what));
      return;
    end

    residual   = got_count;
    core_rst_n = 1'b0;
    set_ready(READY_HIGH);
    res_ready  = 1'b1;
    #(0.05 * core_period_ns);
    found = "";
    if (res_valid !== 1'b0)
      found = $sformatf("res_valid is %b just after core_rst_n fell, before any core_clk edge", res_valid);

    released = 1'b0;
    seen     = 1'b0;
    position = -1;
    fork
      begin
        #(low_ns - 0.05 * core_period_ns);
        core_rst_n = 1'b1;
        position   = rx_position;
        released   = 1'b1;
      end
      begin
        // Edges until the first residual of the new link-up, which belongs
        // to a sample offered after the release. Any other res_valid is one
        // of the lost residuals.
        edges = 0;
        forever begin
          @(posedge core_clk);
          edges++;
          if (released && res_valid === 1'b1 && position_step(position, value_position(res_data)) > 0) break;
          if (!seen && res_valid !== 1'b0) begin
            seen = 1'b1;
            if (found != "") found = {found, ", and "};
            if (released) found = {found, $sformatf("res_valid is %b at core_clk edge %0d after core_rst_n fell, after the release", res_valid, edges)};
            else found = {found, $sformatf("res_valid is %b at core_clk edge %0d after core_rst_n fell, in the reset", res_valid, edges)};
            found = {found, ", with res_ready high"};
          end
          if (edges > 40 * RX_CYCLES) begin
            if (found != "") found = {found, ", and "};
            found = {found, $sformatf("no residual within %0d edges of the fall", edges)};
            break;
          end
        end
      end
    join
    if (found != "") fail($sformatf("%s: %s", what, found));

    // the link comes up again, and the stream goes on from its first sample
    await_residuals(8, {what, ": residuals of the new link-up"});
    if (position >= 0)
      void'(check_stream({what, ": residuals of the new link-up"}, residual,
                         (position + CORE_RESET_FIRST_EDGE) % CODES, (position + CORE_RESET_LAST_EDGE) % CODES));
  endtask

  task automatic run_res_reset_offer();
    int  low    [9] = '{2, 0, 30, 0, 5, 0, 3, 16, 9};
    real point  [9] = '{0.0, 0.45, 0.0, 0.7, 0.0, 0.95, 0.0, 0.0, 0.0};
    real offset [4] = '{0.1, 0.2, 0.3, 0.15};
    int  trial;
    logic [31:0] value;
    port_setup(500.0);
    port_start(CTRL_BYPASS, 0);
    trial = 0;
    foreach (low[l])
      for (int held = 1; held >= 0; held--) begin
        res_reset_trial(trial, held[0], low[l], offset[trial % 4], point[l]);
        trial++;
      end
    read_reg(ADDR_STATUS, value);
    if ((value & (LINK_ACTIVE | COEF_VALID | RX_OVERFLOW | WINDOW_ERROR)) !== (LINK_ACTIVE | COEF_VALID))
      fail($sformatf("STATUS 0x%08h after the core resets", value));
  endtask

  // --------------------------------------------------------------------------
  // Re-centre of samples that waited more than 127 reference samples
  // --------------------------------------------------------------------------
  // Both streams run at the receive period and are restarted for each
  // trial, the reference edges half a core_clk cycle after a rise and the
  // receive edges the lead after them. No converter edge then comes near a
  // core_clk edge within a trial, and every stamp has the same c_a.
  //
  // res_ready is held low for L receive periods after the output stage has
  // filled, with BULK_DELAY 513 - L. The 20 samples queued in the receive
  // FIFO have waited about L reference samples when they are popped, so the
  // window check of each queued period finds w - b(n+1) near 512. Every
  // queued period after the first must then re-centre on its own stamp, keep
  // the base that it had before the stall and leave a bypass residual, and
  // so must the first sample taken after the drop.
  //
  // The expected periods follow the specification from what the ports show:
  // w counts a reference sample from the fourth rise after its tx_clk edge,
  // a period starts in c0, 46 cycles before the first res_valid cycle of
  // its residual, its window check takes w in c5, and BASE and FRESH change
  // at c5 and c1. One offset between the bench's count and w comes from the
  // BASE reads before the stall, which must also follow the stamp rule.
  localparam int PROBES_MAX       = 1024;
  localparam int RESIDUAL_START   = 46;
  localparam int STAMP_RISES      = 4;
  localparam int WINDOW_LOW       = 4;
  localparam int WINDOW_HIGH      = 508;
  localparam int INDEX_SPACE      = 512;
  localparam int MODEL_MAX        = 64;

  int          probes         = 0;
  longint      probe_cycle   [PROBES_MAX];
  logic [11:0] probe_address [PROBES_MAX];
  logic [31:0] probe_value   [PROBES_MAX];
  int          tx_trial_first = 0;

  // The read returns the values of the cycle that its accepting edge ends.
  task automatic probe_read(input logic [11:0] address);
    logic [31:0] value;
    logic [1:0]  response;
    longint      accepted;
    axi_read(address, 0, 0, 1'b0, value, response, accepted);
    if (response !== OKAY) fail($sformatf("read of 0x%03h: response %b", address, response));
    if (probes < PROBES_MAX) begin
      probe_cycle[probes]   = 2 * accepted + 1;
      probe_address[probes] = address;
      probe_value[probes]   = value;
      probes++;
    end
  endtask

  // Reference samples that w counts in the given cycle, from the trial's
  // first edge on
  function automatic int counted_by(input longint cycle);
    int count;
    count = 0;
    for (int j = tx_trial_first; j < tx_offered; j++)
      if (tx_rise_at[j % DEPTH] + STAMP_RISES <= cycle) count++;
    return count;
  endfunction

  // c_a of a receive sample visible in the given cycle
  function automatic int stamp_cycles(input longint visible);
    longint last;
    last = -1;
    for (int j = tx_trial_first; j < tx_offered; j++)
      if (tx_rise_at[j % DEPTH] + STAMP_RISES <= visible) last = tx_rise_at[j % DEPTH] + STAMP_RISES;
    if (last < 0 || visible - last > 33) return 33;
    return int'(visible - last);
  endfunction

  function automatic int index_of(input int value);
    int index;
    index = value % INDEX_SPACE;
    return (index < 0) ? index + INDEX_SPACE : index;
  endfunction

  // Link-up on restarted streams for a stall trial, coefficients cleared and
  // ADAPT set. Until the reference samples are fresh the residuals are
  // bypass values, which give the sample of every residual.
  task automatic stall_trial_link_up(input string what, input int bulk, input logic [31:0] step,
                                     input int link_periods, output int first,
                                     output int first_position, output bit linked);
    longint start_ps;

    linked = 1'b0;
    port_link_down();
    write_reg(ADDR_BULK_DELAY, bulk);
    write_reg(ADDR_STEP, step);
    start_ps = core_edge_ps(core_cycle + 16 * RX_CYCLES, 1'b0) + longint'(0.5 * core_period_ns * 1000.0);
    tx_source.start(start_ps, 0, DEPTH);
    rx_source.start(start_ps + tx_lead, 0, DEPTH);
    link_up(CTRL_CLEAR | CTRL_ADAPT);
    tx_trial_first = tx_offered;
    first = got_count;
    await_residuals(bulk + link_periods, {what, ": periods before the stall"});

    first_position = value_position(got_value[first]);
    for (int i = 0; i < 64; i++)
      if (first_position < 0 || value_position(got_value[first + i]) != first_position + i) begin
        fail($sformatf("%s: residual %0d after the link-up is no bypass value of sample %0d",
                       what, i, first_position + i));
        return;
      end
    linked = 1'b1;
  endtask

  task automatic recentre_long_trial(input int trial, input int periods, input int link_periods);
    int          bulk;
    int          first;
    int          first_position;
    int          held;
    int          held_position;
    int          queued;
    int          queued_position;
    int          gap_residual;
    int          gap_position;
    int          modelled;
    int          offset;
    int          edge_offset;
    int          calibrated;
    int          position;
    int          link_cycles;
    int          expected_recentres;
    int          errors_base;
    int          errors_fresh;
    int          errors_residual;
    int          checked_base;
    int          checked_fresh;
    int          stall_probes;
    int          r;
    bit          linked;
    longint      offered;
    longint      filled;
    longint      release_edge;
    longint      cycle;
    longint      recentres_cycle;
    logic [31:0] value;
    logic [31:0] recentres_before;
    logic [31:0] recentres_after;
    bit          probing;
    bit          previous_fails;
    int          model_position  [MODEL_MAX];
    longint      model_start     [MODEL_MAX];
    int          model_base      [MODEL_MAX];
    bit          model_recentre  [MODEL_MAX];
    int          model_distance  [MODEL_MAX];
    int          model_age       [MODEL_MAX];
    string       period;
    string       what;

    bulk = 513 - periods;
    what = $sformatf("re-centre %0d, res_ready low for %0d receive periods, BULK_DELAY %0d", trial, periods, bulk);

    stall_trial_link_up(what, bulk, 32'd0, link_periods, first, first_position, linked);
    if (!linked) return;

    read_reg(ADDR_RECENTRES, recentres_before);
    probes = 0;
    for (int i = 0; i < 8; i++) begin
      probe_read(ADDR_BASE);
      wait_core(5 + 7 * i);
    end

    // stall, counted from the edge at which the output stage has filled
    set_ready(READY_LOW);
    do @(posedge core_clk); while (!(res_valid === 1'b1 && res_ready !== 1'b1));
    offered       = core_cycle;
    held          = got_count;
    held_position = first_position + (held - first);
    filled        = offered + rx_rise_of[held_position + 1] - rx_rise_of[held_position];
    release_edge  = filled + RX_CYCLES * periods - 2 - 3 * (trial % 2);
    while (core_cycle < release_edge - 1) @(negedge core_clk);
    #(0.25 * core_period_ns);
    set_ready(READY_HIGH);

    // reads of BASE and STATUS while the queue drains
    stall_probes    = probes;
    queued          = held + 2;
    queued_position = held_position + 2;
    gap_residual    = queued + RX_FIFO_DEPTH;
    probing         = 1'b1;
    fork
      begin
        wait (got_count >= gap_residual + 6);
        probing = 1'b0;
      end
      for (int k = 0; probing; k++) begin
        probe_read((k % 2 == 0) ? ADDR_BASE : ADDR_STATUS);
        repeat (k % 3) @(axi_tick);
      end
    join
    wait_core(2 * RX_CYCLES);
    probe_read(ADDR_RECENTRES);
    recentres_cycle = probe_cycle[probes - 1];
    recentres_after = probe_value[probes - 1];
    wait_core(RESIDUAL_START + 14);
    read_reg(ADDR_STATUS, value);
    if ((value & (RX_OVERFLOW | WINDOW_ERROR)) !== (RX_OVERFLOW | WINDOW_ERROR))
      fail($sformatf("%s: STATUS 0x%08h after the stall, RX_OVERFLOW and WINDOW_ERROR must be set", what, value));
    write_reg(ADDR_STATUS, RX_OVERFLOW | WINDOW_ERROR);

    // offset of w from the BASE reads before the stall, each of which must
    // show b = w_a - BULK_DELAY for its period
    calibrated = 0;
    offset     = 0;
    for (int p = 0; p < stall_probes; p++) begin
      cycle = probe_cycle[p];
      r = -1;
      for (int i = first; i + 1 < held; i++)
        if (got_cycle[i] - RESIDUAL_START + 5 + 1 <= cycle && cycle <= got_cycle[i + 1] - RESIDUAL_START + 5 - 2) r = i;
      if (r < 0 || counted_by(cycle - 1) != counted_by(cycle + 1)) continue;
      if (calibrated == 0) offset = int'(probe_value[p][24:16]) - counted_by(cycle);
      if (index_of(counted_by(cycle) + offset) != int'(probe_value[p][24:16]) ||
          index_of(counted_by(rx_rise_of[first_position + r - first] + VISIBLE_RISES) + offset - bulk) != int'(probe_value[p][8:0])) begin
        fail($sformatf("%s: BASE 0x%08h before the stall, in the period of sample %0d, is not b = w_a - BULK_DELAY with w counted by the bench",
                       what, probe_value[p], first_position + r - first));
        return;
      end
      calibrated++;
    end
    if (calibrated == 0) begin
      fail($sformatf("%s: no BASE read before the stall fell clear of the period and w edges", what));
      return;
    end

    // the gap: a pop frees its entry for the sample of the third rx_clk edge
    // after the edge that ends the pop cycle, which begins c0
    if (got_count <= gap_residual + 1) begin
      fail($sformatf("%s: %0d residuals after the stall", what, got_count - held));
      return;
    end
    cycle        = got_cycle[queued] - RESIDUAL_START;
    gap_position = queued_position;
    while (rx_rise_of[gap_position] < cycle && gap_position < rx_position) gap_position++;
    gap_position += 2;

    // periods from the last one before the stall on
    modelled = got_count - queued + 1;
    if (modelled > MODEL_MAX) modelled = MODEL_MAX;
    link_cycles    = stamp_cycles(rx_rise_of[first_position] + VISIBLE_RISES);
    previous_fails = 1'b0;
    for (int m = 0; m < modelled; m++) begin
      r = queued - 1 + m;
      position = (r < gap_residual) ? held_position + (r - held) : gap_position + (r - gap_residual);
      model_position[m] = position;
      // the last period before the stall started in its visible cycle
      model_start[m] = (m == 0) ? rx_rise_of[position] + VISIBLE_RISES + 1 : got_cycle[r] - RESIDUAL_START;
      model_recentre[m] = m > 0 && (previous_fails || r == gap_residual);
      model_age[m] = counted_by(model_start[m] - 1) - counted_by(rx_rise_of[position] + VISIBLE_RISES);
      if (m == 0 || model_recentre[m])
        model_base[m] = index_of(counted_by(rx_rise_of[position] + VISIBLE_RISES) + offset - bulk -
                                 ((stamp_cycles(rx_rise_of[position] + VISIBLE_RISES) < link_cycles) ? 1 : 0));
      else
        model_base[m] = index_of(model_base[m - 1] + 1);
      model_distance[m] = index_of(counted_by(model_start[m] + 5) + offset - (model_base[m] + 1));
      previous_fails = model_distance[m] < WINDOW_LOW || model_distance[m] > WINDOW_HIGH;
    end
    if (model_recentre[2] !== 1'b1 || model_recentre[1] !== 1'b0) begin
      fail($sformatf("%s: w - b(n+1) is %0d at the window check of the first queued sample %0d, the stall is placed for one that fails",
                     what, model_distance[1], queued_position));
      return;
    end
    expected_recentres = 0;
    for (int m = 1; m < modelled; m++) begin
      if (!model_recentre[m]) continue;
      if (model_start[m] >= recentres_cycle - 1 && model_start[m] <= recentres_cycle + 1)
        fail($sformatf("%s: the RECENTRES read falls on the start of a re-centre", what));
      if (model_start[m] <= recentres_cycle) expected_recentres++;
    end
    $display("%0.3f ns  %s: sample %0d queued first, w - b(n+1) %0d, stamp age %0d at the first re-centre, %0d re-centres, sample %0d first after the drop",
             $realtime, what, queued_position, model_distance[1], model_age[2], expected_recentres, gap_position);

    // residuals: a bypass value in every re-centre
    errors_residual = 0;
    for (int m = 1; m < modelled; m++) begin
      r = queued - 1 + m;
      if (!model_recentre[m] || value_position(got_value[r]) == model_position[m]) continue;
      if (errors_residual == 0)
        fail($sformatf("%s: residual of sample %0d (queued period %0d): expected the bypass %0d of a re-centre, seen %0d",
                       what, model_position[m], m, $signed({code_at(model_position[m]), 2'b00}), $signed(got_value[r])));
      errors_residual++;
    end

    // BASE and FRESH of the period that each read falls in
    errors_base   = 0;
    errors_fresh  = 0;
    checked_base  = 0;
    checked_fresh = 0;
    for (int p = stall_probes; p < probes - 1; p++) begin
      cycle = probe_cycle[p];
      edge_offset = (probe_address[p] == ADDR_BASE) ? 5 : 1;
      r = -1;
      for (int m = 1; m + 1 < modelled; m++)
        if (model_start[m] + edge_offset + 1 <= cycle && cycle <= model_start[m + 1] + edge_offset - 2) r = m;
      if (r < 0) continue;
      if (model_recentre[r]) period = "a re-centre on its own stamp";
      else period = "a step from the period before";
      if (probe_address[p] == ADDR_BASE) begin
        checked_base++;
        if (int'(probe_value[p][8:0]) != model_base[r]) begin
          if (errors_base == 0)
            fail($sformatf("%s: BASE 0x%08h in the period of sample %0d, expected b = %0d for %s",
                           what, probe_value[p], model_position[r], model_base[r], period));
          errors_base++;
        end
      end else begin
        checked_fresh++;
        if (probe_value[p][3] !== !model_recentre[r]) begin
          if (errors_fresh == 0)
            fail($sformatf("%s: FRESH is %b in the period of sample %0d, expected %b for %s", what,
                           probe_value[p][3], model_position[r], !model_recentre[r], period));
          errors_fresh++;
        end
      end
    end
    if (checked_base < RX_FIFO_DEPTH || checked_fresh < RX_FIFO_DEPTH)
      fail($sformatf("%s: %0d BASE and %0d STATUS reads fell clear of the period edges, at least %0d each needed",
                     what, checked_base, checked_fresh, RX_FIFO_DEPTH));
    if (recentres_after - recentres_before != expected_recentres)
      fail($sformatf("%s: RECENTRES counts %0d re-centres after the stall, expected %0d",
                     what, recentres_after - recentres_before, expected_recentres));
    if (errors_residual + errors_base + errors_fresh > 0)
      $display("%0.3f ns  %s: %0d residuals, %0d of %0d BASE and %0d of %0d FRESH reads differ", $realtime, what,
               errors_residual, errors_base, checked_base, errors_fresh, checked_fresh);
  endtask

  task automatic run_recentre_long();
    int stall [5] = '{128, 132, 100, 136, 140};
    port_setup(1500.0);
    port_start(CTRL_BYPASS, 0);
    write_reg(ADDR_SPAN, 32'd1);
    foreach (stall[i]) recentre_long_trial(i, stall[i], 90 + 10 * i);
  endtask

  // --------------------------------------------------------------------------
  // Window check on the real distance after a stall
  // --------------------------------------------------------------------------
  // The window check takes w - b(n+1) as a real distance, not modulo 512, so
  // a base that a stall left more than 508 reference samples behind w fails
  // it however far behind it lies. The same holds for the base of a
  // re-centre, whose distance from w is the wait of its sample plus
  // BULK_DELAY. Each trial links up on restarted streams placed as in
  // recentre_long, reads BASE once a period, then holds res_ready low for a
  // number of receive periods counted from the edge at which the output
  // stage has filled.
  //
  // The bench keeps w and every base as whole counts of reference samples.
  // It reads the base and phase of the last period before the stall during
  // the stall, steps each later period by STEP (the loop is off, so corr is
  // zero), and re-centres a period after a failed check, or on the first
  // sample after a drop, on b = w_a - BULK_DELAY (- 1) of its own stamp.
  // Each check takes w in c5 of its period. The rules place w and a stamp
  // to within one reference sample only, so a check within one sample of a
  // window edge may go either way. The model tries both outcomes of such a
  // check and keeps the one that the reads and residuals match.
  localparam logic [31:0] STEP_EIGHTH_BACK = 32'hE000_0000;
  localparam int          TRIGGER_PERIODS  = 1200;
  localparam int          EDGES_MAX        = 6;
  localparam int          STALL_PERIODS    = 16;
  localparam int          PERIODS_AFTER    = 36;

  int          window_periods  = 0;
  int          window_gap      = -1;
  int          window_residual [MODEL_MAX];
  int          window_position [MODEL_MAX];
  longint      window_start    [MODEL_MAX];
  int          window_w5       [MODEL_MAX];
  int          window_stamp    [MODEL_MAX];
  int          window_dc       [MODEL_MAX];
  int          window_age      [MODEL_MAX];
  int          window_base     [MODEL_MAX];
  logic [31:0] window_phase    [MODEL_MAX];
  bit          window_recentre [MODEL_MAX];
  bit          window_fails    [MODEL_MAX];
  int          window_distance [MODEL_MAX];
  int          window_edges    = 0;
  int          window_edge_at  [EDGES_MAX];
  int          checked_base    = 0;
  int          checked_phase   = 0;
  int          checked_fresh   = 0;

  function automatic bit near_edge(input int distance);
    return distance == WINDOW_LOW - 1 || distance == WINDOW_LOW ||
           distance == WINDOW_HIGH || distance == WINDOW_HIGH + 1;
  endfunction

  // Bit k of mask flips the outcome of the k-th check met near an edge.
  function automatic void window_model(input int mask, input int bulk, input logic [31:0] step,
                                       input int base_first, input logic [31:0] phase_first);
    longint      sum;
    int          stepped;
    logic [31:0] phase_next;
    bit          fails;

    stepped      = 0;
    phase_next   = '0;
    window_edges = 0;
    for (int m = 0; m < window_periods; m++) begin
      if (m == 0) begin
        window_recentre[m] = 1'b0;
        window_base[m]     = base_first;
        window_phase[m]    = phase_first;
      end else if (window_recentre[m]) begin
        window_base[m]  = window_stamp[m] - bulk - ((window_dc[m] < 0) ? 1 : 0);
        window_phase[m] = 32'((window_dc[m] < 0) ? 34 + window_dc[m] : window_dc[m]) * PHASE_K;
      end else begin
        window_base[m]  = stepped;
        window_phase[m] = phase_next;
      end

      // step and slip
      sum = longint'(window_phase[m]) + longint'($signed(step));
      if (sum >= 64'sh1_0000_0000) begin
        stepped    = window_base[m] + 2;
        phase_next = 32'(sum - 64'sh1_0000_0000);
      end else if (sum < 0) begin
        stepped    = window_base[m];
        phase_next = 32'(sum + 64'sh1_0000_0000);
      end else begin
        stepped    = window_base[m] + 1;
        phase_next = 32'(sum);
      end

      // window check
      window_distance[m] = window_w5[m] - stepped;
      fails = window_distance[m] < WINDOW_LOW || window_distance[m] > WINDOW_HIGH;
      if (near_edge(window_distance[m])) begin
        if (window_edges < EDGES_MAX) begin
          window_edge_at[window_edges] = m;
          if (mask[window_edges]) fails = !fails;
        end
        window_edges++;
      end
      window_fails[m] = fails;
      if (m + 1 < window_periods)
        window_recentre[m + 1] = fails || window_residual[m + 1] == window_gap;
    end
  endfunction

  // Compares the residuals and the reads from probe_first on with the
  // model. Returns the count of misses, and with report set names the first
  // miss of each kind.
  function automatic int window_compare(input bit report, input string what, input int probe_first,
                                        input logic [31:0] status, input longint status_cycle,
                                        input bit dropped, input int recentres_seen,
                                        input longint recentres_cycle);
    int          misses;
    int          misses_residual;
    int          misses_base;
    int          misses_phase;
    int          misses_fresh;
    int          expected_recentres;
    int          first_fail;
    int          r;
    int          edge_offset;
    longint      cycle;
    logic [31:0] expected;
    logic [15:0] bypass;
    string       period;

    misses        = 0;
    checked_base  = 0;
    checked_phase = 0;
    checked_fresh = 0;

    // sticky flags after the stall
    expected   = dropped ? RX_OVERFLOW : 32'h0;
    first_fail = -1;
    for (int m = 1; m < window_periods; m++)
      if (window_fails[m] && window_start[m] + 7 <= status_cycle) begin
        expected |= WINDOW_ERROR;
        if (first_fail < 0) first_fail = m;
      end
    if ((status & (RX_OVERFLOW | WINDOW_ERROR)) !== expected) begin
      misses++;
      if (report)
        fail($sformatf("%s: STATUS 0x%08h after the stall, expected RX_OVERFLOW %b and WINDOW_ERROR %b; w - b(n+1) is %0d at the check of the first period after the stall (sample %0d)%s",
                       what, status, expected[8], expected[9], window_distance[1], window_position[1],
                       (first_fail > 1) ? $sformatf(", the first to fail is that of sample %0d", window_position[first_fail]) : ""));
    end

    // a bypass residual in every re-centre
    misses_residual = 0;
    for (int m = 1; m < window_periods; m++) begin
      bypass = {code_at(window_position[m]), 2'b00};
      if (!window_recentre[m] || got_value[window_residual[m]] === bypass) continue;
      if (report && misses_residual == 0)
        fail($sformatf("%s: residual of sample %0d (period %0d after the stall): expected the bypass %0d of a re-centre after w - b(n+1) %0d, seen %0d",
                       what, window_position[m], m, $signed(bypass), window_distance[m - 1],
                       $signed(got_value[window_residual[m]])));
      misses_residual++;
    end

    // BASE, PHASE and FRESH of the period that each read falls in
    misses_base  = 0;
    misses_phase = 0;
    misses_fresh = 0;
    for (int p = probe_first; p < probes; p++) begin
      if (probe_address[p] == ADDR_RECENTRES) continue;
      cycle       = probe_cycle[p];
      edge_offset = (probe_address[p] == ADDR_STATUS) ? 1 : 5;
      r = -1;
      for (int m = 1; m + 1 < window_periods; m++)
        if (window_start[m] + edge_offset + 1 <= cycle && cycle <= window_start[m + 1] + edge_offset - 2) r = m;
      if (r < 0) continue;
      period = window_recentre[r] ? "a re-centre on its own stamp" : "a step from the period before";
      case (probe_address[p])
        ADDR_BASE: begin
          checked_base++;
          if (int'(probe_value[p][8:0]) != index_of(window_base[r])) begin
            if (report && misses_base == 0)
              fail($sformatf("%s: BASE 0x%08h in the period of sample %0d, expected b = %0d for %s, %0d behind w in c5",
                             what, probe_value[p], window_position[r], index_of(window_base[r]), period,
                             window_w5[r] - window_base[r]));
            misses_base++;
          end
        end
        ADDR_PHASE: begin
          checked_phase++;
          if (probe_value[p] !== window_phase[r]) begin
            if (report && misses_phase == 0)
              fail($sformatf("%s: PHASE 0x%08h in the period of sample %0d, expected 0x%08h for %s",
                             what, probe_value[p], window_position[r], window_phase[r], period));
            misses_phase++;
          end
        end
        default: begin
          checked_fresh++;
          if (probe_value[p][3] !== !window_recentre[r]) begin
            if (report && misses_fresh == 0)
              fail($sformatf("%s: FRESH is %b in the period of sample %0d, expected %b for %s",
                             what, probe_value[p][3], window_position[r], !window_recentre[r], period));
            misses_fresh++;
          end
        end
      endcase
    end
    misses += misses_residual + misses_base + misses_phase + misses_fresh;

    // re-centres counted by the read
    expected_recentres = 0;
    for (int m = 1; m < window_periods; m++)
      if (window_recentre[m] && window_start[m] <= recentres_cycle) expected_recentres++;
    if (recentres_seen != expected_recentres) begin
      misses++;
      if (report)
        fail($sformatf("%s: RECENTRES counts %0d re-centres after the stall, expected %0d",
                       what, recentres_seen, expected_recentres));
    end
    if (report && misses > 0)
      $display("%0.3f ns  %s: %0d residuals, %0d of %0d BASE, %0d of %0d PHASE and %0d of %0d FRESH reads differ",
               $realtime, what, misses_residual, misses_base, checked_base, misses_phase, checked_phase,
               misses_fresh, checked_fresh);
    return misses;
  endfunction

  // target: w - b modulo 512 that BASE must read before the stall, or -1
  // for none. control: the queued periods must all stay inside the window.
  task automatic window_trial(input string what, input int bulk, input logic [31:0] step, input int periods,
                              input int link_periods, input int target, input bit control);
    int          first;
    int          first_position;
    int          held;
    int          held_position;
    int          queued;
    int          queued_position;
    int          gap_residual;
    int          gap_position;
    int          end_residual;
    int          offset;
    int          calibrated;
    int          distance_read;
    int          link_cycles;
    int          base_first;
    int          w_read;
    int          position;
    int          recentres;
    int          failures;
    int          chosen;
    int          status_probe;
    int          recentres_probe;
    int          r;
    bit          dropped;
    bit          found;
    bit          probing;
    bit          linked;
    longint      period_cycle;
    longint      cycle;
    longint      accepted;
    longint      offered;
    longint      filled;
    longint      release_edge;
    longint      last_start;
    logic [31:0] value;
    logic [31:0] recentres_before;
    logic [1:0]  response;

    stall_trial_link_up(what, bulk, step, link_periods, first, first_position, linked);
    if (!linked) return;
    link_cycles = stamp_cycles(rx_rise_of[first_position] + VISIBLE_RISES);

    // BASE about once a period: the offset of w from the bench's count, and
    // the distance at which the stall starts. The loop starts on a residual,
    // which keeps a fixed place against the reference edges, so the reads
    // are 37 cycles apart to move off the edges of w.
    calibrated    = 0;
    offset        = 0;
    found         = 1'b0;
    distance_read = -1;
    for (int i = 0; i < TRIGGER_PERIODS && !found; i++) begin
      period_cycle = core_cycle;
      axi_read(ADDR_BASE, 0, 0, 1'b0, value, response, accepted);
      if (response !== OKAY) fail($sformatf("%s: read of BASE, response %b", what, response));
      cycle = 2 * accepted + 1;
      if (counted_by(cycle - 1) == counted_by(cycle + 1)) begin
        if (calibrated == 0) offset = index_of(int'(value[24:16]) - counted_by(cycle));
        if (index_of(counted_by(cycle) + offset) != int'(value[24:16])) begin
          fail($sformatf("%s: BASE 0x%08h, w does not follow the bench's count of reference samples", what, value));
          return;
        end
        calibrated++;
      end
      distance_read = index_of(int'(value[24:16]) - int'(value[8:0]));
      found = calibrated >= 8 && (target < 0 || distance_read == target);
      if (!found) while (core_cycle < period_cycle + RX_CYCLES + 3) @(negedge core_clk);
    end
    if (!found) begin
      fail($sformatf("%s: w - b never read %0d in %0d periods", what, target, TRIGGER_PERIODS));
      return;
    end

    // stall, counted from the edge at which the output stage has filled
    write_reg(ADDR_STATUS, RX_OVERFLOW | WINDOW_ERROR);
    set_ready(READY_LOW);
    do @(posedge core_clk); while (!(res_valid === 1'b1 && res_ready !== 1'b1));
    offered         = core_cycle;
    held            = got_count;
    held_position   = first_position + (held - first);
    queued          = held + 2;
    queued_position = held_position + 2;
    filled          = offered + rx_rise_of[held_position + 1] - rx_rise_of[held_position];
    release_edge    = filled + RX_CYCLES * periods - 2;
    dropped         = periods + 2 > RX_FIFO_DEPTH;

    // Base and phase of the last period before the stall, read after its
    // c7. The flags are then cleared again, so that only the checks after
    // the stall can set them.
    window_start[0] = rx_rise_of[held_position + 1] + VISIBLE_RISES + 1;
    while (core_cycle < window_start[0] + 8) @(negedge core_clk);
    probes = 0;
    probe_read(ADDR_BASE);
    probe_read(ADDR_PHASE);
    probe_read(ADDR_RECENTRES);
    recentres_before = probe_value[2];
    w_read     = counted_by(probe_cycle[0]) + offset;
    base_first = w_read - index_of(w_read - int'(probe_value[0][8:0]));
    write_reg(ADDR_STATUS, RX_OVERFLOW | WINDOW_ERROR);
    if (core_cycle >= release_edge - 1) begin
      fail($sformatf("%s: the reads of the stall end after its release", what));
      return;
    end
    while (core_cycle < release_edge - 1) @(negedge core_clk);
    #(0.25 * core_period_ns);
    set_ready(READY_HIGH);

    // reads of BASE, STATUS and PHASE while the queue drains
    gap_residual = dropped ? queued + RX_FIFO_DEPTH : -1;
    end_residual = dropped ? gap_residual + 6 : queued + PERIODS_AFTER;
    probing      = 1'b1;
    fork
      begin
        wait (got_count >= end_residual);
        probing = 1'b0;
      end
      for (int k = 0; probing; k++) begin
        probe_read((k % 3 == 0) ? ADDR_BASE : (k % 3 == 1) ? ADDR_STATUS : ADDR_PHASE);
        repeat (k % 2) @(axi_tick);
      end
    join
    probe_read(ADDR_RECENTRES);
    recentres_probe = probes - 1;
    probe_read(ADDR_STATUS);
    status_probe = probes - 1;
    wait_core(RESIDUAL_START + 8);
    write_reg(ADDR_STATUS, RX_OVERFLOW | WINDOW_ERROR);

    // the gap: a pop frees its entry for the sample of the third rx_clk edge
    // after the edge that ends the pop cycle, which begins c0
    gap_position = -1;
    if (dropped) begin
      cycle        = got_cycle[queued] - RESIDUAL_START;
      gap_position = queued_position;
      while (rx_rise_of[gap_position] < cycle && gap_position < rx_position) gap_position++;
      gap_position += 2;
    end

    // periods from the last one before the stall on
    window_periods = got_count - queued + 1;
    if (window_periods > MODEL_MAX) window_periods = MODEL_MAX;
    window_gap = gap_residual;
    for (int m = 0; m < window_periods; m++) begin
      r = queued - 1 + m;
      position = (dropped && r >= gap_residual) ? gap_position + (r - gap_residual) : held_position + (r - held);
      window_residual[m] = r;
      window_position[m] = position;
      if (m > 0) window_start[m] = got_cycle[r] - RESIDUAL_START;
      cycle = rx_rise_of[position] + VISIBLE_RISES;
      window_w5[m]    = counted_by(window_start[m] + 5) + offset;
      window_stamp[m] = counted_by(cycle) + offset;
      window_dc[m]    = stamp_cycles(cycle) - link_cycles;
      window_age[m]   = counted_by(window_start[m]) - counted_by(cycle);
    end
    last_start = window_start[window_periods - 1];
    if (last_start + 7 <= probe_cycle[status_probe] || last_start <= probe_cycle[recentres_probe] + 1) begin
      fail($sformatf("%s: %0d periods modelled, which end before the last reads", what, window_periods));
      return;
    end
    for (int m = 1; m < window_periods; m++)
      if (window_recentre[m] && window_start[m] >= probe_cycle[recentres_probe] - 1 &&
          window_start[m] <= probe_cycle[recentres_probe] + 1)
        fail($sformatf("%s: the RECENTRES read falls on the start of a period", what));

    // the stall must place the trial where it is meant to be
    window_model(0, bulk, step, base_first, probe_value[1]);
    failures = 0;
    for (int m = 0; m < window_periods; m++) if (window_fails[m]) failures++;
    if (!control && window_distance[1] <= WINDOW_HIGH + 1) begin
      fail($sformatf("%s: w - b(n+1) is %0d at the check of the first period after the stall, the stall is placed for one that fails",
                     what, window_distance[1]));
      return;
    end
    if (control && failures > 0) begin
      fail($sformatf("%s: a check of the control fails in the model, w - b(n+1) %0d after the stall",
                     what, window_distance[1]));
      return;
    end

    // every outcome of the checks near an edge, until one matches
    chosen = -1;
    for (int mask = 0; mask < (1 << EDGES_MAX) && chosen < 0; mask++) begin
      window_model(mask, bulk, step, base_first, probe_value[1]);
      if ((mask >> window_edges) != 0) continue;
      if (window_compare(1'b0, what, 3, probe_value[status_probe], probe_cycle[status_probe], dropped,
                         int'(probe_value[recentres_probe] - recentres_before), probe_cycle[recentres_probe]) == 0)
        chosen = mask;
    end
    window_model((chosen < 0) ? 0 : chosen, bulk, step, base_first, probe_value[1]);

    recentres = 0;
    failures  = 0;
    r         = -1;
    for (int m = 1; m < window_periods; m++) begin
      if (window_recentre[m]) recentres++;
      if (window_recentre[m] && r < 0) r = m;
      if (window_fails[m]) failures++;
    end
    $display("%0.3f ns  %s: w - b read %0d before the stall, sample %0d queued first, w - b(n+1) %0d at its check, %0d of %0d checks fail, %0d re-centres%s%s",
             $realtime, what, distance_read, queued_position, window_distance[1], failures, window_periods - 1, recentres,
             (r > 0) ? $sformatf(", the first on a stamp %0d reference samples old", window_age[r]) : "",
             dropped ? $sformatf(", sample %0d first after the drop", gap_position) : "");
    for (int k = 0; k < window_edges && k < EDGES_MAX; k++)
      $display("%0.3f ns  %s: the check of sample %0d at w - b(n+1) %0d is taken as %s", $realtime, what,
               window_position[window_edge_at[k]], window_distance[window_edge_at[k]],
               window_fails[window_edge_at[k]] ? "failed" : "passed");

    if (chosen < 0)
      void'(window_compare(1'b1, what, 3, probe_value[status_probe], probe_cycle[status_probe], dropped,
                           int'(probe_value[recentres_probe] - recentres_before), probe_cycle[recentres_probe]));
    if (checked_base < RX_FIFO_DEPTH || checked_phase < RX_FIFO_DEPTH || checked_fresh < RX_FIFO_DEPTH)
      fail($sformatf("%s: %0d BASE, %0d PHASE and %0d STATUS reads fell clear of the period edges, at least %0d each needed",
                     what, checked_base, checked_phase, checked_fresh, RX_FIFO_DEPTH));
  endtask

  // STEP moves the base one sample further behind w every eight periods,
  // and the check re-centres it when the distance reaches 509. A stall of
  // 16 receive periods where BASE reads 504 to 507 must make the first
  // check after it fail. The control, first, stalls at 480 with BULK_DELAY
  // 460.
  task automatic run_window_stall();
    int target [5] = '{480, 504, 505, 506, 507};
    int bulk   [5] = '{460, 486, 486, 486, 486};
    port_setup(1500.0);
    port_start(CTRL_BYPASS, 0);
    write_reg(ADDR_SPAN, 32'd1);
    foreach (target[i])
      window_trial($sformatf("window stall %0d, BULK_DELAY %0d, stall at w - b %0d", i, bulk[i], target[i]),
                   bulk[i], STEP_EIGHTH_BACK, STALL_PERIODS, 86 + 5 * i, target[i], target[i] < 504);
  endtask

  // Stalls that fill the receive FIFO, so that the queued samples wait
  // 520 - BULK_DELAY receive periods or more, up to more than 1,024. The
  // queued periods of the control, first, stay inside the window.
  task automatic run_window_drop();
    int bulk    [8] = '{300, 486, 488, 400, 300, 300, 300, 300};
    int periods [8] = '{40, 41, 52, 160, 220, 530, 700, 1100};
    port_setup(2500.0);
    port_start(CTRL_BYPASS, 0);
    write_reg(ADDR_SPAN, 32'd1);
    foreach (bulk[i])
      window_trial($sformatf("window drop %0d, res_ready low for %0d receive periods, BULK_DELAY %0d",
                             i, periods[i], bulk[i]),
                   bulk[i], 32'h0, periods[i], 90 + 5 * i, -1, periods[i] + bulk[i] <= WINDOW_HIGH);
  endtask

  // ==========================================================================
  // First reset of the run
  // ==========================================================================
  // A short stream after the reset of the run gives its read at u(1). A
  // second reset of every domain then returns the block to the state that
  // the case assumes, and the case's own first update is read at u(1) + 1.
  localparam int PRELUDE_FIRST   = DEPTH - 8;
  localparam int PRELUDE_SAMPLES = 4;

  task automatic reset_prelude();
    for (int i = 0; i < PRELUDE_SAMPLES; i++) begin
      rx_source.put(PRELUDE_FIRST + i, 14'(1500 * (i + 1)));
      tx_source.put(PRELUDE_FIRST + i, 14'(-900 * (i + 1)));
    end
    session            = '{default: 0};
    session.rx_first   = PRELUDE_FIRST;
    session.tx_first   = PRELUDE_FIRST;
    session.rx_count   = PRELUDE_SAMPLES;
    session.tx_count   = PRELUDE_SAMPLES;
    session.bulk_delay = 64;
    got_count          = 0;
    rx_offered         = 0;
    exact_limit        = 0;
    residual_limit     = PRELUDE_SAMPLES;
    session_open       = 1'b1;
    set_ready(READY_HIGH);
    latency_watch      = 1'b0;
    latency_mapped     = 1'b1;

    id_check("ID after the reset of the run");
    link_up(32'h0);
    start_streams();
    power_first_read(1'b0, "first update after the reset of the run");
    settle(PRELUDE_SAMPLES);
    if (got_count != PRELUDE_SAMPLES)
      fail($sformatf("%0d residuals from the %0d samples of the first stream", got_count, PRELUDE_SAMPLES));

    session.rx_count = 0;
    session.tx_count = 0;
    start_streams();
    write_reg(ADDR_CTRL, 32'h0);
    wait_status(LINK_ACTIVE, 32'h0, "LINK_ACTIVE = 0 after the first stream");
    link_down_window = 1'b1;
    session_open     = 1'b0;
    latency_mapped   = 1'b0;
    reset_all();
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      finish_run();
    end
    take_grade();
    $display("test %s, core_clk period %0.5f ns, speed grade %0d, %0d engines, cases in %s",
             test_name, core_period_ns, grade, ENGINES, cases_dir);

    // The converter clocks start off the core_clk edges, 7.76 and 24.76
    // cycles after time 0.
    case (test_name)
      "workload", "backlog", "lag10", "span", "bulk", "slip", "fullscale",
      "linkdown", "overflow", "resets_data", "resets_ctrl": begin
        load_case(test_name);
        rx_source.configure(rx_period, grade_ps(7300));
        tx_source.configure(tx_period, grade_ps(23300));
        reset_all();
        reset_prelude();
        id_check("ID before the first session");
        run_sessions();
      end
      "regs": begin
        watchdog_ns = 400000.0 * time_scale;
        load_regs_param();
        rx_source.configure(rx_period, grade_ps(7300));
        tx_source.configure(tx_period, grade_ps(23300));
        reset_all();
        reset_prelude();
        run_regs();
      end
      "phantom":        run_phantom();
      "recentre_phase": run_recentre_phase();
      "stall16":        run_stall16();
      "ref_reset_edge": run_ref_reset_edge();
      "rx_reset_short": run_rx_reset_short();
      "axi_reset":      run_axi_reset();
      "axi_resp_reset": run_axi_resp_reset();
      "res_reset_offer": run_res_reset_offer();
      "recentre_long":  run_recentre_long();
      "window_stall":   run_window_stall();
      "window_drop":    run_window_drop();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (case_checks && power_reads == 0) fail("no read of RES_POWER was judged");
    id_check("ID at the end of the run");
    finish_run();
  end

endmodule
