// ============================================================================
// ec_hist_ram.sv : engine history memory, 64 words of two samples
// ============================================================================

module ec_hist_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [5:0]  address,
  input  logic [27:0] write_data,
  input  logic [1:0]  read_mask,
  output logic [27:0] read_data
);

  logic [27:0] macro_data;

  // Inputs go to the macro pins as they come, so drive them from flops
  fakeram7_64x28 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // Taps beyond the fill read as zero
  always_ff @(posedge clk) begin
    read_data <= {read_mask[1] ? macro_data[27:14] : 14'd0,
                  read_mask[0] ? macro_data[13:0]  : 14'd0};
  end

endmodule
