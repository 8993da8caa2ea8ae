// ============================================================================
// ec_sample_source.sv : converter clock and sample stream for the testbench
// ============================================================================
`timescale 1ns/1ps

module ec_sample_source #(
  parameter int DEPTH = 65536
) (
  output logic        clk,
  output logic        valid,
  output logic [13:0] data
);

  // --------------------------------------------------------------------------
  // Stream state
  // --------------------------------------------------------------------------
  logic [15:0] samples [DEPTH];

  int     period_ps      = 0;
  bit     running        = 1'b0;
  bit     halted         = 1'b0;
  longint anchor_ps      = 0;
  int     index          = 0;
  int     first          = 0;
  int     count          = 0;
  bit     restart        = 1'b0;
  longint next_anchor_ps = 0;
  int     next_first     = 0;
  int     next_count     = 0;

  // --------------------------------------------------------------------------
  // Clock and data
  // --------------------------------------------------------------------------
  // Edges are placed at exact multiples of the period from the anchor, so
  // that two sources keep the offset that the model assumes over a session.
  // A restart moves the anchor, and one low phase stretches to take up the
  // shift. The clock keeps running up to the first sample, because a FIFO
  // pair leaves a flush only on converter clock edges.
  initial begin : generate_edges
    longint  now_ps;
    longint  rise_ps;
    realtime now;

    clk   = 1'b0;
    valid = 1'b0;
    data  = '0;
    wait (running);
    now    = $realtime;
    now_ps = longint'(now * 1000.0);

    forever begin
      rise_ps = anchor_ps + longint'(index) * period_ps;
      if (rise_ps > now_ps) #((rise_ps - now_ps) / 1000.0);
      now_ps = rise_ps;
      clk = 1'b1;

      #((period_ps / 2) / 1000.0);
      now_ps += period_ps / 2;
      clk = 1'b0;

      // A halted clock stays low until resume, which always restarts it
      if (halted) begin
        valid = 1'b0;
        wait (!halted);
        now    = $realtime;
        now_ps = longint'(now * 1000.0);
      end

      if (restart) begin
        anchor_ps = next_anchor_ps;
        first     = next_first;
        count     = next_count;
        index     = -int'((anchor_ps - now_ps - period_ps / 2) / period_ps);
        restart   = 1'b0;
      end else begin
        index++;
      end

      if (index >= 0 && index < count) begin
        valid = 1'b1;
        data  = samples[first + index][13:0];
      end else begin
        valid = 1'b0;
        data  = 14'($urandom);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  task automatic configure(input int new_period_ps, input longint first_edge_ps);
    period_ps = new_period_ps;
    anchor_ps = first_edge_ps;
    index     = 0;
    count     = 0;
    restart   = 1'b0;
    running   = 1'b1;
  endtask

  // The anchor must lie at least one period ahead of the present time.
  // Sample 0 of the stream goes out on the edge at the anchor.
  task automatic start(input longint at_ps, input int from, input int samples_count);
    next_anchor_ps = at_ps;
    next_first     = from;
    next_count     = samples_count;
    restart        = 1'b1;
  endtask

  // Stops the clock low after its next falling edge
  task automatic halt();
    halted = 1'b1;
  endtask

  task automatic resume(input longint at_ps, input int from, input int samples_count);
    start(at_ps, from, samples_count);
    halted = 1'b0;
  endtask

  task automatic load(input string path);
    $readmemh(path, samples);
  endtask

  task automatic fill_random(input int length);
    for (int i = 0; i < length; i++) samples[i] = 16'(signed'(14'($urandom)));
  endtask

  task automatic put(input int position, input logic [13:0] value);
    samples[position] = 16'(signed'(value));
  endtask

  function automatic logic [13:0] sample(input int position);
    return samples[position][13:0];
  endfunction

endmodule
