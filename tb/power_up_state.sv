// ============================================================================
// power_up_state.sv : adverse power-up state for the phantom run
// ============================================================================

// The flops that have no reset get the start values that the testbench
// names at power_up_event. The deposits reach these names only:
// u_rx_fifo.u_hold_sync.meta_q, u_rx_fifo.u_hold_sync.sync_q,
// u_rx_fifo.wr_hold_echo, u_rx_fifo.wbin_q, u_rx_fifo.wgray_q,
// u_sequencer.u_rx_echo_sync.meta_q, u_sequencer.u_rx_echo_sync.sync_q, and
// the same names with tx.
module power_up_state;

  always @(jicin_ec_tb.power_up_event) begin
    jicin_ec_tb.dut.u_rx_fifo.u_hold_sync.meta_q      = jicin_ec_tb.power_up_hold[0];
    jicin_ec_tb.dut.u_rx_fifo.u_hold_sync.sync_q      = jicin_ec_tb.power_up_hold[1];
    jicin_ec_tb.dut.u_rx_fifo.wr_hold_echo            = jicin_ec_tb.power_up_hold[2];
    jicin_ec_tb.dut.u_sequencer.u_rx_echo_sync.meta_q = jicin_ec_tb.power_up_hold[3];
    jicin_ec_tb.dut.u_sequencer.u_rx_echo_sync.sync_q = jicin_ec_tb.power_up_hold[4];
    jicin_ec_tb.dut.u_rx_fifo.wbin_q                  = jicin_ec_tb.power_up_rx_pointer;
    jicin_ec_tb.dut.u_rx_fifo.wgray_q                 = jicin_ec_tb.power_up_rx_pointer ^ (jicin_ec_tb.power_up_rx_pointer >> 1);
    jicin_ec_tb.dut.u_tx_fifo.u_hold_sync.meta_q      = jicin_ec_tb.power_up_hold[0];
    jicin_ec_tb.dut.u_tx_fifo.u_hold_sync.sync_q      = jicin_ec_tb.power_up_hold[1];
    jicin_ec_tb.dut.u_tx_fifo.wr_hold_echo            = jicin_ec_tb.power_up_hold[2];
    jicin_ec_tb.dut.u_sequencer.u_tx_echo_sync.meta_q = jicin_ec_tb.power_up_hold[3];
    jicin_ec_tb.dut.u_sequencer.u_tx_echo_sync.sync_q = jicin_ec_tb.power_up_hold[4];
    jicin_ec_tb.dut.u_tx_fifo.wbin_q                  = jicin_ec_tb.power_up_tx_pointer;
    jicin_ec_tb.dut.u_tx_fifo.wgray_q                 = jicin_ec_tb.power_up_tx_pointer ^ (jicin_ec_tb.power_up_tx_pointer >> 1);
  end

endmodule

bind jicin_ec_tb power_up_state u_power_up_state ();
