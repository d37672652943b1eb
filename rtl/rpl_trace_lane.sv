// Trace lane

module rpl_trace_lane (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       launch,
  input  logic [7:0] launch_data,
  input  logic       toggle,
  input  logic       clock_release,
  output logic       lane_clock,
  output logic [7:0] lane_data
);

  logic clock_inverted;

  // Give each lane its own clock inverter so that the divider stays matched to its launch flops
  rpl_clock_inverter u_clock_inverter (
    .clk          (clk),
    .clk_inverted (clock_inverted)
  );

  // Launch flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_data <= '0;
    end else if (launch) begin
      lane_data <= launch_data;
    end
  end

  // Divide on the falling edge
  // There is no reset here. A word cut while the lane clock is high must not end with an edge that a decoder would
  // take for its last one, so the clock falls only on release, which comes at least 20 ns after the last edge.
  always_ff @(posedge clock_inverted) begin
    if (toggle) begin
      lane_clock <= !lane_clock;
    end else if (clock_release) begin
      lane_clock <= 1'b0;
    end
  end

endmodule
