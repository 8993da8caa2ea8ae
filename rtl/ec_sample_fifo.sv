// ============================================================================
// ec_sample_fifo.sv : asynchronous FIFO of 14-bit samples
// ============================================================================

module ec_sample_fifo #(
  parameter int DEPTH = 16
) (
  // Write side
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_valid,
  input  logic [13:0] wr_data,
  output logic        wr_hold_echo,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold_request,
  output logic        visible,
  output logic [13:0] rdata_o,
  input  logic        pop,
  output logic        arrival,
  output logic        overflow
);

  localparam int ADDR = $clog2(DEPTH);

  // A pointer counts 0 to 2 * DEPTH - 1 and crosses in Gray code. For a depth
  // that is no power of two, the upper half of the count skips the middle of
  // the Gray sequence, which is reflected there, so every step, the skip
  // and the wrap included, still changes one bit.
  localparam logic [ADDR:0] LAST = (ADDR + 1)'(2 * DEPTH - 1);
  localparam logic [ADDR:0] SKIP = (ADDR + 1)'((1 << (ADDR + 1)) - 2 * DEPTH);
  localparam logic [ADDR:0] HALF = (ADDR + 1)'(DEPTH);

  function automatic logic [ADDR:0] to_gray(input logic [ADDR:0] count);
    logic [ADDR:0] code;
    code = count < HALF ? count : count + SKIP;
    return code ^ (code >> 1);
  endfunction

  function automatic logic [ADDR:0] from_gray(input logic [ADDR:0] gray);
    logic [ADDR:0] code;
    code[ADDR] = gray[ADDR];
    for (int i = ADDR - 1; i >= 0; i--) begin
      code[i] = code[i + 1] ^ gray[i];
    end
    return code < HALF ? code : code - SKIP;
  endfunction

  function automatic logic [ADDR:0] step(input logic [ADDR:0] count);
    return count == LAST ? '0 : count + 1'b1;
  endfunction

  function automatic logic [ADDR-1:0] slot(input logic [ADDR:0] count);
    return ADDR'(count < HALF ? count : count - HALF);
  endfunction

  logic [ADDR:0] rgray_q;

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic [DEPTH-1:0][13:0] mem_q;
  logic [ADDR:0]          wbin_q;
  logic [ADDR:0]          wgray_q;
  logic [ADDR:0]          wbin_next;
  logic [ADDR:0]          rgray_sync;
  logic [ADDR:0]          rbin_seen;
  logic [ADDR:0]          fill;
  logic                   hold_wr;
  logic                   reset_wait_q;
  logic                   wr_held;
  logic                   full;
  logic                   overflow_toggle_q;

  // A flush or core reset reaches this domain through u_hold_sync. The echo
  // rises one edge later, in the cycle the pointers are already cleared.
  ec_sync u_hold_sync (
    .clk      (wr_clk),
    .async_in (hold_request),
    .sync_out (hold_wr)
  );

  ec_sync #(
    .WIDTH (ADDR + 1)
  ) u_rptr_sync (
    .clk      (wr_clk),
    .async_in (rgray_q),
    .sync_out (rgray_sync)
  );

  // Only the hold clears the pointers, and the core side is held whenever a
  // hold can still arrive, so it never sees a pointer jump. After its own
  // reset the write side waits for the next hold, which brings the cleared
  // read pointer.
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      reset_wait_q <= 1'b1;
    end else if (hold_wr) begin
      reset_wait_q <= 1'b0;
    end
  end

  always_ff @(posedge wr_clk) begin
    wr_hold_echo <= hold_wr;
  end

  assign wr_held   = !wr_rst_n || reset_wait_q || hold_wr;
  assign rbin_seen = from_gray(rgray_sync);
  assign fill      = wbin_q >= rbin_seen ? wbin_q - rbin_seen : wbin_q + (LAST + 1'b1) - rbin_seen;
  assign full      = fill == HALF;
  assign wbin_next = step(wbin_q);

  always_ff @(posedge wr_clk) begin
    if (hold_wr) begin
      wbin_q  <= '0;
      wgray_q <= '0;
    end else if (!wr_held && wr_valid && !full) begin
      wbin_q  <= wbin_next;
      wgray_q <= to_gray(wbin_next);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (!wr_held && wr_valid && !full) begin
      mem_q[slot(wbin_q)] <= wr_data;
    end
  end

  // The overflow toggle is cleared only by the hold request, never by the
  // converter reset alone. A clear after the core side has left reset would
  // look like a new overflow there.
  always_ff @(posedge wr_clk) begin
    if (hold_wr) begin
      overflow_toggle_q <= 1'b0;
    end else if (!wr_held && wr_valid && full) begin
      overflow_toggle_q <= !overflow_toggle_q;
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic [ADDR:0] wgray_sync;
  logic [ADDR:0] wbin_sync;
  logic [ADDR:0] seen_q;
  logic [ADDR:0] seen_next;
  logic [ADDR:0] rbin_q;
  logic [ADDR:0] rbin_next;
  logic          overflow_sync;
  logic          overflow_seen_q;

  ec_sync #(
    .WIDTH (ADDR + 1)
  ) u_wptr_sync (
    .clk      (clk),
    .async_in (wgray_q),
    .sync_out (wgray_sync)
  );

  ec_sync u_overflow_sync (
    .clk      (clk),
    .async_in (overflow_toggle_q),
    .sync_out (overflow_sync)
  );

  assign wbin_sync = from_gray(wgray_sync);

  // Visibility follows the arrival count, one sample per cycle at most
  assign seen_next = wbin_sync != seen_q ? step(seen_q) : seen_q;
  assign rbin_next = pop ? step(rbin_q) : rbin_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_q   <= '0;
      rbin_q   <= '0;
      rgray_q  <= '0;
      visible  <= 1'b0;
      arrival  <= 1'b0;
      overflow <= 1'b0;
    end else begin
      seen_q   <= seen_next;
      rbin_q   <= rbin_next;
      rgray_q  <= to_gray(rbin_next);
      visible  <= seen_next != rbin_next;
      arrival  <= seen_next != seen_q;
      overflow <= overflow_sync != overflow_seen_q;
    end
  end

  always_ff @(posedge clk) begin
    overflow_seen_q <= overflow_sync;
  end

  always_ff @(posedge clk) begin
    if (seen_next != rbin_next) begin
      rdata_o <= mem_q[slot(rbin_next)];
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  pop_when_visible : assert property (@(posedge clk) disable iff (!rst_n)
    pop |-> visible);

endmodule
