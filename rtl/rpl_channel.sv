// Event channel

module rpl_channel #(
  parameter logic CHANNEL = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // Event port
  input  logic         ev_valid,
  input  logic [3:0]   ev_type,
  input  logic [31:0]  ev_addr,
  input  logic [63:0]  ev_value,
  input  logic [47:0]  ev_icount,
  output logic         ev_ready,

  // Control and ring state
  input  logic         enable,
  input  logic         log_hold,
  input  logic         room,

  // Record to the packer
  output logic         record_valid,
  output logic [111:0] record_data,
  output logic [2:0]   record_units,

  output logic         quiet,
  output logic         step_error
);

  logic        lookup_enable;
  logic [7:0]  lookup_index;
  logic        table_clear;
  logic        capture_busy;
  logic        dedup_busy;

  logic        e1_valid;
  logic        e1_sync;
  logic        e1_start;
  logic        e1_read;
  logic [3:0]  e1_type;
  logic [31:0] e1_address;
  logic [63:0] e1_value;
  logic [8:0]  e1_delta;

  logic        e3_valid;
  logic        e3_sync;
  logic        e3_start;
  logic        e3_hit;
  logic [3:0]  e3_type;
  logic [31:0] e3_address;
  logic [63:0] e3_value;
  logic [8:0]  e3_delta;

  rpl_capture u_capture (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .ev_valid      (ev_valid),
    .ev_type       (ev_type),
    .ev_addr       (ev_addr),
    .ev_value      (ev_value),
    .ev_icount     (ev_icount),
    .ev_ready      (ev_ready),
    .enable        (enable),
    .log_hold      (log_hold),
    .room          (room),
    .lookup_enable (lookup_enable),
    .lookup_index  (lookup_index),
    .table_clear   (table_clear),
    .e1_valid      (e1_valid),
    .e1_sync       (e1_sync),
    .e1_start      (e1_start),
    .e1_read       (e1_read),
    .e1_type       (e1_type),
    .e1_address    (e1_address),
    .e1_value      (e1_value),
    .e1_delta      (e1_delta),
    .busy          (capture_busy),
    .step_error    (step_error)
  );

  rpl_read_dedup u_dedup (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .lookup_enable (lookup_enable),
    .lookup_index  (lookup_index),
    .table_clear   (table_clear),
    .e1_valid      (e1_valid),
    .e1_sync       (e1_sync),
    .e1_start      (e1_start),
    .e1_read       (e1_read),
    .e1_type       (e1_type),
    .e1_address    (e1_address),
    .e1_value      (e1_value),
    .e1_delta      (e1_delta),
    .e3_valid      (e3_valid),
    .e3_sync       (e3_sync),
    .e3_start      (e3_start),
    .e3_hit        (e3_hit),
    .e3_type       (e3_type),
    .e3_address    (e3_address),
    .e3_value      (e3_value),
    .e3_delta      (e3_delta),
    .busy          (dedup_busy)
  );

  rpl_encoder #(
    .CHANNEL (CHANNEL)
  ) u_encoder (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .e3_valid     (e3_valid),
    .e3_sync      (e3_sync),
    .e3_start     (e3_start),
    .e3_hit       (e3_hit),
    .e3_type      (e3_type),
    .e3_address   (e3_address),
    .e3_value     (e3_value),
    .e3_delta     (e3_delta),
    .record_valid (record_valid),
    .record_data  (record_data),
    .record_units (record_units)
  );

  // Report quiet from the stage valid flops of E0 to E4 (combinational)
  assign quiet = ~(capture_busy | dedup_busy | record_valid);

endmodule
