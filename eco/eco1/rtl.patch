diff -ru a/rtl/top/config_decoder.sv b/rtl/top/config_decoder.sv
--- a/rtl/top/config_decoder.sv
+++ b/rtl/top/config_decoder.sv
@@ -11,6 +11,7 @@
   input  logic [3:0]  stream_idle,
   input  logic [31:0] dropped_counts,
   input  logic [15:0] nocontext_counts,
+  input  logic        backpressure,
 
   output logic [3:0]  port_enable,
   output logic [31:0] lag,
@@ -52,6 +53,8 @@
   logic [3:0]  stream_idle_q;
   logic [31:0] program_low;
   logic        config_error;
+  logic        status_load;
+  logic        backpressure_seen;
 
   assign opcode  = frame[47:44];
   assign address = frame[43:32];
@@ -152,17 +155,31 @@
 
   // status record
   // a request while one is still waiting for the arbiter is merged into it
+  assign status_load = frame_valid && opcode == STATUS && (!status_valid || status_taken);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       status_valid  <= 1'b0;
       status_record <= '0;
-    end else if (frame_valid && opcode == STATUS && (!status_valid || status_taken)) begin
+    end else if (status_load) begin
       status_valid  <= 1'b1;
-      status_record <= {2'd2, 4'd0, stream_idle_q, running, program_error, config_error, 3'd0,
-                        dropped_counts, nocontext_counts};
+      status_record <= {2'd2, 4'd0, stream_idle_q, running, program_error, config_error,
+                        backpressure_seen, 2'd0, dropped_counts, nocontext_counts};
     end else if (status_taken) begin
       status_valid <= 1'b0;
     end
   end
 
+  // link back-pressure since the last status load
+  // Back-pressure in the cycle of a load is kept for the next record.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      backpressure_seen <= 1'b0;
+    end else if (status_load) begin
+      backpressure_seen <= backpressure;
+    end else if (backpressure) begin
+      backpressure_seen <= 1'b1;
+    end
+  end
+
 endmodule
diff -ru a/rtl/top/frb_top.sv b/rtl/top/frb_top.sv
--- a/rtl/top/frb_top.sv
+++ b/rtl/top/frb_top.sv
@@ -197,6 +197,7 @@
 
   // record path
   logic        fifo_room;
+  logic        link_backpressure;
   logic        fifo_reserve;
   logic        fifo_write;
   logic [63:0] fifo_data;
@@ -627,6 +628,7 @@
     .stream_idle      (stream_idle),
     .dropped_counts   ({dropped_count_d, dropped_count_c, dropped_count_b, dropped_count_a}),
     .nocontext_counts ({nocontext_count_d, nocontext_count_c, nocontext_count_b, nocontext_count_a}),
+    .backpressure     (link_backpressure),
     .port_enable      (port_enable),
     .lag              (lag),
     .program_write    (program_write),
@@ -688,6 +690,7 @@
     .status_record (status_record),
     .status_taken  (status_taken),
     .fifo_room     (fifo_room),
+    .backpressure  (link_backpressure),
     .fifo_reserve  (fifo_reserve),
     .fifo_write    (fifo_write),
     .fifo_data     (fifo_data)
diff -ru a/rtl/top/record_arbiter.sv b/rtl/top/record_arbiter.sv
--- a/rtl/top/record_arbiter.sv
+++ b/rtl/top/record_arbiter.sv
@@ -14,6 +14,7 @@
   output logic        status_taken,
 
   input  logic        fifo_room,
+  output logic        backpressure,
   output logic        fifo_reserve,
   output logic        fifo_write,
   output logic [63:0] fifo_data
@@ -76,6 +77,9 @@
 
   assign fifo_reserve = |grant;
 
+  // a record waits on a full record FIFO
+  assign backpressure = |request && !fifo_room;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       last       <= 3'd0;
