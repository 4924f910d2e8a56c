diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py	2026-12-24 17:42:35.024562276 +0000
+++ b/model/make_cases.py	2026-12-24 17:42:40.029901855 +0000
@@ -134,6 +134,7 @@
     check_read_windows(model)
 
     write_hex(out / "trace_dm.hex", model.dm_data[:FRAMES])
+    write_hex(out / "trace_id.hex", [rx_model.CORE_ID])
 
     registers = []
     for block in range(rx_stimulus.TRACE_BLOCKS):
diff -ruN a/model/rx_model.py b/model/rx_model.py
--- a/model/rx_model.py	2026-12-24 17:42:35.024654464 +0000
+++ b/model/rx_model.py	2026-12-24 17:42:40.029571028 +0000
@@ -19,6 +19,8 @@
 VECTOR_POINT = 13
 WEIGHT_POINT = 6
 MAXIMUM_CHIPS = 2048
+REVISION = 1
+CORE_ID = 0x52580000 | (REVISION << 8) | LANES
 
 
 def signed(value, bits):
@@ -33,6 +35,13 @@
     return max(-high - 1, min(high, value))
 
 
+# round to nearest, ties upward, and saturate
+def scale_sum(total, out_shift):
+    half = (1 << out_shift) >> 1
+    high = (1 << 15) - 1
+    return np.clip((total + half) >> out_shift, -high - 1, high)
+
+
 def shift(value, amount):
     if amount >= 0:
         return value >> amount
@@ -431,9 +440,8 @@
                 keep = source >= 0
                 total_re[frames[keep]] += self.partitions[p].partial_re[source[keep]]
                 total_im[frames[keep]] += self.partitions[p].partial_im[source[keep]]
-        high = (1 << 15) - 1
-        out_re = np.clip(total_re >> self.out_shift, -high - 1, high)
-        out_im = np.clip(total_im >> self.out_shift, -high - 1, high)
+        out_re = scale_sum(total_re, self.out_shift)
+        out_im = scale_sum(total_im, self.out_shift)
         self.dm_data = [int((r & 0xFFFF) | ((i & 0xFFFF) << 16)) for r, i in zip(out_re, out_im)]
 
     def partition_registers(self, p, position):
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
 
diff -ruN a/tb/rx_core_tb.sv b/tb/rx_core_tb.sv
--- a/tb/rx_core_tb.sv	2026-12-24 17:42:35.024714785 +0000
+++ b/tb/rx_core_tb.sv	2026-12-24 18:51:11.419078585 +0000
@@ -10,7 +10,8 @@
   localparam int MAX_BLOCKS = 1024;
   localparam int FABRIC_PERIOD_NS = 10;
   localparam int MIN_RESET_NS = 40;
-  localparam logic [31:0] CORE_ID = 32'h5258_0002;
+  localparam logic [31:0] CORE_ID = 32'h5258_0102;
+  localparam longint TOTAL_LIMIT = 4 * 522240;
 
   localparam logic [11:0] ID_ADDR = 12'h000;
   localparam logic [11:0] CONTROL_ADDR = 12'h004;
@@ -31,6 +32,10 @@
   localparam int MODE_PILOT = 1;
   localparam int MODE_IMPULSE = 2;
   localparam int MODE_ZERO = 3;
+  localparam int MODE_TOTALS = 4;
+
+  localparam int PLAN_TIES = 0;
+  localparam int PLAN_SWITCH = 1;
 
   real core_period = 7.352;
   string test_name = "workload";
@@ -165,6 +170,15 @@
   int impulse_q [4];
   bit random_other_elements = 1'b0;
   bit random_inputs = 1'b0;
+  int totals_plan = PLAN_TIES;
+
+  // steered frames: all samples of a frame chosen for an exact combined total
+  int probe_first_frame = -1;
+  int probe_count = 0;
+  longint probe_target [16];
+  int probe_part [16];
+  logic [31:0] steered_word [4][8];
+  int steered_frame = -1;
 
   logic [31:0] beat_record [4][RING];
   bit chip_ring [4][FRAME_RING];
@@ -187,6 +201,10 @@
   logic [15:0] align_active_m = 16'h0;
   int offset_m [4];
   int out_shift_m = 6;
+  int shift_held = 6;
+  int control_change_slot = -1;
+  int control_change_value = 0;
+  realtime core_edge_time = 0.0;
 
   // partitions
   bit part_started [4];
@@ -232,6 +250,10 @@
   logic [31:0] last_dm_data = '0;
   int frames_checked = 0;
 
+  // rounding classes checked: ties by out_shift and sign, round-ups at the saturation ends
+  int tie_count [8][2];
+  int edge_count [8][2];
+
   function automatic int floor_div(int a, int b);
     if (a >= 0)
       return a / b;
@@ -270,6 +292,27 @@
     return int'(value);
   endfunction
 
+  function automatic longint half_step(int shift);
+    return (shift > 0) ? longint'(1) <<< (shift - 1) : longint'(0);
+  endfunction
+
+  function automatic int scale_sum(longint total, int shift);
+    return sat16((total + half_step(shift)) >>> shift);
+  endfunction
+
+  function automatic void count_rounding(longint total, int shift);
+    longint half;
+    half = half_step(shift);
+    if (shift == 0)
+      return;
+    if ((total & (2 * half - 1)) == half)
+      tie_count[shift][total < 0]++;
+    if ((total >>> shift) <= 32767 && ((total + half) >>> shift) > 32767)
+      edge_count[shift][0]++;
+    if ((total >>> shift) < -32768 && ((total + half) >>> shift) >= -32768)
+      edge_count[shift][1]++;
+  endfunction
+
   function automatic int field(logic [15:0] align, int p);
     return int'(align[4*p +: 3]);
   endfunction
@@ -297,6 +340,8 @@
     align_shadow_m = 16'h0;
     align_active_m = 16'h0;
     out_shift_m = 6;
+    shift_held = 6;
+    control_change_slot = -1;
     dm_count = 0;
     dm_total = 0;
     first_dm_slot = -1;
@@ -614,6 +659,132 @@
     return modulo(position_m - 8 - demod_origin + strobe_jitter, BLOCK);
   endfunction
 
+  // element 0 sums of a frame, split over the partitions: on the reset weights the total is 127 times the sum
+  function automatic int planned_sum(int frame, int part);
+    int index;
+    int magnitude;
+    if (totals_plan == PLAN_SWITCH) begin
+      // the total's low 7 bits stay at 64 or above, so a frame rounded with 64 and shifted by 7 differs from
+      // one rounded with 0
+      if (part == 0)
+        return 1 + modulo(frame * 37, 64);
+      return -64 - modulo(frame * 23, 64);
+    end
+    if (modulo(frame, 4) == 3)
+      return modulo(frame * 7919 + part * 104729, 401) - 200;
+    index = modulo(frame + 13 * part, 28);
+    magnitude = ((index % 2 == 0) ? 1 : 3) << (index / 4);
+    return ((index / 2) % 2 == 0) ? magnitude : -magnitude;
+  endfunction
+
+  function automatic int absolute(int value);
+    return (value < 0) ? -value : value;
+  endfunction
+
+  function automatic int share(int sum, int p);
+    int part;
+    part = floor_div(sum, 4);
+    return (p < sum - 4 * part) ? part + 1 : part;
+  endfunction
+
+  // all samples of a frame so that the combined I (part 0) or Q (part 1) is exactly the probe's target
+  function automatic void steer_frame(int frame);
+    int coefficient [128];
+    int value [128];
+    int order [128];
+    int part;
+    int index;
+    int held;
+    int step;
+    int other;
+    int j;
+    int k;
+    longint target;
+    longint most;
+    longint least;
+    longint rest;
+    longint left;
+    bit found;
+    steered_frame = frame;
+    part = probe_part[frame - probe_first_frame];
+    target = probe_target[frame - probe_first_frame];
+    for (int p = 0; p < 4; p++) begin
+      index = part_blocks[p] - 1;
+      for (int e = 0; e < 16; e++) begin
+        coefficient[32 * p + 2 * e] = (part == 0) ? weight_i[p][index][e] : weight_q[p][index][e];
+        coefficient[32 * p + 2 * e + 1] = (part == 0) ? -weight_q[p][index][e] : weight_i[p][index][e];
+      end
+    end
+    most = 0;
+    least = 0;
+    for (j = 0; j < 128; j++) begin
+      most += (coefficient[j] > 0) ? 127 * coefficient[j] : -128 * coefficient[j];
+      least += (coefficient[j] > 0) ? -128 * coefficient[j] : 127 * coefficient[j];
+      order[j] = j;
+      value[j] = 0;
+    end
+
+    // largest coefficients first
+    for (j = 1; j < 128; j++) begin
+      held = order[j];
+      k = j;
+      while (k > 0 && absolute(coefficient[order[k - 1]]) < absolute(coefficient[held])) begin
+        order[k] = order[k - 1];
+        k--;
+      end
+      order[k] = held;
+    end
+    if (frame == probe_first_frame)
+      $display("steered %s totals reach %0d to %0d", (part == 0) ? "I" : "Q", least, most);
+    rest = target;
+    if (target <= most && target >= least) begin
+      for (k = 0; k < 128; k++) begin
+        j = order[k];
+        if (coefficient[j] == 0)
+          continue;
+        step = int'(rest / coefficient[j]);
+        value[j] = (step > 127) ? 127 : (step < -128) ? -128 : step;
+        rest -= longint'(coefficient[j]) * value[j];
+      end
+    end
+
+    // the remainder is below the smallest coefficients, which take it in pairs
+    found = (rest == 0);
+    for (int a = 127; a >= 0 && !found && target <= most && target >= least; a--) begin
+      for (int b = 127; b >= 0 && !found; b--) begin
+        if (a == b || coefficient[order[a]] == 0 || coefficient[order[b]] == 0)
+          continue;
+        for (step = -255; step <= 255 && !found; step++) begin
+          if (value[order[a]] + step > 127 || value[order[a]] + step < -128)
+            continue;
+          left = rest - longint'(coefficient[order[a]]) * step;
+          if (left % coefficient[order[b]] != 0)
+            continue;
+          other = int'(left / coefficient[order[b]]);
+          if (value[order[b]] + other > 127 || value[order[b]] + other < -128)
+            continue;
+          value[order[a]] += step;
+          value[order[b]] += other;
+          rest = 0;
+          found = 1'b1;
+        end
+      end
+    end
+    if (!found) begin
+      fail($sformatf("bench: no samples give a total of %0d in frame %0d (reach %0d to %0d)", target, frame, least,
+                     most));
+      for (j = 0; j < 128; j++)
+        value[j] = 0;
+    end
+
+    for (int p = 0; p < 4; p++)
+      for (int b = 0; b < 8; b++)
+        for (int l = 0; l < 2; l++) begin
+          steered_word[p][b][16 * l +: 8] = 8'(value[32 * p + 2 * (2 * b + l)]);
+          steered_word[p][b][16 * l + 8 +: 8] = 8'(value[32 * p + 2 * (2 * b + l) + 1]);
+        end
+  endfunction
+
   // stimulus for one beat of partition p at source slot s
   function automatic logic [31:0] beat_value(int p, int s);
     int rel;
@@ -635,6 +806,18 @@
       return word;
     if (mode[p] == MODE_ZERO)
       return 32'h0;
+    if (frame >= probe_first_frame && frame < probe_first_frame + probe_count) begin
+      if (frame != steered_frame)
+        steer_frame(frame);
+      return steered_word[p][beat];
+    end
+    if (mode[p] == MODE_TOTALS) begin
+      if (beat == 0) begin
+        word[7:0] = 8'(share(planned_sum(frame, 0), p));
+        word[15:8] = 8'(share(planned_sum(frame, 1), p));
+      end
+      return word;
+    end
     if (mode[p] == MODE_IMPULSE) begin
       if (random_other_elements)
         word = $urandom;
@@ -759,7 +942,7 @@
         fail($sformatf("dm_valid of frame %0d at slot %0d, expected %0d (latency %0d)", frame, slot, due,
                        slot - (lock_slot + FRAME + FRAME * frame + 7)));
       dm_record[modulo(frame, FRAME_RING)] = dm_data;
-      dm_record_shift[modulo(frame, FRAME_RING)] = out_shift_m;
+      dm_record_shift[modulo(frame, FRAME_RING)] = shift_held;
       dm_record_check[modulo(frame, FRAME_RING)] = dm_check_enable;
       dm_count++;
       dm_total++;
@@ -777,9 +960,14 @@
     last_dm_data = dm_data;
   endfunction
 
+  // dm_data loads with the out_shift of the slot before
   always @(posedge clk_core) begin
     observe_outputs();
+    shift_held = out_shift_m;
     slot++;
+    core_edge_time = $realtime;
+    if (slot == control_change_slot)
+      out_shift_m = control_change_value;
     if (!rst_core_n) begin
       if (!core_in_reset)
         reset_model();
@@ -950,6 +1138,63 @@
     dm_check_enable = 1'b1;
   endtask
 
+  // CONTROL written so that out_shift first holds the new value in the given beat. The request rises on the
+  // fabric edge that ends the first data phase cycle, passes two core flops, the access takes the next core
+  // cycle and out_shift loads on the edge after, the fourth core edge after the request. A start whose request
+  // falls within 0.3 ns of a core edge is skipped, since the synchronizer could take either edge.
+  task automatic write_control_in_beat(input int beat, input int value);
+    realtime request_time;
+    realtime edge_after;
+    int edges;
+    int change_slot;
+    int change_position;
+    int tries;
+    repeat (8) @(posedge clk_fabric);
+    tries = 0;
+    do begin
+      @(posedge clk_fabric);
+      request_time = $realtime + 2 * FABRIC_PERIOD_NS;
+      #(1.0);
+      edges = int'($floor((request_time - core_edge_time) / core_period)) + 1;
+      edge_after = core_edge_time + edges * core_period;
+      change_slot = slot + edges + 3;
+      change_position = change_slot - (lock_slot + FRAME);
+      tries++;
+    end while ((modulo(change_position, FRAME) != beat || edge_after - request_time < 0.3
+                || request_time - (edge_after - core_period) < 0.3) && tries < 64);
+    if (tries >= 64) begin
+      fail($sformatf("bench: no CONTROL write start found for beat %0d", beat));
+      return;
+    end
+    control_change_value = value;
+    control_change_slot = change_slot;
+    ahb_request_now = 1'b1;
+    ahb_write(CONTROL_ADDR, 32'(value));
+    $display("CONTROL %0d in beat %0d: out_shift changes at position %0d, frame %0d is the first with it", value,
+             beat, change_position, floor_div(change_position - 7, FRAME));
+  endtask
+
+  task automatic check_tie_classes();
+    for (int s = 1; s < 8; s++) begin
+      $display("out_shift %0d: %0d positive and %0d negative ties checked", s, tie_count[s][0], tie_count[s][1]);
+      if (tie_count[s][0] == 0 || tie_count[s][1] == 0)
+        fail($sformatf("out_shift %0d: a sign of tie was never checked", s));
+    end
+  endtask
+
+  // A round-up reaches saturation only where 32767.5 * 2^s lies within the largest total, and reaches back
+  // from it at the negative end only where 32768 * 2^s + 1 does.
+  task automatic check_edge_classes();
+    for (int s = 1; s < 8; s++) begin
+      $display("out_shift %0d: %0d totals rounded up into saturation, %0d rounded up out of it", s,
+               edge_count[s][0], edge_count[s][1]);
+      if (edge_count[s][0] == 0 && (longint'(32768) <<< s) - half_step(s) <= TOTAL_LIMIT)
+        fail($sformatf("out_shift %0d: no total rounded up into saturation", s));
+      if (edge_count[s][1] == 0 && (longint'(32768) <<< s) + 1 <= TOTAL_LIMIT)
+        fail($sformatf("out_shift %0d: no total rounded up out of saturation", s));
+    end
+  endtask
+
   // waits in the core domain, read at the falling edge
   task automatic wait_slots(input int count);
     repeat (count) @(negedge clk_core);
@@ -1078,8 +1323,10 @@
         total_q += sum_q;
       end
       shift = dm_record_shift[modulo(f, FRAME_RING)];
-      expected_i = sat16(total_i >>> shift);
-      expected_q = sat16(total_q >>> shift);
+      expected_i = scale_sum(total_i, shift);
+      expected_q = scale_sum(total_q, shift);
+      count_rounding(total_i, shift);
+      count_rounding(total_q, shift);
       seen = dm_record[modulo(f, FRAME_RING)];
       frames_checked++;
       if (seen[15:0] !== 16'(expected_i) || seen[31:16] !== 16'(expected_q))
@@ -2037,6 +2284,45 @@
     start_stream();
     wait_lock();
     converge_and_check(blocks, "quadrature phases");
+
+    // A beam near 45 degrees on every element gives both weight parts nearly full size, so the combined sum
+    // reaches the saturation ends at out_shift 1 to 5. Each probe frame is steered to one total at an end, or
+    // to a tie at 24000.5 of either sign, which saturates if the overflow test looks one bit too low.
+    stop_stream();
+    apply_core_reset(100.0);
+    settle_core_registers();
+    for (int p = 0; p < 4; p++)
+      set_steering(p, 60.0, 3.14159265 / 2.0 + 0.02, 3.14159265 / 4.0 + 0.05 * p, 0.01);
+    noise_amp = 4;
+    new_epoch();
+    start_stream();
+    wait_lock();
+    for (int b = 0; b < 3; b++)
+      steady_block(b, 1'b1, 1000);
+    wait_phase(3, 300);
+    frames_done = dm_count;
+    for (int s = 1; s < 6; s++) begin
+      write_out_shift(s);
+      for (int part = 0; part < 2; part++) begin
+        probe_target[8 * part] = (longint'(32768) <<< s) - half_step(s) - 1;
+        probe_target[8 * part + 1] = (longint'(32768) <<< s) - half_step(s);
+        probe_target[8 * part + 2] = (longint'(32768) <<< s) - 1;
+        probe_target[8 * part + 3] = -(longint'(32768) <<< s) - 1;
+        probe_target[8 * part + 4] = -(longint'(32768) <<< s) - half_step(s);
+        probe_target[8 * part + 5] = -(longint'(32768) <<< s) - half_step(s) - 1;
+        probe_target[8 * part + 6] = (longint'(24000) <<< s) + half_step(s);
+        probe_target[8 * part + 7] = -(longint'(24000) <<< s) - half_step(s);
+        for (int k = 0; k < 8; k++)
+          probe_part[8 * part + k] = part;
+      end
+      probe_count = 16;
+      probe_first_frame = floor_div(position_m, FRAME) + 2;
+      wait_position(FRAME * (probe_first_frame + probe_count + 2));
+      probe_count = 0;
+    end
+    wait_slots(FRAME * 4);
+    check_frames(frames_done, dm_count - 1);
+    check_edge_classes();
   endtask
 
   // long idle input, then the pilot
@@ -2240,6 +2526,19 @@
       check_fe_errors();
     end
 
+    // a clear reaches its own partition alone
+    for (int p = 0; p < 4; p++)
+      wrong_first[p] = 1'b1;
+    wait_slots(40);
+    for (int p = 0; p < 4; p++)
+      wrong_first[p] = 1'b0;
+    wait_slots(4);
+    check_fe_errors();
+    for (int p = 3; p >= 0; p--) begin
+      clear_fe_error(p);
+      check_fe_errors();
+    end
+
     // out_shift on the combined sum
     write_out_shift(0);
     wait_position(FRAME * 300);
@@ -2248,6 +2547,38 @@
     write_out_shift(3);
     wait_position(FRAME * 800);
     check_frames(0, dm_count - 1);
+
+    // rounding at every out_shift on the reset weights, ties of both signs
+    stop_stream();
+    apply_core_reset(100.0);
+    settle_core_registers();
+    ahb_read(ID_ADDR, data);
+    expect_equal("ID revision", data[15:8], 1);
+    for (int p = 0; p < 4; p++)
+      mode[p] = MODE_TOTALS;
+    totals_plan = PLAN_TIES;
+    new_epoch();
+    start_stream();
+    wait_lock();
+    for (int s = 0; s < 8; s++) begin
+      write_out_shift(s);
+      wait_slots(FRAME * 48);
+    end
+    check_frames(0, dm_count - 1);
+    check_tie_classes();
+
+    // a CONTROL write in each beat, between out_shift 7 and 0, with every frame checked
+    totals_plan = PLAN_SWITCH;
+    wait_slots(FRAME * 4);
+    frames_done = dm_count;
+    for (int beat = 0; beat < FRAME; beat++) begin
+      write_control_in_beat(beat, (beat % 2 == 0) ? 0 : 7);
+      wait_slots(FRAME * 6);
+    end
+    check_frames(frames_done, dm_count - 1);
+    check_read(CONTROL_ADDR, 32'h7, "CONTROL after the writes in every beat");
+    if (part_blocks[0] > 2)
+      fail("bench: the rounding checks ran past the reset weights");
   endtask
 
   // watchdog
diff -ruN a/tb/rx_trace_tb.sv b/tb/rx_trace_tb.sv
--- a/tb/rx_trace_tb.sv	2026-12-24 17:42:35.024791160 +0000
+++ b/tb/rx_trace_tb.sv	2026-12-24 17:43:20.880829981 +0000
@@ -14,7 +14,6 @@
   localparam int FIRST_OUTPUT = BEATS + BEATS - 1 + LATENCY;
   localparam int CHECK_END = FIRST_OUTPUT + BEATS * TRACE_FRAMES;
   localparam int END_CYCLE = CHECK_END + 2 * BEATS;
-  localparam logic [31:0] CORE_ID = 32'h5258_0002;
   localparam logic [31:0] CONTROL_RESET = 32'h0000_0006;
 
   localparam string PARTITION_NAMES [PARTITION_WORDS] = '{
@@ -104,10 +103,12 @@
   // expected trace
   logic [31:0] dm_expected [0:TRACE_FRAMES];
   logic [31:0] registers_expected [0:TRACE_BLOCKS * BLOCK_WORDS];
+  logic [31:0] id_expected [0:1];
 
   initial begin
-    $readmemh("tests/cases/trace_dm.hex", dm_expected);
-    $readmemh("tests/cases/trace_registers.hex", registers_expected);
+    $readmemh("build/eco/tests/cases/trace_dm.hex", dm_expected);
+    $readmemh("build/eco/tests/cases/trace_registers.hex", registers_expected);
+    $readmemh("build/eco/tests/cases/trace_id.hex", id_expected);
   end
 
   // mismatch log
@@ -299,7 +300,8 @@
     reset_done = 1'b1;
     repeat (20) @(posedge clk_fabric);
 
-    if (dm_expected[0] != TRACE_FRAMES || registers_expected[0] != TRACE_BLOCKS * BLOCK_WORDS) begin
+    if (dm_expected[0] != TRACE_FRAMES || registers_expected[0] != TRACE_BLOCKS * BLOCK_WORDS
+        || id_expected[0] !== 32'd1) begin
       mismatch("expected files do not match the trace scenario; regenerate them");
     end
 
@@ -308,7 +310,7 @@
     if (error) begin
       mismatch("ALIGN write answered ERROR");
     end
-    ahb_check(12'h000, CORE_ID, "ID");
+    ahb_check(12'h000, id_expected[1], "ID");
     ahb_check(12'h004, CONTROL_RESET, "CONTROL");
     ahb_check(12'h008, TRACE_ALIGN, "ALIGN");
     ahb_check(12'h00C, '0, "ALIGN_ACTIVE before lock");
