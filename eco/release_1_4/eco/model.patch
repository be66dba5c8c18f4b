--- a/model/nm_model_pkg.sv
+++ b/model/nm_model_pkg.sv
@@ -96,7 +96,15 @@
     return ROOT_TABLE[index - 16];
   endfunction
 
-  function automatic int step_shift(int code);
+  // template step codes 0 to 6 give k = 2 to 8, and code 7 holds the lane
+  localparam int HOLD_STEP = 7;
+
+  function automatic int template_shift(int code);
+    return code + 2;
+  endfunction
+
+  // the noise power step keeps code 7 as k = 8
+  function automatic int power_shift(int code);
     return (code + 2 < 8) ? code + 2 : 8;
   endfunction
 
@@ -149,6 +157,7 @@
     int engine_gain;
     bit engine_trained;
     int engine_step;
+    bit engine_held;
     int transfer_count;
     bit accepted_last;
     bit framing_wrong;
@@ -236,6 +245,7 @@
       engine_gain = 0;
       engine_trained = 0;
       engine_step = 0;
+      engine_held = 0;
       transfer_count = 0;
       accepted_last = 0;
       framing_wrong = 0;
@@ -414,8 +424,9 @@
       longint r;
       longint tn;
 
-      shift = step_shift(engine_step);
-      for (int i = 0; i < 2; i++) begin
+      // a held update takes its transfers and writes nothing
+      shift = template_shift(engine_step);
+      for (int i = 0; i < 2 && !engine_held; i++) begin
         index = 2 * transfer_count + i;
         c = longint'(capture[engine_buffer][index]);
         t = longint'(templates[engine_lane][index]);
@@ -463,7 +474,7 @@
       end
       tone_seen = 1;
 
-      shift = step_shift(power_step);
+      shift = power_shift(power_step);
       e = int'(in.eqe_i) * int'(in.eqe_i) + int'(in.eqe_q) * int'(in.eqe_q);
       e16 = int'(usat16(rnd(longint'(e), 4)));
       p = int'(usat16(longint'(power_mem[tone_index]) + rnd(longint'(e16) - power_mem[tone_index], shift)));
@@ -546,6 +557,7 @@
         engine_gain = lane_gain[engine_lane];
         engine_trained = lane_trained[engine_lane];
         engine_step = lane_step[engine_lane];
+        engine_held = engine_step == HOLD_STEP;
         buffer_state[claim_buffer] = BUFFER_PROCESSED;
         lane_state[engine_lane] = LANE_CLAIMED;
         engine_state = ENGINE_TRANSFER;
@@ -564,8 +576,10 @@
       if (engine_before == ENGINE_FINISH && finish_count < FINISH_CYCLES - 1)
         finish_count++;
       else if (engine_before == ENGINE_FINISH) begin
-        lane_gain[engine_lane] = new_gain;
-        lane_trained[engine_lane] = 1;
+        if (!engine_held) begin
+          lane_gain[engine_lane] = new_gain;
+          lane_trained[engine_lane] = 1;
+        end
         lane_state[engine_lane] = LANE_IDLE;
         update_count[engine_lane] = (update_count[engine_lane] + 1) % 256;
         pass_buffer(engine_buffer, was_missed);
@@ -641,6 +655,19 @@
       return lane_trained[lane];
     endfunction
 
+    // template step copied at the lane's latest window opening
+    function int active_step(int lane);
+      return lane_step[lane];
+    endfunction
+
+    function bit update_held();
+      return engine_state != ENGINE_IDLE && engine_held;
+    endfunction
+
+    function int update_lane();
+      return engine_state != ENGINE_IDLE ? engine_lane : -1;
+    endfunction
+
     function int template_sample(int lane, int index);
       return templates[lane][index];
     endfunction
