diff --git a/tb/ddb_channel_tb.sv b/tb/ddb_channel_tb.sv
index 7a9c815..4453e82 100644
--- a/tb/ddb_channel_tb.sv
+++ b/tb/ddb_channel_tb.sv
@@ -26,7 +26,7 @@ module ddb_channel_tb;
   localparam logic [11:0] ADDRESS_THRESHOLD    = 12'h020;
   localparam logic [11:0] ADDRESS_FRAME_LENGTH = 12'h024;
 
-  localparam logic [31:0] ID_VALUE             = 32'h0DDB_0004;
+  localparam logic [31:0] ID_VALUE             = 32'h0DDB_0104;
   localparam logic [31:0] FRAME_LENGTH_RESET   = 32'd16;
   localparam logic [31:0] STATUS_PENDING       = 32'h1;
   localparam logic [31:0] STATUS_CONFIGURED    = 32'h2;
@@ -160,6 +160,7 @@ module ddb_channel_tb;
   logic [31:0] data_random = 32'h2545_F491;
 
   // Case data
+  string        case_folder = "tests/cases";
   string        case_name = "";
   logic [31:0]  case_meta      [0:7];
   logic [31:0]  case_frames    [0:8*FRAME_DEPTH-1];
@@ -216,6 +217,9 @@ module ddb_channel_tb;
   logic record_offered = 1'b0;
   logic record_ready_seen = 1'b0;
   logic [127:0] record_offered_data = '0;
+  int   record_wait_cycles = 0;
+  int   saturated_records = 0;
+  int   saturated_waited = 0;
 
   // Compute reset tracking
   int  reset_edges = 0;
@@ -333,8 +337,8 @@ module ddb_channel_tb;
   endfunction
 
   function automatic string describe_record(input logic [127:0] record);
-    return $sformatf("parity %0d row %0d column %0d singular %0d det %h n1 %h n2 %h amp %h",
-                     record[21], record[19:8], record[7:0], record[20],
+    return $sformatf("parity %0d row %0d column %0d singular %0d saturated %0d reserved %h det %h n1 %h n2 %h amp %h",
+                     record[21], record[19:8], record[7:0], record[20], record[22], record[31:23],
                      record[55:32], record[79:56], record[103:80], record[127:104]);
   endfunction
 
@@ -494,7 +498,7 @@ module ddb_channel_tb;
     logic [287:0] reference_sentinel;
     logic [127:0] record_sentinel;
 
-    directory = {"tests/cases/", name, "/"};
+    directory = {case_folder, "/", name, "/"};
     case_name = name;
 
     // Meta and frame sets
@@ -715,6 +719,10 @@ module ddb_channel_tb;
                              case_name, record_next, record, describe_record(record),
                              case_records[record_next], describe_record(case_records[record_next])));
     end
+    if (record[22]) begin
+      saturated_records++;
+      if (record_offered && !record_ready_seen) saturated_waited++;
+    end
     record_next++;
     progress_cycle = clk_cycle;
   endtask
@@ -724,6 +732,7 @@ module ddb_channel_tb;
       if (rec_valid && rec_ready) begin
         take_record(rec_data);
       end
+      if (rec_valid && !rec_ready) record_wait_cycles++;
       if (record_offered && !record_ready_seen && !record_hold_exempt) begin
         if (!rec_valid) begin
           report_error("rec_valid fell before the record was taken");
@@ -1383,6 +1392,18 @@ module ddb_channel_tb;
     if (record_long_stalls < 3) report_error("fewer than three long stalls happened");
   endtask
 
+  // Saturated pixels in flight while the record FIFO is full
+  task automatic test_formats();
+    record_random = xorshift(record_random ^ 32'(seed * 17));
+    record_low_percent = 30;
+    record_low_length = 8;
+    record_ready_mode = READY_RANDOM;
+    run_case("formats");
+    $display("formats: %0d records with saturated set, %0d of them waited at the output, %0d cycles with a record waiting",
+             saturated_records, saturated_waited, record_wait_cycles);
+    if (saturated_waited < 20) report_error($sformatf("only %0d saturated records waited for rec_ready", saturated_waited));
+  endtask
+
   task automatic test_config();
     logic [31:0] value;
 
@@ -1848,6 +1869,7 @@ module ddb_channel_tb;
   initial begin : main
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
     data_random = xorshift(data_random ^ 32'(seed * 3));
 
     // Inputs at rest, both resets asserted for their minimum length
@@ -1867,8 +1889,8 @@ module ddb_channel_tb;
     thru_history[1] = '0;
     ahb_drive_idle();
     #(0.001);
-    $display("test %s, seed %0d, clk period %.3f ns, compute reset %.3f ns, fabric reset %.3f ns",
-             test_name, seed, clock_period_ns, compute_reset_min_ns, FABRIC_RESET_MIN_NS);
+    $display("test %s, seed %0d, cases %s, clk period %.3f ns, compute reset %.3f ns, fabric reset %.3f ns",
+             test_name, seed, case_folder, clock_period_ns, compute_reset_min_ns, FABRIC_RESET_MIN_NS);
     fork
       begin
         #(FABRIC_RESET_MIN_NS - 0.001);
@@ -1888,7 +1910,7 @@ module ddb_channel_tb;
       "shifts":        run_case("shifts");
       "frames":        test_frames();
       "long_stall":    test_long_stall();
-      "formats":       run_case("formats");
+      "formats":       test_formats();
       "config":        test_config();
       "reset_compute": test_reset_compute();
       "reset_fabric":  test_reset_fabric();
