diff -ruN a/tb/rpl_tb.sv b/tb/rpl_tb.sv
--- a/tb/rpl_tb.sv	2026-12-25 14:06:35.488594825 +0000
+++ b/tb/rpl_tb.sv	2026-12-25 15:22:15.622373561 +0000
@@ -212,6 +212,13 @@
   longint     cycle = 0;
   longint     first_accept_cycle = 0;
 
+  // Events offered at every edge of a span of cycles, and the events
+  // accepted while a flush case is logged
+  longint     stream_from [2] = '{default: -1};
+  longint     stream_until [2] = '{default: -1};
+  bit         case_logging = 0;
+  rpl_event   case_events [$];
+
   // Ready must stay low in these windows
   // Monitors read these flags, never the reset nets: a reset net sampled
   // in a clocked process as well as used asynchronously in the design is
@@ -449,6 +456,9 @@
       if (first_accept_cycle < 0) begin
         first_accept_cycle = cycle;
       end
+      if (case_logging) begin
+        case_events.push_back(e);
+      end
       offered[ch] = 1'b0;
     end
 
@@ -466,6 +476,10 @@
         end else if (traffic[ch] != TRAFFIC_NONE) begin
           current[ch] = next_event(ch);
           holding[ch] = 1'b1;
+        end else if (cycle >= stream_from[ch] && cycle <= stream_until[ch]) begin
+          current[ch] = new(1'(ch), TYPE_IRQ, 32'(rng.next()), rng.next());
+          current[ch].gap = 0;
+          holding[ch] = 1'b1;
         end
         if (holding[ch]) begin
           gap_left[ch] = current[ch].gap;
@@ -622,8 +636,11 @@
   realtime    reg_ack_time = 0.0;
   int         reg_accesses = 0;
 
+  rpl_control control = new();
+
   function automatic void reset_expectations();
-    expect_ctrl = 32'h3;
+    control.reset();
+    expect_ctrl = control.read();
     expect_flush = 32'h40;
     expect_watermark = 32'h600;
     expect_irq_en = 3'b000;
@@ -708,7 +725,12 @@
       return;
     end
     case (addr & 8'hFC)
-      REG_CTRL:       expect_ctrl = data & 32'h3;
+      REG_CTRL: begin
+        if (control.write(data)) begin
+          flush_written(reg_request_time, reg_ack_time);
+        end
+        expect_ctrl = control.read();
+      end
       REG_FLUSH_IDLE: expect_flush = data & 32'hFFFF;
       REG_WATERMARK:  expect_watermark = data & 32'hFFF;
       REG_IRQ_EN: begin
@@ -729,7 +751,7 @@
 
   // Read back every writable register against the testbench's copy
   task automatic check_registers(input string what);
-    reg_expect(REG_ID, ID_VALUE, what);
+    reg_expect(REG_ID, MODEL_ID, what);
     reg_expect(REG_CTRL, expect_ctrl, what);
     reg_expect(REG_FLUSH_IDLE, expect_flush, what);
     reg_expect(REG_WATERMARK, expect_watermark, what);
@@ -1038,19 +1060,9 @@
   int         status_near_fall = 0;
   realtime    status_only_edge = -1.0;
 
-  function automatic void judge_status_read(bit [31:0] data, realtime requested, realtime acknowledged);
+  function automatic bit access_window(realtime requested, realtime acknowledged, output realtime first, output realtime last);
     realtime request_edge;
     realtime ack_edge;
-    realtime first;
-    realtime last;
-    int      candidates;
-    int      seen [2];
-    bit      unknown;
-    bit      near_rise;
-    bit      near_fall;
-    realtime only_edge;
-
-    status_only_edge = -1.0;
     request_edge = -1.0;
     ack_edge = -1.0;
     foreach (dbg_edges[i]) begin
@@ -1064,7 +1076,31 @@
     first = request_edge < 0.0 ? -1.0
           : edge_after(1'b0, request_edge - (edge_at(1'b0, request_edge) ? 2.0 * SAME_INSTANT : 0.0), REQUEST_EDGES);
     last = ack_edge - real'(ACK_EDGES - 1) * dbg_period;
-    if (first < 0.0 || ack_edge < 0.0 || core_edges.size() == 0 || core_edges[0] > first - SAME_INSTANT) begin
+    return first >= 0.0 && ack_edge >= 0.0 && core_edges.size() != 0 && core_edges[0] <= first - SAME_INSTANT;
+  endfunction
+
+  // Number of the logged clk_core edge at a time, or -1
+  function automatic longint cycle_at(realtime at);
+    foreach (core_edges[i]) begin
+      if (core_edges[i] > at - SAME_INSTANT && core_edges[i] < at + SAME_INSTANT) begin
+        return cycle - longint'(core_edges.size() - 1 - i);
+      end
+    end
+    return -1;
+  endfunction
+
+  function automatic void judge_status_read(bit [31:0] data, realtime requested, realtime acknowledged);
+    realtime first;
+    realtime last;
+    int      candidates;
+    int      seen [2];
+    bit      unknown;
+    bit      near_rise;
+    bit      near_fall;
+    realtime only_edge;
+
+    status_only_edge = -1.0;
+    if (!access_window(requested, acknowledged, first, last)) begin
       status_unjudged++;
       return;
     end
@@ -1122,6 +1158,70 @@
     end
   endfunction
 
+  // Every FLUSH write must bring out each event accepted up to the edge
+  // after its own. The write's edge is known only within its window, so
+  // the bound is the window's first edge plus one. A reset or a drain
+  // restart before the events are out discards them, and ends the check.
+  typedef struct {
+    longint  bound;
+    realtime deadline;
+    int      epoch;
+  } flush_due_t;
+
+  localparam realtime FLUSH_DEADLINE = 250000.0;
+
+  flush_due_t flush_dues [$];
+  int         flush_writes = 0;
+  int         flush_writes_idle_off = 0;
+  int         flush_dues_met = 0;
+  int         flush_dues_dropped = 0;
+  realtime    flush_first_edge = 0.0;
+  realtime    flush_last_edge = 0.0;
+
+  function automatic void flush_written(realtime requested, realtime acknowledged);
+    realtime first;
+    realtime last;
+    flush_writes++;
+    if (!access_window(requested, acknowledged, first, last)) begin
+      fail("the window of a FLUSH write is not in the edge log");
+      return;
+    end
+    flush_first_edge = first;
+    flush_last_edge = last;
+    if (expect_flush == 0) begin
+      flush_writes_idle_off++;
+    end
+    flush_dues.push_back('{cycle_at(first) + 1, $realtime + FLUSH_DEADLINE, board.epoch});
+  endfunction
+
+  function automatic bit accepted_by(longint bound);
+    for (int ch = 0; ch < 2; ch++) begin
+      if (board.expected[ch].size() != 0 && board.expected[ch][0].cycle <= bound) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  initial begin
+    forever begin
+      #500;
+      while (flush_dues.size() != 0) begin
+        if (!accepted_by(flush_dues[0].bound)) begin
+          flush_dues_met++;
+        end else if (flush_dues[0].epoch != board.epoch) begin
+          flush_dues_dropped++;
+        end else if ($realtime > flush_dues[0].deadline) begin
+          fail($sformatf("events accepted up to cycle %0d still not out %0.0f ns after their FLUSH write",
+                         flush_dues[0].bound, FLUSH_DEADLINE));
+        end else begin
+          break;
+        end
+        void'(flush_dues.pop_front());
+      end
+    end
+  end
+
   // Check that each event taken at the first ready edge is matched, not lost
   initial begin
     forever begin
@@ -1569,17 +1669,29 @@
     fill_start = $realtime;
     edges_before = lane0_edge_count;
 
-    // Count until ready first falls with both channels offering
-    while (!rate_done) begin
-      @(posedge clk_core);
-      if (cycle - rate_start > 20000) begin
-        fail("ready never fell with both channels valid every cycle");
-        rate_armed = 1'b0;
-        rate_done = 1'b1;
-        rate_end = cycle;
+    // Count until ready first falls with both channels offering, with FLUSH
+    // writes along the way that must not cost a cycle
+    fork
+      begin
+        while (!rate_done) begin
+          @(posedge clk_core);
+          if (cycle - rate_start > 20000) begin
+            fail("ready never fell with both channels valid every cycle");
+            rate_armed = 1'b0;
+            rate_done = 1'b1;
+            rate_end = cycle;
+          end
+        end
+        fill_end = $realtime;
+      end
+      while (!rate_done) begin
+        wait_core(100);
+        if (!rate_done) begin
+          reg_write(REG_CTRL, 32'h7);
+        end
       end
-    end
-    fill_end = $realtime;
+    join
+    note($sformatf("workload: %0d FLUSH writes during the fill", flush_writes));
     start_cycle = rate_start;
     fall_cycle = rate_end;
     taken[0] = rate_taken[0];
@@ -1601,10 +1713,12 @@
       fail($sformatf("accept_rate %0.4f below 1.0", rate));
     end
 
-    // Drain the ring completely
+    // Drain the ring completely, the last partial word by a FLUSH write
+    reg_write(REG_FLUSH_IDLE, 32'd0);
     stop_traffic();
     set_steps(0, 0);
     note("workload: draining the ring");
+    reg_write(REG_CTRL, 32'h7);
     wait_decoded(200);
     #3000;
     if (irq !== 1'b1) begin
@@ -1725,6 +1839,278 @@
                    board.mid_word_zero, board.mid_word_control, board.long_repeats));
   endtask
 
+  // Software flush cases
+
+  localparam int FROM_START = -1000;
+  localparam int NO_EVENTS = -2000;
+
+  int         flush_cases = 0;
+  int         flush_cases_placed = 0;
+  int         flush_pads_late = 0;
+
+  // Empty the open word and let every record out, then turn the idle flush off
+  task automatic flush_clean();
+    reg_write(REG_FLUSH_IDLE, 32'd1);
+    wait_decoded();
+    wait_core(50);
+    reg_write(REG_FLUSH_IDLE, 32'd0);
+  endtask
+
+  function automatic realtime time_of_cycle(longint number);
+    longint  back;
+    int      index;
+    realtime found;
+    back = cycle - number;
+    found = -1.0;
+    if (back >= 0 && back < longint'(core_edges.size())) begin
+      index = core_edges.size() - 1 - int'(back);
+      found = core_edges[index];
+    end
+    return found;
+  endfunction
+
+  function automatic logic [1:0] ready_at_cycle(longint number);
+    longint     back;
+    int         index;
+    logic [1:0] value;
+    back = cycle - number;
+    value = 2'bxx;
+    if (back >= 0 && back < longint'(core_ready_log.size())) begin
+      index = core_ready_log.size() - 1 - int'(back);
+      value = core_ready_log[index];
+    end
+    return value;
+  endfunction
+
+  // Write CTRL and place events against the edge that the write is expected
+  // to be performed at, the third clk_core edge after the clk_dbg edge that
+  // takes reg_req. A channel with from at FROM_START already offers at
+  // every edge and stops after W + upto. Any other channel offers from
+  // W + from to W + upto. The outcome is judged from the edges that really
+  // took the write and the events, so an aim that misses only weakens the case.
+  task automatic aimed_write(bit [31:0] value, int from [2], int upto [2], output realtime requested,
+                             output realtime acknowledged);
+    fork
+      reg_write(REG_CTRL, value);
+      begin
+        longint aim;
+        wait (reg_req === 1'b1);
+        @(posedge clk_dbg);
+        aim = cycle + longint'(REQUEST_EDGES);
+        for (int ch = 0; ch < 2; ch++) begin
+          if (upto[ch] != NO_EVENTS) begin
+            if (from[ch] != FROM_START) begin
+              stream_from[ch] = aim + longint'(from[ch]) - 1;
+            end
+            stream_until[ch] = aim + longint'(upto[ch]) - 1;
+          end
+        end
+      end
+    join
+    requested = reg_request_time;
+    acknowledged = reg_ack_time;
+  endtask
+
+  // Edges that may have performed a write: the one before ready fell on a
+  // channel that the write disabled, or else every edge of its window
+  function automatic void write_edges(realtime requested, realtime acknowledged, bit [1:0] cleared,
+                                      ref longint candidates [$]);
+    realtime first;
+    realtime last;
+    candidates.delete();
+    if (!access_window(requested, acknowledged, first, last)) begin
+      return;
+    end
+    for (int ch = 0; ch < 2; ch++) begin
+      if (cleared[ch] && candidates.size() == 0) begin
+        foreach (core_edges[i]) begin
+          if (core_edges[i] > requested && core_ready_log[i][ch] === 1'b0) begin
+            longint     fall;
+            logic [1:0] before_fall;
+            fall = cycle - longint'(core_edges.size() - 1 - i);
+            before_fall = ready_at_cycle(fall - 1);
+            if (before_fall[ch] !== 1'b1) begin
+              break;
+            end
+            if (time_of_cycle(fall - 2) > first - SAME_INSTANT && time_of_cycle(fall - 2) < last + SAME_INSTANT) begin
+              candidates.push_back(fall - 2);
+            end else begin
+              fail($sformatf("ready of ch%0d fell at %0.2f ns, outside the window of the CTRL write (%0.2f to %0.2f ns)",
+                             ch, time_of_cycle(fall - 1), first, last));
+            end
+            break;
+          end
+        end
+      end
+    end
+    if (candidates.size() == 0) begin
+      foreach (core_edges[i]) begin
+        if (core_edges[i] > first - SAME_INSTANT && core_edges[i] < last + SAME_INSTANT) begin
+          candidates.push_back(cycle - longint'(core_edges.size() - 1 - i));
+        end
+      end
+    end
+  endfunction
+
+  // One flush case from an empty open word with FLUSH_IDLE at 0. An early
+  // CTRL write, if given, comes first with its own events.
+  task automatic flush_case(string what, bit [31:0] ctrl, int lead, int from [2], int upto [2],
+                            bit early = 1'b0, bit [31:0] early_ctrl = 32'd0,
+                            int early_upto [2] = '{NO_EVENTS, NO_EVENTS}, bit watch_empty = 1'b0);
+    longint    start_cycle;
+    longint    early_edges [$];
+    longint    last_edges [$];
+    bit [1:0]  enables;
+    bit [1:0]  early_cleared;
+    bit [1:0]  cleared;
+    realtime   requested;
+    realtime   acknowledged;
+    realtime   early_requested;
+    realtime   early_acknowledged;
+    int        held [2];
+    bit        matched;
+    string     expected;
+    int        from_start [2] = '{FROM_START, FROM_START};
+
+    flush_cases++;
+    note($sformatf("flush: %s", what));
+    case_events.delete();
+    case_logging = 1'b1;
+    start_cycle = cycle;
+    enables = expect_ctrl[1:0];
+
+    // Bursts that run from before the writes
+    for (int ch = 0; ch < 2; ch++) begin
+      if (from[ch] == FROM_START && (upto[ch] != NO_EVENTS || (early && early_upto[ch] != NO_EVENTS))) begin
+        stream_from[ch] = cycle + 1;
+        stream_until[ch] = cycle + 1000000;
+      end
+    end
+    wait_core(lead);
+
+    early_cleared = 2'b00;
+    if (early) begin
+      early_cleared = enables & ~early_ctrl[1:0];
+      aimed_write(early_ctrl, from_start, early_upto, early_requested, early_acknowledged);
+      write_edges(early_requested, early_acknowledged, early_cleared, early_edges);
+      enables = early_ctrl[1:0];
+    end else begin
+      early_edges.push_back(-1);
+    end
+    cleared = enables & ~ctrl[1:0];
+    if (watch_empty) begin
+      reg_write(REG_IRQ_EN, 32'(IRQ_DRAIN_EMPTY));
+      wait_core(10);
+    end
+    fork
+      aimed_write(ctrl, from, upto, requested, acknowledged);
+
+      // The record must leave, and irq from drain empty stay low until it has
+      if (watch_empty) begin
+        longint  from_cycle;
+        bit      seen_low;
+        bit      reported;
+        realtime left_at;
+        realtime limit;
+        wait (reg_req === 1'b1);
+        from_cycle = cycle + 20;
+        seen_low = 1'b0;
+        reported = 1'b0;
+        left_at = -1.0;
+        limit = $realtime + 20000.0;
+        while ($realtime < limit && (left_at < 0.0 || $realtime < left_at + 40.0 * core_period)) begin
+          @(posedge clk_core);
+          if (left_at < 0.0 && case_events.size() != 0 && board.pending(0) == 0 && board.pending(1) == 0) begin
+            left_at = $realtime;
+          end
+          if (cycle >= from_cycle && left_at < 0.0) begin
+            if (irq === 1'b1 && !reported) begin
+              fail($sformatf("irq (DRAIN_EMPTY) high with the flushed record not yet out of the port (%s)", what));
+              reported = 1'b1;
+            end else if (irq === 1'b0) begin
+              seen_low = 1'b1;
+            end
+          end
+        end
+        if (left_at < 0.0) begin
+          fail($sformatf("the flushed record did not leave the port with FLUSH_IDLE 0 (%s)", what));
+        end else if (irq !== 1'b1) begin
+          fail($sformatf("irq (DRAIN_EMPTY) still low 40 clk_core cycles after the flushed record left (%s)", what));
+        end
+        if (!seen_low) begin
+          fail($sformatf("irq (DRAIN_EMPTY) never fell while the flushed record drained (%s)", what));
+        end
+      end
+    join
+    write_edges(requested, acknowledged, cleared, last_edges);
+    for (int ch = 0; ch < 2; ch++) begin
+      if (!ctrl[ch]) begin
+        disabled[ch] = 1'b1;
+      end else if (!enables[ch]) begin
+        start_pending[ch] = 1'b1;
+      end
+    end
+    if (watch_empty) begin
+      reg_write(REG_IRQ_EN, 32'd0);
+    end
+    wait_core(80);
+    stream_from[0] = -1;
+    stream_from[1] = -1;
+    stream_until[0] = -1;
+    stream_until[1] = -1;
+    wait_core(600);
+    case_logging = 1'b0;
+
+    // Judge the records left in the open word against every edge that may have taken the writes
+    matched = 1'b0;
+    expected = "";
+    foreach (early_edges[i]) begin
+      foreach (last_edges[j]) begin
+        rpl_flush_model model = new(0);
+        foreach (case_events[k]) begin
+          model.append(case_events[k].cycle + APPEND_EDGES, case_events[k].channel, UNITS_FULL);
+        end
+        if (early && early_ctrl[CTRL_FLUSH_BIT]) begin
+          model.flush(early_edges[i]);
+        end
+        model.flush(last_edges[j]);
+        model.run(start_cycle, cycle);
+        held[0] = model.held(1'b0);
+        held[1] = model.held(1'b1);
+        expected = {expected, $sformatf(" W %0d: P %s, held %0d/%0d;", last_edges[j] - start_cycle,
+                    model.pad_edge.size() != 0 ? $sformatf("W + %0d", model.pad_edge[$] - last_edges[j]) : "none",
+                    held[0], held[1])};
+        if (held[0] == board.pending(0) && held[1] == board.pending(1)) begin
+          matched = 1'b1;
+          if (model.pad_edge.size() != 0 && model.pad_edge[$] > last_edges[j] + FLUSH_PAD_EDGES) begin
+            flush_pads_late++;
+          end
+        end
+      end
+    end
+    if (last_edges.size() == 1) begin
+      flush_cases_placed++;
+    end
+    note($sformatf("flush: %0d events, %0d and %0d still in the open word; model:%s",
+                   case_events.size(), board.pending(0), board.pending(1), expected));
+    if (!matched) begin
+      fail($sformatf("records held in the open word after a FLUSH do not match the model at any edge of the write (%s)", what));
+    end
+    reg_expect(REG_CTRL, expect_ctrl, "CTRL after a FLUSH write");
+
+    // Enable both channels again and clear the open word
+    if (expect_ctrl[1:0] != 2'b11) begin
+      for (int ch = 0; ch < 2; ch++) begin
+        if (disabled[ch]) begin
+          disabled[ch] = 1'b0;
+          start_pending[ch] = 1'b1;
+        end
+      end
+      reg_write(REG_CTRL, 32'h3);
+    end
+    flush_clean();
+  endtask
+
   // Idle flush timing, FLUSH_IDLE of 0, and log starts by enable
   task automatic run_flush_enable();
     int         settings [4] = '{1, 5, 64, 200};
@@ -1887,6 +2273,73 @@
     reg_write(REG_CTRL, 32'd3);
     wait_core(300);
     settle();
+    run_flush_cases();
+    settle();
+  endtask
+
+  // Software flush against its pad edge, with FLUSH_IDLE at 0
+  task automatic run_flush_cases();
+    bit [31:0] pointer_before;
+    bit [31:0] pointer_after;
+    longint    words_before;
+    int        pads_before;
+
+    set_steps(0, 0);
+    flush_clean();
+
+    // Nothing open and nothing in flight
+    note("flush: FLUSH with no open word and no record in flight");
+    reg_read(REG_WR_PTR, pointer_before);
+    words_before = decoder.total_ring_words;
+    pads_before = decoder.pads;
+    reg_write(REG_CTRL, 32'h7);
+    reg_expect(REG_CTRL, 32'h3, "CTRL read after writing 7");
+    wait_core(300);
+    reg_read(REG_WR_PTR, pointer_after);
+    if (pointer_after != pointer_before || decoder.total_ring_words != words_before || decoder.pads != pads_before) begin
+      fail($sformatf("a FLUSH with nothing open moved WR_PTR from %0d to %0d or sent %0d words",
+                     pointer_before, pointer_after, decoder.total_ring_words - words_before));
+    end
+
+    // A lone event at W + 1 after CTRL = 0x4 must leave before drain empty shows
+    flush_case("lone event at W + 1 after CTRL = 0x4", 32'h4, 0, '{1, 0}, '{1, NO_EVENTS},
+               .watch_empty(1'b1));
+
+    // Records in flight on both channels, both enables cleared by the FLUSH write
+    flush_case("bursts up to W + 1, both enables cleared by the FLUSH write", 32'h4, 6,
+               '{FROM_START, FROM_START}, '{1, 1});
+
+    // EN0 cleared by an earlier write while channel 0 sends
+    flush_case("EN0 cleared by an earlier write, EN1 by the FLUSH write", 32'h4, 6,
+               '{FROM_START, FROM_START}, '{NO_EVENTS, 1}, .early(1'b1), .early_ctrl(32'h2),
+               .early_upto('{1, NO_EVENTS}));
+
+    // Appends at W and at W + 7, from each fill of the open word
+    for (int lead = 4; lead < 16; lead++) begin
+      flush_case($sformatf("FLUSH at an append, channel 0 from %0d cycles ahead, channel 1 at W + 2", lead),
+                 32'h6, lead, '{FROM_START, 2}, '{1, 2});
+    end
+
+    // A record appended after P stays open
+    flush_case("channel 1 at W + 3, appended after the pad", 32'h6, 5, '{FROM_START, 3}, '{1, 3});
+
+    // Appends from W + 7 to W + 9, which end the flush where the open word
+    // is empty or put its pad off to W + 10
+    for (int lead = 4; lead < 8; lead++) begin
+      flush_case($sformatf("channel 0 from %0d cycles ahead, channel 1 from W + 2 to W + 4", lead),
+                 32'h6, lead, '{FROM_START, 2}, '{1, 4});
+    end
+
+    // Two FLUSH writes in a row
+    flush_case("two FLUSH writes in a row", 32'h4, 4, '{1, FROM_START}, '{1, NO_EVENTS},
+               .early(1'b1), .early_ctrl(32'h7), .early_upto('{NO_EVENTS, 1}));
+
+    note($sformatf("flush: %0d cases, %0d with the write edge taken from ready, %0d with the pad after W + 7",
+                   flush_cases, flush_cases_placed, flush_pads_late));
+    if (flush_pads_late == 0) begin
+      fail("no flush case put its pad after W + 7");
+    end
+    reg_write(REG_FLUSH_IDLE, 32'd64);
   endtask
 
   // Ring full and wrap with 112-bit records only
@@ -1972,13 +2425,14 @@
     bit [31:0] used_before;
     realtime   irq_fall;
     int        words_at_empty;
+    longint    full_flush_bound;
 
     note("registers: reset values, access types and unmapped addresses");
     check_registers("after reset");
     reg_expect(REG_ERR, 32'd0, "after reset");
     reg_expect(REG_IRQ_STAT, 32'd0, "after reset");
     for (int a = 1; a < 4; a++) begin
-      reg_expect(8'(a), ID_VALUE, "ID with address bits [1:0] set");
+      reg_expect(8'(a), MODEL_ID, "ID with address bits [1:0] set");
     end
     reg_write(REG_CTRL, 32'hFFFF_FFFC | 32'h3);
     reg_write(REG_FLUSH_IDLE, 32'hABCD_1234);
@@ -2045,14 +2499,25 @@
     end
     reg_write(REG_IRQ_EN, 32'd0);
 
-    // Fill the ring, then judge the interrupts while it drains
+    // Fill the ring, then judge the interrupts while it drains. FLUSH is
+    // written while the ring is full and ready is low, with FLUSH_IDLE at 0.
     note("registers: ring filled, interrupts polled while it drains");
+    reg_write(REG_FLUSH_IDLE, 32'd0);
     random_steps();
     traffic[0] = TRAFFIC_MISS;
     traffic[1] = TRAFFIC_MISS;
     while (ready !== 2'b00) begin
       @(posedge clk_core);
     end
+    reg_write(REG_CTRL, 32'h7);
+    full_flush_bound = cycle_at(flush_first_edge) + 1;
+    foreach (core_edges[i]) begin
+      if (core_edges[i] > flush_first_edge - SAME_INSTANT && core_edges[i] < flush_last_edge + SAME_INSTANT
+          && core_ready_log[i] !== 2'b00) begin
+        fail("ready was not low throughout the FLUSH write with the ring full");
+        break;
+      end
+    end
     stop_traffic();
     set_steps(0, 0);
     reg_read(REG_RING_USED, used_before);
@@ -2138,6 +2603,23 @@
     end
     note($sformatf("registers: watermark interrupt ended by draining at %0.1f ns", irq_fall));
 
+    // Check that the FLUSH written with the ring full brought out every
+    // event accepted up to the edge after it. A second FLUSH brings out the
+    // events taken as ready returned.
+    begin
+      realtime limit;
+      limit = $realtime + 150000.0;
+      while (accepted_by(full_flush_bound) && $realtime < limit) begin
+        wait_core(50);
+      end
+      if (accepted_by(full_flush_bound)) begin
+        fail("events accepted before the FLUSH written with the ring full did not leave the port");
+      end
+    end
+    note($sformatf("registers: events up to cycle %0d out after the FLUSH with the ring full, %0d still in the ring",
+                   full_flush_bound, board.pending(0) + board.pending(1)));
+    reg_write(REG_CTRL, 32'h7);
+
     // Drain empty never shows while a word is still on its way out
     note("registers: DRAIN_EMPTY polled while the last words drain");
     reg_write(REG_WATERMARK, 32'h600);
@@ -2173,6 +2655,8 @@
       fail($sformatf("idle and drained: IRQ_RAW %03b, irq %b", raw, irq));
     end
 
+    reg_write(REG_FLUSH_IDLE, 32'd64);
+
     // New records end the drain-empty condition
     send(0, TYPE_IRQ, 32'h10, 64'h10);
     wait_plans();
@@ -2276,7 +2760,7 @@
         reset_trc(10);
         fork
           begin
-            reg_expect(REG_ID, ID_VALUE, "first access after rst_trc_n");
+            reg_expect(REG_ID, MODEL_ID, "first access after rst_trc_n");
           end
           begin
             @(posedge clk_core);
@@ -2342,7 +2826,7 @@
         join
         urgent[0] = 1'b0;
         urgent[1] = 1'b0;
-        reg_expect(REG_ID, ID_VALUE, "first access after all resets");
+        reg_expect(REG_ID, MODEL_ID, "first access after all resets");
         wait_restart_word(restarts_before);
         check_registers("after all resets");
         reg_expect(REG_ERR, 32'd0, "after all resets");
@@ -2363,6 +2847,81 @@
     end
   endtask
 
+  // Assert rst_core_n a few edges after the FLUSH write's edge, in traffic
+  task automatic flush_then_core_reset();
+    int        restarts_before;
+    traffic[0] = TRAFFIC_RANDOM;
+    traffic[1] = TRAFFIC_RANDOM;
+    wait_core(rng.range(200, 400));
+    note("resets: FLUSH written, rst_core_n asserted before its pad");
+    restarts_before = decoder.restart_words;
+    fork
+      reg_write(REG_CTRL, 32'h7);
+      begin
+        longint aim;
+        wait (reg_req === 1'b1);
+        @(posedge clk_dbg);
+        aim = cycle + longint'(REQUEST_EDGES);
+        while (cycle < aim + 3) begin
+          @(posedge clk_core);
+        end
+        @(negedge clk_core);
+        reset_core(10);
+      end
+    join
+    wait_restart_word(restarts_before);
+    check_registers("after a FLUSH cut by rst_core_n");
+    reg_expect(REG_ERR, 32'd0, "after a FLUSH cut by rst_core_n");
+    wait_core(rng.range(200, 400));
+  endtask
+
+  // One record, FLUSH with FLUSH_IDLE at 0, and a drain restart once the
+  // record's last word is padded but before it can have left
+  task automatic flush_then_trace_reset();
+    int        restarts_before;
+    longint    lost_before;
+    longint    matched_before;
+    bit [31:0] data;
+    stop_traffic();
+    set_steps(0, 0);
+    flush_clean();
+    note("resets: FLUSH written, rst_trc_n asserted before the padded word has left");
+    send(0, TYPE_IRQ, 32'(rng.next()), rng.next());
+    wait_plans();
+    wait_core(20);
+    restarts_before = decoder.restart_words;
+    lost_before = board.lost[0] + board.lost[1];
+    matched_before = board.matched[0] + board.matched[1];
+    fork
+      reg_write(REG_CTRL, 32'h7);
+      begin
+        longint aim;
+        wait (reg_req === 1'b1);
+        @(posedge clk_dbg);
+        aim = cycle + longint'(REQUEST_EDGES);
+        while (cycle < aim + 9) begin
+          @(posedge clk_core);
+        end
+        @(negedge clk_trc);
+        reset_trc(10);
+      end
+    join
+    wait_restart_word(restarts_before);
+    wait_decoded();
+    if (board.matched[0] + board.matched[1] != matched_before) begin
+      fail("the padded record left the port before the drain restart, so the case was not reached");
+    end else if (board.lost[0] + board.lost[1] != lost_before + 1) begin
+      fail($sformatf("the drain restart lost %0d events, expected the flushed one", board.lost[0] + board.lost[1] - lost_before));
+    end
+    reg_read(REG_ERR, data);
+    if (data[1] !== 1'b1) begin
+      fail($sformatf("ERR %08h: LOST clear after a drain restart that discarded the padded word", data));
+    end
+    reg_write(REG_ERR, 32'h3);
+    reg_write(REG_FLUSH_IDLE, 32'd64);
+    random_steps();
+  endtask
+
   task automatic run_resets();
     string kinds [4] = '{"core", "trc", "dbg", "all"};
     random_steps();
@@ -2389,6 +2948,11 @@
       reset_in_traffic("core", phase);
     end
 
+    // FLUSH and a core reset before its pad, then FLUSH and a drain
+    // restart before the padded word has left
+    flush_then_core_reset();
+    flush_then_trace_reset();
+
     // Resets straight from the ports in test mode
     test_mode = 1'b1;
     for (int k = 0; k < 4; k++) begin
@@ -2617,7 +3181,25 @@
   endtask
 
   // Trace resets while the ring holds many words with hit tokens
+  int flush_in_restart = 0;
+
+  // True when STATUS[3] is high at every clk_core edge from first to last
+  function automatic bit hold_throughout(realtime first, realtime last);
+    bit any;
+    any = 1'b0;
+    foreach (core_edges[i]) begin
+      if (core_edges[i] > first - SAME_INSTANT && core_edges[i] < last + SAME_INSTANT) begin
+        if (hold_at(core_edges[i]) != 1) begin
+          return 1'b0;
+        end
+        any = 1'b1;
+      end
+    end
+    return any;
+  endfunction
+
   task automatic run_trace_restart();
+    longint lost_before;
     random_steps();
     for (int round = 0; round < 4; round++) begin
       int restarts_before;
@@ -2631,9 +3213,23 @@
       wait_core(400 + 300 * round);
       note($sformatf("restart: trace reset %0d with the ring holding words", round));
       restarts_before = decoder.restart_words;
+      lost_before = board.lost[0] + board.lost[1];
       status_poll_stop = 1'b0;
       fork
-        poll_status();
+        begin
+          // Write FLUSH in rounds 1 and 2 while the restart is in progress
+          if (round == 1 || round == 2) begin
+            while (!trc_in_reset) begin
+              #1;
+            end
+            #(10.0 * real'(round));
+            reg_write(REG_CTRL, 32'h7);
+            if (hold_throughout(flush_first_edge, flush_last_edge)) begin
+              flush_in_restart++;
+            end
+          end
+          poll_status();
+        end
         begin
           random_phase(trc_period);
           if (round == 3) begin
@@ -2646,6 +3242,18 @@
       join
       wait_restart_word(restarts_before);
       wait_core(1500);
+      if (round == 1 || round == 2) begin
+        bit [31:0] data;
+        reg_read(REG_ERR, data);
+        if (board.lost[0] + board.lost[1] > lost_before && data[1] !== 1'b1) begin
+          fail($sformatf("ERR %08h: LOST clear after a drain restart with a FLUSH inside it that lost events", data));
+        end
+        reg_write(REG_ERR, 32'(ERR_LOST));
+      end
+    end
+    note($sformatf("restart: %0d FLUSH writes performed while STATUS[3] was high", flush_in_restart));
+    if (flush_in_restart == 0) begin
+      fail("no FLUSH write fell inside a drain restart");
     end
     settle();
     if (board.lost[0] + board.lost[1] == 0) begin
@@ -2934,7 +3542,7 @@
         step_random[rng.range(0, 1)] = rng.chance(60);
         step_fixed[rng.range(0, 1)] = rng.range(0, 4);
       end else if (pick < 40) begin
-        reg_write(REG_FLUSH_IDLE, rng.chance(15) ? 32'd0 : 32'(rng.range(1, 300)));
+        reg_write(REG_FLUSH_IDLE, rng.chance(15) ? 32'd0 : rng.chance(20) ? 32'h40 : 32'(rng.range(1, 300)));
       end else if (pick < 50) begin
         int ch;
         ch = rng.range(0, 1);
@@ -2957,7 +3565,10 @@
         end
         reset_in_traffic(kinds[rng.range(0, 3)]);
       end else if (pick < 70) begin
-        reg_expect(REG_ID, ID_VALUE, "random poll");
+        reg_expect(REG_ID, MODEL_ID, "random poll");
+      end else if (pick < 82) begin
+        reg_write(REG_FLUSH_IDLE, rng.chance(50) ? 32'd0 : 32'h40);
+        reg_write(REG_CTRL, 32'h7);
       end
     end
     settle();
@@ -3025,6 +3636,15 @@
     if (first_events.size() != 0) begin
       fail($sformatf("%0d events taken at the first ready edge after a reset were never decoded", first_events.size()));
     end
+    #1000;
+    $display("rpl_tb: %0d FLUSH writes (%0d with FLUSH_IDLE 0), %0d of them judged as bringing out every event up to the edge after them, %0d cut by a reset or restart",
+             flush_writes, flush_writes_idle_off, flush_dues_met, flush_dues_dropped);
+    if (flush_dues.size() != 0) begin
+      fail($sformatf("%0d FLUSH writes still wait for their events at the end", flush_dues.size()));
+    end
+    if ((test_name == "random" || test_name == "workload" || test_name == "flush_enable") && flush_dues_met == 0) begin
+      fail("no FLUSH write was judged");
+    end
     $display("rpl_tb: STATUS[3] judged in %0d reads (%0d high, %0d low), %0d of them decided next to a rise and %0d next to a fall; %0d reads not judged",
              status_judged[0] + status_judged[1], status_judged[1], status_judged[0], status_near_rise, status_near_fall,
              status_unjudged);
