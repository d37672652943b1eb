diff -ru a/rtl/rpl_packer.sv b/rtl/rpl_packer.sv
--- a/rtl/rpl_packer.sv	2026-12-25 11:56:45.754065704 +0000
+++ b/rtl/rpl_packer.sv	2026-12-25 11:57:57.547422991 +0000
@@ -13,6 +13,7 @@
   input  logic [111:0]      record1_data,
   input  logic [2:0]        record1_units,
   input  logic [15:0]       flush_idle,
+  input  logic              flush_request,
   input  logic              close_word,
   output logic [10:0]       open_word,
   output logic [3:0]        bank_write,
@@ -39,13 +40,34 @@
   assign record_units = units0 + units1;
   assign appended = record_units != 4'd0;
 
-  // Pad the open word when idle or when the ring closes it
+  // Arm a software flush
+  // An event accepted at the edge after the write is appended six edges
+  // later, so the flush waits that long. It then stays armed until the open
+  // word is empty, and pads only in a cycle without an append.
+  logic [2:0] flush_wait;
+  logic       flush_armed;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      flush_wait <= 3'd0;
+    end else if (flush_request) begin
+      flush_wait <= 3'd7;
+    end else if (flush_wait > 3'd1) begin
+      flush_wait <= flush_wait - 3'd1;
+    end else if (flush_armed && open_fill == 2'd0) begin
+      flush_wait <= 3'd0;
+    end
+  end
+
+  assign flush_armed = flush_wait == 3'd1;
+
+  // Pad the open word when idle, on a software flush or when the ring closes it
   logic       flush_due;
   logic       pad;
   logic [3:0] step;
 
   assign flush_due = (flush_idle != 16'd0) && (idle_cycles >= flush_idle);
-  assign pad = (flush_due | close_word) & (open_fill != 2'd0) & ~appended;
+  assign pad = (flush_due | flush_armed | close_word) & (open_fill != 2'd0) & ~appended;
   assign step = pad ? 4'd4 - {2'd0, open_fill} : record_units;
 
   // Advance the write pointer
diff -ru a/rtl/rpl_pkg.sv b/rtl/rpl_pkg.sv
--- a/rtl/rpl_pkg.sv	2026-12-25 11:56:45.754120015 +0000
+++ b/rtl/rpl_pkg.sv	2026-12-25 11:57:57.545268771 +0000
@@ -48,7 +48,10 @@
   localparam logic [7:0] REG_RING_USED = 8'h24;
   localparam logic [7:0] REG_WR_PTR = 8'h28;
   localparam logic [7:0] REG_RD_PTR = 8'h2C;
-  localparam logic [31:0] ID_VALUE = 32'h52504C01;
+
+  // CTRL fields
+  localparam int CTRL_FLUSH = 2;
+  localparam logic [31:0] ID_VALUE = 32'h52504C02;
 
 endpackage
 /* verilator lint_on UNUSEDPARAM */
diff -ru a/rtl/rpl_registers.sv b/rtl/rpl_registers.sv
--- a/rtl/rpl_registers.sv	2026-12-25 11:56:45.754271389 +0000
+++ b/rtl/rpl_registers.sv	2026-12-25 11:57:57.547002734 +0000
@@ -26,6 +26,7 @@
   input  logic        lost,
   output logic [1:0]  enable,
   output logic [15:0] flush_idle,
+  output logic        flush_request,
   output logic [11:0] watermark,
   output logic        irq
 );
@@ -106,6 +107,9 @@
     end
   end
 
+  // Request a software flush, which is not stored
+  assign flush_request = write_strobe && access_address == rpl_pkg::REG_CTRL[7:2] && access_data[rpl_pkg::CTRL_FLUSH];
+
   // Keep sticky errors, set wins over clear
   assign error_set = {lost, |step_error};
   assign error_clear = (write_strobe && access_address == rpl_pkg::REG_ERR[7:2]) ? access_data[1:0] : 2'b00;
diff -ru a/rtl/rpl_top.sv b/rtl/rpl_top.sv
--- a/rtl/rpl_top.sv	2026-12-25 11:56:45.754654065 +0000
+++ b/rtl/rpl_top.sv	2026-12-25 11:57:57.547234347 +0000
@@ -88,6 +88,7 @@
   logic [111:0] record1_data;
   logic [2:0]   record1_units;
   logic [15:0]  flush_idle;
+  logic         flush_request;
   logic [11:0]  watermark;
   logic         drain_clear;
   logic         word_valid;
@@ -162,6 +163,7 @@
     .record1_data  (record1_data),
     .record1_units (record1_units),
     .flush_idle    (flush_idle),
+    .flush_request (flush_request),
     .close_word    (close_word),
     .open_word     (open_word),
     .bank_write    (bank_write),
@@ -240,6 +242,7 @@
     .lost            (lost | fifo_lost),
     .enable          (channel_enable),
     .flush_idle      (flush_idle),
+    .flush_request   (flush_request),
     .watermark       (watermark),
     .irq             (irq)
   );
