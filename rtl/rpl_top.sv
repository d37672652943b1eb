// Replay logger top

module rpl_top #(
  parameter int DRAIN_DEPTH = 32
) (
  // Core clock domain
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         ev0_valid,
  output logic         ev0_ready,
  input  logic [3:0]   ev0_type,
  input  logic [31:0]  ev0_addr,
  input  logic [63:0]  ev0_value,
  input  logic [47:0]  ev0_icount,
  input  logic         ev1_valid,
  output logic         ev1_ready,
  input  logic [3:0]   ev1_type,
  input  logic [31:0]  ev1_addr,
  input  logic [63:0]  ev1_value,
  input  logic [47:0]  ev1_icount,
  output logic         irq,

  // Debug clock domain
  input  logic         clk_dbg,
  input  logic         rst_dbg_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Trace clock domain
  input  logic         clk_trc,
  input  logic         rst_trc_n,
  output logic         trc_clk0,
  output logic [7:0]   trc_d0,
  output logic         trc_clk1,
  output logic [7:0]   trc_d1,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  import rpl_pkg::*;

  // Reset synchronizers
  logic core_rst_n;
  logic trc_rst_n;
  logic dbg_rst_n;

  rpl_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  rpl_reset_sync u_reset_trc (
    .clk       (clk_trc),
    .rst_n_in  (rst_trc_n),
    .test_mode (test_mode),
    .rst_n_out (trc_rst_n)
  );

  rpl_reset_sync u_reset_dbg (
    .clk       (clk_dbg),
    .rst_n_in  (rst_dbg_n),
    .test_mode (test_mode),
    .rst_n_out (dbg_rst_n)
  );

  // Core-domain wiring
  logic [1:0]   channel_enable;
  logic         log_hold;
  logic         room;
  logic [1:0]   quiet;
  logic [1:0]   step_error;
  logic         record0_valid;
  logic [111:0] record0_data;
  logic [2:0]   record0_units;
  logic         record1_valid;
  logic [111:0] record1_data;
  logic [2:0]   record1_units;
  logic [15:0]  flush_idle;
  logic [11:0]  watermark;
  logic         drain_clear;
  logic         word_valid;
  logic         word_ready;
  logic [63:0]  word_data;
  logic [11:0]  ring_used;
  logic [10:0]  write_pointer;
  logic [10:0]  read_pointer;
  logic         watermark_level;
  logic         ring_drained;
  logic         lost;
  logic         fifo_empty;
  logic         fifo_lost;

  // Channel 0 faces the upper half of the west edge
  rpl_channel #(.CHANNEL(1'b0)) u_channel0 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_enable  (scan_en),
    .ev_valid     (ev0_valid),
    .ev_ready     (ev0_ready),
    .ev_type      (ev0_type),
    .ev_addr      (ev0_addr),
    .ev_value     (ev0_value),
    .ev_icount    (ev0_icount),
    .enable       (channel_enable[0]),
    .log_hold     (log_hold),
    .room         (room),
    .record_valid (record0_valid),
    .record_data  (record0_data),
    .record_units (record0_units),
    .quiet        (quiet[0]),
    .step_error   (step_error[0])
  );

  rpl_channel #(.CHANNEL(1'b1)) u_channel1 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_enable  (scan_en),
    .ev_valid     (ev1_valid),
    .ev_ready     (ev1_ready),
    .ev_type      (ev1_type),
    .ev_addr      (ev1_addr),
    .ev_value     (ev1_value),
    .ev_icount    (ev1_icount),
    .enable       (channel_enable[1]),
    .log_hold     (log_hold),
    .room         (room),
    .record_valid (record1_valid),
    .record_data  (record1_data),
    .record_units (record1_units),
    .quiet        (quiet[1]),
    .step_error   (step_error[1])
  );

  // Packer and ring
  logic        close_word;
  logic [10:0] open_word;
  logic [3:0]  bank_write;
  logic [3:0][8:0]  bank_row;
  logic [3:0][63:0] bank_data;
  logic [3:0][63:0] bank_mask;

  rpl_packer u_packer (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .record0_valid (record0_valid),
    .record0_data  (record0_data),
    .record0_units (record0_units),
    .record1_valid (record1_valid),
    .record1_data  (record1_data),
    .record1_units (record1_units),
    .flush_idle    (flush_idle),
    .close_word    (close_word),
    .open_word     (open_word),
    .bank_write    (bank_write),
    .bank_row      (bank_row),
    .bank_data     (bank_data),
    .bank_mask     (bank_mask)
  );

  rpl_ring u_ring (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .quiet0          (quiet[0]),
    .quiet1          (quiet[1]),
    .watermark       (watermark),
    .drain_clear     (drain_clear),
    .word_ready      (word_ready),
    .open_word       (open_word),
    .bank_write      (bank_write),
    .bank_row        (bank_row),
    .bank_data       (bank_data),
    .bank_mask       (bank_mask),
    .close_word      (close_word),
    .room            (room),
    .log_hold        (log_hold),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .ring_used       (ring_used),
    .write_pointer   (write_pointer),
    .read_pointer    (read_pointer),
    .watermark_level (watermark_level),
    .ring_drained    (ring_drained),
    .lost            (lost)
  );

  // Drain FIFO, serializer and trace lanes
  rpl_drain #(.DEPTH(DRAIN_DEPTH)) u_drain (
    .clk_core    (clk_core),
    .rst_core_n  (core_rst_n),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_ready  (word_ready),
    .drain_clear (drain_clear),
    .fifo_empty  (fifo_empty),
    .fifo_lost   (fifo_lost),
    .clk_trc     (clk_trc),
    .rst_trc_n   (trc_rst_n),
    .test_enable (scan_en),
    .trc_clk0    (trc_clk0),
    .trc_d0      (trc_d0),
    .trc_clk1    (trc_clk1),
    .trc_d1      (trc_d1)
  );

  // Register file and debug port
  rpl_registers u_registers (
    .clk_dbg         (clk_dbg),
    .rst_dbg_n       (dbg_rst_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .clk_core        (clk_core),
    .rst_core_n      (core_rst_n),
    .ready           ({ev1_ready, ev0_ready}),
    .ring_drained    (ring_drained),
    .fifo_empty      (fifo_empty),
    .log_hold        (log_hold),
    .watermark_level (watermark_level),
    .ring_used       (ring_used),
    .write_pointer   (write_pointer),
    .read_pointer    (read_pointer),
    .step_error      (step_error),
    .lost            (lost | fifo_lost),
    .enable          (channel_enable),
    .flush_idle      (flush_idle),
    .watermark       (watermark),
    .irq             (irq)
  );

  // Scan chains are stitched after placement and drive these ports there
  assign scan_out = 8'd0;

endmodule
