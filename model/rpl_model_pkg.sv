// Replay logger reference model

package rpl_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import rpl_pkg::*;

  typedef bit [47:0] count_t;

  // Deterministic generator, so every simulator draws the same stimulus
  class rpl_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 64'h1;
      end
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    // Draw from lo to hi inclusive
    function int unsigned range(int unsigned lo, int unsigned hi);
      bit [63:0] span;
      span = 64'(hi - lo) + 64'd1;
      return lo + int'(next() % span);
    endfunction

    function bit chance(int unsigned percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // One event as sent on a channel, with what the testbench knows of it
  class rpl_event;
    bit         channel;
    bit [3:0]   event_type;
    bit [31:0]  addr;
    bit [63:0]  value;
    count_t     icount;
    longint     cycle;
    realtime    time_accepted;
    int         epoch;
    bit         after_start;
    bit         step_violation;
    count_t     sync_limit;
    bit         sync_limit_known;
    int         gap;

    function new(bit channel = 0, bit [3:0] event_type = 0, bit [31:0] addr = 0,
                 bit [63:0] value = 0, count_t icount = 0);
      this.channel = channel;
      this.event_type = event_type;
      this.addr = addr;
      this.value = value;
      this.icount = icount;
    endfunction

    function string image();
      return $sformatf("ch%0d type %0d addr %08h value %016h count %0d",
                       channel, event_type, addr, value, icount);
    endfunction
  endclass

  // One record, encoded or decoded
  class rpl_record;
    bit [1:0]   kind;
    bit         channel;
    bit [3:0]   event_type;
    bit [31:0]  addr;
    bit [63:0]  value;
    count_t     icount;
    bit [8:0]   delta;
    bit [7:0]   index;
    bit         start;
    int         first_unit;

    function int length();
      case (kind)
        KIND_HIT:  return UNITS_HIT;
        KIND_FULL: return UNITS_FULL;
        KIND_SYNC: return UNITS_SYNC;
        default:   return 1;
      endcase
    endfunction

    function void units(ref bit [15:0] out[$]);
      out.delete();
      case (kind)
        KIND_HIT: begin
          out.push_back({KIND_HIT, channel, index, delta[4:0]});
        end
        KIND_FULL: begin
          out.push_back({KIND_FULL, channel, event_type, delta});
          out.push_back(addr[15:0]);
          out.push_back(addr[31:16]);
          for (int i = 0; i < 4; i++) begin
            out.push_back(value[16*i +: 16]);
          end
        end
        KIND_SYNC: begin
          out.push_back({KIND_SYNC, channel, start, 12'd0});
          for (int i = 0; i < 3; i++) begin
            out.push_back(icount[16*i +: 16]);
          end
        end
        default: begin
          out.push_back(16'd0);
        end
      endcase
    endfunction

    function string image();
      case (kind)
        KIND_HIT:  return $sformatf("hit ch%0d index %02h delta %0d count %0d", channel, index, delta, icount);
        KIND_FULL: return $sformatf("full ch%0d type %0d delta %0d addr %08h value %016h count %0d",
                                    channel, event_type, delta, addr, value, icount);
        KIND_SYNC: return $sformatf("sync ch%0d start %0d count %0d", channel, start, icount);
        default:   return "pad";
      endcase
    endfunction
  endclass

  // Direct-mapped shadow table of one channel
  class rpl_shadow_table;
    bit         valid [256];
    bit [23:0]  tag [256];
    bit [63:0]  value [256];

    static function bit [7:0] index_of(bit [31:0] addr);
      return addr[10:3];
    endfunction

    static function bit [23:0] tag_of(bit [31:0] addr);
      return {addr[31:11], addr[2:0]};
    endfunction

    static function bit [31:0] address_of(bit [23:0] tag, bit [7:0] index);
      return {tag[23:3], index, tag[2:0]};
    endfunction

    function void clear();
      foreach (valid[i]) begin
        valid[i] = 1'b0;
      end
    endfunction

    function bit holds(bit [31:0] addr, bit [63:0] data);
      bit [7:0] i;
      i = index_of(addr);
      return valid[i] && tag[i] == tag_of(addr) && value[i] == data;
    endfunction

    function void write(bit [31:0] addr, bit [63:0] data);
      bit [7:0] i;
      i = index_of(addr);
      valid[i] = 1'b1;
      tag[i] = tag_of(addr);
      value[i] = data;
    endfunction
  endclass

  // Encoder of one channel: count base and shadow table
  class rpl_encoder;
    bit               channel;
    rpl_shadow_table  shadow;
    count_t           base;
    int               step_errors;

    function new(bit channel);
      this.channel = channel;
      shadow = new();
    endfunction

    function bit stale(count_t icount);
      return count_t'(icount - base) >= count_t'(STALE_LIMIT);
    endfunction

    function rpl_record sync(count_t icount, bit start);
      rpl_record r = new();
      r.kind = KIND_SYNC;
      r.channel = channel;
      r.icount = icount;
      r.start = start;
      if (start) begin
        shadow.clear();
      end
      base = icount;
      return r;
    endfunction

    function rpl_record encode(rpl_event e);
      rpl_record r = new();
      count_t    delta;
      delta = e.icount - base;
      r.channel = channel;
      r.event_type = e.event_type;
      r.addr = e.addr;
      r.value = e.value;
      r.icount = e.icount;
      r.index = rpl_shadow_table::index_of(e.addr);

      // Choose a hit token only for a matching read with a short delta
      if (e.event_type == TYPE_READ && shadow.holds(e.addr, e.value) && delta <= count_t'(DELTA_HIT_MAX)) begin
        r.kind = KIND_HIT;
        r.delta = 9'(delta);
      end else begin
        r.kind = KIND_FULL;
        if (delta > count_t'(DELTA_FULL_MAX)) begin
          r.delta = 9'(DELTA_FULL_MAX);
          step_errors++;
        end else begin
          r.delta = 9'(delta);
        end
      end

      if (e.event_type == TYPE_READ) begin
        shadow.write(e.addr, e.value);
      end
      base = e.icount;
      return r;
    endfunction
  endclass

  // Packer of the unit stream into 64-bit ring words
  class rpl_packer;
    bit [15:0]  open_units[$];
    bit [63:0]  words[$];

    function void append(rpl_record r);
      bit [15:0] u[$];
      r.units(u);
      foreach (u[i]) begin
        open_units.push_back(u[i]);
        if (open_units.size() == 4) begin
          close();
        end
      end
    endfunction

    function void close();
      bit [63:0] w;
      w = '0;
      foreach (open_units[i]) begin
        w[16*i +: 16] = open_units[i];
      end
      words.push_back(w);
      open_units.delete();
    endfunction

    // Pad the open word, as the idle flush does
    function void flush();
      if (open_units.size() != 0) begin
        close();
      end
    endfunction
  endclass

  // Comparison of decoded records with the events that were sent
  class rpl_scoreboard;
    string            name;
    rpl_event         expected[2][$];
    rpl_shadow_table  shadow[2];
    count_t           base[2];
    bit               has_base[2];
    bit               start_seen[2];
    bit               sync_due[2];
    rpl_event         saturated[2];
    int               step_followers[2];
    int               step_allowance;
    rpl_event         awaiting_limit[2][$];
    bit [1:0]         seen_count[2][count_t];
    bit               check_counts;
    int               epoch;
    realtime          epoch_start[$];

    int               errors;
    int               quiet_after;
    bit               verbose;
    int               matched[2];
    int               hits[2];
    int               fulls[2];
    int               syncs[2];
    int               starts[2];
    int               lost[2];
    int               restarts;
    int               mid_word_zero;
    int               mid_word_control;
    int               long_repeats;

    function new(string name = "scoreboard");
      this.name = name;
      shadow[0] = new();
      shadow[1] = new();
      quiet_after = 20;
      check_counts = 1'b1;
      step_allowance = 2;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= quiet_after) begin
        $display("%0t ERROR %s: %s", $realtime, name, message);
      end else if (errors == quiet_after + 1) begin
        $display("%0t ERROR %s: further errors are counted only", $realtime, name);
      end
    endfunction

    // Record a count that the icount pins showed at an edge, marking those
    // seen only while the channel was disabled
    function void saw_count(bit channel, count_t icount, longint cycle, bit disabled = 1'b0);
      if (!seen_count[channel].exists(icount) || !disabled) begin
        seen_count[channel][icount] = disabled ? 2'd2 : 2'd1;
      end

      // Note the count of the last slot in which a saturated delta's sync may fall
      while (awaiting_limit[channel].size() != 0
             && cycle >= awaiting_limit[channel][0].cycle + longint'(step_allowance) + 1) begin
        rpl_event e;
        e = awaiting_limit[channel].pop_front();
        e.sync_limit = icount;
        e.sync_limit_known = 1'b1;
      end
    endfunction

    function void sent(rpl_event e);
      e.epoch = epoch;
      expected[e.channel].push_back(e);
      if (e.step_violation) begin
        awaiting_limit[e.channel].push_back(e);
      end
      if (verbose) begin
        $display("%t %s: sent %s epoch %0d", $realtime, name, e.image(), e.epoch);
      end
    endfunction

    // Events accepted from now on belong to the next restart
    function void new_epoch(realtime at);
      epoch++;
      epoch_start.push_back(at);
    endfunction

    function int pending(bit channel);
      return expected[channel].size();
    endfunction

    // Drop the events that a restart lost
    function void restart(realtime at);
      int target;
      target = 0;
      foreach (epoch_start[i]) begin
        if (epoch_start[i] < at) begin
          target = i + 1;
        end
      end
      restarts++;
      if (verbose) begin
        $display("%t %s: restart drops events of epochs below %0d", $realtime, name, target);
      end
      for (int ch = 0; ch < 2; ch++) begin
        while (expected[ch].size() != 0 && expected[ch][0].epoch < target) begin
          void'(expected[ch].pop_front());
          lost[ch]++;
        end
        has_base[ch] = 1'b0;
        sync_due[ch] = 1'b0;
        saturated[ch] = null;
        start_seen[ch] = 1'b0;
      end
    endfunction

    function void record(rpl_record r);
      bit ch;
      ch = r.channel;
      if (verbose) begin
        $display("%t %s: decoded %s", $realtime, name, r.image());
      end

      // Events admitted by the registered ready may come between a saturated
      // delta and its sync, up to the allowance
      if (sync_due[ch] && r.kind != KIND_SYNC) begin
        step_followers[ch]++;
        if (step_followers[ch] > step_allowance) begin
          fail($sformatf("ch%0d: %0d event records after a saturated delta and still no sync, at most %0d allowed (%s)",
                         ch, step_followers[ch], step_allowance, r.image()));
        end
      end

      if (r.kind == KIND_SYNC) begin
        if (sync_due[ch]) begin
          check_step_sync(r);
        end
        syncs[ch]++;
        if (check_counts && !seen_count[ch].exists(r.icount)) begin
          fail($sformatf("ch%0d: sync count %0d was never on the icount pins", ch, r.icount));
        end
        if (!r.start && seen_count[ch].exists(r.icount) && seen_count[ch][r.icount] == 2'd2) begin
          fail($sformatf("ch%0d: sync at count %0d, taken while the channel was disabled", ch, r.icount));
        end
        if (r.start) begin
          starts[ch]++;
          shadow[ch].clear();
          start_seen[ch] = 1'b1;
        end else if (!has_base[ch]) begin
          fail($sformatf("ch%0d: sync without start flag before any start sync", ch));
        end else if (!sync_due[ch] && count_t'(r.icount - base[ch]) < count_t'(STALE_LIMIT)) begin
          fail($sformatf("ch%0d: sync at count %0d, only %0d after the last record (base not stale)",
                         ch, r.icount, count_t'(r.icount - base[ch])));
        end
        if (has_base[ch] && count_t'(r.icount - base[ch]) >= (count_t'(1) << 47)) begin
          fail($sformatf("ch%0d: sync count %0d below the previous record's %0d", ch, r.icount, base[ch]));
        end
        sync_due[ch] = 1'b0;
        saturated[ch] = null;
        base[ch] = r.icount;
        has_base[ch] = 1'b1;
        return;
      end

      compare(r);
    endfunction

    // The sync after a saturated delta takes one of the next allowance + 1
    // slots, so its count lies between the saturated event's count and the
    // count on the pins at the last of those slots. A sync decoded before
    // that slot has come is early enough.
    function void check_step_sync(rpl_record r);
      bit       ch;
      rpl_event e;
      ch = r.channel;
      e = saturated[ch];
      if (count_t'(r.icount - e.icount) >= (count_t'(1) << 47)) begin
        fail($sformatf("ch%0d: sync at count %0d below the saturated event's count %0d", ch, r.icount, e.icount));
      end else if (e.sync_limit_known && count_t'(r.icount - e.icount) > count_t'(e.sync_limit - e.icount)) begin
        fail($sformatf("ch%0d: sync at count %0d after a saturated delta at count %0d, later than %0d slots (count %0d)",
                       ch, r.icount, e.icount, step_allowance + 1, e.sync_limit));
      end
    endfunction

    function void compare(rpl_record r);
      bit        ch;
      rpl_event  e;
      bit        expect_hit;
      ch = r.channel;
      if (expected[ch].size() == 0) begin
        fail($sformatf("ch%0d: decoded an event that was never accepted: %s", ch, r.image()));
        return;
      end
      e = expected[ch].pop_front();
      matched[ch]++;
      if (r.kind == KIND_HIT) begin
        hits[ch]++;
      end else begin
        fulls[ch]++;
      end

      // Log start before exactly the events that follow one
      if (e.after_start && !start_seen[ch]) begin
        fail($sformatf("ch%0d: no start sync ahead of the first event after a log start (%s)", ch, e.image()));
      end
      if (!e.after_start && start_seen[ch]) begin
        fail($sformatf("ch%0d: start sync with no log start ahead of %s", ch, e.image()));
      end
      start_seen[ch] = 1'b0;

      if (r.event_type != e.event_type || r.addr != e.addr || r.value != e.value) begin
        fail($sformatf("ch%0d: decoded %s, sent %s", ch, r.image(), e.image()));
      end
      if (r.kind == KIND_FULL && r.first_unit != 0) begin
        if (r.value == 64'd0) begin
          mid_word_zero++;
        end
        if (r.value[63:56] == CONTROL_TAG) begin
          mid_word_control++;
        end
      end

      // Counts from a saturated delta up to its sync are not replayable
      if (e.step_violation) begin
        if (r.delta != 9'(DELTA_FULL_MAX)) begin
          fail($sformatf("ch%0d: event beyond the step limit carries delta %0d, not 511", ch, r.delta));
        end
        sync_due[ch] = 1'b1;
        saturated[ch] = e;
        step_followers[ch] = 0;
      end else if (sync_due[ch]) begin
        if (r.delta > 9'd264) begin
          fail($sformatf("ch%0d: delta %0d above 264 (%s)", ch, r.delta, e.image()));
        end
      end else begin
        if (r.icount != e.icount) begin
          fail($sformatf("ch%0d: decoded count %0d, sent %0d (%s)", ch, r.icount, e.icount, e.image()));
        end
        if (r.delta > 9'd264) begin
          fail($sformatf("ch%0d: delta %0d above 264 (%s)", ch, r.delta, e.image()));
        end
      end

      // Predict hit or full from the testbench's own table
      expect_hit = e.event_type == TYPE_READ && shadow[ch].holds(e.addr, e.value)
                   && r.delta <= 9'(DELTA_HIT_MAX) && !e.step_violation;
      if (e.event_type == TYPE_READ && shadow[ch].holds(e.addr, e.value) && r.delta > 9'(DELTA_HIT_MAX)) begin
        long_repeats++;
      end
      if (expect_hit && r.kind != KIND_HIT) begin
        fail($sformatf("ch%0d: repeated read came as a full record: %s", ch, e.image()));
      end
      if (!expect_hit && r.kind == KIND_HIT) begin
        fail($sformatf("ch%0d: hit token where the table holds no match: %s", ch, e.image()));
      end
      if (e.event_type == TYPE_READ) begin
        shadow[ch].write(e.addr, e.value);
      end
      base[ch] = r.icount;
      has_base[ch] = 1'b1;
    endfunction

    // Every event accepted must be decoded by the end
    function void finish();
      for (int ch = 0; ch < 2; ch++) begin
        if (sync_due[ch]) begin
          fail($sformatf("ch%0d: no sync after the saturated delta of %s", ch, saturated[ch].image()));
        end
        if (expected[ch].size() != 0) begin
          fail($sformatf("ch%0d: %0d accepted events never decoded, first %s",
                         ch, expected[ch].size(), expected[ch][0].image()));
        end
      end
    endfunction

    function void summary();
      for (int ch = 0; ch < 2; ch++) begin
        $display("  ch%0d: %0d events matched (%0d hits, %0d full), %0d syncs (%0d start), %0d lost by restarts",
                 ch, matched[ch], hits[ch], fulls[ch], syncs[ch], starts[ch], lost[ch]);
      end
    endfunction
  endclass

  // Trace decoder: control words, record state across words, mirror tables
  class rpl_decoder;
    string            name;
    rpl_scoreboard    board;
    rpl_shadow_table  mirror[2];
    count_t           base[2];
    bit               has_base[2];
    bit               need_start[2];
    bit [15:0]        partial[$];
    int               partial_need;
    int               partial_unit;
    bit [31:0]        ring_words;
    bit               seen_control;
    bit               cut_pending;

    int               errors;
    int               quiet_after;
    int               control_words;
    int               resumes;
    int               restart_words;
    int               cuts;
    int               pads;
    int               records;
    int               dropped_records;
    longint           total_ring_words;

    function new(string name = "decoder", rpl_scoreboard board = null);
      this.name = name;
      this.board = board;
      mirror[0] = new();
      mirror[1] = new();
      need_start[0] = 1'b1;
      need_start[1] = 1'b1;
      quiet_after = 20;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= quiet_after) begin
        $display("%0t ERROR %s: %s", $realtime, name, message);
      end else if (errors == quiet_after + 1) begin
        $display("%0t ERROR %s: further errors are counted only", $realtime, name);
      end
    endfunction

    // A word was cut short on the port
    function void cut();
      cuts++;
      cut_pending = 1'b1;
    endfunction

    function void word(bit [63:0] w, bit control_position);
      if (control_position) begin
        control(w);
      end else if (!seen_control) begin
        fail($sformatf("ring word %016h before any control word", w));
      end else begin
        ring_word(w);
      end
    endfunction

    function void control(bit [63:0] w);
      control_words++;
      if (w[63:56] != CONTROL_TAG || w[47:32] != 16'd0
          || (w[55:48] != CONTROL_RESUME && w[55:48] != CONTROL_RESTART)) begin
        fail($sformatf("first word after a pause is not a control word: %016h", w));
        return;
      end

      if (w[55:48] == CONTROL_RESUME) begin
        resumes++;
        if (!seen_control) begin
          fail("first control word after reset is a resume, not a restart");
        end
        if (cut_pending) begin
          fail("a word was cut short on the port, and the next control word is not a restart");
          cut_pending = 1'b0;
        end
        if (w[31:0] != ring_words) begin
          fail($sformatf("resume word counts %0d ring words since the restart, %0d were received",
                         w[31:0], ring_words));
          ring_words = w[31:0];
        end
      end else begin
        restart_words++;
        cut_pending = 1'b0;
        if (partial.size() != 0) begin
          dropped_records++;
        end
        partial.delete();
        partial_need = 0;
        mirror[0].clear();
        mirror[1].clear();
        for (int ch = 0; ch < 2; ch++) begin
          need_start[ch] = 1'b1;
          has_base[ch] = 1'b0;
        end
        ring_words = 0;
        if (board != null) begin
          board.restart($realtime);
        end
      end
      seen_control = 1'b1;
    endfunction

    function void ring_word(bit [63:0] w);
      bit [15:0] unit;
      ring_words++;
      total_ring_words++;
      for (int u = 0; u < 4; u++) begin
        unit = w[16*u +: 16];
        if (partial_need != 0) begin
          partial.push_back(unit);
          partial_need--;
          if (partial_need == 0) begin
            finish_record();
          end
        end else if (unit[15:14] == KIND_PAD) begin
          pads++;
          for (int rest = u; rest < 4; rest++) begin
            if (w[16*rest +: 16] != 16'd0) begin
              fail($sformatf("pad unit %0d followed by data in word %016h", u, w));
              break;
            end
          end
          break;
        end else begin
          partial.push_back(unit);
          partial_unit = u;
          case (unit[15:14])
            KIND_HIT:  partial_need = UNITS_HIT - 1;
            KIND_FULL: partial_need = UNITS_FULL - 1;
            default:   partial_need = UNITS_SYNC - 1;
          endcase
          if (partial_need == 0) begin
            finish_record();
          end
        end
      end
    endfunction

    function void finish_record();
      rpl_record r = new();
      bit [15:0] h;
      bit        ch;
      h = partial[0];
      r.kind = h[15:14];
      ch = h[13];
      r.channel = ch;
      r.first_unit = partial_unit;
      records++;

      case (r.kind)
        KIND_SYNC: begin
          r.start = h[12];
          if (h[11:0] != 12'd0) begin
            fail($sformatf("sync header %04h has bits set in [11:0]", h));
          end
          r.icount = {partial[3], partial[2], partial[1]};
          if (need_start[ch] && !r.start) begin
            fail($sformatf("ch%0d: first record after a restart is a sync without the start flag", ch));
          end
          if (r.start) begin
            mirror[ch].clear();
            need_start[ch] = 1'b0;
          end
          base[ch] = r.icount;
          has_base[ch] = 1'b1;
        end
        KIND_HIT: begin
          r.index = h[12:5];
          r.delta = {4'd0, h[4:0]};
          r.event_type = TYPE_READ;
          if (!mirror[ch].valid[r.index]) begin
            fail($sformatf("ch%0d: hit token on index %02h, which the mirror does not hold", ch, r.index));
          end
          r.addr = rpl_shadow_table::address_of(mirror[ch].tag[r.index], r.index);
          r.value = mirror[ch].value[r.index];
        end
        default: begin
          r.event_type = h[12:9];
          r.delta = h[8:0];
          r.addr = {partial[2], partial[1]};
          r.value = {partial[6], partial[5], partial[4], partial[3]};
          r.index = rpl_shadow_table::index_of(r.addr);
          if (r.event_type == TYPE_READ) begin
            mirror[ch].write(r.addr, r.value);
          end
        end
      endcase

      if (r.kind != KIND_SYNC) begin
        if (need_start[ch]) begin
          fail($sformatf("ch%0d: %s before the start sync", ch, r.image()));
        end
        if (!has_base[ch]) begin
          fail($sformatf("ch%0d: %s with no count base", ch, r.image()));
        end
        r.icount = base[ch] + count_t'(r.delta);
        base[ch] = r.icount;
      end

      partial.delete();
      partial_need = 0;
      if (board != null) begin
        board.record(r);
      end
    endfunction

    // A record left open at the end is an error once the ring is drained
    function void finish();
      if (partial.size() != 0) begin
        fail($sformatf("record left incomplete at the end, header %04h", partial[0]));
      end
    endfunction

    function void summary();
      $display("  decoder: %0d ring words, %0d records, %0d pads, %0d control words (%0d resume, %0d restart), %0d cut words",
               total_ring_words, records, pads, control_words, resumes, restart_words, cuts);
    endfunction
  endclass

endpackage
