// Replay logger constants

/* verilator lint_off UNUSEDPARAM */
package rpl_pkg;

  // Event types
  localparam logic [3:0] TYPE_READ = 4'd0;
  localparam logic [3:0] TYPE_IRQ = 4'd1;
  localparam logic [3:0] TYPE_DMA = 4'd2;

  // Record kinds, header bits [15:14]
  localparam logic [1:0] KIND_PAD = 2'b00;
  localparam logic [1:0] KIND_HIT = 2'b01;
  localparam logic [1:0] KIND_FULL = 2'b10;
  localparam logic [1:0] KIND_SYNC = 2'b11;

  // Record lengths in 16-bit units
  localparam int UNITS_HIT = 1;
  localparam int UNITS_SYNC = 4;
  localparam int UNITS_FULL = 7;

  // Instruction-count rules
  localparam int ICOUNT_STEP_MAX = 4;
  localparam int STALE_LIMIT = 256;
  localparam int DELTA_FULL_MAX = 511;
  localparam int DELTA_HIT_MAX = 31;

  // Ring geometry
  localparam int RING_WORDS = 2048;
  localparam int BANK_ROWS = 512;
  localparam int WINDOW_WORDS = 8;

  // Trace control words
  localparam logic [7:0] CONTROL_TAG = 8'hC5;
  localparam logic [7:0] CONTROL_RESUME = 8'h01;
  localparam logic [7:0] CONTROL_RESTART = 8'h02;

  // Register map, byte offsets
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_FLUSH_IDLE = 8'h0C;
  localparam logic [7:0] REG_WATERMARK = 8'h10;
  localparam logic [7:0] REG_IRQ_RAW = 8'h14;
  localparam logic [7:0] REG_IRQ_EN = 8'h18;
  localparam logic [7:0] REG_IRQ_STAT = 8'h1C;
  localparam logic [7:0] REG_ERR = 8'h20;
  localparam logic [7:0] REG_RING_USED = 8'h24;
  localparam logic [7:0] REG_WR_PTR = 8'h28;
  localparam logic [7:0] REG_RD_PTR = 8'h2C;
  localparam logic [31:0] ID_VALUE = 32'h52504C01;

endpackage
/* verilator lint_on UNUSEDPARAM */
