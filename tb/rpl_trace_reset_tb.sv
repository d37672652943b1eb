// Trace reset across a word's last lane clock edge

`ifndef RPL_TOP
`define RPL_TOP rpl_top
`endif

module rpl_trace_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam bit [7:0] REG_FLUSH_IDLE = 8'h0C;

  localparam real TRC_PERIOD = 10.0;
  localparam real DBG_PERIOD = 40.0;

  // Interface, Trace port: data switches within 0.3 ns of its lane clock edge less 5.0 ns
  localparam real HOLD_WINDOW = 4.7;
  localparam real PAUSE_GAP = 15.0;
  localparam real LANE_SKEW = 1.0;

  // Specification, Resets: rst_trc_n lasts at least 10 clk_trc cycles
  localparam int TRC_RESET_CYCLES = 10;

  // Fall times from the expected fourth edge
  // The grid sits 90 ps off the clk_trc edges, because a fall at the very instant of an edge is decided by event
  // order in the simulator.
  localparam real SWEEP_FIRST = -5.09;
  localparam real SWEEP_STEP = 0.2;
  localparam int SWEEP_POINTS = 52;

  // Fall times from the expected fourth edge in test mode
  // They take the fall from just after the third edge's unit to just after the next word's first launch.
  localparam real TEST_MODE_OFFSETS [7] = '{-9.89, -5.09, -4.89, -0.09, 0.11, 4.51, 5.11};

  // Specification, Resets: the lanes take a drain restart at the second rising clk_trc edge after the fall of
  // rst_trc_n, or the third if the second synchronizer stage resolves late. The simulator has no metastability,
  // so the second is judged here.
  localparam int RESTART_EDGE = 2;

  // Specification, Resets: each lane clock makes its last edge of a trace reset by the third falling clk_trc edge
  // after the first rising edge after the fall, whatever state its flops start in, and is low from then on.
  localparam real POWER_UP_LAST_EDGE = 2.5;
  localparam real EDGE_TOLERANCE = 1.0;

  localparam int WAIT_LIMIT_NS = 10000;

  // Event under test, a full record from an empty open word
  localparam bit [3:0] EVENT_TYPE = 4'd2;
  localparam bit [31:0] EVENT_ADDR = 32'h4A73_1C58;
  localparam bit [63:0] EVENT_VALUE = 64'h9E27_5D10_C3A4_31CB;
  localparam int EVENT_DELTA = 37;
  localparam bit [47:0] ICOUNT_BASE [2] = '{48'h0012_3456_7400, 48'h0056_789A_BC00};

  // Control word fields
  localparam bit [7:0] CONTROL_TAG = 8'hC5;
  localparam bit [7:0] CONTROL_RESUME = 8'h01;
  localparam bit [7:0] CONTROL_RESTART = 8'h02;

  real          core_period = 8.51;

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
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  int           errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 200) begin
      $display("%t ERROR trace_reset: %s%s", $realtime, test_mode ? "test mode, " : "", message);
    end
  endfunction

  initial begin
    $timeformat(-9, 2, " ns", 12);
    void'($value$plusargs("period_ns=%f", core_period));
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

  // Expected ring words
  // Record format: header in unit 0, payload units after it, units filled from bits [15:0] upward.
  function automatic bit [63:0] sync_word(int channel, bit [47:0] icount);
    return {icount, 2'b11, 1'(channel), 1'b1, 12'd0};
  endfunction

  function automatic bit [63:0] first_event_word();
    return {EVENT_VALUE[15:0], EVENT_ADDR, 2'b10, 1'b0, EVENT_TYPE, 9'(EVENT_DELTA)};
  endfunction

  function automatic bit [63:0] second_event_word();
    return {16'h0000, EVENT_VALUE[63:16]};
  endfunction

  // Trace decoder state
  // Words since the last restart word are judged against expect_now. A reset loads expect_next, which takes over
  // at the restart word.
  bit [63:0]    expect_now [$];
  bit [63:0]    expect_next [$];
  int           ring_received = 0;
  bit           restart_due = 0;
  realtime      reset_fall_at = -1.0;
  int           restart_words = 0;
  int           words_judged = 0;
  int           cut_words = 0;

  // Data word of the current scenario
  localparam int DATA_NONE = 0;
  localparam int DATA_CUT = 1;
  localparam int DATA_WHOLE = 2;

  bit           data_armed [2] = '{default: 0};
  int           data_state = DATA_NONE;
  realtime      data_fourth_at = -1.0;
  realtime      data_first_change = -1.0;

  // Reset placement, started from the data word's third edge
  bit           sweep_armed = 0;
  real          sweep_offset = 0.0;
  realtime      trace_fall_at = -1.0;
  bit           trace_reset_done = 0;

  // Edge count of the drain restart, judged in the functional mode only
  // Units launched after the restart edge are found at the port as data changes after that edge, or as lane clock
  // edges after it that carry data. The watch of a lane ends when the restart word starts there.
  bit           restart_watch = 0;
  realtime      fall_edges [4];
  int           fall_edge_count = 0;
  bit           restart_word_started [2] = '{default: 0};
  realtime      last_unit_edge [2] = '{default: -1.0};
  realtime      late_changes [2][$];

  typedef struct {
    bit [31:0]  bits;
    bit         control;
    bit         whole;
    bit         held;
    bit         data_word;
    realtime    start;
    realtime    last;
    string      note;
  } lane_word_t;

  lane_word_t   lane_queue [2][$];
  bit           power_up_watch = 0;
  int           power_up_edges [2] = '{default: 0};
  realtime      power_up_last [2] = '{default: -1.0};
  logic         lane_clock_before [2] = '{default: 'x};
  realtime      lane_last_edge [2] = '{default: -1.0e6};
  int           lane_edges [2] = '{default: 0};
  bit           lane_after_pause [2] = '{default: 1};
  lane_word_t   lane_word [2];
  realtime      lane_change [2][$];

  // Note data changes
  function automatic void note_change(int lane);
    lane_change[lane].push_back($realtime);
    while (lane_change[lane].size() > 16) begin
      void'(lane_change[lane].pop_front());
    end
  endfunction

  always @(trc_d0) note_change(0);
  always @(trc_d1) note_change(1);

  // Note data changes after the restart edge
  function automatic void note_late_change(int lane);
    if (restart_watch && !restart_word_started[lane] && fall_edge_count >= RESTART_EDGE
        && $realtime > fall_edges[RESTART_EDGE - 1] + EDGE_TOLERANCE) begin
      late_changes[lane].push_back($realtime);
    end
  endfunction

  always @(trc_d0) note_late_change(0);
  always @(trc_d1) note_late_change(1);

  // Judge the data changes of a lane after the restart edge
  // Every change up to the launch of the restart word's first unit, 5 ns before its first lane clock edge, is a
  // unit launched late.
  function automatic void judge_late_changes(int lane, realtime launch_limit);
    while (late_changes[lane].size() != 0) begin
      realtime at;
      at = late_changes[lane].pop_front();
      if (at < launch_limit) begin
        fail($sformatf("lane %0d data changed %0.2f ns after rising clk_trc edge %0d after the fall, past the restart",
                       lane, at - fall_edges[RESTART_EDGE - 1], RESTART_EDGE));
      end
    end
  endfunction

  // Count the rising clk_trc edges after the fall
  // At the restart edge, a word in progress must have had every edge that fell due before it, because the lanes
  // take the restart at that edge and never earlier.
  task automatic count_fall_edges();
    for (int k = 0; k < 4; k++) begin
      @(posedge clk_trc);
      fall_edges[k] = $realtime;
      fall_edge_count = k + 1;
      if (k == RESTART_EDGE - 1 && restart_watch) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (lane_edges[lane] != 0 && $realtime - lane_last_edge[lane] > TRC_PERIOD / 2.0 + EDGE_TOLERANCE) begin
            fail($sformatf("lane %0d stopped after edge %0d of a word, %0.2f ns before clk_trc edge %0d after the fall",
                           lane, lane_edges[lane], $realtime - lane_last_edge[lane], RESTART_EDGE));
          end
        end
      end
    end
  endtask

  // First data change after a given time, or -1
  function automatic realtime change_after(int lane, realtime from);
    for (int i = 0; i < lane_change[lane].size(); i++) begin
      if (lane_change[lane][i] > from) begin
        return lane_change[lane][i];
      end
    end
    return -1.0;
  endfunction

  // Pair the two lanes' halves and judge the word
  function automatic void combine_lanes();
    while (lane_queue[0].size() != 0 && lane_queue[1].size() != 0) begin
      lane_word_t low;
      lane_word_t high;
      bit [63:0]  word;
      bit         after_reset;
      low = lane_queue[0].pop_front();
      high = lane_queue[1].pop_front();

      if (low.start - high.start > LANE_SKEW || high.start - low.start > LANE_SKEW) begin
        fail($sformatf("lane words start %0.2f ns apart", low.start - high.start));
      end
      if (low.whole != high.whole || low.control != high.control) begin
        fail($sformatf("the lanes disagree on the framing of the word started at %t", low.start));
      end
      if (low.data_word) begin
        data_state = low.whole ? DATA_WHOLE : DATA_CUT;
        data_fourth_at = low.last;
      end
      if (!low.whole || !high.whole) begin
        cut_words++;
        continue;
      end

      for (int k = 0; k < 4; k++) begin
        word[16 * k +: 16] = {high.bits[8 * k +: 8], low.bits[8 * k +: 8]};
      end
      words_judged++;

      // Window of every edge of a whole word
      if (!low.held) begin
        fail($sformatf("word %016h started at %t: lane 0 %s, inside the %0.1f ns hold window",
                       word, low.start, low.note, HOLD_WINDOW));
      end
      if (!high.held) begin
        fail($sformatf("word %016h started at %t: lane 1 %s, inside the %0.1f ns hold window",
                       word, high.start, high.note, HOLD_WINDOW));
      end

      // Interface, Trace port: the first word after a pause or a reset is a control word
      after_reset = restart_due && low.start > reset_fall_at;
      if (low.control) begin
        if (word[63:56] != CONTROL_TAG || word[47:32] != 16'd0
            || (word[55:48] != CONTROL_RESUME && word[55:48] != CONTROL_RESTART)) begin
          fail($sformatf("control word %016h started at %t is malformed", word, low.start));
        end else if (after_reset) begin
          if (word[55:48] != CONTROL_RESTART || word[31:0] != 32'd0) begin
            fail($sformatf("first word after the reset is %016h, not a restart word with count 0", word));
          end
          restart_due = 0;
          restart_words++;
          expect_now = expect_next;
          ring_received = 0;
        end else if (word[55:48] != CONTROL_RESUME) begin
          fail($sformatf("restart word %016h at %t without a reset", word, low.start));
        end else if (word[31:0] != 32'(ring_received)) begin
          fail($sformatf("resume word %016h counts %0d ring words, %0d were sent since the restart",
                         word, word[31:0], ring_received));
        end
      end else if (after_reset) begin
        fail($sformatf("ring word %016h at %t came before the restart word", word, low.start));
      end else begin
        if (ring_received >= expect_now.size()) begin
          fail($sformatf("ring word %016h at %t was not expected", word, low.start));
        end else if (word != expect_now[ring_received]) begin
          fail($sformatf("ring word %0d since the restart is %016h, expected %016h",
                         ring_received, word, expect_now[ring_received]));
        end
        ring_received++;
      end
    end
  endfunction

  // Close the current word of a lane
  function automatic void finish_word(int lane, bit whole);
    lane_word[lane].whole = whole;
    lane_queue[lane].push_back(lane_word[lane]);
    lane_edges[lane] = 0;
    combine_lanes();
  endfunction

  // Judge the hold window after an edge once it has passed
  task automatic window_after(int lane, int edge_index, realtime at);
    realtime change;
    #(HOLD_WINDOW);
    change = change_after(lane, at - 0.0005);
    if (change >= 0.0 && change < at + HOLD_WINDOW) begin
      if (lane_word[lane].held) begin
        lane_word[lane].note = $sformatf("data changed %0.2f ns after edge %0d", change - at, edge_index + 1);
      end
      lane_word[lane].held = 0;
      if (lane_word[lane].data_word && lane == 0 && data_first_change < 0.0) begin
        data_first_change = change - at;
      end
    end
    if (edge_index == 3) begin
      finish_word(lane, 1'b1);
    end
  endtask

  // Fall of rst_trc_n at a planned time, held its minimum length and released at a falling clk_trc edge
  // Specification, Resets: words not completely sent before the restart word are lost, so the restarted log holds
  // the two start syncs alone, with the counts held since the event.
  task automatic trace_reset_at(realtime at);
    #(at - $realtime);
    rst_trc_n = 1'b0;
    trace_fall_at = $realtime;
    reset_fall_at = $realtime;
    restart_due = 1;
    expect_next = '{sync_word(0, ev_icount[0]), sync_word(1, ev_icount[1])};
    restart_watch = !test_mode;
    fall_edge_count = 0;
    restart_word_started = '{0, 0};
    last_unit_edge = '{-1.0, -1.0};
    late_changes[0].delete();
    late_changes[1].delete();
    fork
      count_fall_edges();
    join_none
    #(real'(TRC_RESET_CYCLES) * TRC_PERIOD);
    @(negedge clk_trc);
    rst_trc_n = 1'b1;
    trace_reset_done = 1;
  endtask

  // Decode one lane clock edge
  // A gap over 15 ns is a pause, after which a falling edge ends a cut word and carries no data.
  task automatic lane_edge(int lane, logic clock, logic [7:0] data);
    realtime now;
    realtime gap;
    realtime change;
    int      index;
    now = $realtime;
    if ($isunknown(clock) || $isunknown(lane_clock_before[lane]) || clock === lane_clock_before[lane]) begin
      lane_clock_before[lane] = clock;
      return;
    end
    lane_clock_before[lane] = clock;
    if (power_up_watch) begin
      power_up_edges[lane]++;
      power_up_last[lane] = now;
      return;
    end
    gap = now - lane_last_edge[lane];
    lane_last_edge[lane] = now;

    if (gap > PAUSE_GAP) begin
      if (lane_edges[lane] != 0) begin
        finish_word(lane, 1'b0);
      end
      lane_after_pause[lane] = 1;
      if (clock === 1'b0) begin
        return;
      end
    end

    // Judge a data edge against the restart edge
    if (restart_watch && !restart_word_started[lane]) begin
      if (lane_edges[lane] == 0 && trace_reset_done) begin
        restart_word_started[lane] = 1;
        judge_late_changes(lane, now - TRC_PERIOD / 2.0 - EDGE_TOLERANCE);
      end else if (fall_edge_count >= RESTART_EDGE && now > fall_edges[RESTART_EDGE - 1]) begin
        fail($sformatf("lane %0d carries edge %0d of a word %0.2f ns after rising clk_trc edge %0d after the fall",
                       lane, lane_edges[lane] + 1, now - fall_edges[RESTART_EDGE - 1], RESTART_EDGE));
      end else if (now > trace_fall_at) begin
        last_unit_edge[lane] = now;
      end
    end

    // Start a word
    if (lane_edges[lane] == 0) begin
      lane_word[lane].bits = '0;
      lane_word[lane].control = lane_after_pause[lane];
      lane_word[lane].whole = 0;
      lane_word[lane].held = 1;
      lane_word[lane].data_word = 0;
      lane_word[lane].start = now;
      lane_word[lane].note = "";
      lane_after_pause[lane] = 0;
      if (clock !== 1'b1) begin
        fail($sformatf("lane %0d starts a word with a falling edge", lane));
      end
      if (!lane_word[lane].control && data_armed[lane]) begin
        lane_word[lane].data_word = 1;
        data_armed[lane] = 0;
      end
    end

    // Take the byte and judge the window before the edge
    index = lane_edges[lane];
    if ($isunknown(data)) begin
      fail($sformatf("lane %0d data unknown at edge %0d", lane, index + 1));
    end
    lane_word[lane].bits[8 * index +: 8] = data;
    lane_word[lane].last = now;
    change = change_after(lane, now - HOLD_WINDOW);
    if (change >= 0.0) begin
      if (lane_word[lane].held) begin
        lane_word[lane].note = $sformatf("data changed %0.2f ns before edge %0d", now - change, index + 1);
      end
      lane_word[lane].held = 0;
    end
    lane_edges[lane] = index + 1;

    // Place the reset from the data word's third edge
    if (lane == 0 && lane_word[lane].data_word && index == 2 && sweep_armed) begin
      sweep_armed = 0;
      fork
        trace_reset_at(now + TRC_PERIOD + sweep_offset);
      join_none
    end

    fork
      window_after(lane, index, now);
    join_none
  endtask

  always @(trc_clk0) lane_edge(0, trc_clk0, trc_d0);
  always @(trc_clk1) lane_edge(1, trc_clk1, trc_d1);

  // End the watch of the restart edge
  function automatic void end_restart_watch();
    for (int lane = 0; lane < 2; lane++) begin
      if (!restart_word_started[lane]) begin
        judge_late_changes(lane, $realtime);
      end
    end
    restart_watch = 0;
  endfunction

  // Rising clk_trc edge after the fall that launched the last unit of lane 0 before the restart
  function automatic string last_launch();
    if (last_unit_edge[0] < 0.0 || last_unit_edge[0] - TRC_PERIOD / 2.0 < trace_fall_at) begin
      return "no unit launched after the fall";
    end
    for (int k = 0; k < fall_edge_count; k++) begin
      if (last_unit_edge[0] - TRC_PERIOD / 2.0 - fall_edges[k] < EDGE_TOLERANCE
          && fall_edges[k] - last_unit_edge[0] + TRC_PERIOD / 2.0 < EDGE_TOLERANCE) begin
        return $sformatf("last unit launched at rising clk_trc edge %0d after the fall", k + 1);
      end
    end
    return "last unit launched between clk_trc edges";
  endfunction

  // Register write with the four-phase handshake
  task automatic write_register(bit [7:0] address, bit [31:0] data);
    bit acked;
    acked = 0;
    @(negedge clk_dbg);
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    repeat (100) begin
      @(negedge clk_dbg);
      if (reg_ack === 1'b1) begin
        acked = 1;
        break;
      end
    end
    reg_req = 1'b0;
    repeat (100) begin
      @(negedge clk_dbg);
      if (reg_ack === 1'b0) begin
        break;
      end
    end
    if (!acked) begin
      fail($sformatf("write of %08h to %02h got no reg_ack", data, address));
    end
  endtask

  // Reset every domain and configure
  // test_mode changes only while every reset is asserted.
  task automatic start_scenario(bit mode);
    bit synced;
    for (int ch = 0; ch < 2; ch++) begin
      ev_valid[ch] = 1'b0;
      ev_icount[ch] = ICOUNT_BASE[ch];
    end
    rst_core_n = 1'b0;
    rst_trc_n = 1'b0;
    rst_dbg_n = 1'b0;
    restart_watch = 0;
    reset_fall_at = $realtime;
    restart_due = 1;
    expect_next = '{sync_word(0, ev_icount[0]), sync_word(1, ev_icount[1])};
    #100.0;
    test_mode = mode;
    #300.0;
    @(negedge clk_trc);
    rst_trc_n = 1'b1;
    @(negedge clk_dbg);
    rst_dbg_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;

    write_register(REG_FLUSH_IDLE, 32'd1);

    // Both start syncs leave before the event
    synced = 0;
    for (int waited = 0; waited < WAIT_LIMIT_NS && !synced; waited += 10) begin
      #10.0;
      synced = !restart_due && ring_received >= 2;
    end
    if (!synced) begin
      fail("no restart word and start syncs after the reset");
    end
    #200.0;
  endtask

  // Raise channel 0's count by the delta, then offer the event
  task automatic send_event();
    int left;
    left = EVENT_DELTA;
    while (left > 0) begin
      @(negedge clk_core);
      ev_icount[0] = ev_icount[0] + 48'(left > 4 ? 4 : left);
      left -= left > 4 ? 4 : left;
    end
    data_armed = '{1, 1};
    data_state = DATA_NONE;
    data_fourth_at = -1.0;
    data_first_change = -1.0;
    expect_now.push_back(first_event_word());
    expect_now.push_back(second_event_word());

    // Ready is a register, so its value at a falling edge holds at the next rising edge
    for (int cycle = 0; cycle < 1000; cycle++) begin
      @(negedge clk_core);
      if (ev0_ready === 1'b1) begin
        break;
      end
    end
    ev_type[0] = EVENT_TYPE;
    ev_addr[0] = EVENT_ADDR;
    ev_value[0] = EVENT_VALUE;
    ev_valid[0] = 1'b1;
    @(negedge clk_core);
    ev_valid[0] = 1'b0;
  endtask

  function automatic string signed_ns(real value);
    return value < 0.0 ? $sformatf("-%0.2f", -value) : $sformatf("+%0.2f", value);
  endfunction

`ifdef RPL_FORCE_START
  // Power-up with the lane dividers in their worst start state
  // Lane 0's clock starts high and lane 1's low, the lane reset's two stages start released, a unit is due and the
  // next launch is decided, so both lanes toggle once more after the fall. The start state is forced at time 0 and
  // released at once: the flops keep it until their own next edge. rst_trc_n falls at 1 ns, before the first clk_trc
  // edge, as at a power-on. The forces name flops of the RTL hierarchy, so the case is built only with
  // RPL_FORCE_START, which the project's reset bench targets define.
  task automatic power_up();
    realtime first_rise;
    realtime limit;
    power_up_watch = 1;
    rst_trc_n = 1'b1;
    force dut.u_reset_lane.first_stage = 1'b1;
    force dut.u_reset_lane.second_stage = 1'b1;
    force dut.u_drain.u_serializer.lane_clear = 1'b0;
    force dut.u_drain.u_serializer.unit_count = 2'd1;
    force dut.u_drain.u_serializer.toggle = 1'b1;
    force dut.u_drain.u_serializer.launch_history = 2'b11;
    force dut.u_drain.u_serializer.u_request_sync.first_stage = 1'b0;
    force dut.u_drain.u_serializer.u_request_sync.q = 1'b0;
    force dut.u_drain.u_lane0.lane_clock = 1'b1;
    force dut.u_drain.u_lane1.lane_clock = 1'b0;
    #0.2;
    release dut.u_reset_lane.first_stage;
    release dut.u_reset_lane.second_stage;
    release dut.u_drain.u_serializer.lane_clear;
    release dut.u_drain.u_serializer.unit_count;
    release dut.u_drain.u_serializer.toggle;
    release dut.u_drain.u_serializer.launch_history;
    release dut.u_drain.u_serializer.u_request_sync.first_stage;
    release dut.u_drain.u_serializer.u_request_sync.q;
    release dut.u_drain.u_lane0.lane_clock;
    release dut.u_drain.u_lane1.lane_clock;
    #0.8;
    rst_trc_n = 1'b0;
    @(posedge clk_trc);
    first_rise = $realtime;
    limit = first_rise + POWER_UP_LAST_EDGE * TRC_PERIOD + EDGE_TOLERANCE;
    repeat (6) @(posedge clk_trc);
    for (int lane = 0; lane < 2; lane++) begin
      if (power_up_last[lane] > limit) begin
        fail($sformatf("power-up: lane %0d clock made an edge %0.2f ns after the first rising clk_trc edge in reset, past the third falling edge",
                       lane, power_up_last[lane] - first_rise));
      end
    end
    if (trc_clk0 !== 1'b0 || trc_clk1 !== 1'b0) begin
      fail($sformatf("power-up: lane clocks %b and %b, not both low, six clk_trc edges into the reset", trc_clk0, trc_clk1));
    end
    if (power_up_edges[0] == 0 && power_up_edges[1] == 0) begin
      fail("power-up: no lane clock edge after the forced start state, so the start state did not take");
    end
    $display("%t trace_reset: power-up: %0d and %0d lane clock edges, the last %0.2f and %0.2f ns after the first rising clk_trc edge in reset%s",
             $realtime, power_up_edges[0], power_up_edges[1],
             power_up_last[0] < 0.0 ? 0.0 : power_up_last[0] - first_rise,
             power_up_last[1] < 0.0 ? 0.0 : power_up_last[1] - first_rise,
             errors != 0 ? ", FAILED" : "");
    lane_clock_before = '{trc_clk0, trc_clk1};
    power_up_watch = 0;
  endtask
`endif

  // Overall time limit
  initial begin
    #5ms;
    fail("time limit reached");
    $display("TRACE_RESET FAIL: time limit, %0d errors", errors);
    $display("BENCH FAIL");
    $finish;
  end

  int           whole_cases = 0;
  int           cut_cases = 0;
  int           failed_cases = 0;
  int           test_mode_cases = 0;

  // One fall of rst_trc_n at a planned time from the data word's fourth edge
  task automatic sweep_point(bit mode, real offset);
    int    errors_before;
    bit    done;
    string follow;
    string mode_label;
    string launch_note;

    errors_before = errors;
    mode_label = mode ? "test mode, " : "";
    start_scenario(mode);
    sweep_offset = offset;
    sweep_armed = 1;
    trace_reset_done = 0;
    send_event();
    for (int waited = 0; waited < WAIT_LIMIT_NS && !trace_reset_done; waited += 10) begin
      #10.0;
    end
    if (!trace_reset_done) begin
      fail("the data word never reached its third edge, so no reset was placed");
    end
    done = 0;
    for (int waited = 0; waited < WAIT_LIMIT_NS && !done; waited += 10) begin
      #10.0;
      done = !restart_due && ring_received >= 2;
    end
    if (!done) begin
      fail("no restart word and start syncs after rst_trc_n");
    end
    follow = done ? "restart word and both start syncs follow" : "no restart word";
    #100.0;
    launch_note = mode ? "" : $sformatf("; %s", last_launch());
    if (!mode) begin
      end_restart_watch();
    end

    if (data_state == DATA_WHOLE) begin
      whole_cases++;

      // Check that the fall landed where it was planned, 10 ns after the third edge plus the offset
      if (trace_fall_at - data_fourth_at - offset > 0.001 || data_fourth_at + offset - trace_fall_at > 0.001) begin
        fail($sformatf("the fourth edge came at %t, not 10 ns after the third, so the fall missed its place",
                       data_fourth_at));
      end
      $display("%t trace_reset: %sfall at 4th edge %s ns: data word whole, %s; %s%s%s",
               $realtime, mode_label, signed_ns(trace_fall_at - data_fourth_at),
               data_first_change < 0.0 ? "data held through every window"
                                       : $sformatf("lane 0 data changed %0.2f ns after its last edge", data_first_change),
               follow, launch_note, errors != errors_before ? ", FAILED" : "");
    end else begin
      cut_cases++;
      $display("%t trace_reset: %sfall at 4th edge %s ns (planned): data word %s; %s%s%s",
               $realtime, mode_label, signed_ns(offset),
               data_state == DATA_CUT ? "cut before its fourth edge" : "never started",
               follow, launch_note, errors != errors_before ? ", FAILED" : "");
      if (data_state == DATA_NONE) begin
        fail("the data word never reached the port");
      end
    end
    if (errors != errors_before) begin
      failed_cases++;
    end
    if (mode) begin
      test_mode_cases++;
    end
  endtask

  initial begin
    int  errors_before;
    bit  done;

    $display("trace_reset: clk_core %0.2f ns, event type %0d at %08h, value %016h, delta %0d",
             core_period, EVENT_TYPE, EVENT_ADDR, EVENT_VALUE, EVENT_DELTA);

    // Power-up
`ifdef RPL_FORCE_START
    power_up();
    if (errors != 0) begin
      failed_cases++;
    end
`else
    $display("trace_reset: power-up case not built: it forces flops by their RTL names, and RPL_FORCE_START is not defined");
`endif

    // Whole scenario without the reset
    errors_before = errors;
    start_scenario(1'b0);
    send_event();
    done = 0;
    for (int waited = 0; waited < WAIT_LIMIT_NS && !done; waited += 10) begin
      #10.0;
      done = ring_received >= 4;
    end
    if (!done) begin
      fail($sformatf("the event's two ring words did not both leave the port (%0d ring words)", ring_received));
    end
    $display("%t trace_reset: no reset: %0d ring words, data word %s%s", $realtime, ring_received,
             data_state == DATA_WHOLE ? "whole" : "missing", errors != errors_before ? ", FAILED" : "");
    if (errors != errors_before) begin
      failed_cases++;
    end

    // Sweep rst_trc_n across the data word's fourth edge
    for (int point = 0; point < SWEEP_POINTS; point++) begin
      sweep_point(1'b0, SWEEP_FIRST + real'(point) * SWEEP_STEP);
    end

    // Test mode
    // Specification, Modes, and Integration notes, Test: with test_mode = 1 and scan_en = 0 the block works as in
    // the functional mode, except that each reset acts straight from its port. A drain restart must still cut or
    // finish the word on the port, every whole word must hold its data through its windows, and a restart word
    // must follow. The edge count of the lanes does not apply.
    $display("trace_reset: test mode, each reset straight from its port");
    foreach (TEST_MODE_OFFSETS[i]) begin
      sweep_point(1'b1, TEST_MODE_OFFSETS[i]);
    end

    $display("trace_reset: %0d words judged, %0d cut words, %0d restart words", words_judged, cut_words, restart_words);
    if (errors == 0 && test_mode_cases == $size(TEST_MODE_OFFSETS)) begin
      $display("TRACE_RESET PASS: %0d offsets, %0d in test mode, %0d whole, %0d cut, 0 failed",
               SWEEP_POINTS + test_mode_cases, test_mode_cases, whole_cases, cut_cases);
      $display("BENCH PASS");
    end else begin
      $display("TRACE_RESET FAIL: %0d offsets, %0d in test mode, %0d whole, %0d cut, %0d failed, %0d errors",
               SWEEP_POINTS + test_mode_cases, test_mode_cases, whole_cases, cut_cases, failed_cases, errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
