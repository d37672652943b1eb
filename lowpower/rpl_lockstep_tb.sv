// Lockstep testbench of releases 3.0 and 3.1

module rpl_lockstep_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Register offsets
  localparam bit [7:0] ID = 8'h00;
  localparam bit [7:0] CTRL = 8'h04;
  localparam bit [7:0] STATUS = 8'h08;
  localparam bit [7:0] FLUSH_IDLE = 8'h0C;
  localparam bit [7:0] WATERMARK = 8'h10;
  localparam bit [7:0] IRQ_RAW = 8'h14;
  localparam bit [7:0] IRQ_EN = 8'h18;
  localparam bit [7:0] IRQ_STAT = 8'h1C;
  localparam bit [7:0] ERR = 8'h20;
  localparam bit [7:0] RING_USED = 8'h24;
  localparam bit [7:0] WR_PTR = 8'h28;
  localparam bit [7:0] RD_PTR = 8'h2C;
  localparam bit [7:0] MAP [12] = '{ID, CTRL, STATUS, FLUSH_IDLE, WATERMARK, IRQ_RAW, IRQ_EN, IRQ_STAT, ERR,
                                    RING_USED, WR_PTR, RD_PTR};
  localparam bit [31:0] ID_VALUE = 32'h52504C13;
  localparam bit [31:0] WATERMARK_RESET = 32'h00000C00;

  // Event types
  localparam bit [3:0] BUS_READ = 4'd0;
  localparam bit [3:0] INTERRUPT = 4'd1;
  localparam bit [3:0] DMA = 4'd2;

  // Minimum reset lengths in cycles of each domain's clock
  localparam int CORE_RESET_CYCLES = 10;
  localparam int TRACE_RESET_CYCLES = 10;
  localparam int DEBUG_RESET_CYCLES = 4;

  int  seed = 1;
  real core_period = 8.51;
  real trace_period = 10.0;
  real debug_period = 40.0;
  int  errors = 0;

  // Ports, driven alike into both releases
  logic         clk_core = 1'b0;
  logic         clk_trc = 1'b0;
  logic         clk_dbg = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_trc_n = 1'b1;
  logic         rst_dbg_n = 1'b1;
  logic         ev_valid [2] = '{default: 1'b0};
  logic [3:0]   ev_type [2] = '{default: '0};
  logic [31:0]  ev_addr [2] = '{default: '0};
  logic [63:0]  ev_value [2] = '{default: '0};
  logic [47:0]  ev_icount [2] = '{default: '0};
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;

  // Outputs of release 3.1
  wire          new_ev0_ready;
  wire          new_ev1_ready;
  wire          new_irq;
  wire          new_reg_ack;
  wire  [31:0]  new_reg_rdata;
  wire          new_trc_clk0;
  wire  [7:0]   new_trc_d0;
  wire          new_trc_clk1;
  wire  [7:0]   new_trc_d1;
  wire  [7:0]   new_scan_out;

  // Outputs of release 3.0, which the stimulus follows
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

  wire  [1:0]   ready = {ev1_ready, ev0_ready};
  int           mismatches;
  int           gate_failures;

  rpl32_top release31 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .ev0_valid  (ev_valid[0]),
    .ev0_ready  (new_ev0_ready),
    .ev0_type   (ev_type[0]),
    .ev0_addr   (ev_addr[0]),
    .ev0_value  (ev_value[0]),
    .ev0_icount (ev_icount[0]),
    .ev1_valid  (ev_valid[1]),
    .ev1_ready  (new_ev1_ready),
    .ev1_type   (ev_type[1]),
    .ev1_addr   (ev_addr[1]),
    .ev1_value  (ev_value[1]),
    .ev1_icount (ev_icount[1]),
    .irq        (new_irq),
    .clk_dbg    (clk_dbg),
    .rst_dbg_n  (rst_dbg_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (new_reg_ack),
    .reg_rdata  (new_reg_rdata),
    .clk_trc    (clk_trc),
    .rst_trc_n  (rst_trc_n),
    .trc_clk0   (new_trc_clk0),
    .trc_d0     (new_trc_d0),
    .trc_clk1   (new_trc_clk1),
    .trc_d1     (new_trc_d1),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (new_scan_out)
  );

  rpl30_top release30 (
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
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  rpl_lockstep_compare u_compare (
    .clk_core       (clk_core),
    .clk_trc        (clk_trc),
    .clk_dbg        (clk_dbg),
    .new_ev0_ready  (new_ev0_ready),
    .new_ev1_ready  (new_ev1_ready),
    .new_irq        (new_irq),
    .new_reg_ack    (new_reg_ack),
    .new_reg_rdata  (new_reg_rdata),
    .new_trc_clk0   (new_trc_clk0),
    .new_trc_d0     (new_trc_d0),
    .new_trc_clk1   (new_trc_clk1),
    .new_trc_d1     (new_trc_d1),
    .new_scan_out   (new_scan_out),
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
    .new_core_rst_n (release31.core_rst_n),
    .old_core_rst_n (release30.core_rst_n),
    .valid0_enable  (release31.u_channel0.u_dedup.u_valid_gate.enable),
    .valid1_enable  (release31.u_channel1.u_dedup.u_valid_gate.enable),
    .done_enable    (release31.u_registers.u_done_gate.enable),
    .config_enable  (release31.u_registers.u_config_gate.enable),
    .valid0_bits    (release30.u_channel0.u_dedup.valid_bits),
    .valid1_bits    (release30.u_channel1.u_dedup.valid_bits),
    .done_data      (release30.u_registers.done_data),
    .config_bits    ({release30.u_registers.enable, release30.u_registers.dedup_off,
                      release30.u_registers.flush_idle, release30.u_registers.watermark,
                      release30.u_registers.irq_enable}),
    .bench_errors   (errors),
    .require_activity (1'b1),
    .mismatches     (mismatches),
    .gate_failures  (gate_failures)
  );

  function automatic void fail(string message);
    errors++;
    $display("%t ERROR lockstep_tb: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%t lockstep_tb: %s", $realtime, message);
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // Clocks
  // Phases are chosen so that no two clocks ever have an edge at the same
  // instant: clk_core sits 2 ps off the 5 ps grid of the other two, and
  // clk_dbg is 2.5 ns off the edges of clk_trc.
  real core_phase;
  real trace_phase;
  real debug_phase;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    trace_phase = 0.5 + 0.005 * real'($urandom_range(999));
    core_phase = 0.502 + 0.005 * real'($urandom_range(999));
    debug_phase = trace_phase + 2.5 + 5.0 * real'($urandom_range(3));
    $display("lockstep_tb: seed %0d, first edges of clk_core, clk_trc and clk_dbg at %0.3f, %0.3f and %0.3f ns",
             seed, 1.0 + core_phase, 1.0 + trace_phase, 1.0 + debug_phase);
  end

  initial begin
    #(1.0);
    #(core_phase);
    forever begin
      clk_core = ~clk_core;
      #(core_period / 2.0);
    end
  end

  initial begin
    #(1.0);
    #(trace_phase);
    forever begin
      clk_trc = ~clk_trc;
      #(trace_period / 2.0);
    end
  end

  initial begin
    #(1.0);
    #(debug_phase);
    forever begin
      clk_dbg = ~clk_dbg;
      #(debug_period / 2.0);
    end
  end

  // Event traffic settings of each channel
  int  offer_percent [2] = '{default: 0};
  int  read_percent [2] = '{default: 50};
  int  pool_size [2] = '{default: 8};
  int  new_value_percent [2] = '{default: 10};
  int  icount_step [2] = '{default: -1};
  int  icount_jump [2] = '{default: 0};
  bit  ready_seen [2] = '{default: 1'b0};
  int  accepted [2] = '{default: 0};
  int  ready_low_run [2] = '{default: 0};
  int  longest_ready_low [2] = '{default: 0};
  longint core_cycle = 0;

  // Same address and value for a repeated read of one pool entry
  function automatic bit [63:0] pool_value(int channel, int entry, int version);
    return {32'(entry * 977 + version * 31 + channel), 32'hA5A50000 | 32'(entry)};
  endfunction

  int  pool_version [2][16] = '{default: '{default: 0}};

  function automatic void new_event(int channel);
    int entry;
    ev_valid[channel] = 1'b1;
    if (chance(read_percent[channel])) begin
      entry = $urandom_range(pool_size[channel] - 1);
      if (chance(new_value_percent[channel])) begin
        pool_version[channel][entry]++;
      end
      ev_type[channel] = BUS_READ;
      // Entries 8 apart share a table index with another tag
      ev_addr[channel] = 32'h2000_0000 + 32'((entry % 8) * 8) + 32'((entry / 8) * 32'h800);
      ev_value[channel] = pool_value(channel, entry, pool_version[channel][entry]);
    end else begin
      ev_type[channel] = chance(90) ? (chance(50) ? INTERRUPT : DMA) : 4'($urandom_range(15, 3));
      ev_addr[channel] = $urandom;
      ev_value[channel] = {$urandom, $urandom};
    end
  endfunction

  // Drive events on the falling edge of clk_core
  // The ready seen here is the one in force at the next rising edge.
  always @(negedge clk_core) begin
    core_cycle++;
    for (int channel = 0; channel < 2; channel++) begin
      if (ev_valid[channel] && ready_seen[channel]) begin
        accepted[channel]++;
        ev_valid[channel] = 1'b0;
      end

      if (icount_jump[channel] != 0) begin
        ev_icount[channel] += 48'(icount_jump[channel]);
        icount_jump[channel] = 0;
      end else if (icount_step[channel] < 0) begin
        ev_icount[channel] += 48'($urandom_range(4));
      end else begin
        ev_icount[channel] += 48'(icount_step[channel]);
      end

      if (!ev_valid[channel] && chance(offer_percent[channel])) begin
        new_event(channel);
      end

      ready_seen[channel] = ready[channel];
      if (ready[channel] || !ev_valid[channel]) begin
        ready_low_run[channel] = 0;
      end else begin
        ready_low_run[channel]++;
        if (ready_low_run[channel] > longest_ready_low[channel]) begin
          longest_ready_low[channel] = ready_low_run[channel];
        end
      end
    end
    scan_in = 8'($urandom);
  end

  task automatic traffic(int percent, int reads, int pool, int step = -1);
    for (int channel = 0; channel < 2; channel++) begin
      offer_percent[channel] = percent;
      read_percent[channel] = reads;
      pool_size[channel] = pool;
      icount_step[channel] = step;
    end
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Register port
  // Inputs change on the falling edge of clk_dbg. A debug reset abandons
  // the access.
  bit        port_busy = 1'b0;
  bit        debug_in_reset = 1'b0;
  int        accesses = 0;
  bit [31:0] ctrl_value = 32'h3;
  bit [31:0] flush_value = 32'h40;

  task automatic reg_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit done);
    int waited;
    wait (!port_busy);
    port_busy = 1'b1;
    done = 1'b0;
    read_data = '0;
    @(negedge clk_dbg);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    accesses++;
    waited = 0;
    do begin
      @(negedge clk_dbg);
      waited++;
      if (debug_in_reset) begin
        reg_req = 1'b0;
        port_busy = 1'b0;
        return;
      end
      if (waited > 4000) begin
        fail($sformatf("no reg_ack for the access to %02h", address));
        reg_req = 1'b0;
        port_busy = 1'b0;
        return;
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge clk_dbg);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("reg_ack stays high after the access to %02h", address));
        break;
      end
    end while (reg_ack !== 1'b0 && !debug_in_reset);
    done = 1'b1;
    port_busy = 1'b0;
  endtask

  task automatic reg_read(input bit [7:0] address, output bit [31:0] data);
    bit done;
    reg_access(1'b0, address, 32'd0, data, done);
  endtask

  task automatic reg_write(input bit [7:0] address, input bit [31:0] data);
    bit [31:0] unused;
    bit        done;
    reg_access(1'b1, address, data, unused, done);
    if (address == CTRL) begin
      ctrl_value = data & 32'hB;
    end
    if (address == FLUSH_IDLE) begin
      flush_value = data & 32'hFFFF;
    end
  endtask

  // Accesses to every register during traffic
  // Configuration writes keep the value in force, so the phases stay in
  // control of the channels and of the flush.
  bit register_traffic = 1'b0;
  bit errors_free = 1'b1;
  int traffic_accesses = 0;
  int traffic_reads [12] = '{default: 0};
  int traffic_writes [12] = '{default: 0};

  initial begin
    bit [31:0] data;
    forever begin
      wait (register_traffic);
      repeat ($urandom_range(12)) @(negedge clk_dbg);
      if (register_traffic && !debug_in_reset) begin
        bit [7:0] address;
        address = chance(6) ? 8'(4 * $urandom_range(63, 12)) : MAP[$urandom_range(11)];
        address[1:0] = 2'($urandom);
        if (chance(60)) begin
          reg_read(address, data);
          if (address[7:2] < 12) begin
            traffic_reads[address[7:2]]++;
          end
        end else begin
          case (address & 8'hFC)
            CTRL: data = ctrl_value | (chance(30) ? 32'h4 : 32'h0);
            FLUSH_IDLE: data = flush_value;
            WATERMARK: data = chance(50) ? WATERMARK_RESET : 32'($urandom_range(4096));
            IRQ_EN: data = 32'($urandom_range(7));
            ERR: data = errors_free ? 32'($urandom_range(3)) : 32'd0;
            default: data = $urandom;
          endcase
          data[31:16] = 16'($urandom);
          reg_write(address, data);
          if (address[7:2] < 12) begin
            traffic_writes[address[7:2]]++;
          end
        end
        traffic_accesses++;
      end
    end
  end

  // Resets, each released on a falling edge of its own clock
  bit core_in_reset = 1'b0;

  task automatic reset_core(int cycles);
    note($sformatf("rst_core_n asserted for %0d cycles", cycles));
    @(posedge clk_core);
    #(core_period * 0.3);
    rst_core_n = 1'b0;
    core_in_reset = 1'b1;
    repeat (cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
    core_in_reset = 1'b0;
    ctrl_value = 32'h3;
    flush_value = 32'h40;
  endtask

  task automatic reset_trace(int cycles);
    note($sformatf("rst_trc_n asserted for %0d cycles", cycles));
    @(posedge clk_trc);
    #(trace_period * 0.3);
    rst_trc_n = 1'b0;
    repeat (cycles) @(negedge clk_trc);
    rst_trc_n = 1'b1;
  endtask

  task automatic reset_debug(int cycles);
    note($sformatf("rst_dbg_n asserted for %0d cycles", cycles));
    @(posedge clk_dbg);
    #(debug_period * 0.3);
    rst_dbg_n = 1'b0;
    debug_in_reset = 1'b1;
    repeat (cycles) @(negedge clk_dbg);
    rst_dbg_n = 1'b1;
    debug_in_reset = 1'b0;
  endtask

  // Read a register in the first cycle after a reset
  task automatic read_after_reset(string what);
    bit [31:0] data;
    reg_read(ID, data);
    if (data !== ID_VALUE) begin
      fail($sformatf("ID reads %08h after %s", data, what));
    end
  endtask

  // Phases
  task automatic power_on();
    note("power-on reset");
    #(1.0);
    rst_core_n = 1'b0;
    rst_trc_n = 1'b0;
    rst_dbg_n = 1'b0;
    debug_in_reset = 1'b1;
    #(300.0 + real'($urandom_range(200)));
    @(negedge clk_trc);
    rst_trc_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_dbg);
    rst_dbg_n = 1'b1;
    debug_in_reset = 1'b0;
    wait_core(40);
  endtask

  task automatic register_sweep();
    bit [31:0] data;
    bit [31:0] pattern;
    note("every register read and written with the block idle");
    read_after_reset("the power-on reset");
    foreach (MAP[index]) begin
      reg_read(MAP[index], data);
      reg_read(MAP[index] | 8'h3, data);
    end
    reg_read(8'h30, data);
    reg_read(8'hFC, data);
    foreach (MAP[index]) begin
      pattern = 32'hFFFF_FFF0 | 32'(index);
      reg_write(MAP[index], pattern);
      reg_read(MAP[index], data);
    end
    reg_write(8'h30, 32'hFFFF_FFFF);
    reg_write(8'hFC, 32'hFFFF_FFFF);
    reg_read(ID, data);
    if (data !== ID_VALUE) begin
      fail($sformatf("ID reads %08h after writes to every register", data));
    end
    reg_write(CTRL, 32'h3);
    reg_write(FLUSH_IDLE, 32'h40);
    reg_write(WATERMARK, WATERMARK_RESET);
    reg_write(IRQ_EN, 32'h0);
    reg_write(ERR, 32'h3);
    wait_core(200);
  endtask

  task automatic dedup_traffic();
    note("mixed traffic with repeated bus reads and register accesses");
    register_traffic = 1'b1;
    traffic(70, 60, 6);
    wait_core(3000);
    traffic(100, 90, 3);
    wait_core(600);
    traffic(40, 80, 12);
    wait_core(1500);
  endtask

  task automatic dedup_off();
    note("DEDUP_OFF set and cleared during traffic");
    traffic(80, 80, 4);
    reg_write(CTRL, 32'hB);
    wait_core(800);
    reg_write(CTRL, 32'h3);
    wait_core(800);
  endtask

  task automatic log_starts();
    note("log starts: each enable written from 0 to 1 during traffic");
    traffic(90, 70, 4);
    reg_write(CTRL, 32'h2);
    wait_core(300);
    reg_write(CTRL, 32'h3);
    wait_core(400);
    reg_write(CTRL, 32'h1);
    wait_core(150);
    reg_write(CTRL, 32'h3);
    wait_core(400);
    reg_write(CTRL, 32'h0);
    wait_core(250);
    reg_write(CTRL, 32'h3);
    wait_core(600);
  endtask

  task automatic masked_writes();
    bit [31:0] data;
    int        flush_times [4] = '{8, 1, 0, 300};
    note("lone events: open words written with their unit mask, idle and software flushes");
    register_traffic = 1'b0;
    reg_write(WATERMARK, 32'h1);
    foreach (flush_times[index]) begin
      reg_write(FLUSH_IDLE, 32'(flush_times[index]));
      reg_write(IRQ_EN, 32'(index + 1));
      for (int lone = 0; lone < 6; lone++) begin
        traffic(100, 50, 8);
        wait_core(1);
        traffic(0, 50, 8);
        wait_core($urandom_range(5, 90));
        if (lone % 3 == 2) begin
          reg_write(CTRL, 32'h7);
        end
      end
      reg_read(RING_USED, data);
      reg_read(WR_PTR, data);
      reg_read(IRQ_STAT, data);
    end
    reg_write(FLUSH_IDLE, 32'h40);
    reg_write(WATERMARK, WATERMARK_RESET);
    reg_write(IRQ_EN, 32'h0);
  endtask

  task automatic idle_and_deltas();
    note("idle past FLUSH_IDLE and past the delta range, with sync records");
    traffic(0, 50, 8, 4);
    wait_core(1500);
    traffic(0, 50, 8, 0);
    wait_core(300);
    traffic(0, 50, 8, 1);
    for (int gap = 0; gap < 24; gap++) begin
      traffic(100, 70, 4, gap % 5);
      wait_core(1);
      traffic(0, 70, 4, gap % 5);
      wait_core(gap * 12 + $urandom_range(20));
    end
    wait_core(200);
  endtask

  task automatic sticky_errors();
    bit [31:0] data;
    note("STEP set by a count jump, read and cleared");
    traffic(100, 30, 8);
    reg_write(IRQ_EN, 32'h4);
    icount_jump[0] = 2000;
    wait_core(40);
    reg_read(ERR, data);
    if (data[0] !== 1'b1) begin
      fail($sformatf("ERR reads %08h after a count jump of 2000, STEP not set", data));
    end
    reg_read(IRQ_STAT, data);
    reg_write(ERR, 32'h2);
    reg_read(ERR, data);
    reg_write(ERR, 32'h1);
    reg_read(ERR, data);
    if (data[0] !== 1'b0) begin
      fail($sformatf("ERR reads %08h after STEP was written with 1", data));
    end
    icount_jump[1] = 700;
    wait_core(30);
    reg_write(ERR, 32'h3);
    reg_write(IRQ_EN, 32'h0);
    wait_core(100);
  endtask

  task automatic resets_in_traffic();
    bit [31:0] data;
    note("each reset alone in mid-traffic, at a longer and at the minimum length");
    errors_free = 1'b0;
    register_traffic = 1'b1;
    traffic(85, 60, 6);
    wait_core(400);
    reset_trace(TRACE_RESET_CYCLES + 5);
    read_after_reset("rst_trc_n");
    reg_read(ERR, data);
    if (data[1] !== 1'b1) begin
      fail($sformatf("ERR reads %08h after a drain restart in traffic, LOST not set", data));
    end
    reg_write(ERR, 32'h2);
    errors_free = 1'b1;
    wait_core(500);
    reset_core(CORE_RESET_CYCLES + 3);
    read_after_reset("rst_core_n");
    wait_core(500);
    fork
      begin
        bit [31:0] unused;
        reg_read(STATUS, unused);
      end
      begin
        repeat (2) @(negedge clk_dbg);
        reset_debug(DEBUG_RESET_CYCLES + 2);
      end
    join
    read_after_reset("rst_dbg_n");
    wait_core(500);
    reset_trace(TRACE_RESET_CYCLES);
    wait_core(300);
    reset_core(CORE_RESET_CYCLES);
    wait_core(300);
    reset_debug(DEBUG_RESET_CYCLES);
    wait_core(500);
    register_traffic = 1'b0;
  endtask

  task automatic full_ring();
    bit [31:0] data;
    int        cycles;
    note("full ring: both channels valid every cycle until ready falls");
    register_traffic = 1'b1;
    reg_write(IRQ_EN, 32'h1);
    longest_ready_low = '{default: 0};
    traffic(100, 20, 16);
    for (int channel = 0; channel < 2; channel++) begin
      new_value_percent[channel] = 100;
    end
    cycles = 0;
    while (longest_ready_low[0] < 40 && cycles < 4000) begin
      wait_core(10);
      cycles += 10;
    end
    if (longest_ready_low[0] < 40) begin
      fail("ready never stayed low with the ring full");
    end
    note($sformatf("ring full after %0d cycles, events offered on", cycles));
    wait_core(2500);

    note("full ring: nothing offered from a cycle with ready low until ready rises");
    cycles = 0;
    while (ready !== 2'b00 && cycles < 3000) begin
      wait_core(1);
      cycles++;
    end
    traffic(0, 20, 16);
    cycles = 0;
    while (ready !== 2'b11 && cycles < 3000) begin
      wait_core(1);
      cycles++;
    end
    if (ready !== 2'b11) begin
      fail("ready did not rise with nothing offered");
    end
    wait_core(200);
    traffic(100, 20, 16);
    wait_core(600);
    for (int channel = 0; channel < 2; channel++) begin
      new_value_percent[channel] = 10;
    end

    note("full ring: drained until DRAIN_EMPTY");
    traffic(0, 20, 16);
    reg_write(IRQ_EN, 32'h3);
    cycles = 0;
    do begin
      wait_core(500);
      cycles += 500;
      reg_read(STATUS, data);
    end while (data[2] !== 1'b1 && cycles < 40000);
    if (data[2] !== 1'b1) begin
      fail("the ring did not drain");
    end
    register_traffic = 1'b0;
    reg_write(IRQ_EN, 32'h0);
  endtask

  // Stop soon after the first difference at a port
  initial begin
    wait (mismatches != 0);
    #(2000.0);
    note("stopped 2 us after the first difference");
    $finish;
  end

  // Watchdog
  initial begin
    #(3.0e6);
    fail("watchdog expired");
    $finish;
  end

  initial begin
    $timeformat(-9, 2, " ns", 12);
    power_on();
    register_sweep();
    dedup_traffic();
    dedup_off();
    log_starts();
    masked_writes();
    idle_and_deltas();
    sticky_errors();
    resets_in_traffic();
    full_ring();
    traffic(0, 50, 8);
    wait_core(300);
    foreach (MAP[index]) begin
      if (traffic_reads[index] == 0 || traffic_writes[index] == 0) begin
        fail($sformatf("register %02h was read %0d and written %0d times during traffic", MAP[index],
                       traffic_reads[index], traffic_writes[index]));
      end
    end
    note($sformatf("%0d core cycles, %0d events accepted (%0d, %0d), %0d register accesses (%0d during traffic), longest ready low %0d and %0d cycles",
                   core_cycle, accepted[0] + accepted[1], accepted[0], accepted[1], accesses, traffic_accesses,
                   longest_ready_low[0], longest_ready_low[1]));
    $finish;
  end

endmodule
