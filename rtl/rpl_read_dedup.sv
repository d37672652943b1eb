// Shadow table lookup

module rpl_read_dedup (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Lookup address from the port register
  input  logic        lookup_enable,
  input  logic [7:0]  lookup_index,
  input  logic        table_clear,

  // Record at E1
  input  logic        e1_valid,
  input  logic        e1_sync,
  input  logic        e1_start,
  input  logic        e1_read,
  input  logic [3:0]  e1_type,
  input  logic [31:0] e1_address,
  input  logic [63:0] e1_value,
  input  logic [8:0]  e1_delta,

  // Record and hit at E3
  output logic        e3_valid,
  output logic        e3_sync,
  output logic        e3_start,
  output logic        e3_hit,
  output logic [3:0]  e3_type,
  output logic [31:0] e3_address,
  output logic [63:0] e3_value,
  output logic [8:0]  e3_delta,

  output logic        busy
);

  // Tag word bits 31:24 are written 0 and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]  tag_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]  value_low_word;
  logic [31:0]  value_high_word;
  logic [255:0] valid_bits;
  logic         lookup_valid;

  logic         read_clock;
  logic         e2_clock;
  logic         e3_clock;

  logic [23:0]  e2_stored_tag;
  logic [63:0]  e2_stored_value;
  logic         e2_stored_valid;
  logic         e2_forward;

  logic         e2_valid;
  logic         e2_sync;
  logic         e2_start;
  logic         e2_read;
  logic [3:0]   e2_type;
  logic [31:0]  e2_address;
  logic [63:0]  e2_value;
  logic [8:0]   e2_delta;

  logic [23:0]  write_tag;
  logic [23:0]  lookup_tag;
  logic [23:0]  forward_tag;
  logic         stored_equal;
  logic         forward_equal;
  logic         hit;

  // Read the entry at E1 and write it at E2
  assign write_tag = {e1_address[31:11], e1_address[2:0]};

  rpl_sram_2p_256x32 u_value_low (
    .clk           (clk),
    .read_enable   (lookup_enable),
    .read_address  (lookup_index),
    .read_data     (value_low_word),
    .write_enable  (e1_read),
    .write_address (e1_address[10:3]),
    .write_data    (e1_value[31:0])
  );

  rpl_sram_2p_256x32 u_value_high (
    .clk           (clk),
    .read_enable   (lookup_enable),
    .read_address  (lookup_index),
    .read_data     (value_high_word),
    .write_enable  (e1_read),
    .write_address (e1_address[10:3]),
    .write_data    (e1_value[63:32])
  );

  rpl_sram_2p_256x32 u_tag (
    .clk           (clk),
    .read_enable   (lookup_enable),
    .read_address  (lookup_index),
    .read_data     (tag_word),
    .write_enable  (e1_read),
    .write_address (e1_address[10:3]),
    .write_data    ({8'd0, write_tag})
  );

  // Set and clear the valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_bits <= '0;
    end else if (table_clear) begin
      valid_bits <= '0;
    end else if (e1_read) begin
      valid_bits[e1_address[10:3]] <= 1'b1;
    end
  end

  // Read the valid bit with the macros
  always_ff @(posedge clk) begin
    lookup_valid <= valid_bits[lookup_index];
  end

  // Capture macro read data beside the pins
  rpl_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (e1_read),
    .test_enable (test_enable),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    e2_stored_tag <= tag_word[23:0];
    e2_stored_value <= {value_high_word, value_low_word};
    e2_stored_valid <= lookup_valid;
  end

  // Select the forwarding register one cycle ahead
  // A lookup at the same edge as the previous read's write to its index
  // gets undefined macro data. The previous read's tag and value, held at
  // E3, are used instead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_forward <= 1'b0;
    end else begin
      e2_forward <= e1_read & e2_read & (e1_address[10:3] == e2_address[10:3]) & ~table_clear;
    end
  end

  // Register stage E2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
      e2_read <= 1'b0;
    end else begin
      e2_valid <= e1_valid;
      e2_read <= e1_read;
    end
  end

  rpl_clock_gate u_e2_gate (
    .clk         (clk),
    .enable      (e1_valid),
    .test_enable (test_enable),
    .gated_clk   (e2_clock)
  );

  always_ff @(posedge e2_clock) begin
    e2_sync <= e1_sync;
    e2_start <= e1_start;
    e2_type <= e1_type;
    e2_address <= e1_address;
    e2_value <= e1_value;
    e2_delta <= e1_delta;
  end

  // Compare tag and value
  // Both candidates are compared in full and the select only picks a result
  // bit. This keeps the 88-bit fan-out off the forwarding select.
  assign lookup_tag = {e2_address[31:11], e2_address[2:0]};
  assign forward_tag = {e3_address[31:11], e3_address[2:0]};
  assign stored_equal = e2_stored_valid & (e2_stored_tag == lookup_tag) & (e2_stored_value == e2_value);
  assign forward_equal = (forward_tag == lookup_tag) & (e3_value == e2_value);
  assign hit = e2_read & (e2_forward ? forward_equal : stored_equal);

  // Register stage E3 and the hit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e3_valid <= 1'b0;
      e3_hit <= 1'b0;
    end else begin
      e3_valid <= e2_valid;
      e3_hit <= hit;
    end
  end

  rpl_clock_gate u_e3_gate (
    .clk         (clk),
    .enable      (e2_valid),
    .test_enable (test_enable),
    .gated_clk   (e3_clock)
  );

  always_ff @(posedge e3_clock) begin
    e3_sync <= e2_sync;
    e3_start <= e2_start;
    e3_type <= e2_type;
    e3_address <= e2_address;
    e3_value <= e2_value;
    e3_delta <= e2_delta;
  end

  assign busy = e2_valid | e3_valid;

  // Check table hazards
  // The linter counts the reset in disable iff as a synchronous use.
  /* verilator lint_off SYNCASYNCNET */
  table_clear_after_write : assert property (
    @(posedge clk) disable iff (!rst_n) table_clear |-> !e1_read
  );

  collision_forwarded : assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(lookup_enable && e1_read && lookup_index == e1_address[10:3], 2) |-> e2_forward
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule
