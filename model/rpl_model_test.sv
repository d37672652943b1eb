// Reference model self-test

module rpl_model_test;

  timeunit 1ns;
  timeprecision 1ps;

  import rpl_pkg::*;
  import rpl_model_pkg::*;

  typedef enum {
    CLEAN,
    FLIP_BIT,
    DROP_WORD,
    CUT_NO_RESTART,
    RESUME_COUNT,
    NO_START_SYNC,
    SWAP_EVENTS
  } fault_t;

  // Encode, pack and decode one random event list
  class stream_test;
    rpl_random      rng;
    rpl_encoder     encoder[2];
    rpl_packer      packer;
    rpl_scoreboard  board;
    rpl_decoder     decoder;
    count_t         icount[2];
    bit             start_pending[2];
    bit [63:0]      fifo[$];
    bit [31:0]      words_fed;
    int             sent;
    int             fault_word;
    fault_t         fault;
    int             fault_done;
    bit [31:0]      pool_addr[16];
    bit [63:0]      pool_value[4];
    rpl_event       held;
    bit             holding;

    function new(bit [63:0] seed, fault_t fault);
      rng = new(seed);
      this.fault = fault;
      packer = new();
      board = new(fault == CLEAN ? "model scoreboard" : "model scoreboard, fault injected");
      decoder = new(fault == CLEAN ? "model decoder" : "model decoder, fault injected", board);
      if (fault != CLEAN) begin
        board.quiet_after = 2;
        decoder.quiet_after = 2;
      end
      fault_word = rng.range(40, 400);
      for (int i = 0; i < 16; i++) begin
        pool_addr[i] = 32'(rng.next());
      end
      pool_value[0] = 64'd0;
      pool_value[1] = 64'hC502_0000_0000_0005;
      pool_value[2] = 64'hC501_0000_1234_5678;
      pool_value[3] = rng.next();
    endfunction

    // Hand a word to the decoder as the port would send it
    function void feed(bit [63:0] w);
      if (fault == FLIP_BIT && fault_done == 0 && words_fed == fault_word) begin
        bit [5:0] bit_index;
        bit_index = 6'(rng.range(0, 63));
        w[bit_index] ^= 1'b1;
        fault_done = 1;
      end
      if (fault == DROP_WORD && fault_done == 0 && words_fed == fault_word) begin
        fault_done = 1;
        words_fed++;
        return;
      end
      decoder.word(w, 1'b0);
      words_fed++;
    endfunction

    function void pause();
      bit [31:0] count;
      count = words_fed;
      if (fault == RESUME_COUNT && fault_done == 0 && words_fed > fault_word) begin
        count++;
        fault_done = 1;
      end
      decoder.word({CONTROL_TAG, CONTROL_RESUME, 16'd0, count}, 1'b1);
    endfunction

    function void restart_word();
      decoder.word({CONTROL_TAG, CONTROL_RESTART, 16'd0, words_fed}, 1'b1);
      words_fed = 0;
    endfunction

    // Move completed words into the drain FIFO and send the oldest
    function void drain(int keep);
      while (packer.words.size() != 0) begin
        fifo.push_back(packer.words.pop_front());
      end
      while (fifo.size() > keep) begin
        if (rng.chance(3)) begin
          pause();
        end
        feed(fifo.pop_front());
      end
    endfunction

    function void log_start();
      for (int ch = 0; ch < 2; ch++) begin
        rpl_record r;
        bit start;
        start = !(fault == NO_START_SYNC && ch == 1 && fault_done == 0 && board.restarts > 1);
        if (!start) begin
          fault_done = 1;
        end
        r = encoder[ch].sync(icount[ch], start);
        packer.append(r);
        start_pending[ch] = 1'b1;
      end
    endfunction

    function rpl_event random_event(bit ch);
      rpl_event e = new(ch);
      int pick;
      pick = rng.range(0, 99);
      if (pick < 60) begin
        e.event_type = TYPE_READ;
        e.addr = pool_addr[rng.range(0, 15)];
        e.value = rng.chance(70) ? pool_value[rng.range(0, 3)] : rng.next();
      end else if (pick < 75) begin
        e.event_type = TYPE_READ;
        e.addr = 32'(rng.next());
        e.value = rng.next();
      end else begin
        e.event_type = 4'(rng.range(1, 15));
        e.addr = 32'(rng.next());
        e.value = rng.chance(30) ? pool_value[rng.range(0, 2)] : rng.next();
      end
      e.icount = icount[ch];
      return e;
    endfunction

    task run(int cycles);
      int restart_at[$];
      int swap_at;

      encoder[0] = new(0);
      encoder[1] = new(1);
      restart_at.push_back(cycles / 3);
      restart_at.push_back(2 * cycles / 3);
      swap_at = rng.range(100, cycles / 3 - 10);
      for (int ch = 0; ch < 2; ch++) begin
        icount[ch] = count_t'(rng.next());
        board.saw_count(1'(ch), icount[ch], -1);
      end
      restart_word();
      log_start();

      for (int cycle = 0; cycle < cycles; cycle++) begin
        #1;

        // Restart: drop what is still in the FIFO and the open word
        if (restart_at.size() != 0 && cycle == restart_at[0]) begin
          void'(restart_at.pop_front());
          board.new_epoch($realtime);
          if (fault == CUT_NO_RESTART && fault_done == 0) begin
            decoder.cut();
            pause();
            fault_done = 1;
          end else begin
            decoder.cut();
          end
          fifo.delete();
          packer.words.delete();
          packer.open_units.delete();
          #1;
          restart_word();
          log_start();
        end

        for (int ch = 0; ch < 2; ch++) begin
          // Freeze or step each count, at most 4 per cycle
          icount[ch] += count_t'(rng.chance(10) ? 0 : int'(rng.range(0, 4)));
          if (ch == 1 && cycle == cycles / 2) begin
            icount[ch] += count_t'(900);
          end
          board.saw_count(1'(ch), icount[ch], cycle);

          if (rng.chance(cycle % 500 < 300 ? 70 : 1)) begin
            rpl_event e;
            e = random_event(1'(ch));
            e.cycle = cycle;
            if (encoder[ch].stale(icount[ch]) && !(ch == 1 && cycle == cycles / 2)) begin
              packer.append(encoder[ch].sync(icount[ch], 1'b0));
            end
            e.step_violation = count_t'(e.icount - encoder[ch].base) > count_t'(DELTA_FULL_MAX);
            e.after_start = start_pending[ch];
            start_pending[ch] = 1'b0;

            // Swap two events of one channel after they are sent
            if (fault == SWAP_EVENTS && fault_done == 0 && !holding && cycle >= swap_at && ch == 0) begin
              held = e;
              holding = 1'b1;
            end else if (holding && ch == 0) begin
              board.sent(e);
              board.sent(held);
              holding = 1'b0;
              fault_done = 1;
            end else begin
              board.sent(e);
            end
            sent++;
            packer.append(encoder[ch].encode(e));
            if (e.step_violation) begin
              packer.append(encoder[ch].sync(icount[ch], 1'b0));
            end
          end else if (encoder[ch].stale(icount[ch])) begin
            packer.append(encoder[ch].sync(icount[ch], 1'b0));
          end
        end

        if (rng.chance(2)) begin
          packer.flush();
        end
        drain(rng.range(0, 3));
      end

      packer.flush();
      drain(0);
      #1;
      decoder.finish();
      board.finish();
    endtask
  endclass

  int failures;

  // Run one case and judge it
  task automatic run_case(fault_t fault, bit [63:0] seed);
    stream_test test;
    int total;
    test = new(seed, fault);
    test.run(1500);
    total = test.board.errors + test.decoder.errors;
    if (fault == CLEAN) begin
      $display("clean stream, seed %0d: %0d events sent, %0d errors", seed, test.sent, total);
      test.decoder.summary();
      test.board.summary();
      if (total != 0) begin
        failures++;
      end
      if (test.board.matched[0] + test.board.matched[1] + test.board.lost[0] + test.board.lost[1] != test.sent) begin
        $display("ERROR matched and lost events do not add up to the events sent");
        failures++;
      end
      if (test.board.hits[0] + test.board.hits[1] == 0 || test.board.lost[0] + test.board.lost[1] == 0) begin
        $display("ERROR the clean stream had no hits or no restart losses");
        failures++;
      end
    end else begin
      if (test.fault_done == 0) begin
        $display("ERROR fault %s, seed %0d: the fault was never applied", fault.name(), seed);
        failures++;
      end else if (total == 0) begin
        $display("ERROR fault %s, seed %0d: not caught", fault.name(), seed);
        failures++;
      end else begin
        $display("fault %s, seed %0d: caught with %0d errors", fault.name(), seed, total);
      end
    end
  endtask

  initial begin
    $timeformat(-9, 0, " ns", 10);
    $display("model self-test");
    for (int seed = 1; seed <= 4; seed++) begin
      run_case(CLEAN, 64'(seed));
    end
    for (int seed = 1; seed <= 3; seed++) begin
      run_case(FLIP_BIT, 64'(seed + 10));
      run_case(DROP_WORD, 64'(seed + 20));
    end
    run_case(CUT_NO_RESTART, 64'd31);
    run_case(RESUME_COUNT, 64'd32);
    run_case(NO_START_SYNC, 64'd33);
    run_case(SWAP_EVENTS, 64'd34);
    if (failures == 0) begin
      $display("MODEL PASS");
    end else begin
      $display("MODEL FAIL: %0d cases failed", failures);
    end
    $finish;
  end

endmodule
