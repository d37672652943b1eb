// Clock inverter wrapper

module rpl_clock_inverter (
  input  logic clk,
  output logic clk_inverted
);

  sg13g2_inv_2 u_cell (
    .A (clk),
    .Y (clk_inverted)
  );

endmodule
