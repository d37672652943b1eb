// Drain read side and serializer

module rpl_serializer #(
  parameter int INDEX_WIDTH = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Core side, asynchronous
  input  logic [INDEX_WIDTH:0]   write_gray,
  input  logic                   core_request,
  input  logic                   core_clear,

  // To the core side
  output logic [INDEX_WIDTH:0]   read_gray,
  output logic                   trace_clear,

  // FIFO read port
  output logic [INDEX_WIDTH-1:0] read_index,
  output logic [1:0]             read_unit,
  input  logic [15:0]            read_data,

  // To the lanes
  output logic                   launch,
  output logic [15:0]            launch_data,
  output logic                   toggle,
  output logic                   clock_release
);

  localparam logic [2:0] PAUSE_CYCLES = 3'd4;

  logic [INDEX_WIDTH:0] write_gray_sync;
  logic                 core_request_sync;
  logic                 core_clear_sync;
  logic [INDEX_WIDTH:0] read_binary;
  logic [INDEX_WIDTH:0] read_binary_next;
  logic [INDEX_WIDTH:0] read_binary_gray;
  logic [1:0]           unit_count;
  logic                 word_control;
  logic                 control_pending;
  logic                 restart_pending;
  logic [2:0]           idle_count;
  logic [31:0]          sent_count;
  logic                 word_available;
  logic                 boundary;
  logic                 start_word;
  logic                 sending_control;
  logic                 word_done;
  logic                 advance;
  logic [15:0]          control_unit;
  logic [1:0]           launch_history;
  logic                 word_sent;

  // Synchronize the core side
  // These synchronizers have no reset, so the handshake goes on while this side is in reset.
  for (genvar bit_index = 0; bit_index <= INDEX_WIDTH; bit_index++) begin : g_write_sync
    rpl_sync2 u_sync (
      .clk   (clk),
      .rst_n (1'b1),
      .d     (write_gray[bit_index]),
      .q     (write_gray_sync[bit_index])
    );
  end

  rpl_sync2 u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_request),
    .q     (core_request_sync)
  );

  rpl_sync2 u_clear_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_clear),
    .q     (core_clear_sync)
  );

  // Enter the clear on either reset
  // Leave it once the core side is in its clear and both pointers read zero. The core side leaves after this side.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_clear <= 1'b1;
    end else if (core_request_sync) begin
      trace_clear <= 1'b1;
    end else if (core_clear_sync && read_gray == '0 && write_gray_sync == '0) begin
      trace_clear <= 1'b0;
    end
  end

  // Decide the next launch
  assign word_available = read_binary_gray != write_gray_sync;
  assign boundary = unit_count == 2'd0;
  assign start_word = boundary && word_available && (!control_pending || idle_count == PAUSE_CYCLES);
  assign launch = !trace_clear && (!boundary || start_word);
  assign sending_control = boundary ? control_pending : word_control;
  assign word_done = launch && unit_count == 2'd3;
  assign advance = word_done && !word_control;

  // Read pointer
  // It keeps its value through this side's reset and is zeroed only while the core side is in its clear, so the
  // core side never acts on a pointer that jumps by more than one Gray step.
  assign read_binary_next = read_binary + 1'b1;
  assign read_binary_gray = read_binary ^ (read_binary >> 1);

  always_ff @(posedge clk) begin
    if (trace_clear && core_clear_sync) begin
      read_binary <= '0;
    end else if (advance) begin
      read_binary <= read_binary_next;
    end
  end

  // Release a word to the core side one edge after its last unit, once that unit's lane clock edge has passed.
  // A reset between the launch and the lane edge cuts the word, and the held pointer then counts it as lost.
  always_ff @(posedge clk) begin
    if (trace_clear && core_clear_sync) begin
      read_gray <= '0;
    end else if (!trace_clear) begin
      read_gray <= read_binary_gray;
    end
  end

  assign read_index = read_binary[INDEX_WIDTH-1:0];
  assign read_unit = unit_count;

  // Form the control word units
  always_comb begin
    case (unit_count)
      2'd0: control_unit = sent_count[15:0];
      2'd1: control_unit = sent_count[31:16];
      2'd2: control_unit = 16'h0000;
      default: control_unit = {rpl_pkg::CONTROL_TAG, restart_pending ? rpl_pkg::CONTROL_RESTART : rpl_pkg::CONTROL_RESUME};
    endcase
  end

  assign launch_data = sending_control ? control_unit : read_data;

  // Count idle cycles for the pause
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= '0;
    end else if (launch) begin
      idle_count <= '0;
    end else if (idle_count != PAUSE_CYCLES) begin
      idle_count <= idle_count + 1'b1;
    end
  end

  // Lane clocks toggle in each cycle that launched a unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle <= 1'b0;
    end else begin
      toggle <= launch;
    end
  end

  // Release a lane clock left high by a cut word
  // These flops have no reset, so that they keep counting through the trace reset. The lane clocks are known after
  // the first two edges of any reset.
  always_ff @(posedge clk) begin
    launch_history <= {launch_history[0], launch};
  end

  assign clock_release = !toggle && launch_history == 2'b00;

  // Step through the units and frame the words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_count <= '0;
      word_control <= 1'b0;
      control_pending <= 1'b1;
      restart_pending <= 1'b1;
      word_sent <= 1'b0;
      sent_count <= '0;
    end else if (trace_clear) begin
      unit_count <= '0;
      word_control <= 1'b0;
      control_pending <= 1'b1;
      restart_pending <= 1'b1;
      word_sent <= 1'b0;
      sent_count <= '0;
    end else begin
      if (launch) begin
        unit_count <= unit_count + 1'b1;
      end

      if (start_word) begin
        word_control <= control_pending;
        control_pending <= 1'b0;
      end else if (boundary && !word_available) begin
        control_pending <= 1'b1;
      end

      if (word_done && word_control) begin
        restart_pending <= 1'b0;
      end

      // Count a word one cycle after it was sent to keep the carry chain off the launch decision
      word_sent <= advance;

      if (word_sent) begin
        sent_count <= sent_count + 1'b1;
      end
    end
  end

endmodule
