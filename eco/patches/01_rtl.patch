diff --git a/rtl/ddb_channel.sv b/rtl/ddb_channel.sv
index dbca614..1667dc3 100644
--- a/rtl/ddb_channel.sv
+++ b/rtl/ddb_channel.sv
@@ -150,6 +150,7 @@ module ddb_channel #(
   logic [LANES-1:0]    hold_valid;
   logic [32*LANES-1:0] group_sum1;
   logic [32*LANES-1:0] group_sum2;
+  logic [LANES-1:0]    group_saturated;
   logic [32*LANES-1:0] group_gram11;
   logic [32*LANES-1:0] group_gram12;
   logic [32*LANES-1:0] group_gram22;
@@ -258,7 +259,8 @@ module ddb_channel #(
       .bottom_word      (bottom_word),
       .slice_reference  (slice_reference[48 * lane +: 48]),
       .sum1             (group_sum1[32 * lane +: 32]),
-      .sum2             (group_sum2[32 * lane +: 32])
+      .sum2             (group_sum2[32 * lane +: 32]),
+      .saturated        (group_saturated[lane])
     );
   end
 
@@ -278,6 +280,7 @@ module ddb_channel #(
     .hold_valid        (hold_valid),
     .group_sum1        (group_sum1),
     .group_sum2        (group_sum2),
+    .group_saturated   (group_saturated),
     .group_gram11      (group_gram11),
     .group_gram12      (group_gram12),
     .group_gram22      (group_gram22),
diff --git a/rtl/ddb_lane.sv b/rtl/ddb_lane.sv
index 6fe9258..791903c 100644
--- a/rtl/ddb_lane.sv
+++ b/rtl/ddb_lane.sv
@@ -20,7 +20,8 @@ module ddb_lane #(
   input  logic [47:0] slice_reference,
 
   output logic [31:0] sum1,
-  output logic [31:0] sum2
+  output logic [31:0] sum2,
+  output logic        saturated
 );
 
   // ==========================================================================
@@ -458,11 +459,13 @@ module ddb_lane #(
 
   always_ff @(posedge accumulator_clock) begin
     if (product_first) begin
-      sum1 <= product_a;
-      sum2 <= product_b;
+      sum1      <= product_a;
+      sum2      <= product_b;
+      saturated <= 1'b0;
     end else begin
-      sum1 <= overflow_a ? limit_a : total_a;
-      sum2 <= overflow_b ? limit_b : total_b;
+      sum1      <= overflow_a ? limit_a : total_a;
+      sum2      <= overflow_b ? limit_b : total_b;
+      saturated <= saturated | overflow_a | overflow_b;
     end
   end
 
diff --git a/rtl/ddb_regs.sv b/rtl/ddb_regs.sv
index 179a743..32ef4d5 100644
--- a/rtl/ddb_regs.sv
+++ b/rtl/ddb_regs.sv
@@ -29,7 +29,8 @@ module ddb_regs #(
   localparam logic [9:0] WORD_THRESHOLD    = 10'h008;
   localparam logic [9:0] WORD_FRAME_LENGTH = 10'h009;
 
-  localparam logic [31:0] IDENTIFIER = {24'h0DDB00, 8'(LANES)};
+  localparam logic [7:0]  REVISION   = 8'h01;
+  localparam logic [31:0] IDENTIFIER = {16'h0DDB, REVISION, 8'(LANES)};
 
   logic [9:0]        word;
   logic              aligned;
diff --git a/rtl/ddb_solve.sv b/rtl/ddb_solve.sv
index dbafb34..56b42ee 100644
--- a/rtl/ddb_solve.sv
+++ b/rtl/ddb_solve.sv
@@ -11,6 +11,7 @@ module ddb_solve (
   input  logic [3:0]   hold_valid,
   input  logic [127:0] group_sum1,
   input  logic [127:0] group_sum2,
+  input  logic [3:0]   group_saturated,
   input  logic [127:0] group_gram11,
   input  logic [127:0] group_gram12,
   input  logic [127:0] group_gram22,
@@ -54,6 +55,7 @@ module ddb_solve (
   logic [95:0]           held_gram11;
   logic [95:0]           held_gram12;
   logic [95:0]           held_gram22;
+  logic [2:0]            held_saturated;
   logic [11:0]           held_row;
   logic [5:0]            held_index;
   logic                  held_parity;
@@ -66,9 +68,10 @@ module ddb_solve (
   logic [31:0]           pixel_gram11;
   logic [31:0]           pixel_gram12;
   logic [31:0]           pixel_gram22;
+  logic                  pixel_saturated;
 
   // Fields carried along the pipeline
-  logic [20:0] carried_control [LAST_STAGE];
+  logic [21:0] carried_control [LAST_STAGE];
   logic [72:0] carried_solution [9:LAST_STAGE-1];
   logic [23:0] carried_amplitude;
 
@@ -196,6 +199,7 @@ module ddb_solve (
         held_gram11[32 * (part - 1) +: 32] <= group_gram11[32 * part +: 32];
         held_gram12[32 * (part - 1) +: 32] <= group_gram12[32 * part +: 32];
         held_gram22[32 * (part - 1) +: 32] <= group_gram22[32 * part +: 32];
+        held_saturated[part - 1]           <= group_saturated[part];
       end
     end
   end
@@ -226,32 +230,36 @@ module ddb_solve (
   always_comb begin
     case (lane)
       2'd1 : begin
-        pixel_sum1   = held_sum1[31:0];
-        pixel_sum2   = held_sum2[31:0];
-        pixel_gram11 = held_gram11[31:0];
-        pixel_gram12 = held_gram12[31:0];
-        pixel_gram22 = held_gram22[31:0];
+        pixel_sum1      = held_sum1[31:0];
+        pixel_sum2      = held_sum2[31:0];
+        pixel_gram11    = held_gram11[31:0];
+        pixel_gram12    = held_gram12[31:0];
+        pixel_gram22    = held_gram22[31:0];
+        pixel_saturated = held_saturated[0];
       end
       2'd2 : begin
-        pixel_sum1   = held_sum1[63:32];
-        pixel_sum2   = held_sum2[63:32];
-        pixel_gram11 = held_gram11[63:32];
-        pixel_gram12 = held_gram12[63:32];
-        pixel_gram22 = held_gram22[63:32];
+        pixel_sum1      = held_sum1[63:32];
+        pixel_sum2      = held_sum2[63:32];
+        pixel_gram11    = held_gram11[63:32];
+        pixel_gram12    = held_gram12[63:32];
+        pixel_gram22    = held_gram22[63:32];
+        pixel_saturated = held_saturated[1];
       end
       2'd3 : begin
-        pixel_sum1   = held_sum1[95:64];
-        pixel_sum2   = held_sum2[95:64];
-        pixel_gram11 = held_gram11[95:64];
-        pixel_gram12 = held_gram12[95:64];
-        pixel_gram22 = held_gram22[95:64];
+        pixel_sum1      = held_sum1[95:64];
+        pixel_sum2      = held_sum2[95:64];
+        pixel_gram11    = held_gram11[95:64];
+        pixel_gram12    = held_gram12[95:64];
+        pixel_gram22    = held_gram22[95:64];
+        pixel_saturated = held_saturated[2];
       end
       default : begin
-        pixel_sum1   = group_sum1[31:0];
-        pixel_sum2   = group_sum2[31:0];
-        pixel_gram11 = group_gram11[31:0];
-        pixel_gram12 = group_gram12[31:0];
-        pixel_gram22 = group_gram22[31:0];
+        pixel_sum1      = group_sum1[31:0];
+        pixel_sum2      = group_sum2[31:0];
+        pixel_gram11    = group_gram11[31:0];
+        pixel_gram12    = group_gram12[31:0];
+        pixel_gram22    = group_gram22[31:0];
+        pixel_saturated = group_saturated[0];
       end
     endcase
   end
@@ -265,7 +273,7 @@ module ddb_solve (
   logic [31:0] gram11;
   logic [31:0] gram12;
   logic [31:0] gram22;
-  logic [20:0] pixel_control;
+  logic [21:0] pixel_control;
 
   ddb_clock_gate u_pixel_gate (
     .clk         (clk),
@@ -281,9 +289,9 @@ module ddb_solve (
     gram12 <= pixel_gram12;
     gram22 <= pixel_gram22;
     if (group_valid) begin
-      pixel_control <= {group_parity, group_row, group_index, lane};
+      pixel_control <= {pixel_saturated, group_parity, group_row, group_index, lane};
     end else begin
-      pixel_control <= {held_parity, held_row, held_index, lane};
+      pixel_control <= {pixel_saturated, held_parity, held_row, held_index, lane};
     end
   end
 
@@ -499,7 +507,7 @@ module ddb_solve (
 
   for (genvar k = 1; k < LAST_STAGE; k++) begin : carry_stage
     logic        stage_clock;
-    logic [20:0] control;
+    logic [21:0] control;
 
     ddb_clock_gate u_carry_gate (
       .clk         (clk),
@@ -560,7 +568,8 @@ module ddb_solve (
     record_data[19:8]    <= carried_control[LAST_STAGE-1][19:8];
     record_data[20]      <= carried_solution[LAST_STAGE-1][72];
     record_data[21]      <= carried_control[LAST_STAGE-1][20];
-    record_data[31:22]   <= 10'd0;
+    record_data[22]      <= carried_control[LAST_STAGE-1][21];
+    record_data[31:23]   <= 9'd0;
     record_data[55:32]   <= carried_solution[LAST_STAGE-1][71:48];
     record_data[79:56]   <= carried_solution[LAST_STAGE-1][47:24];
     record_data[103:80]  <= carried_solution[LAST_STAGE-1][23:0];
