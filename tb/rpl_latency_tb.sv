// Log latency testbench

// Bank macro paths, flattened to escaped names in a routed netlist. In a
// netlist each bank clock comes through its own buffer tree, and without
// delays the banks written at one edge are seen in whatever order the trees
// settle, so the ring start could be taken from bank 1. The trees are
// ungated, so the pins are sampled on clk_core itself instead.
`ifdef RPL_NETLIST
`define RPL_BANK0 dut.\u_ring.u_bank0.u_macro
`define RPL_BANK1 dut.\u_ring.u_bank1.u_macro
`define RPL_BANK2 dut.\u_ring.u_bank2.u_macro
`define RPL_BANK3 dut.\u_ring.u_bank3.u_macro
`else

// Write pins of one log bank, bound into the bank macro by its type. The
// bind finds the banks in the RTL hierarchy and also in a flattened copy of
// the RTL, where each bank is a single escaped name, and the bank number is
// taken from the instance path in both.
module rpl_bank_probe (
  input logic        A_CLK,
  input logic        A_MEN,
  input logic        A_WEN,
  input logic [8:0]  A_ADDR,
  input logic [63:0] A_DIN,
  input logic [63:0] A_BM
);

  int bank = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_bank") begin
        bank = int'(path[i + 6]) - int'("0");
      end
    end
  end

  always @(posedge A_CLK) begin
    rpl_latency_tb.bank_write(bank, A_MEN, A_WEN, A_ADDR, A_DIN, A_BM);
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist rpl_bank_probe u_probe (
  .A_CLK  (A_CLK),
  .A_MEN  (A_MEN),
  .A_WEN  (A_WEN),
  .A_ADDR (A_ADDR),
  .A_DIN  (A_DIN),
  .A_BM   (A_BM)
);
`endif

module rpl_latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rpl_pkg::*;
  import rpl_model_pkg::*;

  localparam int UNITS = RING_WORDS * 4;

  real        core_period = 0.0;
  int         deadline = 0;
  rpl_random  rng;
  int         errors = 0;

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
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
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

  wire [1:0] ready = {ev1_ready, ev0_ready};

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("%t ERROR latency: %s", $realtime, message);
    end
  endfunction

  initial begin
    $timeformat(-9, 2, " ns", 12);
    core_period = 8.51;
    deadline = 7;
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("deadline=%d", deadline));
    rng = new(64'd20250);
  end

  initial begin
    clk_core = 1'b0;
    #0.5;
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_trc = 1'b0;
    #3.3;
    forever begin
      #5.0;
      clk_trc = ~clk_trc;
    end
  end

  initial begin
    clk_dbg = 1'b0;
    #7.1;
    forever begin
      #20.0;
      clk_dbg = ~clk_dbg;
    end
  end

  // Event drivers
  typedef enum int {
    DRIVE_NONE,
    DRIVE_FULL,
    DRIVE_MIXED
  } drive_t;

  drive_t     mode [2] = '{default: DRIVE_NONE};
  bit         frozen = 0;
  count_t     icount [2] = '{default: '0};
  bit [31:0]  pool_addr [8] = '{default: '0};
  bit [63:0]  pool_value [2] = '{default: '0};

  // Accepted events waiting for their record, with their acceptance time
  rpl_event   waiting [2][$];
  longint     accepted_total = 0;
  real        worst_latency = 0.0;

  initial begin
    for (int ch = 0; ch < 2; ch++) begin
      ev_valid[ch] = 1'b0;
      ev_type[ch] = '0;
      ev_addr[ch] = '0;
      ev_value[ch] = '0;
      icount[ch] = 48'h10_0000 * count_t'(ch + 1);
      ev_icount[ch] = icount[ch];
      mode[ch] = DRIVE_NONE;
    end
    for (int i = 0; i < 8; i++) begin
      pool_addr[i] = 32'h4000_0000 + 32'(i * 8);
    end
    pool_value[0] = 64'h1234;
    pool_value[1] = 64'd0;
  end

  task automatic next_offer(int ch);
    int pick;
    pick = rng.range(0, 99);
    case (mode[ch])
      DRIVE_FULL: begin
        ev_valid[ch] <= 1'b1;
        ev_type[ch] <= pick < 50 ? TYPE_READ : TYPE_IRQ;
        ev_addr[ch] <= 32'(rng.next());
        ev_value[ch] <= rng.next();
      end
      DRIVE_MIXED: begin
        ev_valid[ch] <= rng.chance(80);
        ev_type[ch] <= pick < 70 ? TYPE_READ : TYPE_DMA;
        ev_addr[ch] <= pick < 55 ? pool_addr[rng.range(0, 7)] : 32'(rng.next());
        ev_value[ch] <= pick < 55 ? pool_value[rng.range(0, 1)] : rng.next();
      end
      default: begin
        ev_valid[ch] <= 1'b0;
      end
    endcase
  endtask

  always @(posedge clk_core) begin
    for (int ch = 0; ch < 2; ch++) begin
      if (ev_valid[ch] === 1'b1 && ready[ch] === 1'b1) begin
        rpl_event e;
        e = new(1'(ch), ev_type[ch], ev_addr[ch], ev_value[ch], icount[ch]);
        e.time_accepted = $realtime;
        waiting[ch].push_back(e);
        accepted_total++;
      end

      // Hold an offer until it is taken
      if (!(ev_valid[ch] === 1'b1 && ready[ch] !== 1'b1)) begin
        next_offer(ch);
      end
      if (!frozen) begin
        icount[ch] += count_t'(rng.range(0, ICOUNT_STEP_MAX));
      end
      ev_icount[ch] <= icount[ch];
    end
  end

  // Ring content rebuilt from the bank write pins
  bit [15:0]  unit_data [UNITS];
  bit         unit_written [UNITS];
  realtime    unit_time [UNITS];
  int         parse_unit = 0;
  bit         parse_started = 0;
  int         record_units [$];
  int         record_need = 0;
  longint     records_parsed = 0;
  longint     masked_writes = 0;
  longint     bank_writes [4] = '{default: 0};

  function automatic void bank_write(int bank, logic men, logic wen, logic [8:0] row,
                                     logic [63:0] data, logic [63:0] mask);
    int word;
    if (men !== 1'b1 || wen !== 1'b1) begin
      return;
    end
    if (bank < 0 || bank > 3) begin
      fail($sformatf("write to a bank numbered %0d", bank));
      return;
    end
    bank_writes[bank]++;
    if ($isunknown(row) || $isunknown(mask)) begin
      fail($sformatf("bank %0d written with an unknown address or mask", bank));
      return;
    end
    word = int'(row) * 4 + bank;
    if (mask != '1) begin
      masked_writes++;
    end
    for (int u = 0; u < 4; u++) begin
      int index;
      index = word * 4 + u;
      if (mask[16*u +: 16] == 16'hFFFF) begin
        if (!unit_written[index]) begin
          unit_written[index] = 1'b1;
          unit_time[index] = $realtime;
          unit_data[index] = data[16*u +: 16];
        end else if (unit_data[index] != data[16*u +: 16]) begin
          fail($sformatf("word %0d unit %0d rewritten from %04h to %04h", word, u, unit_data[index], data[16*u +: 16]));
        end
        if (!parse_started) begin
          parse_started = 1'b1;
          parse_unit = word * 4;
        end
      end else if (mask[16*u +: 16] != 16'h0000) begin
        fail($sformatf("bank %0d row %0d written with a partial mask on unit %0d", bank, row, u));
      end
    end
  endfunction

`ifdef RPL_NETLIST
  always @(posedge clk_core) begin
    bank_write(0, `RPL_BANK0.A_MEN, `RPL_BANK0.A_WEN, `RPL_BANK0.A_ADDR, `RPL_BANK0.A_DIN, `RPL_BANK0.A_BM);
    bank_write(1, `RPL_BANK1.A_MEN, `RPL_BANK1.A_WEN, `RPL_BANK1.A_ADDR, `RPL_BANK1.A_DIN, `RPL_BANK1.A_BM);
    bank_write(2, `RPL_BANK2.A_MEN, `RPL_BANK2.A_WEN, `RPL_BANK2.A_ADDR, `RPL_BANK2.A_DIN, `RPL_BANK2.A_BM);
    bank_write(3, `RPL_BANK3.A_MEN, `RPL_BANK3.A_WEN, `RPL_BANK3.A_ADDR, `RPL_BANK3.A_DIN, `RPL_BANK3.A_BM);
  end
`endif

  // Release a word once parsed, so the next lap of the ring counts afresh
  function automatic void release_word(int word);
    for (int u = 0; u < 4; u++) begin
      unit_written[word * 4 + u] = 1'b0;
    end
  endfunction

  function automatic void advance();
    int word;
    word = parse_unit / 4;
    parse_unit = (parse_unit + 1) % UNITS;
    if (parse_unit % 4 == 0) begin
      release_word(word);
    end
  endfunction

  // Parse records in ring order as far as the written units reach
  function automatic void parse();
    while (parse_started && unit_written[parse_unit]) begin
      bit [15:0] unit;
      unit = unit_data[parse_unit];
      if (record_need == 0 && unit == 16'd0) begin
        int word;
        word = parse_unit / 4;
        parse_unit = ((word + 1) % RING_WORDS) * 4;
        release_word(word);
        continue;
      end
      record_units.push_back(parse_unit);
      if (record_need == 0) begin
        case (unit[15:14])
          KIND_HIT:  record_need = UNITS_HIT;
          KIND_FULL: record_need = UNITS_FULL;
          KIND_SYNC: record_need = UNITS_SYNC;
          default:   record_need = 1;
        endcase
      end
      record_need--;
      if (record_need == 0) begin
        complete_record();
      end
      advance();
    end
  endfunction

  function automatic void complete_record();
    bit [15:0] header;
    bit        ch;
    realtime   done;
    rpl_event  e;
    real       cycles;
    header = unit_data[record_units[0]];
    ch = header[13];
    done = 0;
    foreach (record_units[i]) begin
      if (unit_time[record_units[i]] > done) begin
        done = unit_time[record_units[i]];
      end
    end
    records_parsed++;
    if (header[15:14] != KIND_SYNC) begin
      if (waiting[ch].size() == 0) begin
        fail($sformatf("record %04h on ch%0d with no accepted event", header, ch));
      end else begin
        e = waiting[ch].pop_front();
        late_reported[ch] = 1'b0;
        if (header[15:14] == KIND_FULL) begin
          bit [31:0] addr;
          addr = {unit_data[record_units[2]], unit_data[record_units[1]]};
          if (addr != e.addr || header[12:9] != e.event_type) begin
            fail($sformatf("record in the banks is not the accepted event (%s)", e.image()));
          end
        end else if (header[12:5] != e.addr[10:3] || e.event_type != TYPE_READ) begin
          fail($sformatf("hit token in the banks is not the accepted event (%s)", e.image()));
        end
        cycles = (done - e.time_accepted) / core_period;
        if (cycles > worst_latency) begin
          worst_latency = cycles;
        end
      end
    end
    record_units.delete();
  endfunction

  // Every accepted event must be in the banks by its deadline. The check
  // runs half a cycle after each edge, once the writes of that edge are in.
  bit late_reported [2] = '{default: 0};

  always @(negedge clk_core) begin
    parse();
    for (int ch = 0; ch < 2; ch++) begin
      if (waiting[ch].size() != 0 && !late_reported[ch]) begin
        real age;
        age = ($realtime - waiting[ch][0].time_accepted) / core_period;
        if (age > real'(deadline) + 0.25) begin
          fail($sformatf("ch%0d event accepted at %0.2f ns not in the banks after %0d cycles (%s)",
                         ch, waiting[ch][0].time_accepted, deadline, waiting[ch][0].image()));
          late_reported[ch] = 1'b1;
        end
      end
    end
  end

  // Cases
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Freeze: valid drops eight cycles after a miscompare
  task automatic freeze(int miscompare_in);
    realtime freeze_time;
    wait_core(miscompare_in + 8);
    frozen = 1'b1;
    mode[0] = DRIVE_NONE;
    mode[1] = DRIVE_NONE;
    @(posedge clk_core);
    freeze_time = $realtime;
    for (int ch = 0; ch < 2; ch++) begin
      foreach (waiting[ch][i]) begin
        if (waiting[ch][i].time_accepted <= freeze_time - real'(deadline + 1) * core_period + 0.1) begin
          fail($sformatf("ch%0d event accepted at %0.2f ns not in the banks at the freeze", ch,
                         waiting[ch][i].time_accepted));
        end
      end
    end
    wait_core(deadline + 1);
    for (int ch = 0; ch < 2; ch++) begin
      if (waiting[ch].size() != 0) begin
        fail($sformatf("%0d ch%0d events still not in the banks %0d cycles after the freeze",
                       waiting[ch].size(), ch, deadline + 1));
      end
    end
    frozen = 1'b0;
  endtask

  initial begin
    real watchdog;
    watchdog = 500000.0;
    fork
      begin
        #(watchdog);
        $display("%t ERROR latency: watchdog expired", $realtime);
        $display("LATENCY FAIL");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    rst_core_n = 1'b1;
    rst_trc_n = 1'b1;
    rst_dbg_n = 1'b1;
    #1;
    rst_core_n = 1'b0;
    rst_trc_n = 1'b0;
    rst_dbg_n = 1'b0;
    #300;
    rst_trc_n = 1'b1;
    rst_core_n = 1'b1;
    rst_dbg_n = 1'b1;
    wait_core(100);
    $display("latency: deadline %0d clk_core cycles, clk_core %0.3f ns", deadline, core_period);

    // Worst traffic: both channels, 112-bit records, back to back
    $display("%t latency: both channels, 112-bit records every cycle", $realtime);
    mode[0] = DRIVE_FULL;
    mode[1] = DRIVE_FULL;
    wait_core(3000);

    // Mixed records with bubbles, so words stay open
    $display("%t latency: mixed records with bubbles", $realtime);
    mode[0] = DRIVE_MIXED;
    mode[1] = DRIVE_MIXED;
    wait_core(2000);
    mode[0] = DRIVE_NONE;
    mode[1] = DRIVE_NONE;
    wait_core(20000);

    // Freezes after miscompares, each ending on a different unit
    for (int round = 0; round < 24; round++) begin
      mode[0] = round % 3 == 2 ? DRIVE_NONE : round % 2 == 0 ? DRIVE_FULL : DRIVE_MIXED;
      mode[1] = round % 3 == 1 ? DRIVE_NONE : DRIVE_MIXED;
      $display("%t latency: freeze %0d", $realtime, round);
      freeze(rng.range(5, 60));
      wait_core(rng.range(200, 600));
    end

    wait_core(200);
    $display("latency: %0d events accepted, %0d records parsed from the banks, %0d masked writes",
             accepted_total, records_parsed, masked_writes);
    $display("latency: worst %0.2f clk_core cycles from acceptance to the last unit in the banks", worst_latency);
    if (worst_latency > real'(deadline) + 0.01) begin
      fail($sformatf("worst latency %0.2f cycles exceeds the deadline of %0d", worst_latency, deadline));
    end
    if (records_parsed == 0 || masked_writes == 0) begin
      fail("no records or no masked writes were seen, so nothing was checked");
    end
    for (int b = 0; b < 4; b++) begin
      if (bank_writes[b] == 0) begin
        fail($sformatf("no write was seen on bank %0d", b));
      end
    end
    // The sign-off bench reads the last line
    if (errors == 0) begin
      $display("LATENCY PASS");
      $display("BENCH PASS");
    end else begin
      $display("latency: %0d errors", errors);
      $display("LATENCY FAIL");
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
