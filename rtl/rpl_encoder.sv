// Record encoder

module rpl_encoder
  import rpl_pkg::*;
#(
  parameter logic CHANNEL = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // Record and hit at E3
  input  logic         e3_valid,
  input  logic         e3_sync,
  input  logic         e3_start,
  input  logic         e3_hit,
  input  logic [3:0]   e3_type,
  input  logic [31:0]  e3_address,
  input  logic [63:0]  e3_value,
  input  logic [8:0]   e3_delta,

  // Record at E4
  output logic         record_valid,
  output logic [111:0] record_data,
  output logic [2:0]   record_units
);

  logic         record_clock;
  logic         token;
  logic [111:0] data_next;
  logic [2:0]   units_next;

  // Choose the record kind
  assign token = e3_hit & (e3_delta <= 9'(DELTA_HIT_MAX));

  always_comb begin
    if (e3_sync) begin
      data_next = {48'd0, e3_value[47:0], KIND_SYNC, CHANNEL, e3_start, 12'd0};
      units_next = 3'(UNITS_SYNC);
    end else if (token) begin
      data_next = {96'd0, KIND_HIT, CHANNEL, e3_address[10:3], e3_delta[4:0]};
      units_next = 3'(UNITS_HIT);
    end else begin
      data_next = {e3_value, e3_address, KIND_FULL, CHANNEL, e3_type, e3_delta};
      units_next = 3'(UNITS_FULL);
    end
  end

  // Register the record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= e3_valid;
    end
  end

  rpl_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (e3_valid),
    .test_enable (test_enable),
    .gated_clk   (record_clock)
  );

  always_ff @(posedge record_clock) begin
    record_data <= data_next;
    record_units <= units_next;
  end

endmodule
