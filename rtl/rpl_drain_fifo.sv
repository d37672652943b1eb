// Drain FIFO storage

module rpl_drain_fifo #(
  parameter int DEPTH = 32,
  parameter int INDEX_WIDTH = 5
) (
  input  logic                   clk,
  input  logic                   test_enable,
  input  logic                   write,
  input  logic [INDEX_WIDTH-1:0] write_index,
  input  logic [63:0]            write_data,
  input  logic [INDEX_WIDTH-1:0] read_index,
  input  logic [1:0]             read_unit,
  output logic [15:0]            read_data
);

  logic [63:0] stored [DEPTH];

  // Entries on gated clocks
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clock;
    logic [63:0] entry;

    rpl_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write && write_index == INDEX_WIDTH'(index)),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= write_data;
    end

    assign stored[index] = entry;
  end

  // Select one unit of the held word
  logic [63:0] read_word;

  assign read_word = stored[read_index];
  assign read_data = read_word[16*read_unit +: 16];

endmodule
