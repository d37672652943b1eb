// Record packer

module rpl_packer
  import rpl_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              record0_valid,
  input  logic [111:0]      record0_data,
  input  logic [2:0]        record0_units,
  input  logic              record1_valid,
  input  logic [111:0]      record1_data,
  input  logic [2:0]        record1_units,
  input  logic [15:0]       flush_idle,
  input  logic              close_word,
  output logic [10:0]       open_word,
  output logic [3:0]        bank_write,
  output logic [3:0][8:0]   bank_row,
  output logic [3:0][63:0]  bank_data,
  output logic [3:0][63:0]  bank_mask
);

  localparam int WINDOW_UNITS = 4 * WINDOW_WORDS;

  logic [1:0]  open_fill;
  logic [3:0]  open_in_bank;
  logic [15:0] idle_cycles;
  logic [3:0][3:0] bank_units;

  // Count the units offered at this edge
  logic [3:0] units0;
  logic [3:0] units1;
  logic [3:0] record_units;
  logic       appended;

  assign units0 = record0_valid ? {1'b0, record0_units} : 4'd0;
  assign units1 = record1_valid ? {1'b0, record1_units} : 4'd0;
  assign record_units = units0 + units1;
  assign appended = record_units != 4'd0;

  // Pad the open word when idle or when the ring closes it
  logic       flush_due;
  logic       pad;
  logic [3:0] step;

  assign flush_due = (flush_idle != 16'd0) && (idle_cycles >= flush_idle);
  assign pad = (flush_due | close_word) & (open_fill != 2'd0) & ~appended;
  assign step = pad ? 4'd4 - {2'd0, open_fill} : record_units;

  // Advance the write pointer
  // Form the five possible next pointers ahead of the late word count.
  logic [4:0]       fill_sum;
  logic [2:0]       completed;
  logic [1:0]       fill_next;
  logic [4:0][10:0] word_ahead;

  assign fill_sum = {3'd0, open_fill} + {1'b0, step};
  assign completed = fill_sum[4:2];
  assign fill_next = fill_sum[1:0];

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      word_ahead[k] = open_word + 11'(k);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_word <= 11'd0;
      open_fill <= 2'd0;
    end else begin
      open_word <= word_ahead[completed];
      open_fill <= fill_next;
    end
  end

  // Count idle cycles, this one included
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_cycles <= 16'd1;
    end else if (appended) begin
      idle_cycles <= 16'd1;
    end else if (idle_cycles != 16'hFFFF) begin
      idle_cycles <= idle_cycles + 16'd1;
    end
  end

  // Select each window unit from the incoming records
  // Every unit position works out its own offset from the write pointer, so
  // the records are the only wide signals that run along the band.
  logic [4:0] window_pointer;
  logic [WINDOW_UNITS-1:0] unit_load;
  logic [15:0] unit_next [WINDOW_UNITS];
  logic [15:0] unit_data [WINDOW_UNITS];

  assign window_pointer = {open_word[2:0], open_fill};

  always_comb begin
    logic [4:0] offset;
    logic [4:0] offset1;
    for (int u = 0; u < WINDOW_UNITS; u++) begin
      offset = 5'(u) - window_pointer;
      offset1 = offset - {1'b0, units0};
      unit_load[u] = {1'b0, offset} < {2'd0, step};
      unit_next[u] = 16'd0;
      for (int k = 0; k < UNITS_FULL; k++) begin
        if (offset == 5'(k) && 4'(k) < units0) begin
          unit_next[u] = unit_next[u] | record0_data[16*k +: 16];
        end
        if (offset1 == 5'(k) && 4'(k) < units1) begin
          unit_next[u] = unit_next[u] | record1_data[16*k +: 16];
        end
      end
    end
  end

  // Hold each window unit until a unit lands on it
  for (genvar u = 0; u < WINDOW_UNITS; u++) begin : g_unit
    logic unit_clock;
    logic [15:0] value;

    rpl_clock_gate u_gate (
      .clk         (clk),
      .enable      (unit_load[u]),
      .test_enable (test_enable),
      .gated_clk   (unit_clock)
    );

    always_ff @(posedge unit_clock) begin
      value <= unit_next[u];
    end

    assign unit_data[u] = value;
  end

  // Schedule the open word's masked write
  // A word that stays open for a whole cycle is written with the units that
  // are not yet in its bank. It never shares an edge with a whole write,
  // because no word completed at the edge before.
  logic [3:0] filled_units;
  logic [3:0] new_units;
  logic       masked_write;

  always_comb begin
    case (fill_next)
      2'd0: filled_units = 4'b0000;
      2'd1: filled_units = 4'b0001;
      2'd2: filled_units = 4'b0011;
      default: filled_units = 4'b0111;
    endcase
  end

  assign new_units = filled_units & ~open_in_bank;
  assign masked_write = (completed == 3'd0) && (new_units != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_in_bank <= 4'd0;
    end else if (completed != 3'd0) begin
      open_in_bank <= 4'd0;
    end else begin
      open_in_bank <= filled_units;
    end
  end

  // Schedule bank writes
  // Bank b takes the first word at or after the open word that lies in it.
  // Completed words are written whole and the open word with its mask.
  logic [3:0]      write_next;
  logic [3:0][3:0] units_next;
  logic [3:0][8:0] row_next;

  always_comb begin
    logic [1:0] position;
    logic       whole;
    for (int b = 0; b < 4; b++) begin
      position = 2'(b) - open_word[1:0];
      whole = {1'b0, position} < completed;
      write_next[b] = whole | (masked_write && position == 2'd0);
      units_next[b] = whole ? 4'b1111 : new_units;
      row_next[b] = open_word[10:2] + {8'd0, 2'(b) < open_word[1:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write <= 4'd0;
      bank_units <= '0;
      bank_row <= '0;
    end else begin
      bank_write <= write_next;
      bank_units <= units_next;
      bank_row <= row_next;
    end
  end

  // Drive each bank from its two window words
  // Row bit 0 is word bit 2, which picks the upper or lower half of the window.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int j = 0; j < 4; j++) begin
        if (bank_row[b][0]) begin
          bank_data[b][16*j +: 16] = unit_data[16 + 4*b + j];
        end else begin
          bank_data[b][16*j +: 16] = unit_data[4*b + j];
        end
        bank_mask[b][16*j +: 16] = {16{bank_units[b][j]}};
      end
    end
  end

  // Check that a restart close meets no record
  // The linter counts the reset in disable iff as a synchronous use.
  /* verilator lint_off SYNCASYNCNET */
  close_meets_no_record : assert property (
    @(posedge clk) disable iff (!rst_n)
    close_word |-> !appended
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule
