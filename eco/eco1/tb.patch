diff -ru a/tb/frb_tb.sv b/tb/frb_tb.sv
--- a/tb/frb_tb.sv
+++ b/tb/frb_tb.sv
@@ -299,6 +299,29 @@
                   CARE_COUNTERS | CARE_IDLE);
   endtask
 
+  task automatic check_backpressure(string what, bit expected);
+    logic [63:0] status;
+    read_status(status);
+    if (status[BACKPRESSURE_BIT] != expected)
+      bench.error($sformatf("%s: link back-pressure bit %0d, expected %0d (status %016h)", what,
+                            status[BACKPRESSURE_BIT], expected, status));
+  endtask
+
+  // 528 records with the link standing fill the record FIFO and leave records waiting behind it
+  task automatic fill_record_fifo();
+    mclk_paused = 1;
+    for (int p = 0; p < 4; p++)
+      bench.traffic(p, 132, 3, 30, 0, 0);
+    wait_all_sent();
+    wait_ns(1000.0);
+  endtask
+
+  task automatic backpressure_episode();
+    fill_record_fifo();
+    mclk_paused = 0;
+    wait_records();
+  endtask
+
   // resets and runs
   // rst_n rises only once the drivers are idle, so no frame begun before the reset runs into the first cycles after it
   task automatic chip_reset(realtime duration = 60.0);
@@ -767,6 +790,8 @@
     if (status[47:16] != 32'h0606_0600)
       bench.error($sformatf("dropped-frame counters %08h after six configuration frames on ports B, C and D",
                             status[47:16]));
+    if (status[BACKPRESSURE_BIT])
+      bench.error($sformatf("link back-pressure bit set with the link never full: status %016h", status));
     bench.records_lost = '{0, 0, 0, 0};
 
     // every port floods while the link stands, all from one cycle, as an idle port keeps only the newest spans
@@ -823,6 +848,40 @@
     end
     if (status[15:0] != 16'h0)
       bench.error($sformatf("no-context counters %04h after the overflow", status[15:0]));
+
+    // the floods stood on a full record FIFO, and the load of that status record cleared the flag
+    if (!status[BACKPRESSURE_BIT])
+      bench.error($sformatf("no link back-pressure bit after the floods: status %016h", status));
+    check_backpressure("the status record after the one that saw the floods", 1'b0);
+    status_in_backpressure();
+  endtask
+
+  // The first STATUS is loaded while records wait on the full record FIFO, and the second comes while the first
+  // status record still waits, so it sends nothing. Back-pressure lasts through the load's cycle and after it, so
+  // the next status record reads it again.
+  task automatic status_in_backpressure();
+    int received;
+    bench.short_program();
+    fresh_run(32'h0100_0000);
+    bench.align_cycles(0);
+    fill_record_fifo();
+    received = bench.status_received;
+    bench.request_status();
+    wait_all_sent();
+    wait_ns(1000.0);
+    bench.configure(OP_STATUS, 12'h000, 32'h0);
+    wait_all_sent();
+    wait_ns(1000.0);
+    mclk_paused = 0;
+    wait_records();
+    if (bench.status_received != received + 1)
+      bench.error($sformatf("%0d status records for a request in back-pressure and one while its record waited",
+                            bench.status_received - received));
+    else if (!bench.status_records[bench.status_records.size() - 1][BACKPRESSURE_BIT])
+      bench.error($sformatf("status %016h loaded in back-pressure lacks the link back-pressure bit",
+                            bench.status_records[bench.status_records.size() - 1]));
+    check_backpressure("the status record after one loaded in back-pressure", 1'b1);
+    check_backpressure("a second status record with the link quiet", 1'b0);
   endtask
 
   // configuration during and between runs
@@ -833,7 +892,7 @@
     bench.flush_frames();
     chip_reset();
     wait_ns(100.0);
-    expect_status("after reset", status_word(4'hF, 1'b0, 1'b0, 1'b0, 32'h0, 16'h0));
+    expect_status("after reset", status_word(4'hF, 1'b0, 1'b0, 1'b0, 32'h0, 16'h0, 1'b0));
     bench.short_program();
     begin_run(32'h0010_0000);
     expect_status("after START", status_word(4'hF, 1'b1, 1'b0, 1'b0, 32'h0, 16'h0), CARE_FLAGS);
@@ -1091,7 +1150,7 @@
       bench.error($sformatf("%0d status records after the chip reset, %0d expected",
                             bench.status_received - bench.status_requested + (access_edge == 3), access_edge == 3));
     else if (access_edge == 3 && (bench.status_records[bench.status_records.size() - 1] & ~CARE_IDLE) !=
-             status_word(4'h0, 1'b0, 1'b0, 1'b0, 32'h0, 16'h0))
+             status_word(4'h0, 1'b0, 1'b0, 1'b0, 32'h0, 16'h0, 1'b0))
       bench.error($sformatf("status after the chip reset %016h", bench.status_records[bench.status_records.size() - 1]));
 
     // with no run the events wait in their streams, as their partitions hold no span
@@ -1119,6 +1178,41 @@
     wait_records();
   endtask
 
+  // The flag is seen once, then set again by a flood on the standing link. 10 us into the flood more than 512
+  // records have been made, so records wait on the full record FIFO when the chip reset comes. The STATUS frame
+  // at the first fclk edge that port A takes after the reset must find the flag clear.
+  task automatic reset_in_backpressure();
+    frame_t access;
+    bench.short_program();
+    fresh_run(32'h0100_0000);
+    bench.align_cycles(0);
+    backpressure_episode();
+    check_backpressure("after a full record FIFO", 1'b1);
+
+    mclk_paused = 1;
+    for (int p = 0; p < 4; p++)
+      bench.traffic(p, 200, 3, 30, 0, 0);
+    wait_ns(10000.0);
+    bench.flush_frames();
+    rst_n = 0;
+    bench.chip_reset_seen();
+    mclk_paused = 0;
+    wait_ns(71.3);
+    wait_all_sent();
+    access = bench.make_frame(FRAME_CONFIG, {OP_STATUS, 12'h0, 32'h0}, 0);
+    bench.status_requested++;
+    rst_n = 1;
+    access_at_edge(0, access, 3);
+    wait_all_sent();
+    wait_ns(1500.0);
+    if (bench.status_received != bench.status_requested)
+      bench.error("no status record for the STATUS frame at the first fclk edge after a reset in back-pressure");
+    else if (bench.status_records[bench.status_records.size() - 1] !==
+             status_word(4'hF, 1'b0, 1'b0, 1'b0, 32'h0, 16'h0, 1'b0))
+      bench.error($sformatf("status %016h after a chip reset in back-pressure",
+                            bench.status_records[bench.status_records.size() - 1]));
+  endtask
+
   // no record may leave after a chip reset until an event arrives, and events with no run wait
   task automatic quick_resets(int count);
     logic [63:0] status;
@@ -1175,6 +1269,7 @@
     wait_all_sent();
     wait_records();
     check_counters("after the chip resets");
+    reset_in_backpressure();
 
     for (int edge_count = 0; edge_count < 6; edge_count++)
       reset_with_clock_stopped(edge_count);
@@ -1380,6 +1475,27 @@
     check_counters("after link resets");
   endtask
 
+  // each soft reset alone leaves the back-pressure flag set, and sets no clear one
+  task automatic soft_resets_keep_backpressure();
+    string names [5] = '{"port A", "port B", "port C", "port D", "link"};
+    bench.short_program();
+    fresh_run(32'h0100_0000);
+    bench.align_cycles(0);
+    for (int target = 0; target < 5; target++) begin
+      backpressure_episode();
+      for (int round = 0; round < 2; round++) begin
+        bench.soft_reset(5'(1 << target));
+        hold_check_after = $realtime + 5000.0;
+        wait_all_sent();
+        wait_ns(1500.0);
+        if (round == 0)
+          check_backpressure($sformatf("soft reset of %s after back-pressure", names[target]), 1'b1);
+        else
+          check_backpressure($sformatf("soft reset of %s with the flag clear", names[target]), 1'b0);
+      end
+    end
+  endtask
+
   // flow control
   task automatic test_flow();
     longint      far;
@@ -1617,6 +1733,7 @@
       "soft_reset": begin
         test_port_reset();
         test_link_reset();
+        soft_resets_keep_backpressure();
       end
       "flow": test_flow();
       "cases": begin
diff -ru a/tb/frb_tb_pkg.sv b/tb/frb_tb_pkg.sv
--- a/tb/frb_tb_pkg.sv
+++ b/tb/frb_tb_pkg.sv
@@ -55,6 +55,7 @@
   localparam logic [11:0] REG_LAG = 12'h001;
 
   localparam int DROPPED_BIT = 58;
+  localparam int BACKPRESSURE_BIT = 50;
   localparam int MAX_ERRORS = 12;
 
   localparam logic [63:0] CARE_IDLE = 64'h03C0_0000_0000_0000;
@@ -65,8 +66,8 @@
   localparam logic [63:0] CARE_COUNTERS = 64'h0000_FFFF_FFFF_FFFF;
 
   function automatic logic [63:0] status_word(logic [3:0] idle, bit running, bit program_error, bit config_error,
-                                              logic [31:0] dropped, logic [15:0] nocontext);
-    return {2'd2, 4'd0, idle, running, program_error, config_error, 3'd0, dropped, nocontext};
+                                              logic [31:0] dropped, logic [15:0] nocontext, bit backpressure = 1'b0);
+    return {2'd2, 4'd0, idle, running, program_error, config_error, backpressure, 2'd0, dropped, nocontext};
   endfunction
 
   function automatic logic [63:0] instruction(int opcode, int vector, int count, int target);
