diff -ruN a/rtl/core_regs.sv b/rtl/core_regs.sv
--- a/rtl/core_regs.sv	2026-12-24 17:32:58.396414140 +0000
+++ b/rtl/core_regs.sv	2026-12-24 17:33:03.081652710 +0000
@@ -26,7 +26,8 @@
   input  logic [PARTITIONS-1:0][31:0] cfg_rdata
 );
 
-  localparam logic [31:0] CORE_ID = {24'h525800, 8'(LANES)};
+  localparam logic [7:0] REVISION = 8'd1;
+  localparam logic [31:0] CORE_ID = {16'h5258, REVISION, 8'(LANES)};
 
   logic        top_access;
   logic        partition_access;
diff -ruN a/rtl/final_sum.sv b/rtl/final_sum.sv
--- a/rtl/final_sum.sv	2026-12-24 17:32:58.396459668 +0000
+++ b/rtl/final_sum.sv	2026-12-24 17:33:03.081553461 +0000
@@ -27,10 +27,11 @@
   logic [15:0]                 scaled_i;
   logic [1:0][SUM_BITS-1:0]    extended_i;
   logic [1:0][SUM_BITS-1:0]    extended_q;
-  logic [LOW_BITS:0]           low_i;
-  logic [LOW_BITS:0]           low_q;
-  logic [1:0][SUM_BITS-LOW_BITS-1:0] high_i;
-  logic [1:0][SUM_BITS-LOW_BITS-1:0] high_q;
+  logic [6:0]                  round_half;
+  logic [LOW_BITS+1:0]         low_i;
+  logic [LOW_BITS+1:0]         low_q;
+  logic [2:0][SUM_BITS-LOW_BITS-1:0] high_i;
+  logic [2:0][SUM_BITS-LOW_BITS-1:0] high_q;
   logic [15:0]                 scaled_q;
   logic [SUM_BITS-17:0]        overflow_mask;
   logic                        overflow_i;
@@ -60,23 +61,33 @@
     end
   end
 
-  // second adder level, scale and saturate
-  // second adder, carry select on the upper bits
+  // second adder level, round, scale and saturate
+  // Half of the output LSB enters the low part as a third operand, so the
+  // low part can carry 0, 1 or 2 into the upper bits and the carry select
+  // holds three candidates. It is taken from out_shift in the same cycle as
+  // the shift, so a CONTROL write never mixes two settings in one sample.
+  always_comb begin
+    round_half = '0;
+    if (out_shift != 3'd0) begin
+      round_half[out_shift - 3'd1] = 1'b1;
+    end
+  end
+
   for (genvar k = 0; k < 2; k++) begin : g_extend
     assign extended_i[k] = SUM_BITS'(pair_i[k]);
     assign extended_q[k] = SUM_BITS'(pair_q[k]);
   end
 
-  assign low_i = (LOW_BITS+1)'(extended_i[0][LOW_BITS-1:0]) + (LOW_BITS+1)'(extended_i[1][LOW_BITS-1:0]);
-  assign low_q = (LOW_BITS+1)'(extended_q[0][LOW_BITS-1:0]) + (LOW_BITS+1)'(extended_q[1][LOW_BITS-1:0]);
+  assign low_i = (LOW_BITS+2)'(extended_i[0][LOW_BITS-1:0]) + (LOW_BITS+2)'(extended_i[1][LOW_BITS-1:0]) + (LOW_BITS+2)'(round_half);
+  assign low_q = (LOW_BITS+2)'(extended_q[0][LOW_BITS-1:0]) + (LOW_BITS+2)'(extended_q[1][LOW_BITS-1:0]) + (LOW_BITS+2)'(round_half);
 
-  for (genvar c = 0; c < 2; c++) begin : g_high
+  for (genvar c = 0; c < 3; c++) begin : g_high
     assign high_i[c] = extended_i[0][SUM_BITS-1:LOW_BITS] + extended_i[1][SUM_BITS-1:LOW_BITS] + (SUM_BITS-LOW_BITS)'(c);
     assign high_q[c] = extended_q[0][SUM_BITS-1:LOW_BITS] + extended_q[1][SUM_BITS-1:LOW_BITS] + (SUM_BITS-LOW_BITS)'(c);
   end
 
-  assign total_i = {high_i[low_i[LOW_BITS]], low_i[LOW_BITS-1:0]};
-  assign total_q = {high_q[low_q[LOW_BITS]], low_q[LOW_BITS-1:0]};
+  assign total_i = {high_i[low_i[LOW_BITS+1:LOW_BITS]], low_i[LOW_BITS-1:0]};
+  assign total_q = {high_q[low_q[LOW_BITS+1:LOW_BITS]], low_q[LOW_BITS-1:0]};
   assign scaled_i = 16'(total_i >>> out_shift);
   assign scaled_q = 16'(total_q >>> out_shift);
 
