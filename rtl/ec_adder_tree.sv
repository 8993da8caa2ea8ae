// ============================================================================
// ec_adder_tree.sv : span-masked sum of the engine outputs
// ============================================================================

module ec_adder_tree #(
  parameter int ENGINES = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [ENGINES*43-1:0] sums,
  input  logic                  sums_valid,
  input  logic [2:0]            span,
  output logic [45:0]           total,
  output logic                  total_valid
);

  localparam int SOUTH_ENGINES = ENGINES - 3;
  localparam int SOUTH_WIDTH   = SOUTH_ENGINES > 2 ? 45 : SOUTH_ENGINES > 1 ? 44 : 43;

  // ==========================================================================
  // Span mask
  // ==========================================================================

  // Each engine's select is held in one flop per 11-bit group of its sum,
  // so that no flop drives more than 11 mask gates. The copies load the
  // same value in every cycle and are kept apart by synthesis.
  localparam int GROUPS      = 4;
  localparam int GROUP_WIDTH = 11;

  logic [GROUPS-1:0]  engine_on [ENGINES];
  logic signed [42:0] engine_sum [ENGINES];

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      engine_on[e] <= {GROUPS{3'(e) < span}};
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      for (int b = 0; b < 43; b++) begin
        engine_sum[e][b] = engine_on[e][b / GROUP_WIDTH] && sums[43*e + b];
      end
    end
  end

  // ==========================================================================
  // Valid pipeline
  // ==========================================================================

  logic valid_first;
  logic valid_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_first  <= 1'b0;
      valid_second <= 1'b0;
      total_valid  <= 1'b0;
    end else begin
      valid_first  <= sums_valid;
      valid_second <= valid_first;
      total_valid  <= valid_second;
    end
  end

  // ==========================================================================
  // Level 1 beside the north and south engine groups
  // ==========================================================================

  logic signed [43:0]            north_sum;
  logic signed [SOUTH_WIDTH-1:0] south_next;
  logic signed [SOUTH_WIDTH-1:0] south_sum;

  always_comb begin
    south_next = '0;
    for (int e = 3; e < ENGINES; e++) begin
      south_next = south_next + SOUTH_WIDTH'(engine_sum[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (sums_valid) begin
      north_sum <= 44'(engine_sum[0]) + 44'(engine_sum[1]);
      south_sum <= south_next;
    end
  end

  // ==========================================================================
  // Level 2 at the west side, transport from the south
  // ==========================================================================

  // Engine 2 joins here, one cycle after sums_valid. Its sum is still valid
  // then, because an engine holds its sum for two cycles after sum_valid.
  logic signed [44:0]            west_sum;
  logic signed [SOUTH_WIDTH-1:0] south_transport;

  always_ff @(posedge clk) begin
    if (valid_first) begin
      west_sum        <= 45'(north_sum) + 45'(engine_sum[2]);
      south_transport <= south_sum;
    end
  end

  // ==========================================================================
  // Level 3 at the west edge
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (valid_second) begin
      total <= 46'(west_sum) + 46'(south_transport);
    end
  end

endmodule
