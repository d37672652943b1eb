diff -ruN a/model/rpl_model_pkg.sv b/model/rpl_model_pkg.sv
--- a/model/rpl_model_pkg.sv	2026-12-25 11:56:45.755395483 +0000
+++ b/model/rpl_model_pkg.sv	2026-12-25 15:20:47.119648062 +0000
@@ -9,6 +9,15 @@
 
   typedef bit [47:0] count_t;
 
+  // Identification and the CTRL flush bit of release 1.1
+  localparam bit [31:0] MODEL_ID = 32'h52504C02;
+  localparam int        CTRL_FLUSH_BIT = 2;
+
+  // Core edges from an accepted event to its append, and from a flush
+  // write to its first possible pad
+  localparam int        APPEND_EDGES = 5;
+  localparam int        FLUSH_PAD_EDGES = 7;
+
   // Deterministic generator, so every simulator draws the same stimulus
   class rpl_random;
     bit [63:0] state;
@@ -265,6 +274,128 @@
     endfunction
   endclass
 
+  // CTRL as software sees it: the enables are stored, FLUSH is not
+  class rpl_control;
+    bit [1:0] enables;
+
+    function new();
+      reset();
+    endfunction
+
+    function void reset();
+      enables = 2'b11;
+    endfunction
+
+    // Store the enables and return the flush request
+    function bit write(bit [31:0] data);
+      enables = data[1:0];
+      return data[CTRL_FLUSH_BIT];
+    endfunction
+
+    function bit [31:0] read();
+      return {30'd0, enables};
+    endfunction
+  endclass
+
+  // Packer fill edge by edge, with software flushes. Records are appended
+  // at the edges given. From W + 7 on, a flush ends without a pad at the
+  // first edge whose previous cycle has an empty open word, or else pads at
+  // the first edge without an append. A later write restarts the count.
+  // Nothing else pads, so this holds only while FLUSH_IDLE is 0 or longer
+  // than the span modelled.
+  class rpl_flush_model;
+    int         fill;
+    longint     append_edge[$];
+    int         append_units[$];
+    int         append_channel[$];
+    longint     write_edge[$];
+    longint     pad_edge[$];
+    longint     last_word[$];
+    longint     closed_words;
+
+    function new(int fill = 0);
+      this.fill = fill;
+    endfunction
+
+    function void append(longint at, bit channel, int units);
+      append_edge.push_back(at);
+      append_units.push_back(units);
+      append_channel.push_back(channel);
+    endfunction
+
+    function void flush(longint at);
+      write_edge.push_back(at);
+    endfunction
+
+    // Step every edge from first to last
+    function void run(longint first, longint last);
+      longint pending_write;
+      longint words;
+      pending_write = -1;
+      words = 0;
+      closed_words = 0;
+      pad_edge.delete();
+      last_word.delete();
+      foreach (append_edge[i]) begin
+        last_word.push_back(-1);
+      end
+      for (longint e = first; e <= last; e++) begin
+        bit appended;
+        int fill_before;
+        appended = 1'b0;
+        fill_before = fill;
+
+        // Appends of this edge, in the order given
+        foreach (append_edge[i]) begin
+          if (append_edge[i] == e) begin
+            int total;
+            appended = 1'b1;
+            total = fill + append_units[i];
+            last_word[i] = words + longint'((total - 1) / 4);
+            words += longint'(total / 4);
+            fill = total % 4;
+          end
+        end
+
+        // End a pending flush on an empty open word, else pad without an append
+        if (pending_write >= 0 && e >= pending_write + FLUSH_PAD_EDGES) begin
+          if (fill_before == 0) begin
+            pending_write = -1;
+          end else if (!appended) begin
+            pad_edge.push_back(e);
+            words++;
+            fill = 0;
+            pending_write = -1;
+          end
+        end
+
+        // A write at this edge starts its count
+        foreach (write_edge[i]) begin
+          if (write_edge[i] == e) begin
+            pending_write = e;
+          end
+        end
+      end
+      closed_words = words;
+    endfunction
+
+    // True when the record's last unit is in a closed word
+    function bit out(int i);
+      return last_word[i] >= 0 && last_word[i] < closed_words;
+    endfunction
+
+    function int held(bit channel);
+      int count;
+      count = 0;
+      foreach (append_edge[i]) begin
+        if (append_channel[i] == channel && !out(i)) begin
+          count++;
+        end
+      end
+      return count;
+    endfunction
+  endclass
+
   // Comparison of decoded records with the events that were sent
   class rpl_scoreboard;
     string            name;
