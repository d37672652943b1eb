// Register port front end

module rpl_register_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Held for the core domain
  output logic        request,
  output logic        access_write,
  output logic [5:0]  access_address,
  output logic [15:0] access_data,

  // From the core domain
  input  logic        done,
  input  logic [31:0] done_data
);

  logic done_sync;
  logic start;
  logic unused_bits;

  // Ignore the byte offset and the data bits above every field
  assign unused_bits = ^{reg_addr[1:0], reg_wdata[31:16]};

  // Synchronize the done level
  // It resets to 1, so after a reset of this side alone no access starts before the core side has dropped done.
  rpl_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_done_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (done),
    .q     (done_sync)
  );

  assign start = reg_req && !request && !reg_ack && !done_sync;

  // Hold the access while the handshake is open
  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= reg_we;
      access_address <= reg_addr[7:2];
      access_data <= reg_wdata[15:0];
    end
  end

  // Run the four phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (request && reg_ack && !reg_req) begin
        request <= 1'b0;
      end

      if (request && !reg_ack && done_sync) begin
        reg_ack <= 1'b1;
        reg_rdata <= done_data;
      end else if (!request && reg_ack && !done_sync) begin
        reg_ack <= 1'b0;
        reg_rdata <= '0;
      end
    end
  end

endmodule
