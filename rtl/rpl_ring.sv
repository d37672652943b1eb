// Log ring and drain reader

module rpl_ring
  import rpl_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              quiet0,
  input  logic              quiet1,
  input  logic [11:0]       watermark,
  input  logic              drain_clear,
  input  logic              word_ready,
  input  logic [10:0]       open_word,
  input  logic [3:0]        bank_write,
  input  logic [3:0][8:0]   bank_row,
  input  logic [3:0][63:0]  bank_data,
  input  logic [3:0][63:0]  bank_mask,
  output logic              close_word,
  output logic              room,
  output logic              log_hold,
  output logic              word_valid,
  output logic [63:0]       word_data,
  output logic [11:0]       ring_used,
  output logic [10:0]       write_pointer,
  output logic [10:0]       read_pointer,
  output logic              watermark_level,
  output logic              ring_drained,
  output logic              lost
);

  // Size the ring reserve
  // Room and ready are both registers, so once the free space falls below
  // the reserve the channels still accept events at three more edges. These
  // and the five stages E0 to E4 give eight slots of two 7-unit records
  // (112 units). The open word may already hold three units, and an idle
  // flush can pad the last word, so the reserve is (3 + 112 + 3) / 4 words.
  localparam int LATE_SLOTS = 5 + 3;
  localparam int LATE_UNITS = 3 + LATE_SLOTS * 2 * UNITS_FULL;
  localparam int RING_RESERVE = (LATE_UNITS + 3) / 4;
  localparam logic [11:0] USED_LIMIT = 12'(RING_WORDS - RING_RESERVE);

  // Sequence a drain restart
  // Two settle cycles let the last event admitted by the falling ready
  // reach the channels' quiet flags before they are trusted.
  typedef enum logic [2:0] {
    STATE_RUN,
    STATE_STOP,
    STATE_SETTLE,
    STATE_WAIT_QUIET,
    STATE_CLOSE,
    STATE_DISCARD,
    STATE_RELEASE
  } restart_state_t;

  restart_state_t state;
  restart_state_t state_next;
  logic           discard;

  always_comb begin
    state_next = state;
    case (state)
      STATE_RUN: begin
        if (drain_clear) begin
          state_next = STATE_STOP;
        end
      end
      STATE_STOP: begin
        state_next = STATE_SETTLE;
      end
      STATE_SETTLE: begin
        state_next = STATE_WAIT_QUIET;
      end
      STATE_WAIT_QUIET: begin
        if (quiet0 && quiet1) begin
          state_next = STATE_CLOSE;
        end
      end
      STATE_CLOSE: begin
        state_next = STATE_DISCARD;
      end
      STATE_DISCARD: begin
        state_next = STATE_RELEASE;
      end
      default: begin
        if (!drain_clear) begin
          state_next = STATE_RUN;
        end
      end
    endcase
  end

  // Leave reset through the restart sequence, so logging starts only after
  // the drain has finished its own clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_STOP;
      log_hold <= 1'b1;
    end else begin
      state <= state_next;
      log_hold <= state_next != STATE_RUN;
    end
  end

  assign close_word = state == STATE_CLOSE;
  assign discard = state == STATE_DISCARD;

  // Choose the reads ahead
  // Bank b's read register holds the one word among the next four from the
  // read pointer that lies in bank b.
  logic [10:0]      closed_pointer;
  logic [10:0]      readable;
  logic [3:0]       read_busy;
  logic [3:0]       read_full;
  logic [3:0]       read_issue;
  logic [3:0][8:0]  read_row;
  logic [1:0]       head;
  logic             take;
  logic             move_valid;
  logic             transfer;

  assign readable = closed_pointer - read_pointer;
  assign head = read_pointer[1:0];

  always_comb begin
    logic [1:0] position;
    for (int b = 0; b < 4; b++) begin
      position = 2'(b) - read_pointer[1:0];
      read_row[b] = read_pointer[10:2] + {8'd0, 2'(b) < read_pointer[1:0]};
      read_issue[b] = !log_hold && !bank_write[b] && !read_busy[b] && !read_full[b] && ({9'd0, position} < readable);
    end
  end

  // Offer no word during a restart, so that no word from before it reaches
  // the FIFO after its clear.
  assign word_valid = move_valid & ~log_hold;
  assign transfer = word_valid & word_ready;
  assign take = !log_hold && read_full[head] && (!move_valid || word_ready);

  // Step the read pointer
  // Keep the closed pointer one edge behind the open word, because a word
  // completed at one edge reaches its bank only at the next.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed_pointer <= 11'd0;
      read_pointer <= 11'd0;
    end else if (discard) begin
      closed_pointer <= open_word;
      read_pointer <= open_word;
    end else begin
      closed_pointer <= open_word;
      read_pointer <= read_pointer + {10'd0, take};
    end
  end

  // Track reads in flight and read registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_busy <= 4'd0;
      read_full <= 4'd0;
      move_valid <= 1'b0;
    end else if (discard) begin
      read_busy <= 4'd0;
      read_full <= 4'd0;
      move_valid <= 1'b0;
    end else begin
      read_busy <= read_issue;
      for (int b = 0; b < 4; b++) begin
        read_full[b] <= read_busy[b] | (read_full[b] & !(take && head == 2'(b)));
      end
      move_valid <= take | (move_valid & ~transfer);
    end
  end

  // Share each bank between writes and reads
  // Writes come first, so a bank with a write scheduled skips its read.
  logic [3:0]       bank_enable;
  logic [3:0][8:0]  bank_address;
  logic [3:0][63:0] bank_out;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_enable[b] = bank_write[b] | read_issue[b];
      bank_address[b] = bank_write[b] ? bank_row[b] : read_row[b];
    end
  end

  rpl_sram_1p_512x64 u_bank0 (
    .clk          (clk),
    .enable       (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (bank_data[0]),
    .write_mask   (bank_mask[0]),
    .read_data    (bank_out[0])
  );

  rpl_sram_1p_512x64 u_bank1 (
    .clk          (clk),
    .enable       (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (bank_data[1]),
    .write_mask   (bank_mask[1]),
    .read_data    (bank_out[1])
  );

  rpl_sram_1p_512x64 u_bank2 (
    .clk          (clk),
    .enable       (bank_enable[2]),
    .write_enable (bank_write[2]),
    .address      (bank_address[2]),
    .write_data   (bank_data[2]),
    .write_mask   (bank_mask[2]),
    .read_data    (bank_out[2])
  );

  rpl_sram_1p_512x64 u_bank3 (
    .clk          (clk),
    .enable       (bank_enable[3]),
    .write_enable (bank_write[3]),
    .address      (bank_address[3]),
    .write_data   (bank_data[3]),
    .write_mask   (bank_mask[3]),
    .read_data    (bank_out[3])
  );

  // Capture read data beside the bank pins
  logic [63:0] read_data [4];

  for (genvar b = 0; b < 4; b++) begin : g_read
    logic read_clock;
    logic [63:0] value;

    rpl_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_busy[b]),
      .test_enable (test_enable),
      .gated_clk   (read_clock)
    );

    always_ff @(posedge read_clock) begin
      value <= bank_out[b];
    end

    assign read_data[b] = value;
  end

  // Move the head word towards the drain FIFO
  logic move_clock;

  rpl_clock_gate u_move_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (move_clock)
  );

  always_ff @(posedge move_clock) begin
    word_data <= read_data[head];
  end

  // Report the fill level and pointers
  logic [11:0] used_now;

  assign used_now = {1'b0, open_word - read_pointer} + 12'd1;
  assign write_pointer = open_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room <= 1'b0;
      ring_used <= 12'd1;
      watermark_level <= 1'b0;
      ring_drained <= 1'b1;
      lost <= 1'b0;
    end else begin
      room <= used_now <= USED_LIMIT;
      ring_used <= used_now;
      watermark_level <= used_now >= watermark;
      ring_drained <= (read_pointer == open_word) && (read_busy == 4'd0) && (read_full == 4'd0) && !move_valid;
      lost <= discard && ((read_pointer != open_word) || (read_busy != 4'd0) || (read_full != 4'd0) || move_valid);
    end
  end

endmodule
