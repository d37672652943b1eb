// Drain FIFO and trace port

module rpl_drain #(
  parameter int DEPTH = 32
) (
  // Core side
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  output logic        word_ready,
  output logic        drain_clear,
  output logic        fifo_empty,
  output logic        fifo_lost,

  // Trace side
  input  logic        clk_trc,
  input  logic        rst_trc_n,
  input  logic        test_enable,
  output logic        trc_clk0,
  output logic [7:0]  trc_d0,
  output logic        trc_clk1,
  output logic [7:0]  trc_d1
);

  function automatic int index_width(int depth);
    int width;
    width = 1;
    while ((1 << width) < depth) begin
      width++;
    end
    return width;
  endfunction

  localparam int INDEX_WIDTH = index_width(DEPTH);

  logic [INDEX_WIDTH:0]   write_binary;
  logic [INDEX_WIDTH:0]   write_binary_next;
  logic [INDEX_WIDTH:0]   write_gray;
  logic [INDEX_WIDTH:0]   read_gray;
  logic [INDEX_WIDTH:0]   read_gray_sync;
  logic                   trace_clear;
  logic                   trace_clear_sync;
  logic                   core_request;
  logic                   core_clear;
  logic                   clear_seen;
  logic                   full;
  logic                   write;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [1:0]             read_unit;
  logic [15:0]            read_data;
  logic                   launch;
  logic [15:0]            launch_data;
  logic                   toggle;
  logic                   clock_release;

  // Synchronize the trace side
  // These synchronizers have no reset, so the handshake goes on while this side is in reset.
  for (genvar bit_index = 0; bit_index <= INDEX_WIDTH; bit_index++) begin : g_read_sync
    rpl_sync2 u_sync (
      .clk   (clk_core),
      .rst_n (1'b1),
      .d     (read_gray[bit_index]),
      .q     (read_gray_sync[bit_index])
    );
  end

  rpl_sync2 u_clear_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (trace_clear),
    .q     (trace_clear_sync)
  );

  // Hold the reset request until the trace side is in its clear
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_request <= 1'b1;
    end else if (trace_clear_sync) begin
      core_request <= 1'b0;
    end
  end

  // Follow the trace side into its clear and out after it
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_clear <= 1'b1;
    end else if (trace_clear_sync) begin
      core_clear <= 1'b1;
    end else if (clear_seen && read_gray_sync == '0) begin
      core_clear <= 1'b0;
    end
  end

  // Note that the trace side was in its clear during this one
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      clear_seen <= 1'b0;
    end else if (!core_clear) begin
      clear_seen <= 1'b0;
    end else if (trace_clear_sync) begin
      clear_seen <= 1'b1;
    end
  end

  assign drain_clear = core_clear;

  // Flag words dropped by a trace reset
  // The trace side keeps its pointer until this side is in its clear, so the difference seen here counts the words
  // that had not completely left the port.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fifo_lost <= 1'b0;
    end else begin
      fifo_lost <= trace_clear_sync && !core_clear && write_gray != read_gray_sync;
    end
  end

  // Accept words while not full
  assign full = write_gray == {~read_gray_sync[INDEX_WIDTH:INDEX_WIDTH-1], read_gray_sync[INDEX_WIDTH-2:0]};
  // Take no word once the trace side's clear is seen, so a word is never written at the edge that judges the loss
  assign word_ready = !core_clear && !trace_clear_sync && !full;
  assign write = word_valid && word_ready;
  assign fifo_empty = !core_clear && write_gray == read_gray_sync;

  // Write pointer
  // It keeps its value through the core reset and is zeroed only while the trace side is in its clear.
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge clk_core) begin
    if (core_clear && trace_clear_sync) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  rpl_drain_fifo #(
    .DEPTH       (DEPTH),
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_fifo (
    .clk         (clk_core),
    .test_enable (test_enable),
    .write       (write),
    .write_index (write_binary[INDEX_WIDTH-1:0]),
    .write_data  (word_data),
    .read_index  (read_index),
    .read_unit   (read_unit),
    .read_data   (read_data)
  );

  rpl_serializer #(
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_serializer (
    .clk          (clk_trc),
    .rst_n        (rst_trc_n),
    .write_gray   (write_gray),
    .core_request (core_request),
    .core_clear   (core_clear),
    .read_gray    (read_gray),
    .trace_clear  (trace_clear),
    .read_index   (read_index),
    .read_unit    (read_unit),
    .read_data    (read_data),
    .launch       (launch),
    .launch_data  (launch_data),
    .toggle       (toggle),
    .clock_release      (clock_release)
  );

  rpl_trace_lane u_lane0 (
    .clk         (clk_trc),
    .rst_n       (rst_trc_n),
    .launch      (launch),
    .launch_data (launch_data[7:0]),
    .toggle      (toggle),
    .clock_release     (clock_release),
    .lane_clock  (trc_clk0),
    .lane_data   (trc_d0)
  );

  rpl_trace_lane u_lane1 (
    .clk         (clk_trc),
    .rst_n       (rst_trc_n),
    .launch      (launch),
    .launch_data (launch_data[15:8]),
    .toggle      (toggle),
    .clock_release     (clock_release),
    .lane_clock  (trc_clk1),
    .lane_data   (trc_d1)
  );

endmodule
