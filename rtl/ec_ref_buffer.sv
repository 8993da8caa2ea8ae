// ============================================================================
// ec_ref_buffer.sv : reference sample writes and four-sample reads
// ============================================================================

module ec_ref_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        ref_in_reset,
  input  logic        fifo_available,
  input  logic [13:0] fifo_data,
  output logic        fifo_pop,
  output logic [8:0]  write_index,
  output logic [5:0]  write_age,
  output logic        write_seen,
  input  logic        read_request,
  input  logic [8:0]  read_base,
  output logic        read_valid,
  output logic [55:0] read_samples,
  output logic        read_fresh
);

  localparam logic [5:0] AGE_LIMIT   = 6'd33;
  localparam int         RAM_LATENCY = 3;

  logic [13:0] even_sample;
  logic        pair_pending;
  logic [7:0]  pair_word;
  logic [31:0] pair_data;
  logic [9:0]  fresh_count;

  logic [8:0]  first_sample;
  logic [8:0]  fresh_distance;
  logic        first_fresh;
  logic [7:0]  read_word;
  logic [1:0]  read_remaining;
  logic        read_from_odd;
  logic        issue_read;
  logic        issue_double;
  logic        issue_high;
  logic        issue_last;

  logic [RAM_LATENCY-1:0] return_valid;
  logic [RAM_LATENCY-1:0] return_double;
  logic [RAM_LATENCY-1:0] return_high;
  logic [RAM_LATENCY-1:0] return_last;

  logic        ram_access;
  logic        ram_write;
  logic [7:0]  ram_address;
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits 15:14 of each half are sign copies and are not read back.
  logic [31:0] ram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [13:0] low_sample;
  logic [13:0] high_sample;

  // Reference intake
  assign fifo_pop = fifo_available;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index  <= '0;
      write_age    <= '0;
      pair_pending <= 1'b0;
    end else begin
      if (fifo_pop) begin
        write_index <= write_index + 9'd1;
        write_age   <= '0;
      end else if (write_age != AGE_LIMIT) begin
        write_age <= write_age + 6'd1;
      end
      pair_pending <= fifo_pop && write_index[0];
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop && !write_index[0]) begin
      even_sample <= fifo_data;
    end
    if (fifo_pop && write_index[0]) begin
      pair_word <= write_index[8:1];
      pair_data <= {{2{fifo_data[13]}}, fifo_data, {2{even_sample[13]}}, even_sample};
    end
  end

  // Written since the reference pair's last hold
  always_ff @(posedge clk) begin
    if (!rst_n || ref_in_reset) begin
      write_seen <= 1'b0;
    end else if (fifo_pop) begin
      write_seen <= 1'b1;
    end
  end

  // Fresh count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_count <= '0;
    end else if (restart || ref_in_reset) begin
      fresh_count <= '0;
    end else if (fifo_pop && !fresh_count[9]) begin
      fresh_count <= fresh_count + 10'd1;
    end
  end

  // Read request
  assign first_sample   = read_base - 9'd1;
  assign fresh_distance = write_index - first_sample;
  assign first_fresh    = fresh_count[9] || (fresh_distance != '0 && {1'b0, fresh_distance} <= fresh_count);

  // The pair write takes the port in the cycle after the odd sample is popped,
  // so a word read after the write index counts its samples holds them.
  assign issue_read   = read_remaining != '0 && !pair_pending;
  assign issue_double = !read_from_odd || read_remaining == 2'd2;
  assign issue_high   = read_remaining == 2'd3;
  assign issue_last   = read_remaining == 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_remaining <= '0;
    end else if (read_request) begin
      read_remaining <= first_sample[0] ? 2'd3 : 2'd2;
    end else if (issue_read) begin
      read_remaining <= read_remaining - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      read_word     <= first_sample[8:1];
      read_from_odd <= first_sample[0];
      read_fresh    <= first_fresh;
    end else if (issue_read) begin
      read_word <= read_word + 8'd1;
    end
  end

  // Single port
  assign ram_access  = pair_pending || issue_read;
  assign ram_write   = pair_pending;
  assign ram_address = pair_pending ? pair_word : read_word;

  ec_ref_ram u_ram (
    .clk        (clk),
    .rst_n      (rst_n),
    .access     (ram_access),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (pair_data),
    .read_data  (ram_read_data)
  );

  // Returning words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[RAM_LATENCY-2:0], issue_read};
    end
  end

  always_ff @(posedge clk) begin
    return_double <= {return_double[RAM_LATENCY-2:0], issue_double};
    return_high   <= {return_high[RAM_LATENCY-2:0], issue_high};
    return_last   <= {return_last[RAM_LATENCY-2:0], issue_last};
  end

  assign low_sample  = ram_read_data[13:0];
  assign high_sample = ram_read_data[29:16];

  always_ff @(posedge clk) begin
    if (return_valid[RAM_LATENCY-1]) begin
      if (return_double[RAM_LATENCY-1]) begin
        read_samples <= {high_sample, low_sample, read_samples[55:28]};
      end else if (return_high[RAM_LATENCY-1]) begin
        read_samples <= {high_sample, read_samples[55:14]};
      end else begin
        read_samples <= {low_sample, read_samples[55:14]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= return_valid[RAM_LATENCY-1] && return_last[RAM_LATENCY-1];
    end
  end

  // Checks
  read_one_at_a_time : assert property (@(posedge clk) disable iff (!rst_n)
    read_request |-> read_remaining == '0);

  read_inside_buffer : assert property (@(posedge clk) disable iff (!rst_n)
    read_request |-> write_index - read_base >= 9'd4 && write_index - read_base <= 9'd510);

endmodule
