// Scan shift testbench

`include "scan_lengths.svh"

module rpl_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CHAINS = 8;
  localparam real PERIOD = 40.0;
  localparam int  LENGTH [CHAINS] = '{`SCAN_LENGTH_0, `SCAN_LENGTH_1, `SCAN_LENGTH_2, `SCAN_LENGTH_3,
                                      `SCAN_LENGTH_4, `SCAN_LENGTH_5, `SCAN_LENGTH_6, `SCAN_LENGTH_7};
  localparam int  DELAY [CHAINS] = '{`SCAN_DELAY_0, `SCAN_DELAY_1, `SCAN_DELAY_2, `SCAN_DELAY_3,
                                     `SCAN_DELAY_4, `SCAN_DELAY_5, `SCAN_DELAY_6, `SCAN_DELAY_7};

  // Stream sections, each longer than the longest chain
  localparam int LONGEST = 1000;
  localparam int FLUSH = LONGEST + 8;
  localparam int MARKER = FLUSH;
  localparam int SECTION = LONGEST + 16;
  localparam int ALTERNATING = MARKER + 32;
  localparam int RANDOM = ALTERNATING + SECTION;
  localparam int WALKING = RANDOM + SECTION;
  localparam int TAIL = WALKING + SECTION;
  localparam int TOTAL = TAIL + FLUSH;

  logic         shift_clock = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  wire          ev0_ready;
  wire          ev1_ready;
  wire          irq;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire          trc_clk0;
  wire  [7:0]   trc_d0;
  wire          trc_clk1;
  wire  [7:0]   trc_d1;

  bit           stream [CHAINS][TOTAL];
  logic         sampled [CHAINS][TOTAL];
  int           errors = 0;

  // Every domain shifts on the same 25 MHz clock
  rpl_top dut (
    .clk_core   (shift_clock),
    .rst_core_n (rst_n),
    .ev0_valid  (1'b0),
    .ev0_ready  (ev0_ready),
    .ev0_type   (4'd0),
    .ev0_addr   (32'd0),
    .ev0_value  (64'd0),
    .ev0_icount (48'd0),
    .ev1_valid  (1'b0),
    .ev1_ready  (ev1_ready),
    .ev1_type   (4'd0),
    .ev1_addr   (32'd0),
    .ev1_value  (64'd0),
    .ev1_icount (48'd0),
    .irq        (irq),
    .clk_dbg    (shift_clock),
    .rst_dbg_n  (rst_n),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .clk_trc    (shift_clock),
    .rst_trc_n  (rst_n),
    .trc_clk0   (trc_clk0),
    .trc_d0     (trc_d0),
    .trc_clk1   (trc_clk1),
    .trc_d1     (trc_d1),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  initial begin
    forever begin
      #(PERIOD / 2.0);
      shift_clock = ~shift_clock;
    end
  end

  // Build a different stream for each chain
  function automatic void build_streams();
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [15:0] lfsr;
      lfsr = 16'hACE1 ^ 16'(chain * 16'h1357);
      for (int t = 0; t < TOTAL; t++) begin
        bit value;
        value = 1'b0;
        if (t == MARKER) begin
          value = 1'b1;
        end else if (t >= ALTERNATING && t < RANDOM) begin
          value = 1'((t + chain) % 2);
        end else if (t >= RANDOM && t < WALKING) begin
          lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
          value = lfsr[0];
        end else if (t >= WALKING && t < TAIL) begin
          value = (t - WALKING) % (9 + chain) == 0;
        end
        stream[chain][t] = value;
      end
    end
  endfunction

  // Compare one chain and measure its shift delay from the marker
  function automatic void judge(int chain);
    int measured;
    int compared;
    int mismatches;
    measured = -1;
    for (int t = MARKER; t < TOTAL; t++) begin
      if (sampled[chain][t] === 1'b1) begin
        measured = t - MARKER;
        break;
      end
    end
    compared = 0;
    mismatches = 0;
    for (int t = DELAY[chain]; t < TOTAL; t++) begin
      compared++;
      if (sampled[chain][t] !== stream[chain][t - DELAY[chain]]) begin
        mismatches++;
        if (mismatches <= 3) begin
          $display("scan: ERROR chain %0d clock %0d: scan_out is %b, expected %b from clock %0d",
                   chain, t, sampled[chain][t], stream[chain][t - DELAY[chain]], t - DELAY[chain]);
        end
      end
    end
    $display("scan: chain %0d: %0d flops, marker out after %0d clocks (netlist %0d), %0d of %0d bits wrong",
             chain, LENGTH[chain], measured, DELAY[chain], mismatches, compared);
    if (measured != DELAY[chain]) begin
      $display("scan: ERROR chain %0d shifts in %0d clocks, the netlist says %0d", chain, measured,
               DELAY[chain]);
      errors++;
    end
    if (mismatches != 0) begin
      errors++;
    end
  endfunction

  initial begin
    int flops;

    // Stop a hung run
    fork
      begin
        #(PERIOD * real'(TOTAL + 200));
        $display("scan: ERROR watchdog expired");
        $display("SCAN FAIL");
        $finish;
      end
    join_none

    $timeformat(-9, 1, " ns", 12);
    build_streams();
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      flops += LENGTH[chain];
      if (DELAY[chain] > LONGEST) begin
        $display("scan: ERROR chain %0d is longer than the %0d clocks the streams allow", chain, LONGEST);
        errors++;
      end
    end
    $display("scan: %0d flops in the chains, %0d scan flops in the netlist", flops, `SCAN_FLOPS);
    if (flops != `SCAN_FLOPS) begin
      $display("scan: ERROR the chain lengths do not add up to the scan flops");
      errors++;
    end

    // Reset in test mode, then shift
    repeat (4) @(posedge shift_clock);
    rst_n = 1'b1;
    repeat (2) @(posedge shift_clock);
    $display("%t scan: shifting %0d clocks at %0.1f ns", $realtime, TOTAL, PERIOD);

    // Drive a quarter period after the rising edge and sample a quarter
    // period before the next one, clear of the falling edge that the lane
    // dividers in chain 6 take
    for (int t = 0; t < TOTAL; t++) begin
      @(posedge shift_clock);
      #(PERIOD / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][t];
      end
      #(PERIOD / 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sampled[chain][t] = scan_out[chain];
      end
      if (t % 1000 == 999) begin
        $display("%t scan: %0d of %0d clocks shifted", $realtime, t + 1, TOTAL);
      end
    end

    // Judge every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      judge(chain);
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("scan: %0d errors", errors);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
