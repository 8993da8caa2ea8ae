// ============================================================================
// reset_sync_proof.sv : property harness of the reset synchronizer
// ============================================================================

module reset_sync_proof (
  input logic clk,
  input logic rst_pin_n
);

  logic [1:0] stage_q;
  logic       rst_sync_n;

  // stage_q is made a port of the synchronizer by the proof script, so that
  // both stages can be observed without editing the RTL.
  ec_reset_sync dut (
    .clk        (clk),
    .rst_pin_n  (rst_pin_n),
    .test_mode  (1'b0),
    .rst_sync_n (rst_sync_n),
    .stage_q    (stage_q)
  );

  // --------------------------------------------------------------------------
  // Previous step
  // --------------------------------------------------------------------------
  logic       started = 1'b0;
  logic       clk_past;
  logic       pin_past;
  logic [1:0] edges_past;
  logic [1:0] edges;

  always @($global_clock) begin
    started    <= 1'b1;
    clk_past   <= clk;
    pin_past   <= rst_pin_n;
    edges_past <= edges;
  end

  // --------------------------------------------------------------------------
  // Clock edges since release
  // --------------------------------------------------------------------------
  // An edge counts only when the pin was already high one step before. An
  // edge in the same step as the release lies in the recovery window, and the
  // model keeps the cleared value through it.
  logic edge_after_release;

  assign edge_after_release = clk && !clk_past && rst_pin_n && pin_past;

  always_comb begin
    if (!rst_pin_n)
      edges = 2'd0;
    else if (edge_after_release && edges_past != 2'd2)
      edges = edges_past + 2'd1;
    else
      edges = edges_past;
  end

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------
  logic [1:0] stages_expected;
  logic       clear_at_once;
  logic       held_first_edge;
  logic       released_second_edge;
  logic       stages_follow_edges;

  always_comb begin
    case (edges)
      2'd0:    stages_expected = 2'b00;
      2'd1:    stages_expected = 2'b01;
      default: stages_expected = 2'b11;
    endcase
  end

  assign clear_at_once        = rst_pin_n || (stage_q == 2'b00 && !rst_sync_n);
  assign held_first_edge      = !rst_pin_n || edges == 2'd2 || !rst_sync_n;
  assign released_second_edge = !rst_pin_n || edges != 2'd2 || rst_sync_n;

  // Induction lemma, which ties the stages to the edge count
  assign stages_follow_edges  = edges != 2'd3 && stage_q == stages_expected;

  always_comb begin
    if (!started)
      assume (!rst_pin_n);

    assert (clear_at_once);
    assert (held_first_edge);
    assert (released_second_edge);
    assert (stages_follow_edges);
  end

endmodule
