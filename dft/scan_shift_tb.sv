// ============================================================================
// scan_shift_tb.sv : shift test of every scan chain in the netlist
// ============================================================================

`timescale 1ns/1ps

// Cell name of the design, as the RTL selects it
`ifdef EC_CELL_320
`define EC_TOP jicin_ec_320
`else
`define EC_TOP jicin_ec
`endif

module scan_shift_tb;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic        core_clk, axi_clk, rx_clk, tx_clk;
  logic        core_rst_n, axi_rst_n, rx_rst_n, tx_rst_n;
  logic [13:0] rx_data, tx_data;
  logic        rx_valid, tx_valid;
  logic [15:0] res_data;
  logic        res_valid, res_ready;
  logic [11:0] s_axi_awaddr, s_axi_araddr;
  logic [31:0] s_axi_wdata, s_axi_rdata;
  logic [3:0]  s_axi_wstrb;
  logic [1:0]  s_axi_bresp, s_axi_rresp;
  logic        s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready;
  logic        s_axi_bvalid, s_axi_bready, s_axi_arvalid, s_axi_arready;
  logic        s_axi_rvalid, s_axi_rready;
  logic        scan_en, test_mode;
  logic [7:0]  scan_in, scan_out;

  `EC_TOP dut (.*);

  `include "scan_chains.svh"

  localparam string CLOCK_NAME [4] = '{"core_clk", "axi_clk", "rx_clk", "tx_clk"};

  logic [3:0] clocks;
  assign {tx_clk, rx_clk, axi_clk, core_clk} = clocks;

  // ==========================================================================
  // Schedule
  // ==========================================================================
  // Every chain counts its own shifts, and its stream is laid out in segments
  // of MAX_LENGTH shifts: random bits, a walking one, an alternating pattern,
  // one load for each bit of the position code, and a flush.
  localparam time PERIOD     = 10ns;
  localparam int  CODE_BITS  = $clog2(MAX_LENGTH);
  localparam int  SEGMENT    = MAX_LENGTH;
  localparam int  WALK       = SEGMENT;
  localparam int  ALTERNATE  = 2 * SEGMENT;
  localparam int  CODE       = 3 * SEGMENT;
  localparam int  FLUSH      = CODE + CODE_BITS * SEGMENT;
  localparam int  SHIFTS     = FLUSH + SEGMENT;

  // Each clock pulses alone for a while, so that a flop on the wrong clock
  // corrupts its chain and a chain that moves without its clock is seen.
  localparam int  SOLO_START  = 200;
  localparam int  SOLO_CYCLES = 4 * 64;
  localparam int  REPORT_MAX  = 4;

  bit   stream   [CHAINS][SHIFTS];
  logic observed [CHAINS][SHIFTS];
  logic [CODE_BITS-1:0] code [CHAINS][MAX_LENGTH];
  int   idle_moves [CHAINS];

  function automatic bit position_bit(int chain, int shift);
    int load     = (shift - CODE) / SEGMENT;
    int position = SEGMENT - 1 - (shift - CODE) % SEGMENT;
    if (position >= CHAIN_LENGTH[chain]) return 0;
    return position[load] ^ CHAIN_INVERSION[chain][position];
  endfunction

  task automatic make_streams();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] lfsr = 32'h1d87_2b41 ^ (32'h0101_0101 << chain);
      for (int shift = 0; shift < SHIFTS; shift++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        if (shift < WALK)           stream[chain][shift] = lfsr[0];
        else if (shift < ALTERNATE) stream[chain][shift] = (shift - WALK == 5 + 17 * chain);
        else if (shift < CODE)      stream[chain][shift] = ((shift + chain) >> (chain % 2)) % 2;
        else if (shift < FLUSH)     stream[chain][shift] = position_bit(chain, shift);
        else                        stream[chain][shift] = 0;
      end
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================
  int   shifts [4];
  logic [7:0] last_out;

  task automatic record_code(int chain, int load);
    for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
      code[chain][position][load] = flop_state[chain][position];
    end
  endtask

  task automatic shift_cycle(int cycle);
    logic [3:0] pulse = 4'b1111;
    if (cycle >= SOLO_START && cycle < SOLO_START + SOLO_CYCLES) begin
      pulse = 4'b0001 << ((cycle - SOLO_START) % 4);
    end
    for (int clock = 0; clock < 4; clock++) begin
      if (shifts[clock] >= SHIFTS) pulse[clock] = 0;
    end

    // Sample and drive in the low phase
    #(PERIOD / 5);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int clock = CHAIN_CLOCK[chain];
      int shift = shifts[clock];
      if (pulse[clock]) begin
        observed[chain][shift] = scan_out[chain];
        if (shift >= CODE + SEGMENT && shift <= FLUSH && (shift - CODE) % SEGMENT == 0) begin
          record_code(chain, (shift - CODE) / SEGMENT - 1);
        end
        scan_in[chain] = stream[chain][shift];
      end else begin
        if (scan_out[chain] !== last_out[chain]) idle_moves[chain]++;
        scan_in[chain] = !stream[chain][shift < SHIFTS ? shift : SHIFTS - 1];
      end
    end

    #(PERIOD / 2 - PERIOD / 5);
    clocks = pulse;
    #(PERIOD / 2);
    last_out = scan_out;
    clocks = '0;
    for (int clock = 0; clock < 4; clock++) shifts[clock] += pulse[clock];
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================
  function automatic bit follows(int chain, int delay, bit invert);
    for (int shift = delay; shift < SHIFTS; shift++) begin
      if (observed[chain][shift] !== (stream[chain][shift - delay] ^ invert)) return 0;
    end
    return 1;
  endfunction

  function automatic string output_fault(int chain);
    int  length = CHAIN_LENGTH[chain];
    bit  invert = CHAIN_INVERSION[chain][length - 1];
    int  known  = 0;
    for (int delay = 1; delay < SHIFTS / 2; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        if (follows(chain, delay, polarity[0])) begin
          if (delay != length) return $sformatf("length %0d, expected %0d", delay, length);
          if (polarity[0] != invert) return "wrong polarity";
        end
      end
    end
    for (int shift = length; shift < SHIFTS; shift++) begin
      known += !$isunknown(observed[chain][shift]);
    end
    if (known == 0) return "no pattern at the output";
    return $sformatf("output does not follow the input (%0d of %0d samples known)", known, SHIFTS - length);
  endfunction

  function automatic int check_chain(int chain);
    int length = CHAIN_LENGTH[chain];
    bit invert = CHAIN_INVERSION[chain][length - 1];
    int faults = 0;
    int misplaced = 0;

    if (!follows(chain, length, invert)) begin
      $display("SCAN FAIL chain %0d: %s", chain, output_fault(chain));
      faults++;
    end

    for (int position = 0; position < length; position++) begin
      logic [CODE_BITS-1:0] held = code[chain][position];
      if (held === position[CODE_BITS-1:0]) continue;
      if (misplaced < REPORT_MAX) begin
        if ($isunknown(held)) begin
          $display("SCAN FAIL chain %0d: order, position %0d holds x (%s)", chain, position,
                   flop_name[chain][position]);
        end else begin
          $display("SCAN FAIL chain %0d: order, position %0d holds the code of position %0d (%s)",
                   chain, position, held, flop_name[chain][position]);
        end
      end
      misplaced++;
    end
    if (misplaced > REPORT_MAX) begin
      $display("SCAN FAIL chain %0d: order, %0d positions in all", chain, misplaced);
    end
    faults += misplaced;

    if (idle_moves[chain] != 0) begin
      $display("SCAN FAIL chain %0d: output moved %0d times while its clock was stopped", chain,
               idle_moves[chain]);
      faults++;
    end

    if (faults == 0) begin
      $display("SCAN chain %0d: pass, %0d flops on %s, output %s", chain, length,
               CLOCK_NAME[CHAIN_CLOCK[chain]], invert ? "inverted" : "not inverted");
    end
    return faults;
  endfunction

  // ==========================================================================
  // Test
  // ==========================================================================
  initial begin
    automatic int failed = 0;
    automatic int cycle  = 0;

    {core_rst_n, axi_rst_n, rx_rst_n, tx_rst_n} = '1;
    {rx_data, tx_data, rx_valid, tx_valid, res_ready} = '0;
    {s_axi_awaddr, s_axi_araddr, s_axi_wdata, s_axi_wstrb} = '0;
    {s_axi_awvalid, s_axi_wvalid, s_axi_bready, s_axi_arvalid, s_axi_rready} = '0;
    scan_en   = 1;
    test_mode = 1;
    scan_in   = '0;
    clocks    = '0;
    make_streams();

    #(PERIOD);
    while (shifts[0] < SHIFTS || shifts[1] < SHIFTS || shifts[2] < SHIFTS || shifts[3] < SHIFTS) begin
      shift_cycle(cycle);
      cycle++;
    end
    $display("SCAN %0d cycles, %0d shifts a chain", cycle, SHIFTS);

    for (int chain = 0; chain < CHAINS; chain++) begin
      failed += check_chain(chain) != 0;
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL");
      $error("%0d of %0d scan chains failed", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
