// ============================================================================
// ec_sequencer.sv : link state, period schedule, flushes and gate enables
// ============================================================================

module ec_sequencer #(
  parameter int ENGINES  = 6,
  parameter int RX_DEPTH = 16
) (
  input  logic               clk,
  input  logic               rst_n,

  // Settings from the registers
  input  logic               link_up,
  input  logic               clear_request,
  input  logic               adapt_enable,
  input  logic               loop_request,
  input  logic [2:0]         span_setting,
  input  logic [8:0]         bulk_delay_setting,
  input  logic [31:0]        step_setting,
  input  logic [4:0]         kp_setting,
  input  logic [4:0]         ki_setting,
  input  logic [3:0]         mu_setting,
  input  logic [1:0]         status_clear,

  // Status to the registers
  output logic               link_active,
  output logic               coef_valid,
  output logic               rx_overflow,
  output logic               window_error_seen,
  output logic [15:0]        recentres,
  output logic [31:0]        periods,

  // FIFO pairs
  input  logic               rx_converter_rst_n,
  input  logic               tx_converter_rst_n,
  input  logic               rx_hold_echo,
  input  logic               tx_hold_echo,
  output logic               rx_pair_rst_n,
  output logic               tx_pair_rst_n,
  output logic               rx_hold_request,
  output logic               tx_hold_request,

  // Receive FIFO core side
  input  logic               rx_visible,
  input  logic               rx_arrival,
  input  logic               rx_overflow_event,
  output logic               rx_pop,

  // Reference write position
  input  logic [8:0]         write_index,
  input  logic [5:0]         write_age,
  input  logic               write_seen,

  // Period descriptor, valid from c0
  output logic               period_start,
  output logic               period_recentre,
  output logic               period_linkup,
  output logic [8:0]         stamp_w,
  output logic [1:0]         stamp_wraps,
  output logic [5:0]         stamp_c,
  output logic [8:0]         bulk_delay,
  output logic [31:0]        step,
  output logic [4:0]         kp_shift,
  output logic [4:0]         ki_shift,
  output logic               loop_enable,
  output logic               adapt,
  output logic [3:0]         mu_shift,
  output logic [2:0]         span,
  output logic               restart,

  // Period results
  input  logic               window_error,
  input  logic               accept,
  input  logic               power_busy,

  // Coefficient clear pass
  output logic               clear_we,
  output logic [4:0]         clear_addr,

  // Regional clock gates: iface, hub, then one per engine
  output logic [ENGINES+1:0] gate_enable
);

  localparam logic [1:0] LINK_DOWN  = 2'd0;
  localparam logic [1:0] LINK_FLUSH = 2'd1;
  localparam logic [1:0] LINK_UP    = 2'd2;
  localparam logic [1:0] LINK_DRAIN = 2'd3;

  localparam logic [1:0] PAIR_IDLE    = 2'd0;
  localparam logic [1:0] PAIR_ARM     = 2'd1;
  localparam logic [1:0] PAIR_RELEASE = 2'd2;
  localparam logic [1:0] PAIR_WAIT    = 2'd3;

  localparam int RX = 0;
  localparam int TX = 1;

  localparam logic [5:0] PERIOD_CYCLES = 6'd33;
  localparam int         STAMP_ADDR    = $clog2(RX_DEPTH);
  localparam logic [6:0] ECHO_SETTLE   = 7'd80;

  logic [1:0] link_q;
  logic [1:0] link_d;
  logic       link_running;
  logic       start;

  assign link_running = link_q == LINK_UP || link_q == LINK_DRAIN;

  // ==========================================================================
  // FIFO pair resets
  // ==========================================================================

  // A flush holds both sides until the write side echoes the hold. A hold is
  // requested only once the echo has fallen, so an echo that it did not
  // cause never acknowledges it. A core or converter reset waits in
  // PAIR_WAIT, with the core side held, for the echo to fall, because the
  // echo flops have no reset and a converter reset alone clears no pointer.
  // The hold that follows may meet one that the reset cut short and left in
  // the write side's synchronizer, so it ends only after the echo has been
  // high for ECHO_SETTLE cycles, more than two converter periods. By then
  // the write side has taken the request at its last two edges, and no
  // hold can reach it after the core side leaves its own.
  logic [1:0] converter_reset;
  logic [1:0] hold_echo;
  logic [1:0] pair_q [2];
  logic [1:0] pair_d [2];
  logic [1:0] pair_flushed_q;
  logic [1:0] flush_request;
  logic [1:0] flush_acknowledge;
  logic [1:0] hold_q;
  logic [1:0] hold_d;
  logic [1:0] request_q;
  logic [1:0] hold_edge;
  logic [1:0] pair_release;
  logic [1:0] window_q [2];
  logic [1:0] window_open;
  logic [1:0] reset_hold_q;
  logic [6:0] echo_count_q [2];
  logic [1:0] echo_settled;
  logic [1:0] arm_done;

  ec_sync u_rx_converter_sync (
    .clk      (clk),
    .async_in (!rx_converter_rst_n),
    .sync_out (converter_reset[RX])
  );

  ec_sync u_tx_converter_sync (
    .clk      (clk),
    .async_in (!tx_converter_rst_n),
    .sync_out (converter_reset[TX])
  );

  ec_sync u_rx_echo_sync (
    .clk      (clk),
    .async_in (rx_hold_echo),
    .sync_out (hold_echo[RX])
  );

  ec_sync u_tx_echo_sync (
    .clk      (clk),
    .async_in (tx_hold_echo),
    .sync_out (hold_echo[TX])
  );

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      flush_request[p]     = link_q == LINK_FLUSH && !pair_flushed_q[p];
      echo_settled[p]      = echo_count_q[p] == ECHO_SETTLE;
      arm_done[p]          = pair_q[p] == PAIR_ARM && hold_echo[p] && (!reset_hold_q[p] || echo_settled[p]);
      flush_acknowledge[p] = arm_done[p] || converter_reset[p];
      pair_d[p]            = pair_q[p];
      case (pair_q[p])
        PAIR_IDLE: begin
          if (flush_request[p]) begin
            pair_d[p] = PAIR_ARM;
          end
        end
        PAIR_ARM: begin
          if (arm_done[p]) begin
            pair_d[p] = PAIR_RELEASE;
          end
        end
        PAIR_RELEASE: begin
          if (!hold_echo[p]) begin
            pair_d[p] = PAIR_IDLE;
          end
        end
        default: begin
          if (!hold_echo[p]) begin
            pair_d[p] = PAIR_ARM;
          end
        end
      endcase
      if (converter_reset[p]) begin
        pair_d[p] = PAIR_WAIT;
      end
      // The hold follows the state register, one cycle behind the echo, so
      // the synchronized write pointer is cleared before the core side runs.
      hold_d[p]       = pair_q[p] == PAIR_ARM || pair_q[p] == PAIR_WAIT || converter_reset[p];
      hold_edge[p]    = hold_d[p] != hold_q[p];
      pair_release[p] = hold_q[p] && !hold_d[p];
      window_open[p]  = hold_edge[p] || window_q[p] != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        pair_q[p]       <= PAIR_WAIT;
        window_q[p]     <= '0;
        echo_count_q[p] <= '0;
      end
      reset_hold_q   <= '1;
      hold_q         <= '1;
      request_q      <= '0;
      pair_flushed_q <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        pair_q[p] <= pair_d[p];
        if (pair_q[p] == PAIR_WAIT) begin
          reset_hold_q[p] <= 1'b1;
        end else if (pair_q[p] == PAIR_IDLE) begin
          reset_hold_q[p] <= 1'b0;
        end
        if (pair_q[p] != PAIR_ARM || !hold_echo[p]) begin
          echo_count_q[p] <= '0;
        end else if (!echo_settled[p]) begin
          echo_count_q[p] <= echo_count_q[p] + 7'd1;
        end
        if (hold_edge[p]) begin
          window_q[p] <= 2'd3;
        end else if (window_q[p] != '0) begin
          window_q[p] <= window_q[p] - 2'd1;
        end
        if (link_q != LINK_FLUSH) begin
          pair_flushed_q[p] <= 1'b0;
        end else if (flush_request[p] && flush_acknowledge[p]) begin
          pair_flushed_q[p] <= 1'b1;
        end
      end
      hold_q <= hold_d;
      for (int p = 0; p < 2; p++) begin
        request_q[p] <= pair_q[p] == PAIR_ARM;
      end
    end
  end

  assign rx_pair_rst_n   = !hold_q[RX];
  assign tx_pair_rst_n   = !hold_q[TX];
  assign rx_hold_request = request_q[RX];
  assign tx_hold_request = request_q[TX];

  // ==========================================================================
  // Coefficient clear pass
  // ==========================================================================

  logic       clear_needed_q;
  logic [5:0] clear_count_q;
  logic       clear_active;
  logic       clear_done;
  logic       coef_valid_q;

  assign clear_active = link_q == LINK_FLUSH && clear_needed_q && !clear_count_q[5];
  assign clear_done   = !clear_needed_q || clear_count_q[5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_needed_q <= 1'b0;
      clear_count_q  <= '0;
      clear_we       <= 1'b0;
      clear_addr     <= '0;
      coef_valid_q   <= 1'b0;
    end else begin
      clear_we   <= clear_active;
      clear_addr <= clear_count_q[4:0];
      if (link_q == LINK_DOWN && link_d == LINK_FLUSH) begin
        clear_needed_q <= !coef_valid_q || clear_request;
        clear_count_q  <= '0;
      end else if (clear_active) begin
        clear_count_q <= clear_count_q + 6'd1;
      end
      if (link_q == LINK_FLUSH && clear_needed_q && clear_count_q[5]) begin
        coef_valid_q <= 1'b1;
      end
    end
  end

  assign coef_valid = coef_valid_q;

  // ==========================================================================
  // Link state
  // ==========================================================================

  logic [1:0] outstanding_q;
  logic       accept_q;
  logic       power_busy_q;

  // RES_POWER's busy flag comes from the output stage at the west edge
  // through a transport register. It rises at the edge of a transfer, before
  // the outstanding count falls two edges later, so a drain never ends
  // between the last transfer and its update.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_busy_q <= 1'b0;
    end else begin
      power_busy_q <= power_busy;
    end
  end

  always_comb begin
    link_d = link_q;
    case (link_q)
      LINK_DOWN: begin
        if (link_up) begin
          link_d = LINK_FLUSH;
        end
      end
      LINK_FLUSH: begin
        if (&pair_flushed_q && clear_done) begin
          link_d = link_up ? LINK_UP : LINK_DRAIN;
        end
      end
      LINK_UP: begin
        if (!link_up) begin
          link_d = LINK_DRAIN;
        end
      end
      default: begin
        if (outstanding_q == '0 && !power_busy_q) begin
          link_d = LINK_DOWN;
        end
      end
    endcase
  end

  logic [2:0] span_q;
  logic       restart_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_q    <= LINK_DOWN;
      span_q    <= 3'(ENGINES);
      restart_q <= 1'b0;
    end else begin
      link_q    <= link_d;
      restart_q <= link_q == LINK_FLUSH;
      if (link_q == LINK_DOWN && link_d == LINK_FLUSH) begin
        span_q <= span_setting;
      end
    end
  end

  assign link_active = link_running;
  assign span        = span_q;
  assign restart     = restart_q;

  // ==========================================================================
  // Period start
  // ==========================================================================

  // The accept is registered at the output stage on the far edge and again
  // here, so it arrives two cycles late. A residual then counts two cycles
  // longer, which only makes the rule safer.
  logic [5:0] since_start_q;

  assign start  = link_q == LINK_UP && rx_visible && !hold_q[RX]
               && since_start_q >= PERIOD_CYCLES && outstanding_q < 2'd2;
  assign rx_pop = start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_start_q <= '1;
      outstanding_q <= '0;
      accept_q      <= 1'b0;
    end else begin
      accept_q <= accept;
      if (start) begin
        since_start_q <= 6'd1;
      end else if (since_start_q != '1) begin
        since_start_q <= since_start_q + 6'd1;
      end
      outstanding_q <= outstanding_q + 2'(start) - 2'(accept_q);
    end
  end

  // ==========================================================================
  // Receive stamps
  // ==========================================================================

  // A sample popped in its own arrival cycle takes the stamp of that cycle.
  // The first sample after a drop on a full FIFO carries a mark, because
  // its period must re-centre and the samples queued before the drop not.
  // A stamp taken before any reference sample was written since the
  // reference pair's last hold measures nothing, so a re-centre on it is
  // repeated at the next period and counted only there. Such stamps are
  // always the oldest in the queue, so a count of them is enough, and a hold
  // of the reference pair makes every queued stamp one of them.
  // A stamp keeps all nine bits of w. The queue also counts the stamps that
  // w has passed once and twice since they were taken, from the head, so the
  // real wait of a popped stamp is known however long its sample waited.
  localparam logic [STAMP_ADDR-1:0] STAMP_LAST = STAMP_ADDR'(RX_DEPTH - 1);

  logic [15:0]           stamp_queue [RX_DEPTH];
  logic [STAMP_ADDR:0]   stamp_unmeasured_q;
  logic [STAMP_ADDR-1:0] stamp_write_q;
  logic [STAMP_ADDR-1:0] stamp_read_q;
  logic [STAMP_ADDR:0]   stamp_count_q;
  logic                  stamp_record;
  logic                  stamp_empty;
  logic                  overflow_counted;
  logic                  gap_mark_q;
  logic [15:0]           stamp_now;
  logic [15:0]           stamp_taken;
  logic [8:0]            stamp_index;
  logic                  gap_taken;
  logic                  stamp_measured;
  logic                  write_msb_q;
  logic                  write_wrapped;
  logic [STAMP_ADDR:0]   stamp_once_q;
  logic [STAMP_ADDR:0]   stamp_twice_q;
  logic [STAMP_ADDR:0]   stamp_once;
  logic [STAMP_ADDR:0]   stamp_twice;
  logic                  stamp_popped;
  logic [1:0]            head_wraps;
  logic [1:0]            stamp_wraps_q;

  assign overflow_counted = rx_overflow_event && link_running;
  assign stamp_record     = rx_arrival && link_q != LINK_DOWN;
  assign stamp_empty      = stamp_count_q == '0;
  assign stamp_now        = {gap_mark_q, write_index, write_age};
  assign stamp_taken      = stamp_empty ? stamp_now : stamp_queue[stamp_read_q];
  assign stamp_measured   = stamp_empty ? write_seen : stamp_unmeasured_q == '0;
  assign stamp_index      = stamp_taken[14:6];
  assign gap_taken        = stamp_taken[15];

  always_ff @(posedge clk) begin
    if (!rst_n || hold_q[RX]) begin
      stamp_write_q <= '0;
      stamp_read_q  <= '0;
      stamp_count_q <= '0;
      gap_mark_q    <= 1'b0;
    end else begin
      if (stamp_record) begin
        stamp_write_q <= stamp_write_q == STAMP_LAST ? '0 : stamp_write_q + 1'b1;
      end
      if (start) begin
        stamp_read_q <= stamp_read_q == STAMP_LAST ? '0 : stamp_read_q + 1'b1;
      end
      stamp_count_q <= stamp_count_q + (STAMP_ADDR + 1)'(stamp_record) - (STAMP_ADDR + 1)'(start);
      if (overflow_counted) begin
        gap_mark_q <= 1'b1;
      end else if (stamp_record) begin
        gap_mark_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stamp_record) begin
      stamp_queue[stamp_write_q] <= stamp_now;
    end
  end

  // Wraps of w since each queued stamp
  assign write_wrapped = write_msb_q && !write_index[8];
  assign stamp_once    = write_wrapped ? stamp_count_q : stamp_once_q;
  assign stamp_twice   = write_wrapped ? stamp_once_q : stamp_twice_q;
  assign stamp_popped  = start && !stamp_empty;

  always_comb begin
    if (stamp_empty) begin
      head_wraps = 2'd0;
    end else if (stamp_twice != '0) begin
      head_wraps = 2'd2;
    end else if (stamp_once != '0) begin
      head_wraps = 2'd1;
    end else begin
      head_wraps = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_msb_q <= 1'b0;
    end else begin
      write_msb_q <= write_index[8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || hold_q[RX]) begin
      stamp_once_q  <= '0;
      stamp_twice_q <= '0;
    end else begin
      stamp_once_q  <= stamp_once - (STAMP_ADDR + 1)'(stamp_popped && stamp_once != '0);
      stamp_twice_q <= stamp_twice - (STAMP_ADDR + 1)'(stamp_popped && stamp_twice != '0);
    end
  end

  // Wraps of the period's stamp, kept current after the pop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_wraps_q <= '0;
    end else if (start) begin
      stamp_wraps_q <= head_wraps;
    end else if (write_wrapped && stamp_wraps_q != 2'd2) begin
      stamp_wraps_q <= stamp_wraps_q + 2'd1;
    end
  end

  assign stamp_wraps = write_wrapped && stamp_wraps_q != 2'd2 ? stamp_wraps_q + 2'd1 : stamp_wraps_q;

  always_ff @(posedge clk) begin
    if (!rst_n || hold_q[RX]) begin
      stamp_unmeasured_q <= '0;
    end else if (hold_q[TX]) begin
      stamp_unmeasured_q <= stamp_count_q + (STAMP_ADDR + 1)'(stamp_record) - (STAMP_ADDR + 1)'(start);
    end else begin
      stamp_unmeasured_q <= stamp_unmeasured_q + (STAMP_ADDR + 1)'(stamp_record && !write_seen && !(start && stamp_empty))
                          - (STAMP_ADDR + 1)'(start && !stamp_empty && stamp_unmeasured_q != '0);
    end
  end

  // ==========================================================================
  // Re-centre requests
  // ==========================================================================

  logic       recentre_pending_q;
  logic       linkup_pending_q;
  logic       window_counted;
  logic       recentre_now;

  assign window_counted = window_error && link_running;
  assign recentre_now   = recentre_pending_q || linkup_pending_q || gap_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recentre_pending_q <= 1'b0;
      linkup_pending_q   <= 1'b0;
    end else begin
      if (window_counted || |pair_release || (start && recentre_now && !stamp_measured)) begin
        recentre_pending_q <= 1'b1;
      end else if (start) begin
        recentre_pending_q <= 1'b0;
      end
      if (link_q == LINK_DOWN && link_d == LINK_FLUSH) begin
        linkup_pending_q <= 1'b1;
      end else if (start && stamp_measured) begin
        linkup_pending_q <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Descriptor at c0
  // ==========================================================================

  // Settings taken at each start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period_start    <= 1'b0;
      period_recentre <= 1'b0;
      period_linkup   <= 1'b0;
    end else begin
      period_start <= start;
      if (start) begin
        period_recentre <= recentre_now;
        period_linkup   <= linkup_pending_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      stamp_w            <= stamp_index;
      stamp_c            <= stamp_taken[5:0];
      bulk_delay         <= bulk_delay_setting;
      step               <= step_setting;
      kp_shift           <= kp_setting;
      ki_shift           <= ki_setting;
      loop_enable        <= loop_request;
      adapt              <= adapt_enable && coef_valid_q;
      mu_shift           <= mu_setting;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  logic [1:0] status_clear_q;
  logic [1:0] clear_pulse;

  // A clear from the register clock lasts two core cycles, so only its
  // first cycle counts. A set in that cycle wins.
  assign clear_pulse = status_clear & ~status_clear_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_clear_q    <= '0;
      rx_overflow       <= 1'b0;
      window_error_seen <= 1'b0;
      recentres         <= '0;
      periods           <= '0;
    end else begin
      status_clear_q    <= status_clear;
      rx_overflow       <= overflow_counted || (rx_overflow && !clear_pulse[0]);
      window_error_seen <= window_counted || (window_error_seen && !clear_pulse[1]);
      if (start) begin
        periods <= periods + 32'd1;
      end
      if (start && recentre_now && stamp_measured) begin
        recentres <= recentres + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Gate enables
  // ==========================================================================

  // Open in core reset and for 4 cycles after it, so that the synchronous
  // resets behind the gates act. A converter reset opens only the regions
  // behind its FIFO's core side.
  logic [2:0]               reset_window_q;
  logic [ENGINES+1:0]       gate_en_q;
  logic [ENGINES+1:0]       gate_en_d;
  logic                     region_running;

  assign region_running = link_q != LINK_DOWN;

  // The iface gate stays open while either pair is held, so that the write
  // pointer synchronizers hold the cleared pointer when the core side leaves
  // its hold.
  always_comb begin
    gate_en_d[0] = region_running || window_open[RX] || window_open[TX] || |hold_q;
    gate_en_d[1] = region_running || window_open[TX];
    for (int e = 0; e < ENGINES; e++) begin
      gate_en_d[2 + e] = (region_running && 3'(e) < span_q) || (link_q == LINK_FLUSH && clear_needed_q);
    end
    if (reset_window_q != '0) begin
      gate_en_d = '1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_window_q <= 3'd4;
      gate_en_q      <= '1;
    end else begin
      if (reset_window_q != '0) begin
        reset_window_q <= reset_window_q - 3'd1;
      end
      gate_en_q <= gate_en_d;
    end
  end

  assign gate_enable = gate_en_q;

  // ==========================================================================
  // Checks
  // ==========================================================================

  stamp_in_order : assert property (@(posedge clk) disable iff (!rst_n)
    start && stamp_empty |-> rx_arrival);

  stamp_room : assert property (@(posedge clk) disable iff (!rst_n || hold_q[RX])
    stamp_record && !start |-> stamp_count_q != (STAMP_ADDR + 1)'(RX_DEPTH));

  stamp_unmeasured_queued : assert property (@(posedge clk) disable iff (!rst_n)
    stamp_unmeasured_q <= stamp_count_q);

  stamp_wraps_queued : assert property (@(posedge clk) disable iff (!rst_n)
    stamp_twice_q <= stamp_once_q && stamp_once_q <= stamp_count_q);

  accept_outstanding : assert property (@(posedge clk) disable iff (!rst_n)
    accept_q |-> outstanding_q != '0);

  outstanding_limit : assert property (@(posedge clk) disable iff (!rst_n)
    outstanding_q <= 2'd2);

  // A converter held in reset while the link is down must not clock the
  // engines or the hub.
  engines_stop_when_down : assert property (@(posedge clk) disable iff (!rst_n)
    link_q == LINK_DOWN && reset_window_q == '0 |=> gate_en_q[ENGINES+1:2] == '0);

  hub_stops_when_down : assert property (@(posedge clk) disable iff (!rst_n)
    link_q == LINK_DOWN && reset_window_q == '0 && !window_open[TX] |=> !gate_en_q[1]);

endmodule
