// Release 3.0 beside the main testbench's dut

module rpl_lockstep_follow;

  timeunit 1ns;
  timeprecision 1ps;

  wire         ev0_ready;
  wire         ev1_ready;
  wire         irq;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         trc_clk0;
  wire  [7:0]  trc_d0;
  wire         trc_clk1;
  wire  [7:0]  trc_d1;
  wire  [7:0]  scan_out;
  int          mismatches;
  int          gate_failures;

  // Take every input from the dut's own ports
  rpl30_top release30 (
    .clk_core   (rpl_tb.dut.clk_core),
    .rst_core_n (rpl_tb.dut.rst_core_n),
    .ev0_valid  (rpl_tb.dut.ev0_valid),
    .ev0_ready  (ev0_ready),
    .ev0_type   (rpl_tb.dut.ev0_type),
    .ev0_addr   (rpl_tb.dut.ev0_addr),
    .ev0_value  (rpl_tb.dut.ev0_value),
    .ev0_icount (rpl_tb.dut.ev0_icount),
    .ev1_valid  (rpl_tb.dut.ev1_valid),
    .ev1_ready  (ev1_ready),
    .ev1_type   (rpl_tb.dut.ev1_type),
    .ev1_addr   (rpl_tb.dut.ev1_addr),
    .ev1_value  (rpl_tb.dut.ev1_value),
    .ev1_icount (rpl_tb.dut.ev1_icount),
    .irq        (irq),
    .clk_dbg    (rpl_tb.dut.clk_dbg),
    .rst_dbg_n  (rpl_tb.dut.rst_dbg_n),
    .reg_req    (rpl_tb.dut.reg_req),
    .reg_we     (rpl_tb.dut.reg_we),
    .reg_addr   (rpl_tb.dut.reg_addr),
    .reg_wdata  (rpl_tb.dut.reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .clk_trc    (rpl_tb.dut.clk_trc),
    .rst_trc_n  (rpl_tb.dut.rst_trc_n),
    .trc_clk0   (trc_clk0),
    .trc_d0     (trc_d0),
    .trc_clk1   (trc_clk1),
    .trc_d1     (trc_d1),
    .test_mode  (rpl_tb.dut.test_mode),
    .scan_en    (rpl_tb.dut.scan_en),
    .scan_in    (rpl_tb.dut.scan_in),
    .scan_out   (scan_out)
  );

  rpl_lockstep_compare u_compare (
    .clk_core       (rpl_tb.dut.clk_core),
    .clk_trc        (rpl_tb.dut.clk_trc),
    .clk_dbg        (rpl_tb.dut.clk_dbg),
    .new_ev0_ready  (rpl_tb.dut.ev0_ready),
    .new_ev1_ready  (rpl_tb.dut.ev1_ready),
    .new_irq        (rpl_tb.dut.irq),
    .new_reg_ack    (rpl_tb.dut.reg_ack),
    .new_reg_rdata  (rpl_tb.dut.reg_rdata),
    .new_trc_clk0   (rpl_tb.dut.trc_clk0),
    .new_trc_d0     (rpl_tb.dut.trc_d0),
    .new_trc_clk1   (rpl_tb.dut.trc_clk1),
    .new_trc_d1     (rpl_tb.dut.trc_d1),
    .new_scan_out   (rpl_tb.dut.scan_out),
    .old_ev0_ready  (ev0_ready),
    .old_ev1_ready  (ev1_ready),
    .old_irq        (irq),
    .old_reg_ack    (reg_ack),
    .old_reg_rdata  (reg_rdata),
    .old_trc_clk0   (trc_clk0),
    .old_trc_d0     (trc_d0),
    .old_trc_clk1   (trc_clk1),
    .old_trc_d1     (trc_d1),
    .old_scan_out   (scan_out),
    .new_core_rst_n (rpl_tb.dut.core_rst_n),
    .old_core_rst_n (release30.core_rst_n),
    .valid0_enable  (rpl_tb.dut.u_channel0.u_dedup.u_valid_gate.enable),
    .valid1_enable  (rpl_tb.dut.u_channel1.u_dedup.u_valid_gate.enable),
    .done_enable    (rpl_tb.dut.u_registers.u_done_gate.enable),
    .config_enable  (rpl_tb.dut.u_registers.u_config_gate.enable),
    .valid0_bits    (release30.u_channel0.u_dedup.valid_bits),
    .valid1_bits    (release30.u_channel1.u_dedup.valid_bits),
    .done_data      (release30.u_registers.done_data),
    .config_bits    ({release30.u_registers.enable, release30.u_registers.dedup_off,
                      release30.u_registers.flush_idle, release30.u_registers.watermark,
                      release30.u_registers.irq_enable}),
    .bench_errors   (0),
    .require_activity (1'b0),
    .mismatches     (mismatches),
    .gate_failures  (gate_failures)
  );

endmodule
