// Register access cut by a core reset

`ifndef RPL_TOP
`define RPL_TOP rpl_top
`endif

module rpl_core_reset_access_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CTRL = 8'h04;
  localparam bit [7:0] REG_FLUSH_IDLE = 8'h0C;
  localparam bit [7:0] REG_WATERMARK = 8'h10;

  localparam real TRC_PERIOD = 10.0;
  localparam real DBG_PERIOD = 40.0;

  // Specification, Resets: rst_core_n lasts at least 10 clk_core cycles
  localparam int MIN_RESET_CYCLES = 10;
  localparam int LONG_RESET_CYCLES = 13;

  localparam int ACK_TIMEOUT_CYCLES = 100;
  localparam bit [31:0] WRITE_VALUE = 32'd128;
  localparam bit [31:0] WATERMARK_BEFORE = 32'h2A5;
  localparam bit [31:0] CTRL_BEFORE = 32'h1;
  localparam bit [31:0] CTRL_RESET = 32'h3;
  localparam bit [31:0] FLUSH_IDLE_BEFORE = 32'h1D;
  localparam bit [31:0] FLUSH_IDLE_RESET = 32'h40;

  typedef enum int {
    KIND_WRITE_WATERMARK,
    KIND_READ_ID,
    KIND_READ_CTRL
  } kind_t;

  // Run settings
  real        core_period = 8.51;
  bit [31:0]  expected_id = '0;
  bit         id_given = 0;
  bit [31:0]  watermark_reset = '0;

  // Fall offsets after a rising clk_dbg edge, on both sides of each edge
  real        fall_offsets [7] = '{0.3, 6.0, 13.0, 20.3, 27.0, 33.0, 39.7};

  // Ports
  logic         clk_core = '0;
  logic         clk_trc = '0;
  logic         clk_dbg = '0;
  logic         rst_core_n = '0;
  logic         rst_trc_n = '0;
  logic         rst_dbg_n = '0;
  logic         test_mode = '0;
  logic         reg_req = '0;
  logic         reg_we = '0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire          ev0_ready;
  wire          ev1_ready;
  wire          irq;
  wire          trc_clk0;
  wire  [7:0]   trc_d0;
  wire          trc_clk1;
  wire  [7:0]   trc_d1;
  wire  [7:0]   scan_out;

  `RPL_TOP dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .ev0_valid  (1'b0),
    .ev0_ready  (ev0_ready),
    .ev0_type   (4'd0),
    .ev0_addr   (32'd0),
    .ev0_value  (64'd0),
    .ev0_icount (48'h1000),
    .ev1_valid  (1'b0),
    .ev1_ready  (ev1_ready),
    .ev1_type   (4'd0),
    .ev1_addr   (32'd0),
    .ev1_value  (64'd0),
    .ev1_icount (48'h2000),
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
    .test_mode  (test_mode),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  int         errors = 0;
  int         cases = 0;
  int         failed_cases = 0;
  int         cut_cases = 0;
  int         early_ack_cases = 0;
  int         test_mode_cases = 0;
  int         test_mode_cut_cases = 0;

  function automatic void fail(string message);
    errors++;
    $display("%t ERROR core_reset_access: %s%s", $realtime, test_mode ? "test mode, " : "", message);
  endfunction

  // Read the settings
  // The expected ID comes from the product on the command line, never from the design under test.
  initial begin
    $timeformat(-9, 2, " ns", 12);
    void'($value$plusargs("period_ns=%f", core_period));
    id_given = $value$plusargs("expected_id=%h", expected_id);
    watermark_reset = 32'(((2048 << expected_id[7:4]) * 3) / 4);
  end

  // Clocks at unrelated phases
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
    #2.7;
    forever begin
      #(TRC_PERIOD / 2.0);
      clk_trc = ~clk_trc;
    end
  end

  initial begin
    clk_dbg = 1'b0;
    #11.3;
    forever begin
      #(DBG_PERIOD / 2.0);
      clk_dbg = ~clk_dbg;
    end
  end

  // Watch reg_ack against the core reset
  // Interface, Requests that meet: reg_req while the core domain is in reset waits for the end of the reset.
  realtime    ack_rise_at = -1.0;
  realtime    fall_at = -1.0;
  realtime    release_at = -1.0;
  realtime    core_out_at = -1.0;

  always @(posedge reg_ack) begin
    ack_rise_at = $realtime;
    if (rst_core_n !== 1'b1) begin
      fail($sformatf("reg_ack rose at %t while rst_core_n was low (fall at %t)", $realtime, fall_at));
    end
  end

  // Run one handshake from a falling clk_dbg edge
  task automatic access(input bit we, input bit [7:0] address, input bit [31:0] data,
                        output bit acked, output bit [31:0] read_data);
    acked = 1'b0;
    read_data = '0;
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = address;
    reg_wdata = data;
    for (int i = 0; i < ACK_TIMEOUT_CYCLES; i++) begin
      @(negedge clk_dbg);
      if (reg_ack === 1'b1) begin
        acked = 1'b1;
        read_data = reg_rdata;
        break;
      end
    end
    reg_req = 1'b0;
    for (int i = 0; i < ACK_TIMEOUT_CYCLES; i++) begin
      @(negedge clk_dbg);
      if (reg_ack === 1'b0) begin
        break;
      end
    end
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack still %b %0d clk_dbg cycles after reg_req fell", reg_ack, ACK_TIMEOUT_CYCLES));
    end
  endtask

  // Plain accesses outside the cut
  task automatic write_register(bit [7:0] address, bit [31:0] data);
    bit        acked;
    bit [31:0] read_data;
    @(negedge clk_dbg);
    access(1'b1, address, data, acked, read_data);
    if (!acked) begin
      fail($sformatf("write of %08h to %02h got no reg_ack", data, address));
    end
  endtask

  task automatic read_register(bit [7:0] address, output bit [31:0] data);
    bit acked;
    @(negedge clk_dbg);
    access(1'b0, address, 32'd0, acked, data);
    if (!acked) begin
      fail($sformatf("read of %02h got no reg_ack", address));
    end
  endtask

  // Pulse rst_core_n at a given time
  // The release waits for a falling clk_core edge, as the specification asks, so the reset lasts from cycles to
  // cycles + 1 periods. In test mode the reset comes straight from the port, so the core domain is out of it at
  // the release.
  task automatic core_reset_at(realtime at, int cycles);
    if (at > $realtime) begin
      #(at - $realtime);
    end
    rst_core_n = 1'b0;
    fall_at = $realtime;
    #(real'(cycles) * core_period);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    release_at = $realtime;
    if (!test_mode) begin
      repeat (2) @(posedge clk_core);
    end
    core_out_at = $realtime;
  endtask

  // Let every domain settle between cases
  task automatic settle();
    repeat (20) @(posedge clk_core);
    repeat (3) @(negedge clk_dbg);
  endtask

  function automatic string mode_name();
    return test_mode ? "test mode, " : "";
  endfunction

  function automatic string kind_name(kind_t kind);
    case (kind)
      KIND_WRITE_WATERMARK: return "write WATERMARK";
      KIND_READ_ID: return "read ID";
      default: return "read CTRL";
    endcase
  endfunction

  // Put the register under test away from the value that the case expects
  task automatic prepare(kind_t kind);
    bit [31:0] data;
    case (kind)
      KIND_WRITE_WATERMARK: begin
        write_register(REG_WATERMARK, WATERMARK_BEFORE);
        read_register(REG_WATERMARK, data);
        if (data !== WATERMARK_BEFORE) begin
          fail($sformatf("WATERMARK reads %08h after a plain write of %08h", data, WATERMARK_BEFORE));
        end
      end
      KIND_READ_CTRL: begin
        write_register(REG_CTRL, CTRL_BEFORE);
        read_register(REG_CTRL, data);
        if (data !== CTRL_BEFORE) begin
          fail($sformatf("CTRL reads %08h after a plain write of %08h", data, CTRL_BEFORE));
        end
      end
      default: ;
    endcase
  endtask

  // Measure the handshake without a reset
  task automatic baseline(kind_t kind, output int ack_cycles);
    bit        acked;
    bit [31:0] read_data;
    bit [31:0] after;
    realtime   request_edge;
    int        errors_before;

    prepare(kind);
    @(negedge clk_dbg);
    request_edge = $realtime + DBG_PERIOD / 2.0;
    ack_rise_at = -1.0;
    errors_before = errors;
    case (kind)
      KIND_WRITE_WATERMARK: access(1'b1, REG_WATERMARK, WRITE_VALUE, acked, read_data);
      KIND_READ_ID: access(1'b0, REG_ID, 32'd0, acked, read_data);
      default: access(1'b0, REG_CTRL, 32'd0, acked, read_data);
    endcase
    ack_cycles = acked ? int'((ack_rise_at - request_edge) / DBG_PERIOD) : 0;

    case (kind)
      KIND_WRITE_WATERMARK: begin
        read_register(REG_WATERMARK, after);
        if (after !== WRITE_VALUE) begin
          fail($sformatf("baseline: WATERMARK reads %08h after a write of %08h", after, WRITE_VALUE));
        end
      end
      KIND_READ_ID: begin
        after = read_data;
        if (read_data !== expected_id) begin
          fail($sformatf("baseline: ID reads %08h, expected %08h", read_data, expected_id));
        end
      end
      default: begin
        after = read_data;
        if (read_data !== CTRL_BEFORE) begin
          fail($sformatf("baseline: CTRL reads %08h, expected %08h", read_data, CTRL_BEFORE));
        end
      end
    endcase
    if (!acked) begin
      fail("baseline: no reg_ack");
    end
    $display("%t core_reset_access: %sbaseline %s: reg_ack at D%0d, value %08h",
             $realtime, mode_name(), kind_name(kind), ack_cycles, after);
    if (errors != errors_before) begin
      failed_cases++;
    end
    cases++;
    settle();
  endtask

  // One access with rst_core_n falling at request edge + cycle periods + offset
  task automatic cut_case(kind_t kind, int cycle, real offset, int reset_cycles);
    bit        acked;
    bit [31:0] read_data;
    bit [31:0] after;
    bit [31:0] expected;
    bit        early;
    realtime   request_edge;
    realtime   ack_at;
    int        errors_before;
    string     seen;

    prepare(kind);
    @(negedge clk_dbg);
    request_edge = $realtime + DBG_PERIOD / 2.0;
    ack_rise_at = -1.0;
    fall_at = -1.0;
    release_at = -1.0;
    core_out_at = -1.0;
    errors_before = errors;

    fork
      core_reset_at(request_edge + real'(cycle) * DBG_PERIOD + offset, reset_cycles);
      case (kind)
        KIND_WRITE_WATERMARK: access(1'b1, REG_WATERMARK, WRITE_VALUE, acked, read_data);
        KIND_READ_ID: access(1'b0, REG_ID, 32'd0, acked, read_data);
        default: access(1'b0, REG_CTRL, 32'd0, acked, read_data);
      endcase
    join
    ack_at = ack_rise_at;

    // An access acknowledged before the fall was completed before the reset
    // The master drops reg_req at the next falling clk_dbg edge, inside the reset, so its write is cleared by the
    // reset and its read keeps the value it was acknowledged with.
    early = acked && ack_at >= 0.0 && ack_at < fall_at;

    // Specification, Resets: the core domain leaves its reset at the second clk_core edge after the release
    if (!acked) begin
      fail($sformatf("no reg_ack within %0d clk_dbg cycles", ACK_TIMEOUT_CYCLES));
    end else if (!early && ack_at >= release_at && ack_at <= core_out_at) begin
      fail($sformatf("reg_ack rose at %t, before the core domain left its reset at %t", ack_at, core_out_at));
    end

    case (kind)
      KIND_WRITE_WATERMARK: begin
        if (acked && read_data !== 32'd0) begin
          fail($sformatf("write acknowledged with reg_rdata %08h, not 0", read_data));
        end
        read_register(REG_WATERMARK, after);
        if (early) begin
          if (after !== watermark_reset) begin
            fail($sformatf("WATERMARK reads %08h after a write completed before the reset, expected its reset value %08h",
                           after, watermark_reset));
          end
        end else if (after !== WRITE_VALUE) begin
          fail($sformatf("WATERMARK reads %08h after the reset, expected the write of %08h", after, WRITE_VALUE));
        end
      end
      KIND_READ_ID: begin
        after = read_data;
        if (read_data !== expected_id) begin
          fail($sformatf("ID read returned %08h, expected %08h", read_data, expected_id));
        end
      end
      default: begin
        after = read_data;
        expected = early ? CTRL_BEFORE : CTRL_RESET;
        if (read_data !== expected) begin
          fail($sformatf("CTRL read returned %08h, expected %08h (%s)", read_data, expected,
                         early ? "performed before the reset" : "performed after the reset"));
        end
      end
    endcase

    if (early) begin
      seen = $sformatf("reg_ack before the fall, value %08h", after);
      early_ack_cases++;
    end else if (acked && ack_at < release_at) begin
      seen = $sformatf("reg_ack %0.1f ns after the fall, inside the reset, value %08h", ack_at - fall_at, after);
      cut_cases++;
    end else if (acked) begin
      seen = $sformatf("reg_ack %0.1f ns after the release, value %08h", ack_at - release_at, after);
      cut_cases++;
    end else begin
      seen = "no reg_ack";
      cut_cases++;
    end
    $display("%t core_reset_access: %s%s, fall at D%0d + %0.1f ns, held %0.2f ns: %s%s",
             $realtime, mode_name(), kind_name(kind), cycle, offset, release_at - fall_at, seen,
             errors != errors_before ? ", FAILED" : "");
    if (errors != errors_before) begin
      failed_cases++;
    end
    if (test_mode) begin
      test_mode_cases++;
      test_mode_cut_cases += early ? 0 : 1;
    end
    cases++;
    settle();
  endtask

  // Overall time limit
  initial begin
    #5ms;
    fail("time limit reached");
    $display("CORE_RESET_ACCESS FAIL: time limit, %0d cases, %0d failed, %0d errors", cases, failed_cases, errors);
    $display("BENCH FAIL");
    $finish;
  end

  // Reset every domain, each released at a falling edge of its own clock
  // test_mode changes only while every reset is asserted.
  task automatic reset_all(bit mode);
    bit [31:0] id_read;
    rst_core_n = 1'b0;
    rst_trc_n = 1'b0;
    rst_dbg_n = 1'b0;
    #100.0;
    test_mode = mode;
    #200.0;
    @(negedge clk_trc);
    rst_trc_n = 1'b1;
    @(negedge clk_dbg);
    rst_dbg_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    #1000.0;

    read_register(REG_ID, id_read);
    if (id_read !== expected_id) begin
      fail($sformatf("ID reads %08h after the reset of every domain, expected %08h", id_read, expected_id));
    end
  endtask

  // Sweep the fall over every clk_dbg cycle from the request to the acknowledge
  task automatic sweep(int lengths [$]);
    int    ack_cycles;
    kind_t kinds [3];
    kinds = '{KIND_WRITE_WATERMARK, KIND_READ_ID, KIND_READ_CTRL};
    foreach (kinds[k]) begin
      baseline(kinds[k], ack_cycles);
      if (ack_cycles < 1) begin
        ack_cycles = 8;
      end
      foreach (lengths[l]) begin
        for (int cycle = -1; cycle <= ack_cycles; cycle++) begin
          foreach (fall_offsets[o]) begin
            // Before the request edge only falls after the request was raised
            if (cycle < 0 && fall_offsets[o] < DBG_PERIOD / 2.0) begin
              continue;
            end
            cut_case(kinds[k], cycle, fall_offsets[o], lengths[l]);
          end
        end
      end
    end
  endtask

  // Check that a core reset returns written registers to their reset values
  // Interface, Register map: CTRL resets to 00000003, FLUSH_IDLE to 00000040 and WATERMARK to three quarters of
  // the ring.
  task automatic registers_after_reset();
    bit [7:0]  addresses [3];
    bit [31:0] written [3];
    bit [31:0] reset_values [3];
    string     names [3];
    bit [31:0] data;
    int        errors_before;

    addresses = '{REG_WATERMARK, REG_FLUSH_IDLE, REG_CTRL};
    written = '{WATERMARK_BEFORE, FLUSH_IDLE_BEFORE, CTRL_BEFORE};
    reset_values = '{watermark_reset, FLUSH_IDLE_RESET, CTRL_RESET};
    names = '{"WATERMARK", "FLUSH_IDLE", "CTRL"};
    errors_before = errors;

    foreach (addresses[i]) begin
      write_register(addresses[i], written[i]);
      read_register(addresses[i], data);
      if (data !== written[i]) begin
        fail($sformatf("%s reads %08h after a plain write of %08h", names[i], data, written[i]));
      end
    end

    @(negedge clk_dbg);
    core_reset_at($realtime, MIN_RESET_CYCLES);
    settle();

    foreach (addresses[i]) begin
      read_register(addresses[i], data);
      if (data !== reset_values[i]) begin
        fail($sformatf("%s reads %08h after a core reset, expected its reset value %08h (written %08h before)",
                       names[i], data, reset_values[i], written[i]));
      end
    end
    $display("%t core_reset_access: %sWATERMARK, FLUSH_IDLE and CTRL written, then rst_core_n held %0.2f ns: %s",
             $realtime, mode_name(), release_at - fall_at,
             errors != errors_before ? "FAILED" : "every one reads its reset value");
    if (errors != errors_before) begin
      failed_cases++;
    end
    cases++;
    if (test_mode) begin
      test_mode_cases++;
    end
    settle();
  endtask

  initial begin
    int lengths [$];

    #0.1;
    if (!id_given) begin
      fail("no +expected_id on the command line");
      $display("CORE_RESET_ACCESS FAIL: no expected ID");
      $display("BENCH FAIL");
      $finish;
    end
    $display("core_reset_access: clk_core %0.2f ns, expected ID %08h, WATERMARK reset value %08h",
             core_period, expected_id, watermark_reset);
    $display("core_reset_access: D0 is the clk_dbg edge that takes reg_req, Dn the nth edge after it");

    // Functional mode
    reset_all(1'b0);
    lengths = '{MIN_RESET_CYCLES, LONG_RESET_CYCLES};
    sweep(lengths);

    // Test mode, at the minimum reset length
    // Specification, Modes, and Integration notes, Test: with test_mode = 1 and scan_en = 0 the block works as in
    // the functional mode, except that each reset acts straight from its port. A reset must therefore still clear
    // the core domain, and an access that it cuts must still follow Interface, Requests that meet.
    $display("core_reset_access: test mode, each reset straight from its port");
    reset_all(1'b1);
    registers_after_reset();
    lengths = '{MIN_RESET_CYCLES};
    sweep(lengths);

    $display("core_reset_access: %0d cases, %0d with reg_ack after the fall, %0d acknowledged before it",
             cases, cut_cases, early_ack_cases);
    if (errors == 0 && cut_cases > 0 && test_mode_cut_cases > 0) begin
      $display("CORE_RESET_ACCESS PASS: %0d cases, %0d in test mode, 0 failed", cases, test_mode_cases);
      $display("BENCH PASS");
    end else begin
      $display("CORE_RESET_ACCESS FAIL: %0d cases, %0d in test mode, %0d failed, %0d errors", cases, test_mode_cases,
               failed_cases, errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
