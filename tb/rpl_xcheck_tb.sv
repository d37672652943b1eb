// Unknown-output check after reset

module rpl_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  real          core_period = 0.0;
  int           errors = 0;
  int           samples = 0;

  logic         clk_core = '0;
  logic         clk_trc = '0;
  logic         clk_dbg = '0;
  logic         rst_core_n = '0;
  logic         rst_trc_n = '0;
  logic         rst_dbg_n = '0;
  logic         ev_valid [2] = '{default: '0};
  logic [3:0]   ev_type [2] = '{default: '0};
  logic [31:0]  ev_addr [2] = '{default: '0};
  logic [63:0]  ev_value [2] = '{default: '0};
  logic [47:0]  ev_icount [2] = '{default: '0};
  logic         reg_req = '0;
  logic         reg_we = '0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          ev0_ready;
  wire          ev1_ready;
  wire          irq;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire          trc_clk0;
  wire  [7:0]   trc_d0;
  wire          trc_clk1;
  wire  [7:0]   trc_d1;
  wire  [7:0]   scan_out;

  rpl_top dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .ev0_valid  (ev_valid[0]),
    .ev0_ready  (ev0_ready),
    .ev0_type   (ev_type[0]),
    .ev0_addr   (ev_addr[0]),
    .ev0_value  (ev_value[0]),
    .ev0_icount (ev_icount[0]),
    .ev1_valid  (ev_valid[1]),
    .ev1_ready  (ev1_ready),
    .ev1_type   (ev_type[1]),
    .ev1_addr   (ev_addr[1]),
    .ev1_value  (ev_value[1]),
    .ev1_icount (ev_icount[1]),
    .irq        (irq),
    .clk_dbg    (clk_dbg),
    .rst_dbg_n  (rst_dbg_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .clk_trc    (clk_trc),
    .rst_trc_n  (rst_trc_n),
    .trc_clk0   (trc_clk0),
    .trc_d0     (trc_d0),
    .trc_clk1   (trc_clk1),
    .trc_d1     (trc_d1),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // Domains whose outputs are judged, each from the end of its reset
  bit core_known = 0;
  bit trc_known = 0;
  bit dbg_known = 0;

  initial begin
    $timeformat(-9, 2, " ns", 12);
    core_period = 8.51;
    void'($value$plusargs("period_ns=%f", core_period));
  end

  initial begin
    clk_core = 1'b0;
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_trc = 1'b0;
    #2.7;
    forever begin
      #5.0;
      clk_trc = ~clk_trc;
    end
  end

  initial begin
    clk_dbg = 1'b0;
    #11.3;
    forever begin
      #20.0;
      clk_dbg = ~clk_dbg;
    end
  end

  // Steady traffic with a rising count
  always @(posedge clk_core) begin
    for (int ch = 0; ch < 2; ch++) begin
      ev_valid[ch] <= 1'b1;
      ev_type[ch] <= 4'(ev_icount[ch][1:0]);
      ev_addr[ch] <= {ev_icount[ch][20:0], 11'h5A8};
      ev_value[ch] <= {16'd0, ev_icount[ch]};
      ev_icount[ch] <= ev_icount[ch] + 48'd3;
    end
  end

  function automatic void judge(string what, logic [31:0] value, bit active);
    samples++;
    if (active && $isunknown(value)) begin
      errors++;
      if (errors <= 20) begin
        $display("%t ERROR xcheck: %s is %b", $realtime, what, value);
      end
    end
  endfunction

  always @(negedge clk_core) begin
    judge("ev0_ready", 32'(ev0_ready), core_known);
    judge("ev1_ready", 32'(ev1_ready), core_known);
    judge("irq", 32'(irq), core_known);
  end

  always @(negedge clk_dbg) begin
    judge("reg_ack", 32'(reg_ack), dbg_known);
    if (reg_ack === 1'b1) begin
      judge("reg_rdata", reg_rdata, dbg_known);
    end
  end

  always @(clk_trc) begin
    #1;
    judge("trc_clk0", 32'(trc_clk0), trc_known);
    judge("trc_clk1", 32'(trc_clk1), trc_known);
    judge("trc_d0", 32'(trc_d0), trc_known);
    judge("trc_d1", 32'(trc_d1), trc_known);
  end

  // Register access with the handshake
  task automatic access(bit we, bit [7:0] addr, bit [31:0] data);
    @(negedge clk_dbg);
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = data;
    repeat (200) begin
      @(negedge clk_dbg);
      if (reg_ack === 1'b1) begin
        break;
      end
    end
    reg_req = 1'b0;
    repeat (200) begin
      @(negedge clk_dbg);
      if (reg_ack === 1'b0) begin
        break;
      end
    end
  endtask

  // Pulse one reset at its minimum length and judge its domain after it
  task automatic pulse(string which);
    $display("%t xcheck: rst_%s_n pulsed", $realtime, which);
    case (which)
      "core": begin
        rst_core_n = 1'b0;
        #(10.0 * core_period);
        rst_core_n = 1'b1;
      end
      "trc": begin
        rst_trc_n = 1'b0;
        #100.0;
        rst_trc_n = 1'b1;
      end
      default: begin
        rst_dbg_n = 1'b0;
        #160.0;
        rst_dbg_n = 1'b1;
      end
    endcase
    #2000.0;
  endtask

  initial begin
    // Inputs defined from the start, flops left unknown
    for (int ch = 0; ch < 2; ch++) begin
      ev_valid[ch] = 1'b0;
      ev_type[ch] = '0;
      ev_addr[ch] = '0;
      ev_value[ch] = '0;
      ev_icount[ch] = 48'h1000 * 48'(ch + 1);
    end
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    rst_core_n = 1'b1;
    rst_trc_n = 1'b1;
    rst_dbg_n = 1'b1;
    #1;

    // Power-on: each domain judged from three of its cycles after release
    rst_core_n = 1'b0;
    rst_trc_n = 1'b0;
    rst_dbg_n = 1'b0;
    #300;
    rst_trc_n = 1'b1;
    #30;
    trc_known = 1'b1;
    #40;
    rst_dbg_n = 1'b1;
    #120;
    dbg_known = 1'b1;
    #17;
    rst_core_n = 1'b1;
    #(3.0 * core_period);
    core_known = 1'b1;
    #3000;

    // Each reset alone in traffic, then all together
    access(1'b1, 8'h18, 32'h7);
    pulse("core");
    pulse("trc");
    pulse("dbg");
    access(1'b0, 8'h14, 32'h0);
    fork
      pulse("core");
      pulse("trc");
      pulse("dbg");
    join
    access(1'b0, 8'h00, 32'h0);

    $display("xcheck: %0d output samples judged", samples);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("xcheck: %0d unknown samples", errors);
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
