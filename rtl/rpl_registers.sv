// Register file

module rpl_registers (
  // Debug side
  input  logic        clk_dbg,
  input  logic        rst_dbg_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Core side
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [1:0]  ready,
  input  logic        ring_drained,
  input  logic        fifo_empty,
  input  logic        log_hold,
  input  logic        watermark_level,
  input  logic [11:0] ring_used,
  input  logic [10:0] write_pointer,
  input  logic [10:0] read_pointer,
  input  logic [1:0]  step_error,
  input  logic        lost,
  output logic [1:0]  enable,
  output logic [15:0] flush_idle,
  output logic [11:0] watermark,
  output logic        irq
);

  logic        request;
  logic        request_sync;
  logic        access_write;
  logic [5:0]  access_address;
  logic [15:0] access_data;
  logic        done;
  logic [31:0] done_data;
  logic        access;
  logic        write_strobe;
  logic [2:0]  irq_enable;
  logic [1:0]  error;
  logic [1:0]  error_set;
  logic [1:0]  error_clear;
  logic        drain_empty;
  logic [2:0]  irq_raw;
  logic [2:0]  irq_status;
  logic [31:0] read_value;

  rpl_register_port u_port (
    .clk            (clk_dbg),
    .rst_n          (rst_dbg_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .request        (request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .done           (done),
    .done_data      (done_data)
  );

  rpl_sync2 u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request),
    .q     (request_sync)
  );

  // Perform each access once
  assign access = request_sync && !done;
  assign write_strobe = access && access_write;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      done <= 1'b0;
      done_data <= '0;
    end else if (access) begin
      done <= 1'b1;
      done_data <= access_write ? '0 : read_value;
    end else if (!request_sync) begin
      done <= 1'b0;
    end
  end

  // Write the configuration
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      enable <= 2'b11;
      flush_idle <= 16'h0040;
      watermark <= 12'h600;
      irq_enable <= '0;
    end else if (write_strobe) begin
      case (access_address)
        rpl_pkg::REG_CTRL[7:2]: enable <= access_data[1:0];
        rpl_pkg::REG_FLUSH_IDLE[7:2]: flush_idle <= access_data[15:0];
        rpl_pkg::REG_WATERMARK[7:2]: watermark <= access_data[11:0];
        rpl_pkg::REG_IRQ_EN[7:2]: irq_enable <= access_data[2:0];
        default: ;
      endcase
    end
  end

  // Keep sticky errors, set wins over clear
  assign error_set = {lost, |step_error};
  assign error_clear = (write_strobe && access_address == rpl_pkg::REG_ERR[7:2]) ? access_data[1:0] : 2'b00;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      error <= '0;
    end else begin
      error <= (error & ~error_clear) | error_set;
    end
  end

  // Mask the level sources
  assign drain_empty = ring_drained && fifo_empty;
  assign irq_raw = {|error, drain_empty, watermark_level};
  assign irq_status = irq_raw & irq_enable;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |irq_status;
    end
  end

  // Select the read value
  always_comb begin
    case (access_address)
      rpl_pkg::REG_ID[7:2]: read_value = rpl_pkg::ID_VALUE;
      rpl_pkg::REG_CTRL[7:2]: read_value = {30'd0, enable};
      rpl_pkg::REG_STATUS[7:2]: read_value = {28'd0, log_hold, drain_empty, ready};
      rpl_pkg::REG_FLUSH_IDLE[7:2]: read_value = {16'd0, flush_idle};
      rpl_pkg::REG_WATERMARK[7:2]: read_value = {20'd0, watermark};
      rpl_pkg::REG_IRQ_RAW[7:2]: read_value = {29'd0, irq_raw};
      rpl_pkg::REG_IRQ_EN[7:2]: read_value = {29'd0, irq_enable};
      rpl_pkg::REG_IRQ_STAT[7:2]: read_value = {29'd0, irq_status};
      rpl_pkg::REG_ERR[7:2]: read_value = {30'd0, error};
      rpl_pkg::REG_RING_USED[7:2]: read_value = {20'd0, ring_used};
      rpl_pkg::REG_WR_PTR[7:2]: read_value = {21'd0, write_pointer};
      rpl_pkg::REG_RD_PTR[7:2]: read_value = {21'd0, read_pointer};
      default: read_value = '0;
    endcase
  end

endmodule
