// Two-cycle bank read checks

module ring_read_properties (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] bank_enable,
  input  logic [3:0] bank_write_enable,
  input  logic [3:0] read_gate_enable
);

  for (genvar b = 0; b < 4; b = b + 1) begin : g_bank
    ring_read_bank_properties u_bank (
      .clk               (clk),
      .rst_n             (rst_n),
      .bank_enable       (bank_enable[b]),
      .bank_write_enable (bank_write_enable[b]),
      .read_gate_enable  (read_gate_enable[b])
    );
  end

endmodule

module ring_read_bank_properties (
  input  logic clk,
  input  logic rst_n,
  input  logic bank_enable,
  input  logic bank_write_enable,
  input  logic read_gate_enable
);

  logic read;

  assign read = bank_enable & ~bank_write_enable;

  // Keep the reads of the last two edges
  // No reset, because a core reset does not stop a read that has started.
  logic read_last = 1'b0;
  logic read_before = 1'b0;

  always_ff @(posedge clk) begin
    read_last <= read;
    read_before <= read_last;
  end

  // Check P1 and P2
  always @(posedge clk) begin
    if (read_last) begin
      p1_no_access_after_read: assert (!bank_enable);
    end
    if (read_gate_enable) begin
      p2_capture_second_edge: assert (read_before);
    end
  end

  // Reach a capture, a write after the idle edge and a reset after a read
  always @(posedge clk) begin
    reach_capture: cover (read_before && read_gate_enable);
    reach_write_after_read: cover (read_before && bank_enable && bank_write_enable);
    reach_reset_after_read: cover (read_last && !rst_n);
  end

endmodule

module ring_read_environment (
  input  logic clk,
  input  logic rst_n
);

  // Toggle the clock at every step
  // The core clock runs at all times, in reset as well.
  logic clock_last = 1'b1;

  always @($global_clock) begin
    clock_last <= clk;
  end

  always @* begin
    clock_runs: assume (clk != clock_last);
  end

  // Hold the reset through the first rising edge
  // The block powers up in reset, and registers without a reset start at any
  // value.
  logic [1:0] phases = 2'd0;

  always @($global_clock) begin
    if (phases != 2'd2) begin
      phases <= phases + 2'd1;
    end
  end

  always @* begin
    if (phases != 2'd2) begin
      start_in_reset: assume (!rst_n);
    end
  end

endmodule
