// Replay logger testbench

module rpl_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rpl_pkg::*;
  import rpl_model_pkg::*;

  localparam bit [2:0] IRQ_WATERMARK = 3'b001;
  localparam bit [2:0] IRQ_DRAIN_EMPTY = 3'b010;
  localparam bit [2:0] IRQ_ERR = 3'b100;
  localparam bit [1:0] ERR_STEP = 2'b01;
  localparam bit [1:0] ERR_LOST = 2'b10;

  // Two synchronizer flops, the restart decision and the ready register
  localparam int TRC_READY_EDGES = 8;

  // Words held by the drain FIFO
  localparam int DRAIN_DEPTH = 32;

  // Offsets from an event to a drain restart, in clk_core cycles
  localparam int SWEEP_FIRST = 30;
  localparam int SWEEP_LAST = 64;

  typedef enum int {
    TRAFFIC_NONE,
    TRAFFIC_WORKLOAD,
    TRAFFIC_MISS,
    TRAFFIC_RANDOM,
    TRAFFIC_ONE_INDEX
  } traffic_t;

  // Run settings
  string      test_name;
  int         seed = 0;
  real        core_period = 0.0;
  real        trc_period = 0.0;
  real        dbg_period = 0.0;
  real        watchdog_us = 0.0;
  rpl_random  rng;

  // Ports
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
  logic         reg_req = '0;
  logic         reg_we = '0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire          trc_clk0;
  wire  [7:0]   trc_d0;
  wire          trc_clk1;
  wire  [7:0]   trc_d1;
  logic         test_mode = '0;
  logic         scan_en = '0;
  logic [7:0]   scan_in = '0;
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
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  wire [1:0] ready = {ev1_ready, ev0_ready};

  // Checkers shared by every run
  rpl_scoreboard  board;
  rpl_decoder     decoder;
  int             errors = 0;
  bit             trace_words = 0;
  realtime        core_reset_from = -1.0;
  realtime        core_reset_until = -1.0;
  realtime        dbg_reset_from = -1.0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("%t ERROR bench: %s", $realtime, message);
    end else if (errors == 31) begin
      $display("%t ERROR bench: further errors are counted only", $realtime);
    end
  endfunction

  function automatic void note(string message);
    $display("%t %s", $realtime, message);
  endfunction

  // Settings from the command line
  initial begin
    $timeformat(-9, 2, " ns", 12);
    test_name = "workload";
    seed = 1;
    core_period = 8.51;
    trc_period = 10.0;
    dbg_period = 40.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    trace_words = $test$plusargs("trace_words");
    rng = new(64'(seed) * 64'd7919 + 64'(test_name.len()));
    board = new("scoreboard");
    decoder = new("decoder", board);
    board.verbose = $test$plusargs("trace_events");
    void'($value$plusargs("step_allowance=%d", board.step_allowance));
  end

  // Clocks start at random phases to each other
  initial begin
    clk_core = 1'b0;
    #0.5;
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  // The trace clock can be held low in whole periods, so its edges stay on
  // their grid when it runs again
  bit         trc_stopped = 0;

  initial begin
    clk_trc = 1'b0;
    #0.5;
    #(real'(rng.range(0, 999)) / 100.0);
    forever begin
      #(trc_period / 2.0);
      clk_trc = ~clk_trc;
      while (trc_stopped && !clk_trc) begin
        #(trc_period);
      end
    end
  end

  initial begin
    clk_dbg = 1'b0;
    #0.5;
    #(real'(rng.range(0, 3999)) / 100.0);
    forever begin
      #(dbg_period / 2.0);
      clk_dbg = ~clk_dbg;
    end
  end

  // Event drivers
  rpl_event   plan [2][$];
  traffic_t   traffic [2] = '{default: TRAFFIC_NONE};
  int         step_fixed [2] = '{default: 0};
  bit         step_random [2] = '{default: 0};
  count_t     icount [2] = '{default: '0};
  bit         offered [2] = '{default: 0};
  bit         holding [2] = '{default: 0};
  rpl_event   current [2];
  int         gap_left [2] = '{default: 0};
  bit         start_pending [2] = '{default: 0};
  bit         disabled [2] = '{default: 0};
  bit         urgent [2] = '{default: 0};
  bit         inject_jump [2] = '{default: 0};
  int         jumps_done [2] = '{default: 0};
  longint     accepted [2] = '{default: 0};
  longint     last_accept_cycle [2] = '{default: 0};
  count_t     last_accept_count [2] = '{default: '0};
  bit [31:0]  recent_addr [2][$];
  bit [63:0]  recent_value [2][$];
  bit [31:0]  index_addr [2][4] = '{default: '{default: '0}};
  bit [63:0]  index_value [2][2] = '{default: '{default: '0}};
  longint     cycle = 0;
  longint     first_accept_cycle = 0;

  // Ready must stay low in these windows
  // Monitors read these flags, never the reset nets: a reset net sampled
  // in a clocked process as well as used asynchronously in the design is
  // mis-scheduled by the two-state simulator.
  bit         core_in_reset = 0;
  bit         dbg_in_reset = 0;
  event       core_released;
  int         core_release_edges = 0;
  int         trc_restart_countdown = 0;
  bit         trc_restart_hold = 0;
  bit         trc_in_reset = 0;
  int         taken_in_reset = 0;
  int         trc_ready_edges = 0;
  int         trc_ready_worst = 0;
  longint     stall_start [2] = '{default: 0};
  longint     longest_stall [2] = '{default: 0};

  // Ready after a reset, predicted by counting the bench's own clock edges
  // from the times at which it drives the resets
  localparam int      EDGE_LOG = 256;
  localparam realtime SAME_INSTANT = 0.0005;
  localparam int      RELEASE_EDGES = 3;
  localparam int      TRACE_HOP_EDGES = 3;
  localparam int      READY_EDGES = 5;
  localparam int      RESTART_LOW_EDGES = 5;

  realtime    core_edges [$];
  realtime    trc_edges [$];
  bit         watch_active = 0;
  bit         watch_core = 0;
  bit         watch_trc = 0;
  bit         watch_test_mode = 0;
  bit         watch_coincident = 0;
  bit         watch_exit_known = 0;
  realtime    watch_core_fall = 0.0;
  realtime    watch_core_rise = -1.0;
  realtime    watch_trc_fall = 0.0;
  realtime    watch_trc_rise = -1.0;
  realtime    watch_exit = 0.0;
  realtime    watch_rise_edge = -1.0;
  int         watch_restarts = 0;
  bit         watch_was_high [2] = '{default: 0};
  int         watch_edges_after_trc = 0;
  bit         first_edge [2] = '{default: 0};
  int         first_taken [2] = '{default: 0};
  rpl_event   first_events [$];
  int         first_restarts [$];
  int         first_logged = 0;
  int         ready_judged [3] = '{default: 0};
  int         ready_coincident = 0;
  int         ready_test_mode = 0;
  int         ready_overlapped = 0;
  int         restart_fall_edge [int];

  // Restart in progress (STATUS[3]) after each reset, from the same count.
  // A span reads high at the clk_core edges after its rise up to its fall
  // edge. Where the count is not judged, STATUS[3] is not judged near it.
  typedef struct {
    realtime core_fall;
    realtime trc_fall;
    realtime rise;
    realtime fall;
    bit      trc_counted;
    bit      judged;
  } hold_span_t;

  localparam int      HOLD_RISE_EDGES = 4;
  localparam int      HOLD_MARGIN_EDGES = 3;
  localparam realtime NOT_YET = 1.0e15;

  hold_span_t hold_spans [$];
  bit         hold_open = 0;
  logic [1:0] core_ready_log [$];
  realtime    dbg_edges [$];

  initial begin
    for (int ch = 0; ch < 2; ch++) begin
      ev_valid[ch] = 1'b0;
      ev_type[ch] = '0;
      ev_addr[ch] = '0;
      ev_value[ch] = '0;
      traffic[ch] = TRAFFIC_NONE;
      step_fixed[ch] = 1;
      icount[ch] = 48'h0000_0100_0000 * count_t'(ch + 1);
      last_accept_cycle[ch] = -10;
      start_pending[ch] = 1'b1;
      for (int i = 0; i < 4; i++) begin
        index_addr[ch][i] = {21'(100 + 17 * i), 8'h5A, 3'(i)};
      end
      index_value[ch][0] = 64'h0123_4567_89AB_CDEF;
      index_value[ch][1] = 64'd0;
    end
    first_accept_cycle = -1;
  end

  function automatic void remember(int ch, bit [31:0] addr, bit [63:0] value);
    recent_addr[ch].push_back(addr);
    recent_value[ch].push_back(value);
    if (recent_addr[ch].size() > 48) begin
      void'(recent_addr[ch].pop_front());
      void'(recent_value[ch].pop_front());
    end
  endfunction

  function automatic bit [63:0] random_value();
    int pick;
    pick = rng.range(0, 99);
    if (pick < 8) begin
      return 64'd0;
    end else if (pick < 12) begin
      return {CONTROL_TAG, rng.chance(50) ? CONTROL_RESTART : CONTROL_RESUME, 16'd0, 32'(rng.next())};
    end
    return rng.next();
  endfunction

  // Make the next event of a traffic profile
  function automatic rpl_event next_event(int ch);
    rpl_event e = new(1'(ch));
    int pick;
    pick = rng.range(0, 99);
    case (traffic[ch])
      TRAFFIC_WORKLOAD: begin
        e.gap = 0;
        if (pick < 60 || (pick < 75 && recent_addr[ch].size() == 0)) begin
          e.event_type = TYPE_READ;
          e.addr = 32'(rng.next());
          e.value = rng.next();
        end else if (pick < 75) begin
          int k;
          k = rng.range(0, recent_addr[ch].size() - 1);
          e.event_type = TYPE_READ;
          e.addr = recent_addr[ch][k];
          e.value = recent_value[ch][k];
        end else if (pick < 90) begin
          e.event_type = TYPE_IRQ;
          e.addr = 32'(rng.range(0, 255)) << 2;
          e.value = rng.next();
        end else begin
          e.event_type = TYPE_DMA;
          e.addr = 32'(rng.next());
          e.value = 64'(rng.range(1, 4096));
        end
      end
      TRAFFIC_MISS: begin
        e.gap = 0;
        e.addr = 32'(rng.next());
        e.value = rng.next();
        e.event_type = pick < 50 ? TYPE_READ : 4'(rng.range(1, 15));
      end
      TRAFFIC_ONE_INDEX: begin
        e.gap = rng.chance(70) ? 0 : rng.range(1, 3);
        if (pick < 85) begin
          e.event_type = TYPE_READ;
          e.addr = index_addr[ch][rng.range(0, pick < 60 ? 1 : 3)];
          e.value = index_value[ch][rng.chance(80) ? 0 : 1];
        end else begin
          e.event_type = TYPE_IRQ;
          e.addr = 32'(rng.next());
          e.value = random_value();
        end
      end
      default: begin
        int burst;
        burst = rng.range(0, 99);
        e.gap = burst < 55 ? 0 : burst < 80 ? rng.range(1, 3) : burst < 95 ? rng.range(4, 40) : rng.range(41, 400);
        if (pick < 35 && recent_addr[ch].size() != 0) begin
          int k;
          k = rng.range(0, recent_addr[ch].size() - 1);
          e.event_type = TYPE_READ;
          e.addr = recent_addr[ch][k];
          e.value = rng.chance(85) ? recent_value[ch][k] : random_value();
        end else if (pick < 45) begin
          e.event_type = TYPE_READ;
          e.addr = index_addr[ch][rng.range(0, 3)];
          e.value = index_value[ch][rng.range(0, 1)];
        end else if (pick < 70) begin
          e.event_type = TYPE_READ;
          e.addr = 32'(rng.next());
          e.value = random_value();
        end else if (pick < 85) begin
          e.event_type = TYPE_IRQ;
          e.addr = 32'(rng.next());
          e.value = random_value();
        end else if (pick < 95) begin
          e.event_type = TYPE_DMA;
          e.addr = 32'(rng.next());
          e.value = random_value();
        end else begin
          e.event_type = 4'(rng.range(3, 15));
          e.addr = 32'(rng.next());
          e.value = random_value();
        end
      end
    endcase
    return e;
  endfunction

  // Queue one event on a channel
  function automatic void send(int ch, bit [3:0] event_type, bit [31:0] addr, bit [63:0] value, int gap = 0);
    rpl_event e = new(1'(ch), event_type, addr, value);
    e.gap = gap;
    plan[ch].push_back(e);
  endfunction

  // One core edge of one channel: acceptance, count and next offer
  task automatic channel_edge(int ch, logic ready_in);
    if (offered[ch] && ready_in === 1'b1) begin
      rpl_event e;
      e = current[ch];
      e.icount = icount[ch];
      e.cycle = cycle;
      e.time_accepted = $realtime;
      e.after_start = start_pending[ch];
      e.step_violation = last_accept_cycle[ch] == cycle - 1
                         && count_t'(icount[ch] - last_accept_count[ch]) > count_t'(DELTA_FULL_MAX);

      // A transfer taken in reset is already reported; keep it out of the log
      if (core_in_reset) begin
        taken_in_reset++;
      end else begin
        board.sent(e);
        start_pending[ch] = 1'b0;
      end
      if (first_edge[ch]) begin
        first_events.push_back(e);
        first_restarts.push_back(watch_restarts);
        first_taken[ch]++;
      end
      accepted[ch]++;
      last_accept_cycle[ch] = cycle;
      last_accept_count[ch] = icount[ch];
      if (e.event_type == TYPE_READ) begin
        remember(ch, e.addr, e.value);
      end
      if (first_accept_cycle < 0) begin
        first_accept_cycle = cycle;
      end
      offered[ch] = 1'b0;
    end

    first_edge[ch] = 1'b0;

    // Step the count for the next edge
    icount[ch] += count_t'(step_random[ch] ? int'(rng.range(0, ICOUNT_STEP_MAX)) : step_fixed[ch]);

    // Offer the next event after its gap
    if (!offered[ch]) begin
      if (!holding[ch]) begin
        if (plan[ch].size() != 0) begin
          current[ch] = plan[ch].pop_front();
          holding[ch] = 1'b1;
        end else if (traffic[ch] != TRAFFIC_NONE) begin
          current[ch] = next_event(ch);
          holding[ch] = 1'b1;
        end
        if (holding[ch]) begin
          gap_left[ch] = current[ch].gap;
        end
      end
      if (urgent[ch] && !holding[ch]) begin
        current[ch] = next_event(ch);
        holding[ch] = 1'b1;
      end
      if (urgent[ch]) begin
        gap_left[ch] = 0;
      end
      if (holding[ch]) begin
        if (gap_left[ch] == 0) begin
          offered[ch] = 1'b1;
          holding[ch] = 1'b0;
        end else begin
          gap_left[ch]--;
        end
      end
    end

    ev_valid[ch] <= offered[ch];
    if (offered[ch]) begin
      ev_type[ch] <= current[ch].event_type;
      ev_addr[ch] <= current[ch].addr;
      ev_value[ch] <= current[ch].value;
    end else begin
      ev_type[ch] <= 4'(rng.next());
      ev_addr[ch] <= 32'(rng.next());
      ev_value[ch] <= rng.next();
    end
  endtask

  // Accept rate from the first acceptance until ready first falls
  bit         rate_armed = 0;
  bit         rate_done = 0;
  longint     rate_start = 0;
  longint     rate_end = 0;
  longint     rate_taken [2] = '{default: 0};

  always @(posedge clk_core) begin
    cycle++;
    core_edges.push_back($realtime);
    core_ready_log.push_back(ready);
    if (core_edges.size() > EDGE_LOG) begin
      void'(core_edges.pop_front());
      void'(core_ready_log.pop_front());
    end
    update_hold_spans();
    for (int ch = 0; ch < 2; ch++) begin
      board.saw_count(1'(ch), icount[ch], cycle, disabled[ch]);
    end
    check_ready();
    check_ready_after_reset();
    if (rate_armed && rate_start >= 0 && ready !== 2'b11) begin
      rate_armed = 1'b0;
      rate_done = 1'b1;
      rate_end = cycle;
    end
    for (int ch = 0; ch < 2; ch++) begin
      if (rate_armed && offered[ch] && ready[ch] === 1'b1) begin
        if (rate_start < 0) begin
          rate_start = cycle;
        end
        rate_taken[ch]++;
      end
      channel_edge(ch, ready[ch]);
    end
  end

  // Drive the counts on the falling edge, the only process that writes the
  // pins, so that a jump decided on the ready of this cycle can join them
  always @(negedge clk_core) begin
    for (int ch = 0; ch < 2; ch++) begin
      if (inject_jump[ch] && offered[ch] && ready[ch] === 1'b1 && last_accept_cycle[ch] == cycle) begin
        icount[ch] += count_t'(1000);
        inject_jump[ch] = 1'b0;
        jumps_done[ch]++;
      end
      ev_icount[ch] <= icount[ch];
    end
  end

  // Ready windows: reset, drain restart and disabled channels
  function automatic void check_ready();
    if (core_in_reset) begin
      core_release_edges = 3;
    end else if (core_release_edges > 0) begin
      core_release_edges--;
    end
    // A drain restart starts where both readies are low after rst_trc_n
    if (trc_restart_countdown > 0) begin
      trc_ready_edges++;
      if (ready === 2'b00 && trc_ready_edges > 1) begin
        trc_restart_countdown = 0;
        trc_restart_hold = 1'b1;
        board.new_epoch($realtime);
        start_pending[0] = 1'b1;
        start_pending[1] = 1'b1;
        if (trc_ready_edges > trc_ready_worst) begin
          trc_ready_worst = trc_ready_edges;
        end
      end else if (trc_ready_edges == TRC_READY_EDGES + 1) begin
        fail($sformatf("ready still high %0d clk_core edges after rst_trc_n asserted", TRC_READY_EDGES));
      end
    end
    if (trc_restart_hold && !trc_in_reset) begin
      trc_restart_hold = 1'b0;
    end

    for (int ch = 0; ch < 2; ch++) begin
      // A flop whose reset net is low from the start clears at its first edge
      if (ready[ch] === 1'b1 && (core_in_reset || core_release_edges > 0) && cycle > 1) begin
        fail($sformatf("ev%0d_ready high while the core domain is in reset", ch));
      end
      if (ready[ch] === 1'b1 && trc_restart_hold) begin
        fail($sformatf("ev%0d_ready high during a drain restart (rst_trc_n asserted)", ch));
      end
      if (ready[ch] === 1'b1 && disabled[ch]) begin
        fail($sformatf("ev%0d_ready high while the channel is disabled", ch));
      end
      if (!core_in_reset && cycle > 40 && $isunknown(ready[ch])) begin
        fail($sformatf("ev%0d_ready unknown", ch));
      end

      // Longest stall of an offered event
      if (offered[ch] && ready[ch] !== 1'b1) begin
        if (stall_start[ch] < 0) begin
          stall_start[ch] = cycle;
        end
      end else if (stall_start[ch] >= 0) begin
        if (cycle - stall_start[ch] > longest_stall[ch]) begin
          longest_stall[ch] = cycle - stall_start[ch];
        end
        stall_start[ch] = -1;
      end
    end
  endfunction

  initial begin
    stall_start[0] = -1;
    stall_start[1] = -1;
  end

  // Register port master
  bit [31:0]  expect_ctrl = '0;
  bit [31:0]  expect_flush = '0;
  bit [31:0]  expect_watermark = '0;
  bit [2:0]   expect_irq_en = '0;
  longint     irq_en_since = 0;
  bit         reg_aborted = 0;
  realtime    reg_request_time = 0.0;
  realtime    reg_ack_time = 0.0;
  int         reg_accesses = 0;

  function automatic void reset_expectations();
    expect_ctrl = 32'h3;
    expect_flush = 32'h40;
    expect_watermark = 32'h600;
    expect_irq_en = 3'b000;
    irq_en_since = cycle;
  endfunction

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    reset_expectations();
  end

  // Four-phase access, driven and sampled on the falling edge of clk_dbg
  // because the port's inputs arrive half a period after the rising edge.
  // An assertion of rst_dbg_n abandons it.
  task automatic reg_access(input bit we, input bit [7:0] addr, input bit [31:0] wdata, output bit [31:0] rdata);
    int waited;
    rdata = '0;
    reg_aborted = 1'b0;
    @(negedge clk_dbg);
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_request_time = $realtime;
    reg_accesses++;
    waited = 0;
    do begin
      @(negedge clk_dbg);
      waited++;
      if (dbg_in_reset) begin
        reg_req = 1'b0;
        reg_aborted = 1'b1;
        return;
      end
      if (waited > 3000) begin
        fail($sformatf("no reg_ack for the access to %02h", addr));
        reg_req = 1'b0;
        reg_aborted = 1'b1;
        return;
      end
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    reg_ack_time = $realtime;
    if (!we && addr[7:2] == REG_STATUS[7:2]) begin
      judge_status_read(rdata, reg_request_time, reg_ack_time);
    end
    if (we && rdata !== 32'd0) begin
      fail($sformatf("write to %02h returned reg_rdata %08h, not 0", addr, rdata));
    end
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge clk_dbg);
      waited++;
      if (dbg_in_reset) begin
        return;
      end
      if (waited > 3000) begin
        fail($sformatf("reg_ack stuck high after the access to %02h", addr));
        return;
      end
    end while (reg_ack !== 1'b0);
  endtask

  task automatic reg_read(input bit [7:0] addr, output bit [31:0] data);
    reg_access(1'b0, addr, 32'd0, data);
  endtask

  task automatic reg_write(input bit [7:0] addr, input bit [31:0] data);
    bit [31:0] unused;
    if (addr == REG_IRQ_EN) begin
      irq_en_since = cycle + 1000000;
    end
    reg_access(1'b1, addr, data, unused);
    if (reg_aborted) begin
      return;
    end
    case (addr & 8'hFC)
      REG_CTRL:       expect_ctrl = data & 32'h3;
      REG_FLUSH_IDLE: expect_flush = data & 32'hFFFF;
      REG_WATERMARK:  expect_watermark = data & 32'hFFF;
      REG_IRQ_EN: begin
        expect_irq_en = data[2:0];
        irq_en_since = cycle;
      end
      default: ;
    endcase
  endtask

  task automatic reg_expect(input bit [7:0] addr, input bit [31:0] expected, input string what);
    bit [31:0] data;
    reg_read(addr, data);
    if (!reg_aborted && data !== expected) begin
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, addr, data, expected));
    end
  endtask

  // Read back every writable register against the testbench's copy
  task automatic check_registers(input string what);
    reg_expect(REG_ID, ID_VALUE, what);
    reg_expect(REG_CTRL, expect_ctrl, what);
    reg_expect(REG_FLUSH_IDLE, expect_flush, what);
    reg_expect(REG_WATERMARK, expect_watermark, what);
    reg_expect(REG_IRQ_EN, 32'(expect_irq_en), what);
  endtask

  // Record the rising edges of clk_dbg
  always @(posedge clk_dbg) begin
    dbg_edges.push_back($realtime);
    if (dbg_edges.size() > 64) begin
      void'(dbg_edges.pop_front());
    end
  end

  // Record the rising edges of clk_trc
  always @(posedge clk_trc) begin
    trc_edges.push_back($realtime);
    if (trc_edges.size() > EDGE_LOG) begin
      void'(trc_edges.pop_front());
    end
  end

  // Find the count-th rising edge strictly after a time, or -1
  function automatic realtime edge_after(bit trace, realtime from, int count);
    int seen;
    seen = 0;
    if (trace) begin
      foreach (trc_edges[i]) begin
        if (trc_edges[i] > from + SAME_INSTANT) begin
          seen++;
          if (seen == count) begin
            return trc_edges[i];
          end
        end
      end
    end else begin
      foreach (core_edges[i]) begin
        if (core_edges[i] > from + SAME_INSTANT) begin
          seen++;
          if (seen == count) begin
            return core_edges[i];
          end
        end
      end
    end
    return -1.0;
  endfunction

  function automatic bit edge_at(bit trace, realtime at);
    if (trace) begin
      foreach (trc_edges[i]) begin
        if (trc_edges[i] > at - SAME_INSTANT && trc_edges[i] < at + SAME_INSTANT) begin
          return 1'b1;
        end
      end
    end else begin
      foreach (core_edges[i]) begin
        if (core_edges[i] > at - SAME_INSTANT && core_edges[i] < at + SAME_INSTANT) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Note each reset as its driver asserts and releases it
  function automatic void watch_assert(bit core, bit trace);
    // Count each release on its own: a reset after an earlier release
    // starts a new count, and the earlier one is not judged
    if (watch_active && (watch_core_rise >= 0.0 || watch_trc_rise >= 0.0)) begin
      ready_overlapped++;
      watch_active = 1'b0;
      if (hold_open) begin
        hold_spans[$].judged = 1'b0;
      end
    end
    if (!hold_open) begin
      hold_spans.push_back('{-1.0, -1.0, NOT_YET, NOT_YET, 1'b0, 1'b1});
      hold_open = 1'b1;
    end
    if (core && hold_spans[$].core_fall < 0.0) begin
      hold_spans[$].core_fall = $realtime;
      if ($realtime < hold_spans[$].rise) begin
        hold_spans[$].rise = $realtime;
      end
    end
    if (trace && hold_spans[$].trc_fall < 0.0) begin
      hold_spans[$].trc_fall = $realtime;
    end
    if (test_mode) begin
      hold_spans[$].judged = 1'b0;
    end
    if (!watch_active) begin
      watch_active = 1'b1;
      watch_core = 1'b0;
      watch_trc = 1'b0;
      watch_core_rise = -1.0;
      watch_trc_rise = -1.0;
      watch_test_mode = 1'b0;
      watch_restarts = decoder.restart_words;
      watch_was_high[0] = ready[0] === 1'b1;
      watch_was_high[1] = ready[1] === 1'b1;
    end
    watch_exit_known = 1'b0;
    watch_rise_edge = -1.0;
    if (core) begin
      watch_core = 1'b1;
      watch_core_fall = $realtime;
      watch_core_rise = -1.0;
    end
    if (trace) begin
      watch_trc = 1'b1;
      watch_trc_fall = $realtime;
      watch_trc_rise = -1.0;
      watch_edges_after_trc = 0;
    end
    if (test_mode) begin
      watch_test_mode = 1'b1;
    end
  endfunction

  function automatic void watch_release(bit core, bit trace);
    if (core) begin
      watch_core_rise = $realtime;
    end
    if (trace) begin
      watch_trc_rise = $realtime;
    end
  endfunction

  // Find where the trace side leaves its clear: B after a core reset, T
  // after a trace reset, the later of the two after both
  function automatic void predict_exit();
    realtime a_edge;
    realtime b_edge;
    realtime t_edge;
    bit      coincident;
    watch_exit = 0.0;
    coincident = 1'b0;
    if (watch_core) begin
      a_edge = edge_after(1'b0, watch_core_rise, RELEASE_EDGES);
      b_edge = a_edge < 0.0 ? -1.0 : edge_after(1'b1, a_edge, TRACE_HOP_EDGES);
      if (b_edge < 0.0) begin
        return;
      end
      watch_exit = b_edge;
      coincident |= edge_at(1'b0, watch_core_rise) | edge_at(1'b1, a_edge);
    end
    if (watch_trc) begin
      t_edge = edge_after(1'b1, watch_trc_rise, RELEASE_EDGES);
      if (t_edge < 0.0) begin
        return;
      end
      if (t_edge > watch_exit) begin
        watch_exit = t_edge;
      end
      coincident |= edge_at(1'b1, watch_trc_rise) | edge_at(1'b0, watch_trc_fall);
    end
    watch_coincident = coincident | edge_at(1'b0, watch_exit);
    watch_exit_known = 1'b1;
  endfunction

  function automatic void check_ready_after_reset();
    realtime now;
    realtime previous;
    realtime low_from;
    bit      judged;
    if (!watch_active) begin
      return;
    end
    now = $realtime;
    previous = core_edges.size() > 1 ? core_edges[core_edges.size() - 2] : -1.0;
    judged = !watch_test_mode && !watch_coincident;

    // Note the edge at which a drain restart took ready low
    if (watch_trc && !watch_core) begin
      watch_edges_after_trc++;
      for (int ch = 0; ch < 2; ch++) begin
        if (watch_was_high[ch] && ready[ch] !== 1'b1) begin
          watch_was_high[ch] = 1'b0;
          restart_fall_edge[watch_edges_after_trc - 1]++;
        end
      end
    end

    // Ready is held low from rst_core_n falling, and from the fifth edge
    // after rst_trc_n falls
    low_from = -1.0;
    if (watch_core) begin
      low_from = watch_core_fall;
    end else if (watch_trc) begin
      low_from = edge_after(1'b0, watch_trc_fall, RESTART_LOW_EDGES);
    end

    if (!watch_exit_known && (!watch_core || watch_core_rise >= 0.0) && (!watch_trc || watch_trc_rise >= 0.0)) begin
      predict_exit();
    end
    if (watch_exit_known && watch_rise_edge < 0.0) begin
      watch_rise_edge = edge_after(1'b0, watch_exit, READY_EDGES);
    end

    // The edge after the predicted one shows the risen ready
    if (watch_rise_edge >= 0.0 && previous > watch_rise_edge - SAME_INSTANT) begin
      for (int ch = 0; ch < 2; ch++) begin
        if (expect_ctrl[ch] && !disabled[ch]) begin
          if (judged && ready[ch] !== 1'b1) begin
            fail($sformatf("ev%0d_ready is %b after the predicted rise at %0.2f ns (trace side out of its clear at %0.2f ns)",
                           ch, ready[ch], watch_rise_edge, watch_exit));
          end
          first_edge[ch] = judged && ready[ch] === 1'b1;
        end
      end
      hold_spans[$].fall = edge_after(1'b0, watch_exit, READY_EDGES - 1);
      if (watch_test_mode || watch_coincident) begin
        hold_spans[$].judged = 1'b0;
      end
      hold_open = 1'b0;
      if (watch_test_mode) begin
        ready_test_mode++;
      end else if (watch_coincident) begin
        ready_coincident++;
      end else begin
        realtime last_release;
        int      edges;
        ready_judged[watch_core && watch_trc ? 2 : watch_core ? 0 : 1]++;
        last_release = watch_core_rise > watch_trc_rise ? watch_core_rise : watch_trc_rise;
        edges = 0;
        foreach (core_edges[i]) begin
          if (core_edges[i] > last_release && core_edges[i] < watch_rise_edge + SAME_INSTANT) begin
            edges++;
          end
        end
        note($sformatf("ready rose as predicted after %s, at clk_core edge %0d after the last release",
                       watch_core && watch_trc ? "both resets" : watch_core ? "rst_core_n" : "rst_trc_n", edges));
      end
      watch_active = 1'b0;
      return;
    end

    if (judged && low_from >= 0.0 && now > low_from + SAME_INSTANT) begin
      for (int ch = 0; ch < 2; ch++) begin
        if (ready[ch] !== 1'b0) begin
          fail($sformatf("ev%0d_ready is %b before the predicted rise%s", ch, ready[ch],
                         watch_rise_edge >= 0.0 ? $sformatf(" at %0.2f ns", watch_rise_edge) : ""));
        end
      end
    end
  endfunction

  // Place the rise and the fall of the open span as their edges arrive
  function automatic void update_hold_spans();
    realtime counted;
    if (hold_open) begin
      if (hold_spans[$].trc_fall >= 0.0 && !hold_spans[$].trc_counted) begin
        counted = edge_after(1'b0, hold_spans[$].trc_fall, HOLD_RISE_EDGES);
        if (counted >= 0.0) begin
          hold_spans[$].trc_counted = 1'b1;
          if (counted < hold_spans[$].rise) begin
            hold_spans[$].rise = counted;
          end
          if (edge_at(1'b0, hold_spans[$].trc_fall)) begin
            hold_spans[$].judged = 1'b0;
          end
        end
      end
      if (hold_spans[$].core_fall >= 0.0 && edge_at(1'b0, hold_spans[$].core_fall)) begin
        hold_spans[$].judged = 1'b0;
      end
      if (watch_active && watch_exit_known && watch_rise_edge >= 0.0) begin
        hold_spans[$].fall = edge_after(1'b0, watch_exit, READY_EDGES - 1);
      end
    end
    while (hold_spans.size() > 1 && hold_spans[0].fall < $realtime - 5000.0) begin
      void'(hold_spans.pop_front());
    end
  endfunction

  // STATUS[3] as sampled at a clk_core edge: 1, 0, or -1 where not judged
  function automatic int hold_at(realtime at);
    realtime margin;
    margin = real'(HOLD_MARGIN_EDGES) * core_period;
    foreach (hold_spans[i]) begin
      if (!hold_spans[i].judged) begin
        if (at > hold_spans[i].rise - margin && at < hold_spans[i].fall + margin) begin
          return -1;
        end
      end else if (at > hold_spans[i].rise + SAME_INSTANT && at < hold_spans[i].fall + SAME_INSTANT) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Judge a STATUS read against every clk_core edge that can have
  // performed it. The request and the completion each cross a two-flop
  // synchronizer and a register. The access therefore falls at or after the
  // third clk_core edge after the clk_dbg edge that took reg_req, and before
  // the clk_dbg edge two cycles ahead of the one that raised reg_ack. Only
  // the edges at which ready matches STATUS[1:0] are kept.
  localparam int REQUEST_EDGES = 3;
  localparam int ACK_EDGES = 3;

  int         status_judged [2] = '{default: 0};
  int         status_unjudged = 0;
  int         status_near_rise = 0;
  int         status_near_fall = 0;
  realtime    status_only_edge = -1.0;

  function automatic void judge_status_read(bit [31:0] data, realtime requested, realtime acknowledged);
    realtime request_edge;
    realtime ack_edge;
    realtime first;
    realtime last;
    int      candidates;
    int      seen [2];
    bit      unknown;
    bit      near_rise;
    bit      near_fall;
    realtime only_edge;

    status_only_edge = -1.0;
    request_edge = -1.0;
    ack_edge = -1.0;
    foreach (dbg_edges[i]) begin
      if (request_edge < 0.0 && dbg_edges[i] > requested + SAME_INSTANT) begin
        request_edge = dbg_edges[i];
      end
      if (dbg_edges[i] < acknowledged - SAME_INSTANT) begin
        ack_edge = dbg_edges[i];
      end
    end
    first = request_edge < 0.0 ? -1.0
          : edge_after(1'b0, request_edge - (edge_at(1'b0, request_edge) ? 2.0 * SAME_INSTANT : 0.0), REQUEST_EDGES);
    last = ack_edge - real'(ACK_EDGES - 1) * dbg_period;
    if (first < 0.0 || ack_edge < 0.0 || core_edges.size() == 0 || core_edges[0] > first - SAME_INSTANT) begin
      status_unjudged++;
      return;
    end

    candidates = 0;
    seen[0] = 0;
    seen[1] = 0;
    unknown = 1'b0;
    near_rise = 1'b0;
    near_fall = 1'b0;
    foreach (core_edges[i]) begin
      if (core_edges[i] > first - SAME_INSTANT && core_edges[i] < last + SAME_INSTANT
          && core_ready_log[i] === data[1:0]) begin
        int level;
        level = hold_at(core_edges[i]);
        candidates++;
        only_edge = core_edges[i];
        if (level < 0) begin
          unknown = 1'b1;
        end else begin
          seen[level]++;
        end
        foreach (hold_spans[k]) begin
          if (hold_spans[k].judged && core_edges[i] > hold_spans[k].rise - 1.5 * core_period
              && core_edges[i] < hold_spans[k].rise + 1.5 * core_period) begin
            near_rise = 1'b1;
          end
          if (hold_spans[k].judged && core_edges[i] > hold_spans[k].fall - 1.5 * core_period
              && core_edges[i] < hold_spans[k].fall + 1.5 * core_period) begin
            near_fall = 1'b1;
          end
        end
      end
    end

    if (candidates == 0) begin
      fail($sformatf("STATUS %08h: ready bits %02b match ev_ready at no clk_core edge from %0.2f to %0.2f ns",
                     data, data[1:0], first, last));
      return;
    end
    if (unknown) begin
      status_unjudged++;
      return;
    end
    if (seen[data[3]] == 0) begin
      fail($sformatf("STATUS %08h: restart in progress reads %b, but is %b at every clk_core edge from %0.2f to %0.2f ns with this ready",
                     data, data[3], !data[3], first, last));
      return;
    end
    status_judged[data[3]]++;
    status_only_edge = candidates == 1 ? only_edge : -1.0;
    if (seen[!data[3]] == 0) begin
      status_near_rise += near_rise;
      status_near_fall += near_fall;
    end
  endfunction

  // Check that each event taken at the first ready edge is matched, not lost
  initial begin
    forever begin
      #40;
      while (first_events.size() != 0) begin
        rpl_event e;
        bit       waiting;
        e = first_events[0];
        waiting = 1'b0;
        for (int i = 0; i < board.expected[e.channel].size(); i++) begin
          if (board.expected[e.channel][i] == e) begin
            waiting = 1'b1;
          end
        end
        if (waiting) begin
          break;
        end
        if (decoder.restart_words > first_restarts[0] + 1) begin
          fail($sformatf("the event taken at the first ready edge after a reset was lost (%s)", e.image()));
        end else begin
          first_logged++;
        end
        void'(first_events.pop_front());
        void'(first_restarts.pop_front());
      end
    end
  end

  // Handshake rules and reset behaviour seen on the pins
  logic     ack_before = '0;
  logic     req_before = '0;
  bit [31:0] rdata_held = '0;
  always @(negedge clk_dbg) begin
    // A reset asserted at this very edge has not yet reached reg_ack
    if (dbg_in_reset && $realtime > dbg_reset_from && reg_ack === 1'b1 && cycle > 20) begin
      fail("reg_ack high while rst_dbg_n is asserted");
    end
    if (ack_before === 1'b0 && reg_ack === 1'b1) begin
      if (req_before !== 1'b1) begin
        fail("reg_ack rose without a request");
      end
      // The front end learns of a core reset through two clk_dbg flops
      if ($realtime - dbg_period / 2.0 >= core_reset_from + 2.0 * dbg_period
          && $realtime - dbg_period / 2.0 <= core_reset_until) begin
        fail($sformatf("reg_ack rose at %0.2f ns, inside the core reset from %0.2f to %0.2f ns (release plus two clk_core cycles)",
                       $realtime - dbg_period / 2.0, core_reset_from, core_reset_until));
      end
      rdata_held = reg_rdata;
    end
    if (ack_before === 1'b1 && reg_ack === 1'b1 && reg_rdata !== rdata_held) begin
      fail("reg_rdata changed while reg_ack was high");
    end
    if (ack_before === 1'b1 && reg_ack === 1'b0 && req_before === 1'b1 && !dbg_in_reset) begin
      fail("reg_ack fell before reg_req");
    end
    ack_before = reg_ack;
    req_before = reg_req;
  end

  // Trace port: lanes, words and the decoder
  typedef struct {
    bit [31:0]  bits;
    bit         after_pause;
    bit         cut;
    realtime    start;
  } lane_word_t;

  lane_word_t lane_words [2][$];
  realtime    lane_last [2] = '{default: 0.0};
  bit         lane_started [2] = '{default: 0};
  int         lane_edges [2] = '{default: 0};
  bit [31:0]  lane_bits [2] = '{default: '0};
  bit         lane_after_pause [2] = '{default: 0};
  bit         lane_bad [2] = '{default: 0};
  realtime    lane_word_start [2] = '{default: 0.0};
  logic       lane_clock_before [2] = '{default: '0};
  longint     lane0_edge_count = 0;
  realtime    edge_log [$];
  realtime    irq_high_time = 0.0;
  int         irq_violations = 0;
  realtime    shortest_pause = 1.0e9;
  int         short_pauses = 0;
  event       word_started;

  // Gaps are judged against the 10 ns edge spacing and the 15 ns pause rule
  task automatic lane_edge(int lane, logic clock, logic [7:0] data);
    realtime now;
    realtime gap;
    now = $realtime;
    if (now < 50.0 || $isunknown(clock) || $isunknown(lane_clock_before[lane]) || clock === lane_clock_before[lane]) begin
      lane_clock_before[lane] = clock;
      return;
    end
    lane_clock_before[lane] = clock;
    gap = now - lane_last[lane];
    if (!lane_started[lane] || gap > 15.0) begin
      // A word after a pause waits four clk_trc cycles with no lane clock
      // edge, so its first edge comes five cycles after the last one
      if (lane_started[lane] && clock === 1'b1) begin
        if (gap < shortest_pause) begin
          shortest_pause = gap;
        end
        if (gap < 5.0 * trc_period - 0.5) begin
          short_pauses++;
          if (short_pauses <= 5) begin
            fail($sformatf("lane %0d started a word %0.2f ns after its last edge, a pause of less than four clk_trc cycles",
                           lane, gap));
          end
        end
      end
      if (lane_edges[lane] != 0) begin
        lane_words[lane].push_back('{lane_bits[lane], lane_after_pause[lane], 1'b1, lane_word_start[lane]});
      end
      lane_edges[lane] = 0;
      lane_after_pause[lane] = 1'b1;
      lane_bad[lane] = 1'b0;
    end else if (gap < 9.5 || gap > 10.5) begin
      lane_bad[lane] = 1'b1;
    end
    lane_started[lane] = 1'b1;
    lane_last[lane] = now;

    if (lane_edges[lane] == 0) begin
      lane_word_start[lane] = now;
      if (clock !== 1'b1) begin
        lane_bad[lane] = 1'b1;
      end
      if (lane == 0) begin
        -> word_started;
      end
    end
    if ($isunknown(data)) begin
      lane_bad[lane] = 1'b1;
    end
    lane_bits[lane][8*lane_edges[lane] +: 8] = data;
    lane_edges[lane]++;
    if (lane_edges[lane] == 4) begin
      lane_words[lane].push_back('{lane_bits[lane], lane_after_pause[lane], lane_bad[lane], lane_word_start[lane]});
      lane_edges[lane] = 0;
      lane_after_pause[lane] = 1'b0;
      lane_bad[lane] = 1'b0;
    end

    if (lane == 0) begin
      lane0_edge_count++;
      if (gap <= 15.0 && irq_high_time > now - gap) begin
        irq_violations++;
        if (irq_violations <= 5) begin
          fail($sformatf("irq with only DRAIN_EMPTY enabled was high at %0.2f ns while a word was on the port",
                         irq_high_time));
        end
      end
      edge_log.push_back(now);
      if (edge_log.size() > 256) begin
        void'(edge_log.pop_front());
      end
    end
    combine_lanes();
  endtask

  // Pair the lanes' halves into 64-bit words
  function automatic void combine_lanes();
    while (lane_words[0].size() != 0 && lane_words[1].size() != 0) begin
      lane_word_t low;
      lane_word_t high;
      bit [63:0]  w;
      low = lane_words[0].pop_front();
      high = lane_words[1].pop_front();
      if (low.start - high.start > 1.0 || high.start - low.start > 1.0) begin
        fail($sformatf("lane clocks %0.2f ns apart", low.start - high.start));
      end
      if (low.cut != high.cut || low.after_pause != high.after_pause) begin
        fail("the two lanes disagree on a word's framing");
      end
      if (low.cut || high.cut) begin
        if (trace_words) begin
          $display("%t word cut short", $realtime);
        end
        decoder.cut();
        continue;
      end
      for (int k = 0; k < 4; k++) begin
        w[16*k +: 8] = low.bits[8*k +: 8];
        w[16*k + 8 +: 8] = high.bits[8*k +: 8];
      end
      if (trace_words) begin
        $display("%t word %016h%s", $realtime, w, low.after_pause ? " after a pause" : "");
      end
      decoder.word(w, low.after_pause);
    end
  endfunction

  always @(posedge trc_clk0 or negedge trc_clk0) begin
    lane_edge(0, trc_clk0, trc_d0);
  end

  always @(posedge trc_clk1 or negedge trc_clk1) begin
    lane_edge(1, trc_clk1, trc_d1);
  end

  // irq while only DRAIN_EMPTY is enabled, and irq with nothing enabled
  always @(posedge clk_core) begin
    if (!core_in_reset && cycle - irq_en_since > 6 && cycle > 60) begin
      if (expect_irq_en == IRQ_DRAIN_EMPTY && irq === 1'b1) begin
        irq_high_time = $realtime;
      end
      if (expect_irq_en == 3'b000 && irq !== 1'b0) begin
        fail($sformatf("irq is %b with IRQ_EN at 0", irq));
      end
    end
  end

  // True when the port sent without a pause across the whole interval
  function automatic bit port_busy_throughout(realtime from, realtime upto);
    realtime previous;
    bit      found;
    found = 1'b0;
    foreach (edge_log[i]) begin
      if (edge_log[i] <= from) begin
        previous = edge_log[i];
        found = 1'b1;
      end else if (edge_log[i] <= upto + 15.0) begin
        if (!found || edge_log[i] - previous > 15.0) begin
          return 1'b0;
        end
        previous = edge_log[i];
      end
    end
    return found && previous > upto && (upto - from) >= 0.0;
  endfunction

  // Resets

  // Assert at a random point inside a clock period
  task automatic random_phase(real period);
    #(period * real'(rng.range(5, 95)) / 100.0);
  endtask

  task automatic reset_core(real cycles);
    rst_core_n = 1'b0;
    watch_assert(1'b1, 1'b0);
    core_in_reset = 1'b1;
    core_reset_from = $realtime;
    core_reset_until = $realtime + 1.0e9;
    board.new_epoch($realtime);
    start_pending[0] = 1'b1;
    start_pending[1] = 1'b1;
    disabled[0] = 1'b0;
    disabled[1] = 1'b0;
    #(cycles * core_period - 0.001);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    watch_release(1'b1, 1'b0);
    core_in_reset = 1'b0;
    core_reset_until = $realtime + 2.0 * core_period;
    reset_expectations();
    -> core_released;
  endtask

  task automatic reset_trc(real cycles);
    rst_trc_n = 1'b0;
    watch_assert(1'b0, 1'b1);
    trc_in_reset = 1'b1;
    trc_restart_countdown = 1;
    trc_ready_edges = 0;
    #(cycles * trc_period - 0.001);
    @(negedge clk_trc);
    rst_trc_n = 1'b1;
    watch_release(1'b0, 1'b1);
    trc_in_reset = 1'b0;
  endtask

  task automatic reset_dbg(real cycles);
    rst_dbg_n = 1'b0;
    dbg_in_reset = 1'b1;
    dbg_reset_from = $realtime;
    #(cycles * dbg_period);
    rst_dbg_n = 1'b1;
    dbg_in_reset = 1'b0;
  endtask

  // Power-on: every reset at once, longer than each minimum
  task automatic power_on();
    rst_core_n = 1'b1;
    rst_trc_n = 1'b1;
    rst_dbg_n = 1'b1;
    #1;
    rst_core_n = 1'b0;
    rst_trc_n = 1'b0;
    rst_dbg_n = 1'b0;
    watch_assert(1'b1, 1'b1);
    core_in_reset = 1'b1;
    dbg_in_reset = 1'b1;
    #(real'(rng.range(200, 400)));
    rst_trc_n = 1'b1;
    watch_release(1'b0, 1'b1);
    #(real'(rng.range(1, 30)));
    rst_core_n = 1'b1;
    watch_release(1'b1, 1'b0);
    core_in_reset = 1'b0;
    #(real'(rng.range(1, 30)));
    rst_dbg_n = 1'b1;
    dbg_in_reset = 1'b0;
    reset_expectations();
  endtask

  // Helpers for the runs
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic set_steps(int step0, int step1);
    step_fixed[0] = step0;
    step_fixed[1] = step1;
    step_random[0] = 1'b0;
    step_random[1] = 1'b0;
  endtask

  task automatic random_steps();
    step_random[0] = 1'b1;
    step_random[1] = 1'b1;
  endtask

  function automatic bit channel_idle(int ch);
    return plan[ch].size() == 0 && !offered[ch] && !holding[ch];
  endfunction

  // Stop offering events and wait until every offered one is taken
  task automatic stop_traffic(int limit_cycles = 200000);
    int waited;
    traffic[0] = TRAFFIC_NONE;
    traffic[1] = TRAFFIC_NONE;
    waited = 0;
    while (!(channel_idle(0) && channel_idle(1))) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit_cycles) begin
        fail("offered events were never accepted");
        plan[0].delete();
        plan[1].delete();
        break;
      end
    end
  endtask

  task automatic wait_plans(int limit_cycles = 200000);
    int waited;
    waited = 0;
    while (!(channel_idle(0) && channel_idle(1))) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("queued events not accepted after %0d cycles", limit_cycles));
        break;
      end
    end
  endtask

  // Wait until every accepted event has come out of the trace port
  task automatic wait_decoded(int limit_us = 400);
    realtime limit;
    limit = $realtime + real'(limit_us) * 1000.0;
    while (board.pending(0) != 0 || board.pending(1) != 0 || decoder.partial.size() != 0) begin
      #100;
      if ($realtime > limit) begin
        fail($sformatf("events still not decoded after %0d us (ch0 %0d, ch1 %0d)",
                       limit_us, board.pending(0), board.pending(1)));
        return;
      end
    end
  endtask

  task automatic wait_restart_word(int restarts_seen, int limit_us = 60);
    realtime limit;
    limit = $realtime + real'(limit_us) * 1000.0;
    while (decoder.restart_words <= restarts_seen) begin
      #50;
      if ($realtime > limit) begin
        fail("no restart control word after a reset");
        return;
      end
    end
  endtask

  // Read STATUS back to back until told to stop
  bit         status_poll_stop = 0;

  task automatic poll_status(realtime start_at = 0.0);
    bit [31:0] data;
    if (start_at > $realtime) begin
      #(start_at - $realtime);
    end
    while (!status_poll_stop) begin
      reg_read(REG_STATUS, data);
    end
  endtask

  // Stop the poll a while after ready has risen again
  task automatic end_poll_after_rise(realtime extra);
    while (watch_active) begin
      @(posedge clk_core);
    end
    #(extra);
    status_poll_stop = 1'b1;
  endtask

  // Leave the port idle: counts frozen, flush on, every event decoded
  task automatic settle(int limit_us = 400);
    stop_traffic();
    if (expect_flush == 0) begin
      reg_write(REG_FLUSH_IDLE, 32'd32);
    end
    set_steps(0, 0);
    wait_decoded(limit_us);
    #2000;
  endtask

  // Runs

  // Both channels valid every cycle until the ring is full, then drained
  task automatic run_workload();
    longint    start_cycle;
    longint    fall_cycle;
    longint    taken [2];
    longint    edges_before;
    realtime   fill_start;
    realtime   fill_end;
    real       rate;
    real       occupancy;
    bit [31:0] data;

    reg_write(REG_IRQ_EN, 32'(IRQ_DRAIN_EMPTY));
    wait_core(50);
    note("workload: both channels valid every cycle until the ring is full");
    random_steps();
    rate_start = -1;
    rate_taken[0] = 0;
    rate_taken[1] = 0;
    rate_armed = 1'b1;
    traffic[0] = TRAFFIC_WORKLOAD;
    traffic[1] = TRAFFIC_WORKLOAD;
    while (rate_start < 0) begin
      @(posedge clk_core);
    end
    fill_start = $realtime;
    edges_before = lane0_edge_count;

    // Count until ready first falls with both channels offering
    while (!rate_done) begin
      @(posedge clk_core);
      if (cycle - rate_start > 20000) begin
        fail("ready never fell with both channels valid every cycle");
        rate_armed = 1'b0;
        rate_done = 1'b1;
        rate_end = cycle;
      end
    end
    fill_end = $realtime;
    start_cycle = rate_start;
    fall_cycle = rate_end;
    taken[0] = rate_taken[0];
    taken[1] = rate_taken[1];
    rate = real'(taken[0] < taken[1] ? taken[0] : taken[1]) / real'(fall_cycle - start_cycle);
    occupancy = real'(lane0_edge_count - edges_before) * trc_period / (fill_end - fill_start);
    note($sformatf("workload: ready fell after %0d cycles, ch0 %0d and ch1 %0d events accepted",
                   fall_cycle - start_cycle, taken[0], taken[1]));
    reg_read(REG_RING_USED, data);
    note($sformatf("workload: RING_USED %0d after ready fell", data));
    if (data < 32'd1900) begin
      fail($sformatf("ready fell with the ring not full (RING_USED %0d)", data));
    end
    $display("FIGURE accept_rate %0.4f", rate);
    $display("FIGURE fill_start_ns %0.1f", fill_start);
    $display("FIGURE fill_end_ns %0.1f", fill_end);
    $display("trace port occupancy during the fill: %0.3f", occupancy);
    if (rate < 1.0) begin
      fail($sformatf("accept_rate %0.4f below 1.0", rate));
    end

    // Drain the ring completely
    stop_traffic();
    set_steps(0, 0);
    note("workload: draining the ring");
    wait_decoded(200);
    #3000;
    if (irq !== 1'b1) begin
      fail("irq with DRAIN_EMPTY enabled is low after the ring drained");
    end
    reg_read(REG_STATUS, data);
    if (data[2] !== 1'b1) begin
      fail($sformatf("STATUS %08h does not show drain empty after the ring drained", data));
    end
    $display("FIGURE cycles %0d", cycle);
  endtask

  // Shadow table: hits, misses, forwarding distances and long deltas
  task automatic run_dedup();
    bit [31:0] base_addr;
    bit [31:0] other_addr;
    bit [63:0] value_a;
    bit [63:0] value_b;

    note("dedup: misses, then hits on every entry");
    set_steps(1, 1);
    for (int i = 0; i < 16; i++) begin
      send(0, TYPE_READ, 32'h1000_0000 + 32'(i * 8), 64'h1111_0000 + 64'(i));
      send(1, TYPE_READ, 32'h1000_0000 + 32'(i * 8), 64'h1111_0000 + 64'(i));
    end
    for (int i = 0; i < 16; i++) begin
      send(0, TYPE_READ, 32'h1000_0000 + 32'(i * 8), 64'h1111_0000 + 64'(i));
      send(1, TYPE_READ, 32'h1000_0000 + 32'(i * 8), 64'h2222_0000 + 64'(i));
    end
    wait_plans();

    // Back to back on one index, with 0 to 3 idle cycles between reads
    note("dedup: reads to one index at forwarding distances 1 to 4");
    base_addr = 32'h2000_0A50;
    other_addr = 32'h7FF0_0A57;
    value_a = 64'hDEAD_BEEF_0000_0001;
    value_b = 64'h0;
    for (int gap = 0; gap < 4; gap++) begin
      for (int ch = 0; ch < 2; ch++) begin
        send(ch, TYPE_READ, base_addr, value_a, gap);
        send(ch, TYPE_READ, base_addr, value_a, gap);
        send(ch, TYPE_READ, base_addr, value_a, gap);
        send(ch, TYPE_READ, other_addr, value_a, gap);
        send(ch, TYPE_READ, base_addr, value_a, gap);
        send(ch, TYPE_READ, other_addr, value_a, gap);
        send(ch, TYPE_READ, other_addr, value_a, gap);
        send(ch, TYPE_READ, base_addr, value_b, gap);
        send(ch, TYPE_READ, base_addr, value_b, gap);
        send(ch, TYPE_READ, base_addr, value_a, gap);
        send(ch, TYPE_IRQ, base_addr, value_a, gap);
        send(ch, TYPE_READ, base_addr, value_a, gap);
        send(ch, TYPE_DMA, other_addr, value_b, gap);
        send(ch, TYPE_READ, other_addr, value_a, gap);
      end
      wait_plans();
    end

    // Hits whose delta is 31 or less, and repeats that exceed it
    note("dedup: repeated reads with deltas around 31");
    for (int step = 1; step <= 4; step++) begin
      set_steps(step, step);
      for (int ch = 0; ch < 2; ch++) begin
        int limit;
        limit = 32 / step;
        send(ch, TYPE_READ, 32'h3000_0100 + 32'(step * 8), 64'(step));
        send(ch, TYPE_READ, 32'h3000_0100 + 32'(step * 8), 64'(step), limit - 2);
        send(ch, TYPE_READ, 32'h3000_0100 + 32'(step * 8), 64'(step), limit - 1);
        send(ch, TYPE_READ, 32'h3000_0100 + 32'(step * 8), 64'(step), limit);
        send(ch, TYPE_READ, 32'h3000_0100 + 32'(step * 8), 64'(step), 0);
        send(ch, TYPE_READ, 32'h3000_0100 + 32'(step * 8), 64'(step), limit + 5);
      end
      wait_plans();
    end

    // Zero and control-word values in records that start inside a word
    note("dedup: zero and control-word patterns in records starting at units 1 to 3");
    reg_write(REG_FLUSH_IDLE, 32'd8);
    set_steps(0, 0);
    for (int pattern = 0; pattern < 3; pattern++) begin
      for (int lead = 1; lead <= 3; lead++) begin
        bit [31:0] addr;
        bit [63:0] value;
        wait_core(80);
        for (int k = 0; k < lead; k++) begin
          send(0, TYPE_IRQ, 32'h0000_0040 + 32'(k), 64'h0000_0000_0000_0100 + 64'(k));
        end
        case (pattern)
          0: begin
            addr = 32'd0;
            value = 64'd0;
          end
          1: begin
            addr = lead == 2 ? 32'h0003_0000 : 32'h0000_0003;
            value = lead == 3 ? {CONTROL_TAG, CONTROL_RESTART, 48'd3}
                  : lead == 2 ? {16'd0, CONTROL_TAG, CONTROL_RESTART, 32'd0}
                  : {32'd0, CONTROL_TAG, CONTROL_RESTART, 16'd0};
          end
          default: begin
            addr = lead == 2 ? 32'hC501_0000 : 32'h0000_0000;
            value = {CONTROL_TAG, CONTROL_RESUME, 16'd0, 32'd0};
          end
        endcase
        send(0, TYPE_READ, addr, value);
        send(0, TYPE_READ, addr, value);
        send(0, TYPE_READ, addr ^ 32'h0001_0000, value);
        wait_plans();
      end
    end
    settle();
    if (board.mid_word_zero < 3 || board.mid_word_control < 3) begin
      fail($sformatf("mid-word patterns not reached (%0d zero, %0d control)",
                     board.mid_word_zero, board.mid_word_control));
    end
    if (board.long_repeats < 4) begin
      fail($sformatf("only %0d repeated reads with a delta above 31", board.long_repeats));
    end
    note($sformatf("dedup: %0d zero and %0d control-pattern records inside words, %0d long-delta repeats",
                   board.mid_word_zero, board.mid_word_control, board.long_repeats));
  endtask

  // Idle flush timing, FLUSH_IDLE of 0, and log starts by enable
  task automatic run_flush_enable();
    int         settings [4] = '{1, 5, 64, 200};
    bit [31:0]  data;

    set_steps(0, 0);
    for (int i = 0; i < 4; i++) begin
      int     pads_before;
      longint sent_cycle;
      real    elapsed;
      reg_write(REG_FLUSH_IDLE, 32'(settings[i]));
      wait_core(400);
      pads_before = decoder.pads;
      send(0, TYPE_IRQ, 32'h0000_0100, 64'(i));
      wait_plans();
      sent_cycle = last_accept_cycle[0];
      while (decoder.pads == pads_before && cycle - sent_cycle < settings[i] + 400) begin
        @(posedge clk_core);
      end
      elapsed = real'(cycle - sent_cycle);
      note($sformatf("flush: FLUSH_IDLE %0d, padded word decoded %0.0f cycles after the event",
                     settings[i], elapsed));
      if (decoder.pads == pads_before) begin
        fail($sformatf("no padded word within %0d cycles with FLUSH_IDLE %0d", settings[i] + 400, settings[i]));
      end else if (elapsed < real'(settings[i]) || elapsed > real'(settings[i] + 80)) begin
        fail($sformatf("padded word %0.0f cycles after the event with FLUSH_IDLE %0d", elapsed, settings[i]));
      end
      if (board.pending(0) != 0) begin
        fail("the flushed record was not decoded");
      end
    end

    // FLUSH_IDLE 0 keeps the open word
    note("flush: FLUSH_IDLE 0 holds a partial word");
    reg_write(REG_FLUSH_IDLE, 32'd0);
    wait_core(100);
    send(0, TYPE_IRQ, 32'h0000_0200, 64'h55);
    wait_plans();
    wait_core(3000);
    if (board.pending(0) == 0) begin
      fail("a partial word left the ring with FLUSH_IDLE 0");
    end
    reg_write(REG_FLUSH_IDLE, 32'd20);
    wait_core(100);
    if (board.pending(0) != 0) begin
      fail("the partial word was not flushed within 100 cycles of FLUSH_IDLE going from 0 to 20");
    end

    // Drain every closed word while the open word is held
    note("flush: FLUSH_IDLE 0 with a backlog of words ahead of the open word");
    reg_write(REG_FLUSH_IDLE, 32'd0);
    wait_core(20);
    for (int i = 0; i < 41; i++) begin
      send(0, TYPE_IRQ, 32'h0000_0400 + 32'(i), 64'h7700 + 64'(i));
    end
    wait_plans();
    wait_core(1500);
    begin
      bit [31:0] write_pointer;
      bit [31:0] read_pointer;
      reg_read(REG_WR_PTR, write_pointer);
      reg_read(REG_RD_PTR, read_pointer);
      reg_read(REG_STATUS, data);
      note($sformatf("flush: WR_PTR %0d, RD_PTR %0d, STATUS %08h with the open word held", write_pointer, read_pointer, data));
      if (read_pointer != write_pointer) begin
        fail($sformatf("RD_PTR %0d stopped short of the open word %0d with FLUSH_IDLE 0", read_pointer, write_pointer));
      end
      if (data[2] !== 1'b1) begin
        fail($sformatf("STATUS %08h: drain empty clear with only an unflushed open word left", data));
      end
      if (board.pending(0) != 1) begin
        fail($sformatf("%0d events undecoded with only the last record's tail in the open word", board.pending(0)));
      end
    end
    reg_write(REG_FLUSH_IDLE, 32'd20);
    wait_core(100);
    if (board.pending(0) != 0) begin
      fail("the record in the open word was not flushed after FLUSH_IDLE went from 0 to 20");
    end

    // A new value applies to the count already running
    reg_write(REG_FLUSH_IDLE, 32'd5000);
    wait_core(100);
    send(1, TYPE_DMA, 32'h0000_0300, 64'h66);
    wait_plans();
    wait_core(300);
    if (board.pending(1) == 0) begin
      fail("flushed after 300 cycles with FLUSH_IDLE 5000");
    end
    reg_write(REG_FLUSH_IDLE, 32'd100);
    wait_core(60);
    if (board.pending(1) != 0) begin
      fail("a running idle count past the new FLUSH_IDLE did not flush");
    end

    // Hold an open word past the top of the idle count, which must stop there
    note("flush: open word held 66,000 idle cycles, then FLUSH_IDLE 65,535");
    reg_write(REG_FLUSH_IDLE, 32'd0);
    wait_core(20);
    send(1, TYPE_IRQ, 32'h0000_0500, 64'h77);
    wait_plans();
    wait_core(66000);
    if (board.pending(1) == 0) begin
      fail("a partial word left the ring with FLUSH_IDLE 0");
    end
    reg_write(REG_FLUSH_IDLE, 32'hFFFF);
    wait_core(60);
    if (board.pending(1) != 0) begin
      fail("an idle count past 65,535 did not flush with FLUSH_IDLE 65,535");
    end
    reg_write(REG_FLUSH_IDLE, 32'd64);

    // Enables in mid-traffic, with reads to one index
    note("enable: channel enables toggled in mid-traffic, reads to one index");
    random_steps();
    traffic[0] = TRAFFIC_ONE_INDEX;
    traffic[1] = TRAFFIC_ONE_INDEX;
    wait_core(300);
    for (int round = 0; round < 6; round++) begin
      int        ch;
      bit [31:0] off_value;
      ch = round % 3;
      off_value = ch == 2 ? 32'd0 : ch == 0 ? 32'd2 : 32'd1;
      reg_write(REG_CTRL, off_value);
      for (int c = 0; c < 2; c++) begin
        if (!off_value[c]) begin
          disabled[c] = 1'b1;
        end
      end
      wait_core(round < 3 ? 100 : 400);
      reg_read(REG_STATUS, data);
      if ((data[1:0] & ~off_value[1:0]) != 2'b00) begin
        fail($sformatf("STATUS %08h shows ready on a disabled channel", data));
      end
      for (int c = 0; c < 2; c++) begin
        if (disabled[c]) begin
          start_pending[c] = 1'b1;
          disabled[c] = 1'b0;
        end
      end
      reg_write(REG_CTRL, 32'd3);
      wait_core(rng.range(20, 200));
    end

    // Toggle at once, and write 1 over 1
    reg_write(REG_CTRL, 32'd2);
    start_pending[0] = 1'b1;
    reg_write(REG_CTRL, 32'd3);
    wait_core(200);
    reg_write(REG_CTRL, 32'd3);
    wait_core(200);

    // A long disable while the count runs fast
    reg_write(REG_CTRL, 32'd1);
    disabled[1] = 1'b1;
    set_steps(4, 4);
    wait_core(600);
    disabled[1] = 1'b0;
    start_pending[1] = 1'b1;
    reg_write(REG_CTRL, 32'd3);
    wait_core(300);
    settle();
  endtask

  // Ring full and wrap with 112-bit records only
  task automatic run_ring();
    longint    fall_cycle;
    int        syncs_before;
    bit [31:0] data;

    for (int fill = 0; fill < 2; fill++) begin
      note($sformatf("ring: fill %0d with 112-bit records on both channels", fill));
      set_steps(1, 4);
      syncs_before = board.syncs[1];
      longest_stall[0] = 0;
      longest_stall[1] = 0;
      traffic[0] = TRAFFIC_MISS;
      traffic[1] = TRAFFIC_MISS;
      fall_cycle = -1;
      while (fall_cycle < 0) begin
        @(posedge clk_core);
        if (ready === 2'b00 && first_accept_cycle >= 0) begin
          fall_cycle = cycle;
        end
      end
      reg_read(REG_RING_USED, data);
      note($sformatf("ring: full at cycle %0d, RING_USED %0d", fall_cycle, data));

      // Keep both channels offering while the drain frees words
      wait_core(fill == 0 ? 4000 : 1500);
      note($sformatf("ring: longest stall ch0 %0d cycles, ch1 %0d cycles", longest_stall[0], longest_stall[1]));
      stop_traffic();
      set_steps(0, 0);
      wait_decoded(300);
      if (longest_stall[1] < 64) begin
        fail($sformatf("ch1 never stalled for 64 cycles (longest %0d), so its count never ran past 256",
                       longest_stall[1]));
      end
      if (board.syncs[1] == syncs_before) begin
        fail("no sync record on ch1 after its count ran past the delta range");
      end
      #2000;
    end
    if (decoder.total_ring_words < 2 * RING_WORDS) begin
      fail($sformatf("only %0d ring words sent, the ring did not wrap", decoder.total_ring_words));
    end
  endtask

  // Poll IRQ_RAW, IRQ_STAT and IRQ_RAW again; judge STAT when RAW held
  int stat_checks = 0;

  task automatic poll_interrupts(output bit [2:0] raw, output bit [2:0] stat, output bit stable,
                                 input bit [2:0] judged = 3'b111);
    bit [31:0] raw_first;
    bit [31:0] middle;
    bit [31:0] raw_second;
    logic      irq_line;
    reg_read(REG_IRQ_RAW, raw_first);
    reg_read(REG_IRQ_STAT, middle);
    irq_line = irq;
    reg_read(REG_IRQ_RAW, raw_second);
    raw = raw_second[2:0];
    stat = middle[2:0];
    stable = raw_first == raw_second;
    if (raw_first[31:3] != 0 || middle[31:3] != 0) begin
      fail($sformatf("IRQ_RAW %08h or IRQ_STAT %08h has bits above [2:0]", raw_first, middle));
    end
    if (stable) begin
      stat_checks++;
      if ((stat & judged) != (raw & expect_irq_en & judged)) begin
        fail($sformatf("IRQ_STAT %03b is not IRQ_RAW %03b and IRQ_EN %03b", stat, raw, expect_irq_en));
      end
      if ((expect_irq_en & ~judged) == 3'b000 && irq_line !== |(raw & expect_irq_en)) begin
        fail($sformatf("irq %b with IRQ_RAW %03b and IRQ_EN %03b", irq_line, raw, expect_irq_en));
      end
    end
  endtask

  task automatic run_registers();
    bit [31:0] data;
    bit [2:0]  raw;
    bit [2:0]  stat;
    bit        stable;
    int        stable_polls;
    bit [31:0] used_before;
    realtime   irq_fall;
    int        words_at_empty;

    note("registers: reset values, access types and unmapped addresses");
    check_registers("after reset");
    reg_expect(REG_ERR, 32'd0, "after reset");
    reg_expect(REG_IRQ_STAT, 32'd0, "after reset");
    for (int a = 1; a < 4; a++) begin
      reg_expect(8'(a), ID_VALUE, "ID with address bits [1:0] set");
    end
    reg_write(REG_CTRL, 32'hFFFF_FFFC | 32'h3);
    reg_write(REG_FLUSH_IDLE, 32'hABCD_1234);
    reg_write(REG_WATERMARK, 32'hFFFF_F123);
    reg_write(REG_IRQ_EN, 32'hFFFF_FFF8);
    check_registers("writable fields");
    reg_write(8'h19, 32'h5);
    check_registers("write with address bits [1:0] set");
    for (int a = 0; a < 256; a += 4) begin
      if (a > 32'h2C) begin
        reg_expect(8'(a), 32'd0, "unmapped address");
        reg_write(8'(a), 32'hFFFF_FFFF);
      end
    end
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_RING_USED, 32'hFFFF_FFFF);
    reg_write(REG_WR_PTR, 32'h7FF);
    reg_write(REG_RD_PTR, 32'h7FF);
    check_registers("after writes to unmapped and read-only addresses");
    reg_write(REG_FLUSH_IDLE, 32'd64);
    reg_write(REG_WATERMARK, 32'h600);
    reg_write(REG_IRQ_EN, 32'd0);

    // Sticky STEP error: W1C semantics
    note("registers: sticky STEP error and its write-one-to-clear");
    set_steps(1, 1);
    for (int i = 0; i < 40; i++) begin
      send(0, TYPE_IRQ, 32'(i), 64'(i));
    end
    wait_core(10);
    inject_jump[0] = 1'b1;
    wait_plans();
    settle();
    if (jumps_done[0] != 1) begin
      fail("the count jump was not applied between two accepted events");
    end
    reg_expect(REG_ERR, 32'(ERR_STEP), "after a count jump of 1000");
    reg_read(REG_IRQ_RAW, data);
    if (data[2] !== 1'b1) begin
      fail("IRQ_RAW.ERR clear with STEP set");
    end
    reg_write(REG_IRQ_EN, 32'(IRQ_ERR));
    wait_core(6);
    if (irq !== 1'b1) begin
      fail("irq low with ERR enabled and STEP set");
    end
    reg_write(REG_ERR, 32'd0);
    reg_expect(REG_ERR, 32'(ERR_STEP), "after writing 0 to ERR");
    reg_write(REG_ERR, 32'(ERR_LOST));
    reg_expect(REG_ERR, 32'(ERR_STEP), "after writing 1 to LOST only");
    reg_write(REG_IRQ_STAT, 32'hFFFF_FFFF);
    reg_write(REG_IRQ_RAW, 32'hFFFF_FFFF);
    reg_expect(REG_ERR, 32'(ERR_STEP), "after writes to IRQ_STAT and IRQ_RAW");
    reg_write(REG_ERR, 32'(ERR_STEP));
    reg_expect(REG_ERR, 32'd0, "after writing 1 to STEP");
    wait_core(6);
    if (irq !== 1'b0) begin
      fail("irq still high after ERR was cleared");
    end
    poll_interrupts(raw, stat, stable);
    if (raw[2] !== 1'b0) begin
      fail("IRQ_RAW.ERR still set after ERR was cleared");
    end
    reg_write(REG_IRQ_EN, 32'd0);

    // Fill the ring, then judge the interrupts while it drains
    note("registers: ring filled, interrupts polled while it drains");
    random_steps();
    traffic[0] = TRAFFIC_MISS;
    traffic[1] = TRAFFIC_MISS;
    while (ready !== 2'b00) begin
      @(posedge clk_core);
    end
    stop_traffic();
    set_steps(0, 0);
    reg_read(REG_RING_USED, used_before);
    note($sformatf("registers: RING_USED %0d at the start of the drain", used_before));

    // Watermark below the level: W1C writes change nothing
    reg_write(REG_WATERMARK, 32'd0);
    reg_write(REG_IRQ_EN, 32'(IRQ_WATERMARK));
    poll_interrupts(raw, stat, stable);
    if (raw[0] !== 1'b1 || stat[0] !== 1'b1) begin
      fail($sformatf("WATERMARK 0 with a full ring: IRQ_RAW %03b, IRQ_STAT %03b", raw, stat));
    end
    for (int i = 0; i < 5; i++) begin
      reg_write(REG_IRQ_STAT, 32'h7);
      reg_write(REG_IRQ_RAW, 32'h7);
      reg_write(REG_ERR, 32'h3);
      poll_interrupts(raw, stat, stable);
      if (stat[0] !== 1'b1 || irq !== 1'b1) begin
        fail($sformatf("write %0d to IRQ_STAT cleared a live level source", i + 1));
      end
    end

    // Masking hides the interrupt, never the condition
    reg_write(REG_IRQ_EN, 32'd0);
    wait_core(6);
    poll_interrupts(raw, stat, stable);
    if (raw[0] !== 1'b1 || stat !== 3'b000 || irq !== 1'b0) begin
      fail($sformatf("masked: IRQ_RAW %03b, IRQ_STAT %03b, irq %b", raw, stat, irq));
    end
    reg_write(REG_IRQ_EN, 32'(IRQ_WATERMARK));
    wait_core(6);
    if (irq !== 1'b1) begin
      fail("unmasking a live watermark did not raise irq");
    end

    // Random walk over enables and watermark while the ring drains
    stable_polls = 0;
    for (int step = 0; step < 30; step++) begin
      int pick;
      pick = rng.range(0, 2);
      reg_write(REG_IRQ_EN, 32'(rng.range(0, 7)));
      reg_write(REG_WATERMARK, pick == 0 ? 32'd0 : pick == 1 ? 32'hFFF : 32'(rng.range(2600, 4095)));
      poll_interrupts(raw, stat, stable);
      if (stable) begin
        stable_polls++;
        if (raw[0] !== (pick == 0)) begin
          fail($sformatf("IRQ_RAW.WATERMARK %b with WATERMARK register %0d", raw[0], expect_watermark));
        end
        if (raw[1] !== 1'b0 && board.pending(0) + board.pending(1) > 200) begin
          fail("IRQ_RAW.DRAIN_EMPTY set while the ring is draining");
        end
      end
    end
    if (stable_polls < 10) begin
      fail($sformatf("only %0d of 30 interrupt polls saw IRQ_RAW hold", stable_polls));
    end

    // Servicing ends the watermark interrupt with no write
    reg_read(REG_RING_USED, data);
    reg_write(REG_WATERMARK, data > 600 ? data - 500 : 32'd100);
    reg_write(REG_IRQ_EN, 32'(IRQ_WATERMARK));
    wait_core(6);
    if (irq !== 1'b1) begin
      fail("irq low with the used space above WATERMARK");
    end
    irq_fall = 0;
    while (irq === 1'b1) begin
      @(posedge clk_core);
      if (board.pending(0) == 0 && board.pending(1) == 0) begin
        break;
      end
    end
    irq_fall = $realtime;
    reg_read(REG_RING_USED, data);
    if (irq !== 1'b0) begin
      fail("the watermark interrupt did not end as the ring drained");
    end else if (data >= expect_watermark) begin
      fail($sformatf("irq fell with RING_USED %0d at or above WATERMARK %0d", data, expect_watermark));
    end
    poll_interrupts(raw, stat, stable);
    if (stable && stat[0] !== 1'b0) begin
      fail("IRQ_STAT.WATERMARK still set after the ring drained below the level");
    end
    note($sformatf("registers: watermark interrupt ended by draining at %0.1f ns", irq_fall));

    // Drain empty never shows while a word is still on its way out
    note("registers: DRAIN_EMPTY polled while the last words drain");
    reg_write(REG_WATERMARK, 32'h600);
    reg_write(REG_IRQ_EN, 32'(IRQ_DRAIN_EMPTY));
    words_at_empty = -1;
    while (board.pending(0) != 0 || board.pending(1) != 0 || words_at_empty < 0) begin
      reg_read(REG_STATUS, data);
      if (data[2] === 1'b1) begin
        realtime from;
        realtime upto;
        from = reg_request_time;
        upto = reg_ack_time;
        #20;
        if (port_busy_throughout(from, upto)) begin
          fail($sformatf("STATUS showed drain empty while the port was sending (%0.1f to %0.1f ns)", from, upto));
        end
        if (words_at_empty < 0) begin
          words_at_empty = int'(decoder.total_ring_words);
        end
      end
      if ($realtime - irq_fall > 150000.0) begin
        fail("drain empty never read back as 1");
        break;
      end
    end
    #3000;
    if (int'(decoder.total_ring_words) != words_at_empty) begin
      fail($sformatf("%0d ring words arrived after STATUS showed drain empty",
                     int'(decoder.total_ring_words) - words_at_empty));
    end
    poll_interrupts(raw, stat, stable);
    if (raw[1] !== 1'b1 || irq !== 1'b1) begin
      fail($sformatf("idle and drained: IRQ_RAW %03b, irq %b", raw, irq));
    end

    // New records end the drain-empty condition
    send(0, TYPE_IRQ, 32'h10, 64'h10);
    wait_plans();
    wait_core(14);
    if (irq !== 1'b0) begin
      fail("irq stayed high after new records reached the drain");
    end
    settle();

    // Sticky LOST error from a trace reset with words in the ring
    note("registers: LOST from a trace reset with words in flight");
    reg_write(REG_IRQ_EN, 32'd0);
    random_steps();
    traffic[0] = TRAFFIC_MISS;
    traffic[1] = TRAFFIC_MISS;
    wait_core(300);
    begin
      int restarts_before;
      restarts_before = decoder.restart_words;
      random_phase(trc_period);
      reset_trc(10);
      wait_core(200);
      stop_traffic();
      wait_restart_word(restarts_before);
    end
    reg_expect(REG_ERR, 32'(ERR_LOST), "after a trace reset with words in the ring");
    reg_write(REG_ERR, 32'(ERR_STEP));
    reg_expect(REG_ERR, 32'(ERR_LOST), "after writing 1 to STEP only");
    reg_write(REG_ERR, 32'(ERR_LOST));
    reg_expect(REG_ERR, 32'd0, "after writing 1 to LOST");
    settle();
    if (stat_checks < 40) begin
      fail($sformatf("only %0d IRQ_STAT polls could be judged", stat_checks));
    end
    note($sformatf("registers: %0d IRQ_STAT polls judged as IRQ_RAW and IRQ_EN", stat_checks));
  endtask

  // One reset at its minimum length in mid-traffic, then an access in
  // the first cycle after it ends
  task automatic reset_in_traffic(string which, int phase_mode = -1);
    int        restarts_before;
    longint    lost_before;
    int        cuts_before;
    bit [31:0] data;
    int        judged_before;
    int        taken_before;

    restarts_before = decoder.restart_words;
    judged_before = ready_judged[0] + ready_judged[1] + ready_judged[2];
    taken_before = first_taken[0] + first_taken[1];
    lost_before = board.lost[0] + board.lost[1];
    cuts_before = decoder.cuts;
    urgent[0] = which != "dbg";
    urgent[1] = which != "dbg";

    // Start inside a given clk_trc cycle of a word on the port
    if (phase_mode >= 0) begin
      @(word_started);
      #(real'(phase_mode) * trc_period + real'(rng.range(1, 99)) * trc_period / 100.0);
    end else if (which == "dbg") begin
      random_phase(dbg_period);
    end else if (which == "trc") begin
      // Assert on a falling edge, so that the release after exactly the
      // minimum length is away from a rising edge
      @(negedge clk_trc);
    end else begin
      @(negedge clk_core);
    end
    if (phase_mode >= 0) begin
      note($sformatf("resets: rst_%s_n asserted in clk_trc cycle %0d of a word", which, phase_mode));
    end else begin
      note($sformatf("resets: rst_%s_n asserted", which));
    end

    case (which)
      "core": begin
        fork
          reset_core(10);
          begin
            @(core_released);
            reg_read(REG_CTRL, data);
            if (!reg_aborted && data !== 32'h3) begin
              fail($sformatf("CTRL %08h in the first access after rst_core_n", data));
            end
          end
          begin
            @(core_released);
            @(posedge clk_core);
            if (ev_valid[0] !== 1'b1 || ev_valid[1] !== 1'b1) begin
              fail("no event was offered in the first cycle after rst_core_n");
            end
            urgent[0] = 1'b0;
            urgent[1] = 1'b0;
          end
        join
        wait_restart_word(restarts_before);
        reg_expect(REG_ERR, 32'd0, "after rst_core_n");
        check_registers("after rst_core_n");
      end
      "trc": begin
        reset_trc(10);
        fork
          begin
            reg_expect(REG_ID, ID_VALUE, "first access after rst_trc_n");
          end
          begin
            @(posedge clk_core);
            if (ev_valid[0] !== 1'b1 || ev_valid[1] !== 1'b1) begin
              fail("no event was offered in the first cycle after rst_trc_n");
            end
            urgent[0] = 1'b0;
            urgent[1] = 1'b0;
          end
        join
        wait_restart_word(restarts_before);
        reg_read(REG_ERR, data);
        if (board.lost[0] + board.lost[1] > lost_before || decoder.cuts > cuts_before) begin
          if (data[1] !== 1'b1) begin
            fail($sformatf("ERR %08h: LOST clear after a trace reset that lost words", data));
          end
        end
        reg_write(REG_ERR, 32'h3);
      end
      "dbg": begin
        bit [31:0] old_mark;
        bit [31:0] new_mark;
        old_mark = expect_watermark;
        new_mark = 32'(rng.range(1, 4095));
        fork
          begin
            bit [31:0] unused;
            reg_access(1'b1, REG_WATERMARK, new_mark, unused);
          end
          begin
            repeat (phase_mode < 0 ? rng.range(0, 6) : 0) @(posedge clk_dbg);
            random_phase(dbg_period);
            reset_dbg(4);
          end
        join
        while (dbg_in_reset) begin
          #1;
        end
        reg_read(REG_WATERMARK, data);
        if (reg_aborted) begin
          fail("the first access after rst_dbg_n was abandoned");
        end else if (data !== old_mark && data !== new_mark) begin
          fail($sformatf("WATERMARK %08h after a write cut by rst_dbg_n (old %08h, new %08h)",
                         data, old_mark, new_mark));
        end
        expect_watermark = data;
        if (decoder.restart_words != restarts_before) begin
          fail("rst_dbg_n restarted the trace stream");
        end
      end
      default: begin
        fork
          reset_core(10);
          reset_trc(10);
          reset_dbg(4);
          begin
            @(core_released);
            @(posedge clk_core);
            if (ev_valid[0] !== 1'b1 || ev_valid[1] !== 1'b1) begin
              fail("no event was offered in the first cycle after the resets");
            end
          end
        join
        urgent[0] = 1'b0;
        urgent[1] = 1'b0;
        reg_expect(REG_ID, ID_VALUE, "first access after all resets");
        wait_restart_word(restarts_before);
        check_registers("after all resets");
        reg_expect(REG_ERR, 32'd0, "after all resets");
      end
    endcase

    // Read STATUS again with the restart over
    if (which != "dbg") begin
      reg_read(REG_STATUS, data);
    end

    // Both channels offered through the reset, so each takes an event at
    // the first edge with ready high
    if (which != "dbg" && ready_judged[0] + ready_judged[1] + ready_judged[2] != judged_before
        && first_taken[0] + first_taken[1] - taken_before != 2) begin
      fail($sformatf("%0d channels took an event at the first ready edge after rst_%s_n, not 2",
                     first_taken[0] + first_taken[1] - taken_before, which));
    end
  endtask

  task automatic run_resets();
    string kinds [4] = '{"core", "trc", "dbg", "all"};
    random_steps();
    traffic[0] = TRAFFIC_RANDOM;
    traffic[1] = TRAFFIC_RANDOM;
    wait_core(500);
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 4; k++) begin
        traffic[0] = round == 0 ? TRAFFIC_WORKLOAD : TRAFFIC_RANDOM;
        traffic[1] = round == 0 ? TRAFFIC_WORKLOAD : TRAFFIC_RANDOM;
        wait_core(rng.range(300, 900));
        reset_in_traffic(kinds[k]);
        wait_core(rng.range(200, 600));
      end
    end

    // Every clk_trc cycle of a word transfer, for both restarting resets
    for (int phase = 0; phase < 4; phase++) begin
      traffic[0] = TRAFFIC_WORKLOAD;
      traffic[1] = TRAFFIC_RANDOM;
      wait_core(rng.range(300, 600));
      reset_in_traffic("trc", phase);
      wait_core(rng.range(300, 600));
      reset_in_traffic("core", phase);
    end

    // Resets straight from the ports in test mode
    test_mode = 1'b1;
    for (int k = 0; k < 4; k++) begin
      traffic[0] = TRAFFIC_WORKLOAD;
      traffic[1] = TRAFFIC_RANDOM;
      wait_core(rng.range(300, 600));
      note("resets: test_mode high");
      reset_in_traffic(kinds[k]);
    end
    wait_core(rng.range(300, 600));
    test_mode = 1'b0;

    // Each clk_dbg cycle of a register access
    for (int phase = 0; phase < 8; phase++) begin
      int restarts_before;
      bit [31:0] old_mark;
      bit [31:0] new_mark;
      bit [31:0] data;
      old_mark = expect_watermark;
      new_mark = 32'(rng.range(1, 4095));
      fork
        begin
          bit [31:0] unused;
          reg_access(1'b1, REG_WATERMARK, new_mark, unused);
        end
        begin
          repeat (phase + 1) @(posedge clk_dbg);
          random_phase(dbg_period);
          if (phase % 2 == 0) begin
            reset_dbg(4);
          end else begin
            restarts_before = decoder.restart_words;
            reset_core(10);
          end
        end
      join
      while (dbg_in_reset || core_in_reset) begin
        #1;
      end
      reg_read(REG_WATERMARK, data);
      if (data !== old_mark && data !== new_mark && !(phase % 2 == 1 && data == 32'h600)) begin
        fail($sformatf("WATERMARK %08h after a write cut by a reset in dbg cycle %0d", data, phase));
      end
      expect_watermark = data;
      if (phase % 2 == 1) begin
        wait_restart_word(restarts_before);
      end
    end
    settle();
  endtask

  // A drain restart against one isolated record: LOST must be set exactly
  // when the restart lost its event. The record's second word is closed by
  // the idle flush long after the first has left, so at some offset the
  // restart meets that word on its way from the ring into the empty FIFO.
  int         lost_flag_checks [2] = '{default: 0};
  int         lost_flag_races = 0;

  task automatic restart_against_record(int offset, realtime after_word_start = -1.0);
    int        restarts_before;
    longint    lost_before;
    int        cuts_before;
    longint    words_before;
    bit        lost_now;
    realtime   last_unit_gap;
    realtime   poll_from;
    bit [31:0] data;

    wait_decoded();
    #200;
    restarts_before = decoder.restart_words;
    lost_before = board.lost[0] + board.lost[1];
    cuts_before = decoder.cuts;
    words_before = decoder.total_ring_words;
    send(0, TYPE_IRQ, 32'(rng.next()), rng.next());
    wait_plans();

    // Either a number of clk_core cycles after the acceptance, or a time
    // after the start of the second word on the port. STATUS is read from
    // about the restart on. The first read is aimed at the rise of STATUS[3]
    // at even offsets and at its fall at odd ones, moved a little each time.
    poll_from = 0.0;
    if (after_word_start < 0.0) begin
      poll_from = core_edges[$] + real'(last_accept_cycle[0] + offset - cycle) * core_period + 0.3 * core_period;
      poll_from += offset % 2 == 0 ? -55.0 + real'((offset * 7) % 40) : 92.0 + real'((offset * 7) % 24);
    end
    status_poll_stop = 1'b0;
    fork
      poll_status(poll_from);
      begin
        if (after_word_start < 0.0) begin
          while (cycle < last_accept_cycle[0] + offset) begin
            @(posedge clk_core);
          end
          #(0.3 * core_period);
        end else begin
          while (decoder.total_ring_words == words_before) begin
            @(posedge clk_core);
          end
          @(word_started);
          @(word_started);
          #(after_word_start);
        end
        last_unit_gap = $realtime - (lane_last[0] > lane_last[1] ? lane_last[0] : lane_last[1]);
        reset_trc(10);
        end_poll_after_rise(400.0);
      end
    join
    wait_restart_word(restarts_before);
    wait_decoded();
    lost_now = board.lost[0] + board.lost[1] != lost_before || decoder.cuts != cuts_before;
    reg_read(REG_ERR, data);

    // A restart within two clk_core cycles after the last unit left may set
    // LOST with nothing lost, because the read pointer and the reset cross
    // in separate synchronizers
    if (data[1] === 1'b1 && !lost_now && last_unit_gap <= 2.0 * core_period) begin
      lost_flag_races++;
    end else if (data[1] !== lost_now) begin
      string when;
      string outcome;
      if (after_word_start < 0.0) begin
        when = $sformatf("%0d cycles after the event", offset);
      end else begin
        when = $sformatf("%0.1f ns into its last word", after_word_start);
      end
      if (lost_now) begin
        outcome = "lost";
      end else begin
        outcome = "kept";
      end
      fail($sformatf("ERR %08h after a drain restart %s that %s the record", data, when, outcome));
    end
    lost_flag_checks[lost_now]++;
    reg_write(REG_ERR, 32'(ERR_LOST));
  endtask

  // Place STATUS reads on chosen edges of drain restarts on an idle ring.
  // The clocks run on fixed grids, so the edges of a restart and the
  // clk_dbg edge that starts a read at one of them are known beforehand. A
  // read one edge after the rise or after the fall has a single edge left
  // in its window once ready is matched. A read one edge before keeps two
  // or three.
  int         probe_pinned [4] = '{default: 0};

  // Count clk_core or clk_trc rising edges strictly after a time
  function automatic realtime grid_edge_after(bit trace, realtime at, int count);
    realtime base;
    realtime period;
    longint  k;
    base = trace ? trc_edges[$] : core_edges[$];
    period = trace ? trc_period : core_period;
    k = longint'($floor((at - base + SAME_INSTANT) / period)) + 1;
    return base + real'(k + longint'(count) - 1) * period;
  endfunction

  function automatic bit near_core_edge(realtime at);
    realtime next;
    next = grid_edge_after(1'b0, at - 1.0, 1);
    return next > at - 0.5 && next < at + 0.5;
  endfunction

  task automatic probe_restart(int kind);
    realtime assert_at;
    realtime read_at;
    realtime target;
    bit      found;
    bit [31:0] data;

    found = 1'b0;
    for (int a = 0; a < 400 && !found; a++) begin
      realtime release_at;
      realtime exit_at;
      realtime rise;
      realtime fall;
      assert_at = $realtime + 400.0 + 0.37 * real'(a);
      release_at = grid_edge_after(1'b1, assert_at + 10.0 * trc_period - 0.001, 1) + trc_period / 2.0;
      if (release_at - trc_period > assert_at + 10.0 * trc_period - 0.001 + SAME_INSTANT) begin
        release_at -= trc_period;
      end
      exit_at = release_at + 2.5 * trc_period;
      rise = grid_edge_after(1'b0, assert_at, HOLD_RISE_EDGES);
      fall = grid_edge_after(1'b0, exit_at, READY_EDGES - 1);
      case (kind)
        0: target = rise + core_period;
        1: target = fall + core_period;
        2: target = rise - core_period;
        default: target = fall - core_period;
      endcase
      if (near_core_edge(assert_at) || near_core_edge(exit_at) || near_core_edge(release_at)) begin
        continue;
      end
      for (int j = 1; j < 40 && !found; j++) begin
        realtime request_edge;
        request_edge = dbg_edges[$] + real'(j) * dbg_period;
        if (request_edge - dbg_period > $realtime + 1.0 && !near_core_edge(request_edge)
            && grid_edge_after(1'b0, request_edge, REQUEST_EDGES) > target - SAME_INSTANT
            && grid_edge_after(1'b0, request_edge, REQUEST_EDGES) < target + SAME_INSTANT) begin
          read_at = request_edge - dbg_period;
          found = 1'b1;
        end
      end
    end
    if (!found) begin
      fail($sformatf("no restart timing puts a STATUS read on the chosen edge (kind %0d)", kind));
      return;
    end

    fork
      begin
        #(read_at - $realtime);
        reg_read(REG_STATUS, data);
        if (status_only_edge > target - SAME_INSTANT && status_only_edge < target + SAME_INSTANT) begin
          probe_pinned[kind]++;
        end
      end
      begin
        #(assert_at - $realtime);
        reset_trc(10);
        while (watch_active) begin
          @(posedge clk_core);
        end
      end
    join
    #1000;
  endtask

  // Trace resets while the ring holds many words with hit tokens
  task automatic run_trace_restart();
    random_steps();
    for (int round = 0; round < 4; round++) begin
      int restarts_before;
      traffic[0] = TRAFFIC_ONE_INDEX;
      traffic[1] = round % 2 == 0 ? TRAFFIC_ONE_INDEX : TRAFFIC_WORKLOAD;
      for (int ch = 0; ch < 2; ch++) begin
        for (int i = 0; i < 4; i++) begin
          index_addr[ch][i] = {21'(rng.next()), 8'(rng.range(0, 255)), 3'(rng.next())};
        end
      end
      wait_core(400 + 300 * round);
      note($sformatf("restart: trace reset %0d with the ring holding words", round));
      restarts_before = decoder.restart_words;
      status_poll_stop = 1'b0;
      fork
        poll_status();
        begin
          random_phase(trc_period);
          if (round == 3) begin
            reset_core(10);
          end else begin
            reset_trc(10);
          end
          end_poll_after_rise(400.0);
        end
      join
      wait_restart_word(restarts_before);
      wait_core(1500);
    end
    settle();
    if (board.lost[0] + board.lost[1] == 0) begin
      fail("the trace resets lost no events, so the case was not reached");
    end

    // Drain restarts while the record's last units are in the open word,
    // before and after its masked write
    note("restart: drain restarts while the last units of a lone record are in the open word");
    set_steps(0, 0);
    reg_write(REG_FLUSH_IDLE, 32'd40);
    for (int offset = 4; offset <= 9; offset++) begin
      restart_against_record(offset);
    end

    // Drain restarts around the last word of a lone record
    note("restart: drain restarts in each cycle around the last word of a lone record");
    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
      restart_against_record(offset);
    end
    for (int k = 0; k < 3; k++) begin
      restart_against_record(0, 22.5 + 5.0 * real'(k));
    end
    note($sformatf("restart: LOST judged after %0d restarts that lost the record and %0d that did not, %0d of them just after its last unit",
                   lost_flag_checks[1], lost_flag_checks[0], lost_flag_races));
    if (lost_flag_checks[0] == 0 || lost_flag_checks[1] == 0) begin
      fail("the restarts around a lone record did not both lose and keep it");
    end
    reg_write(REG_FLUSH_IDLE, 32'd64);
    if (board.hits[0] + board.hits[1] < 200) begin
      fail("too few hit tokens for the restart case");
    end

    // STATUS reads on the edges next to the rise and the fall of STATUS[3]
    note("restart: STATUS read one edge before and after each edge of STATUS[3]");
    wait_decoded();
    for (int k = 0; k < 24; k++) begin
      probe_restart(k % 4);
    end
    reg_write(REG_ERR, 32'(ERR_LOST));
    note($sformatf("restart: STATUS reads pinned to the edge after the rise %0d times, after the fall %0d times",
                   probe_pinned[0], probe_pinned[1]));
    if (probe_pinned[0] < 3 || probe_pinned[1] < 3) begin
      fail("too few STATUS reads pinned to the edges after the rise and the fall of STATUS[3]");
    end
  endtask

  // Drain FIFO filled with the trace clock stopped

  // Hold clk_trc low once the port has paused
  task automatic stop_trace_clock();
    while ($realtime - lane_last[0] < 4.0 * trc_period || $realtime - lane_last[1] < 4.0 * trc_period) begin
      #(trc_period);
    end
    trc_stopped = 1'b1;
    @(negedge clk_trc);
    #(trc_period);
  endtask

  int         fifo_full_checks = 0;
  realtime    empty_delay_min = 1.0e9;
  realtime    empty_delay_max = 0.0;

  // Fill the FIFO from the ring with full records while clk_trc is stopped.
  // The test knows that the FIFO is full because no lane clock edge has
  // come since the stop, so no word has left the port, and because the
  // drain has read every closed word the ring wrote (exactly 32) or has
  // stopped reading with closed words left. The drain stops only when the
  // FIFO refuses words, and it then has taken the 32 words of the FIFO and
  // the one word that waits to enter it.
  task automatic fill_stopped(int records, bit restart);
    bit [31:0] write_start;
    bit [31:0] read_start;
    bit [31:0] write_end;
    bit [31:0] read_end;
    bit [31:0] read_later;
    bit [31:0] data;
    int        words;
    int        taken;
    longint    edges_before;
    longint    words_before;

    words = (7 * records + 3) / 4;
    wait_decoded();
    reg_read(REG_WR_PTR, write_start);
    reg_read(REG_RD_PTR, read_start);
    if (read_start != write_start) begin
      fail($sformatf("RD_PTR %0d short of WR_PTR %0d before the fill", read_start, write_start));
    end
    stop_trace_clock();
    edges_before = lane0_edge_count;
    words_before = decoder.total_ring_words;
    note($sformatf("fifo: clk_trc stopped, %0d full records for %0d words from ring word %0d",
                   records, words, write_start));

    // Full records only, from both channels, with the counts held
    for (int i = 0; i < records; i++) begin
      send(i % 2, 4'(rng.range(1, 15)), 32'(rng.next()), rng.next());
    end
    wait_plans();
    wait_core(40);
    reg_read(REG_WR_PTR, write_end);
    if (11'(write_end - write_start) != 11'(words)) begin
      fail($sformatf("%0d records closed %0d ring words, expected %0d", records, 11'(write_end - write_start), words));
    end

    // The drain must stand still with the FIFO full
    reg_read(REG_RD_PTR, read_end);
    wait_core(120);
    reg_read(REG_RD_PTR, read_later);
    taken = int'(11'(read_end - write_start));
    if (read_later != read_end) begin
      fail($sformatf("RD_PTR moved from %0d to %0d with clk_trc stopped", read_end, read_later));
    end
    if (words <= DRAIN_DEPTH ? taken != words : taken != DRAIN_DEPTH + 1) begin
      fail($sformatf("the drain took %0d of %0d words with clk_trc stopped, expected %0d",
                     taken, words, words <= DRAIN_DEPTH ? words : DRAIN_DEPTH + 1));
    end else if (words >= DRAIN_DEPTH) begin
      fifo_full_checks++;
    end
    reg_read(REG_STATUS, data);
    if (data[2] !== 1'b0) begin
      fail($sformatf("STATUS %08h shows drain empty with %0d words in the FIFO", data, taken));
    end
    reg_read(REG_IRQ_RAW, data);
    if (data[1] !== 1'b0) begin
      fail($sformatf("IRQ_RAW %08h shows DRAIN_EMPTY with %0d words in the FIFO", data, taken));
    end
    if (irq !== 1'b0) begin
      fail("irq with DRAIN_EMPTY enabled is high with the FIFO full");
    end
    if (lane0_edge_count != edges_before || decoder.total_ring_words != words_before) begin
      fail("the port sent while clk_trc was stopped, so the FIFO was not shown full");
    end
    note($sformatf("fifo: drain stopped at RD_PTR %0d, WR_PTR %0d, %0d words taken", read_end, write_end, taken));

    if (restart) begin
      int     restarts_before;
      longint lost_before;
      restarts_before = decoder.restart_words;
      lost_before = board.lost[0] + board.lost[1];

      // The clock must run during the reset. Assert it within the first
      // cycle, while the port can send no more than the control word.
      trc_stopped = 1'b0;
      @(posedge clk_trc);
      random_phase(trc_period);
      if (decoder.total_ring_words != words_before) begin
        fail("a ring word left the port before rst_trc_n, so the FIFO was not full");
      end
      note("fifo: rst_trc_n asserted with the FIFO full");
      reset_trc(10);
      wait_restart_word(restarts_before);
      wait_decoded();
      if (board.lost[0] + board.lost[1] - lost_before != longint'(records)) begin
        fail($sformatf("the drain restart lost %0d events, expected the %0d in the FIFO and ring",
                       board.lost[0] + board.lost[1] - lost_before, records));
      end
      reg_expect(REG_ERR, 32'(ERR_LOST), "after a drain restart with the FIFO full");
      reg_write(REG_ERR, 32'(ERR_LOST));
      reg_expect(REG_ERR, 32'd0, "after writing 1 to LOST");
      return;
    end

    // Drain empty stays low until the last word has left the port
    trc_stopped = 1'b0;
    begin
      realtime limit;
      limit = $realtime + 10.0 * trc_period * real'(words + 2);
      while (decoder.total_ring_words < words_before + words) begin
        @(posedge clk_core);
        if (irq === 1'b1) begin
          fail($sformatf("irq (DRAIN_EMPTY) rose with %0d of %0d words still to leave the port",
                         words_before + words - decoder.total_ring_words, words));
          break;
        end
        if ($realtime > limit) begin
          fail($sformatf("only %0d of %0d words left the port in time", decoder.total_ring_words - words_before, words));
          break;
        end
      end
    end
    begin
      realtime last_edge;
      realtime delay;
      int      edges;
      last_edge = lane_last[0] > lane_last[1] ? lane_last[0] : lane_last[1];
      edges = 0;
      while (irq !== 1'b1 && edges < 40) begin
        @(posedge clk_core);
        edges++;
      end
      delay = $realtime - last_edge;
      if (irq !== 1'b1) begin
        fail("irq (DRAIN_EMPTY) still low 40 clk_core cycles after the last word left the port");
      end else begin
        empty_delay_min = delay < empty_delay_min ? delay : empty_delay_min;
        empty_delay_max = delay > empty_delay_max ? delay : empty_delay_max;
      end
    end
    reg_read(REG_STATUS, data);
    if (data[2] !== 1'b1) begin
      fail($sformatf("STATUS %08h: no drain empty after the last word left", data));
    end
    #1000;
    if (decoder.total_ring_words != words_before + words) begin
      fail($sformatf("%0d ring words left the port, the ring wrote %0d", decoder.total_ring_words - words_before, words));
    end
  endtask

  task automatic run_fifo();
    int     records [$];
    longint lost_before;
    int     matched_before;

    note("fifo: pointer wraps with the FIFO full, 32-entry drain FIFO");
    set_steps(0, 0);
    reg_write(REG_FLUSH_IDLE, 32'd8);
    reg_write(REG_IRQ_EN, 32'(IRQ_DRAIN_EMPTY));
    settle();

    // 18 records close exactly 32 words, 19 close 34
    records = '{18, 19};
    for (int i = 0; i < 8; i++) begin
      records.push_back(rng.range(19, 64));
    end
    foreach (records[i]) begin
      fill_stopped(records[i], 1'b0);
    end

    // Sustained traffic keeps the FIFO full while the port runs
    note("fifo: sustained 112-bit records with the port running");
    random_steps();
    traffic[0] = TRAFFIC_MISS;
    traffic[1] = TRAFFIC_MISS;
    wait_core(150);
    settle();
    set_steps(0, 0);
    note($sformatf("fifo: %0d ring words through the FIFO since its last clear, %0d laps of its 32 entries",
                   decoder.ring_words, decoder.ring_words / DRAIN_DEPTH));
    if (decoder.ring_words < 8 * DRAIN_DEPTH) begin
      fail($sformatf("only %0d ring words through the FIFO, its pointers did not wrap four times", decoder.ring_words));
    end

    // Drain restarts with the FIFO full, then new words
    for (int i = 0; i < 2; i++) begin
      fill_stopped(rng.range(19, 40), 1'b1);
      lost_before = board.lost[0] + board.lost[1];
      matched_before = board.matched[0] + board.matched[1];
      random_steps();
      traffic[0] = TRAFFIC_ONE_INDEX;
      traffic[1] = TRAFFIC_WORKLOAD;
      wait_core(300);
      settle();
      set_steps(0, 0);
      if (board.lost[0] + board.lost[1] != lost_before || board.matched[0] + board.matched[1] == matched_before) begin
        fail("the events after a drain restart were not all decoded");
      end
    end
    if (fifo_full_checks != records.size() + 2) begin
      fail($sformatf("the FIFO was shown full only %0d times", fifo_full_checks));
    end
    note($sformatf("fifo: FIFO shown full %0d times, drain empty rose %0.1f to %0.1f ns after the last lane clock edge",
                   fifo_full_checks, empty_delay_min, empty_delay_max));
  endtask

  // Random traffic, register activity and occasional resets
  task automatic run_random();
    realtime stop_at;
    int      resets_done;
    stop_at = $realtime + 60000.0;
    random_steps();
    traffic[0] = TRAFFIC_RANDOM;
    traffic[1] = TRAFFIC_RANDOM;
    resets_done = 0;
    while ($realtime < stop_at) begin
      int pick;
      bit [2:0] raw;
      bit [2:0] stat;
      bit stable;
      wait_core(rng.range(50, 600));
      pick = rng.range(0, 99);
      if (pick < 20) begin
        traffic[rng.range(0, 1)] = traffic_t'(rng.range(0, 4));
      end else if (pick < 30) begin
        step_random[rng.range(0, 1)] = rng.chance(60);
        step_fixed[rng.range(0, 1)] = rng.range(0, 4);
      end else if (pick < 40) begin
        reg_write(REG_FLUSH_IDLE, rng.chance(15) ? 32'd0 : 32'(rng.range(1, 300)));
      end else if (pick < 50) begin
        int ch;
        ch = rng.range(0, 1);
        reg_write(REG_CTRL, ch == 0 ? 32'd2 : 32'd1);
        disabled[ch] = 1'b1;
        wait_core(rng.range(1, 300));
        disabled[ch] = 1'b0;
        start_pending[ch] = 1'b1;
        reg_write(REG_CTRL, 32'd3);
      end else if (pick < 60) begin
        // Drain empty moves too fast under traffic to be judged from polls
        reg_write(REG_IRQ_EN, 32'(rng.range(0, 7)));
        reg_write(REG_WATERMARK, rng.chance(50) ? 32'd0 : 32'hFFF);
        poll_interrupts(raw, stat, stable, 3'b101);
      end else if (pick < 66 && resets_done < 3) begin
        string kinds [4] = '{"core", "trc", "dbg", "all"};
        resets_done++;
        if (expect_flush == 0) begin
          reg_write(REG_FLUSH_IDLE, 32'd64);
        end
        reset_in_traffic(kinds[rng.range(0, 3)]);
      end else if (pick < 70) begin
        reg_expect(REG_ID, ID_VALUE, "random poll");
      end
    end
    settle();
  endtask

  // Sequence of a run
  initial begin
    watchdog_us = 2000.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("%t ERROR bench: watchdog expired in run %s", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    rst_core_n = 1'b1;
    rst_trc_n = 1'b1;
    rst_dbg_n = 1'b1;
    #0;
    $display("rpl_tb: run %s, seed %0d, clk_core %0.3f ns", test_name, seed, core_period);
    power_on();
    wait_core(60);

    case (test_name)
      "workload":      run_workload();
      "dedup":         run_dedup();
      "flush_enable":  run_flush_enable();
      "ring":          run_ring();
      "registers":     run_registers();
      "resets":        run_resets();
      "restart":       run_trace_restart();
      "random":        run_random();
      "fifo":          run_fifo();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    // Final checks
    settle();
    decoder.finish();
    board.finish();
    if (decoder.restart_words == 0) begin
      fail("the trace port never sent a restart control word");
    end
    if (board.matched[0] + board.matched[1] == 0) begin
      fail("no event was decoded");
    end
    $display("rpl_tb: %0d core cycles, %0d register accesses, %0d events accepted (ch0 %0d, ch1 %0d)",
             cycle, reg_accesses, accepted[0] + accepted[1], accepted[0], accepted[1]);
    decoder.summary();
    board.summary();
    if (shortest_pause < 1.0e9) begin
      $display("rpl_tb: shortest pause before a word %0.2f ns", shortest_pause);
    end
    if (trc_ready_worst > 0) begin
      $display("rpl_tb: ready fell at most %0d clk_core edges after rst_trc_n asserted", trc_ready_worst);
    end
    $display("rpl_tb: ready rise judged after %0d core, %0d trace and %0d joint resets; not judged: %0d for coincident clock edges, %0d in test mode, %0d cut short by another reset",
             ready_judged[0], ready_judged[1], ready_judged[2], ready_coincident, ready_test_mode, ready_overlapped);
    $display("rpl_tb: %0d events taken at the first ready edge after a reset, %0d of them decoded",
             first_taken[0] + first_taken[1], first_logged);
    foreach (restart_fall_edge[k]) begin
      $display("rpl_tb: ready fell at clk_core edge %0d after rst_trc_n %0d times", k, restart_fall_edge[k]);
    end
    if (first_events.size() != 0) begin
      fail($sformatf("%0d events taken at the first ready edge after a reset were never decoded", first_events.size()));
    end
    $display("rpl_tb: STATUS[3] judged in %0d reads (%0d high, %0d low), %0d of them decided next to a rise and %0d next to a fall; %0d reads not judged",
             status_judged[0] + status_judged[1], status_judged[1], status_judged[0], status_near_rise, status_near_fall,
             status_unjudged);
    if (test_name == "restart" && (status_judged[1] < 10 || status_near_rise < 3 || status_near_fall < 3)) begin
      fail("too few STATUS reads judged during and next to the drain restarts");
    end
    if (test_name == "resets" && (ready_judged[0] == 0 || ready_judged[1] == 0 || ready_judged[2] == 0)) begin
      fail("the ready rise was not judged after each kind of reset");
    end
    if (taken_in_reset > 0) begin
      $display("rpl_tb: %0d transfers taken while rst_core_n was asserted", taken_in_reset);
    end
    errors += board.errors + decoder.errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("rpl_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
