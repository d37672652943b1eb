// Packer and ring proof harness

module ring_read_harness
  import rpl_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              record0_valid,
  input  logic [111:0]      record0_data,
  input  logic [2:0]        record0_units,
  input  logic              record1_valid,
  input  logic [111:0]      record1_data,
  input  logic [2:0]        record1_units,
  input  logic [15:0]       flush_idle,
  input  logic              flush_request,
  input  logic              quiet0,
  input  logic              quiet1,
  input  logic [POINTER_BITS:0] watermark,
  input  logic              drain_clear,
  input  logic              word_ready
);

  // Leave the channel, register and drain inputs free
  // They cover everything the channels can send (records of 1, 4 or 7 units,
  // none once both are quiet in a restart), so nothing is assumed about them.
  // The reset is free to assert or release in either phase of any cycle once
  // the first rising edge has passed in reset.
  ring_read_environment u_environment (
    .clk   (clk),
    .rst_n (rst_n)
  );

  // Connect the packer and ring as the top does, in functional mode
  logic        close_word;
  logic [POINTER_BITS-1:0] open_word;
  logic [3:0]  bank_write;
  logic [3:0]  write_ahead;
  logic [3:0][ROW_BITS-1:0] bank_row;
  logic [3:0][63:0] bank_data;
  logic [3:0][63:0] bank_mask;

  rpl_packer u_packer (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .record0_valid (record0_valid),
    .record0_data  (record0_data),
    .record0_units (record0_units),
    .record1_valid (record1_valid),
    .record1_data  (record1_data),
    .record1_units (record1_units),
    .flush_idle    (flush_idle),
    .flush_request (flush_request),
    .close_word    (close_word),
    .open_word     (open_word),
    .bank_write    (bank_write),
    .write_ahead   (write_ahead),
    .bank_row      (bank_row),
    .bank_data     (bank_data),
    .bank_mask     (bank_mask)
  );

  rpl_ring u_ring (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .quiet0          (quiet0),
    .quiet1          (quiet1),
    .watermark       (watermark),
    .drain_clear     (drain_clear),
    .word_ready      (word_ready),
    .open_word       (open_word),
    .bank_write      (bank_write),
    .write_ahead     (write_ahead),
    .bank_row        (bank_row),
    .bank_data       (bank_data),
    .bank_mask       (bank_mask),
    .close_word      (close_word),
    .room            (),
    .log_hold        (),
    .word_valid      (),
    .word_data       (),
    .ring_used       (),
    .write_pointer   (),
    .read_pointer    (),
    .watermark_level (),
    .ring_drained    (),
    .lost            ()
  );

endmodule

// Check the bank reads inside the ring
bind rpl_ring ring_read_properties u_read_properties (
  .clk               (clk),
  .rst_n             (rst_n),
  .bank_enable       ({u_bank3.enable, u_bank2.enable, u_bank1.enable, u_bank0.enable}),
  .bank_write_enable ({u_bank3.write_enable, u_bank2.write_enable, u_bank1.write_enable, u_bank0.write_enable}),
  .read_gate_enable  ({g_read[3].u_gate.enable, g_read[2].u_gate.enable, g_read[1].u_gate.enable, g_read[0].u_gate.enable})
);
