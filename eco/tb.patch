diff -ru a/tb/noise_mitigation_tb.sv b/tb/noise_mitigation_tb.sv
--- a/tb/noise_mitigation_tb.sv
+++ b/tb/noise_mitigation_tb.sv
@@ -20,6 +20,7 @@
   endfunction
   real RING_OFFSET = ring_offset_argument();
   localparam int MAX_REPORTS = 25;
+  localparam int WRAP_PERIOD = 16;
 
   // block ports
   logic clk = 1'b0;
@@ -344,6 +345,169 @@
     set.push_back(value);
   endfunction
 
+  // Event counts of the wrap run, which never wrap. Counter k is skipped of lane k below LANES, missed of lane
+  // k - LANES below 2 * LANES, and framing at 2 * LANES. The methods return the text of an error, or "".
+  class event_tally;
+    int lanes;
+    int total [];
+    int pending_low [];
+    int pending_high [];
+    int snapshot_low [];
+    int snapshot_high [];
+    int ring_low [];
+    int ring_high [];
+    int read_value [];
+    int read_total [];
+    int wraps [];
+    int readouts;
+    int framing_sent;
+    logic [STS_MAX-1:0] last_status;
+
+    function new(int lanes);
+      this.lanes = lanes;
+      total = new[2 * lanes + 1];
+      pending_low = new[2 * lanes + 1];
+      pending_high = new[2 * lanes + 1];
+      snapshot_low = new[2 * lanes + 1];
+      snapshot_high = new[2 * lanes + 1];
+      ring_low = new[2 * lanes + 1];
+      ring_high = new[2 * lanes + 1];
+      read_value = new[2 * lanes + 1];
+      read_total = new[2 * lanes + 1];
+      wraps = new[2 * lanes + 1];
+      foreach (total[k]) begin
+        total[k] = 0;
+        pending_low[k] = 0;
+        pending_high[k] = 0;
+        snapshot_low[k] = 0;
+        snapshot_high[k] = 0;
+        ring_low[k] = 0;
+        ring_high[k] = 0;
+        read_value[k] = 0;
+        read_total[k] = 0;
+        wraps[k] = 0;
+      end
+      readouts = 0;
+      framing_sent = 0;
+      last_status = '0;
+    endfunction
+
+    function int counters();
+      return 2 * lanes + 1;
+    endfunction
+
+    function int value(logic [STS_MAX-1:0] status, int k);
+      if (k < lanes)
+        return int'(status[23 + 24 * k +: 8]);
+      if (k < 2 * lanes)
+        return int'(status[31 + 24 * (k - lanes) +: 8]);
+      return int'(status[23 + 24 * lanes +: 8]);
+    endfunction
+
+    function string name(int k);
+      if (k < lanes)
+        return $sformatf("lane %0d skipped", k);
+      if (k < 2 * lanes)
+        return $sformatf("lane %0d missed", k - lanes);
+      return "framing";
+    endfunction
+
+    // each counter moves by one at most in a cycle, and framing only at the end of an update that was spoiled
+    function string step(logic [STS_MAX-1:0] status, bit spoiled_end);
+      string text;
+      int change;
+      text = "";
+      if (spoiled_end)
+        framing_sent++;
+      foreach (total[k]) begin
+        change = (value(status, k) - value(last_status, k)) & 255;
+        if (change > 1 && text == "")
+          text = $sformatf("model %0s moved by %0d in one cycle", name(k), change);
+        total[k] += change;
+      end
+      last_status = status;
+      if (total[2 * lanes] != framing_sent && text == "")
+        text = $sformatf("model counted %0d framing errors, the agent spoiled %0d updates", total[2 * lanes],
+                         framing_sent);
+      return text;
+    endfunction
+
+    // counts at the start and end of a copy interval, of the snapshot it took, and of the one in the ring
+    function void pending_start();
+      pending_low = total;
+      pending_high = total;
+    endfunction
+
+    function void pending_end();
+      pending_high = total;
+    endfunction
+
+    function void keep_snapshot();
+      snapshot_low = pending_low;
+      snapshot_high = pending_high;
+    endfunction
+
+    function void snapshot_now();
+      snapshot_low = total;
+      snapshot_high = total;
+    endfunction
+
+    function void snapshot_to_ring();
+      ring_low = snapshot_low;
+      ring_high = snapshot_high;
+    endfunction
+
+    // The read value of each counter must match one of its counts over the copy interval, and that count, less the
+    // one matched at the previous read-out, is the difference that the host forms modulo 256.
+    function string take(logic [STS_MAX-1:0] status);
+      string text;
+      int read;
+      int count;
+      text = "";
+      foreach (total[k]) begin
+        read = value(status, k);
+        count = ring_low[k] + ((read - ring_low[k]) & 255);
+        if (count > ring_high[k]) begin
+          if (text == "")
+            text = $sformatf("%0s read %0d, which no count from %0d to %0d in the copy interval gives", name(k),
+                             read, ring_low[k], ring_high[k]);
+          continue;
+        end
+        if (readouts > 0) begin
+          if (count - read_total[k] > 255 && text == "")
+            text = $sformatf("stimulus: %0d %0s events between two read-outs", count - read_total[k], name(k));
+          else if (((read - read_value[k]) & 255) != count - read_total[k] && text == "")
+            text = $sformatf("%0s read %0d after %0d, but %0d events came between", name(k), read, read_value[k],
+                             count - read_total[k]);
+          if (read < read_value[k]) begin
+            wraps[k]++;
+            if (wraps[k] == 1)
+              $display("INFO %0.1f ns: %0s read %0d, then %0d after the wrap, %0d events (%0d in all)", $realtime,
+                       name(k), read_value[k], read, count - read_total[k], count);
+          end
+        end
+        read_value[k] = read;
+        read_total[k] = count;
+      end
+      readouts++;
+      return text;
+    endfunction
+
+    function bit all_wrapped();
+      foreach (wraps[k])
+        if (wraps[k] == 0)
+          return 1'b0;
+      return 1'b1;
+    endfunction
+  endclass
+
+  event_tally tally;
+
+  function automatic void tally_result(string text);
+    if (text != "")
+      fail(text);
+  endfunction
+
   function automatic bit differs_from_shadow(logic [CFG_MAX-1:0] image);
     foreach (candidate_shadow[i])
       if (candidate_shadow[i] != image)
@@ -387,10 +551,14 @@
     if (pending_status_valid)
       foreach (candidates[i])
         add_status(pending_status, candidates[i].status());
+    if (tally != null)
+      tally.pending_end();
     model_load(pending_image, pending_sure);
     if (pending_status_valid && pending_sure) begin
       last_snapshot = pending_status;
       last_snapshot_known = 1'b1;
+      if (tally != null)
+        tally.keep_snapshot();
     end else begin
       last_snapshot_known = 1'b0;
     end
@@ -505,6 +673,23 @@
     end
   endfunction
 
+  // seven of every eight updates of the wrap run are spoiled: rmd_last missing, early, or early and at the end
+  function automatic bit spoiled(int request);
+    return request % 8 != 7;
+  endfunction
+
+  function automatic bit spoiled_last(int request, int count);
+    int early;
+    early = (37 * request) % 511;
+    if (!spoiled(request))
+      return count == 511;
+    case (request % 3)
+      0: return 1'b0;
+      1: return count == early;
+      default: return count == early || count == 511;
+    endcase
+  endfunction
+
   // re-modulator agent
   function automatic void remodulator(bit advancing);
     if (rmd_req !== 1'b1) begin
@@ -542,6 +727,8 @@
         rmd_last = 1'b0;
       if (agent_bad_last == 2 && agent_lane == 0 && agent_count == 200)
         rmd_last = 1'b1;
+      if (agent_bad_last == 3)
+        rmd_last = spoiled_last(agent_requests, agent_count);
       if (!advancing && !junk_when_idle)
         rmd_valid = 1'b0;
     end else if (!advancing && (junk_when_idle || (force_valid && !opened))) begin
@@ -643,6 +830,11 @@
       foreach (candidates[i])
         candidates[i].advance(stimulus);
 
+      if (tally != null)
+        tally_result(tally.step(candidates[0].status(),
+                                transfer && agent_active && agent_count == 511 && agent_bad_last == 3
+                                && spoiled(agent_requests)));
+
       if (pending_active && pending_status_valid)
         foreach (candidates[i])
           add_status(pending_status, candidates[i].status());
@@ -840,6 +1032,8 @@
     last_snapshot.delete();
     last_snapshot.push_back(candidates[0].status());
     last_snapshot_known = 1'b1;
+    if (tally != null)
+      tally.snapshot_now();
   endtask
 
   task automatic wait_open();
@@ -941,6 +1135,8 @@
           $display("ERROR   expected one of: %0s", status_text(ring_status_set[i]));
       end else begin
         $display("INFO %0.1f ns: status read back %0s", $realtime, status_text(status));
+        if (tally != null)
+          tally_result(tally.take(status));
       end
     end
   endfunction
@@ -1004,6 +1200,10 @@
     pending_status.delete();
     foreach (candidates[i])
       add_status(pending_status, candidates[i].status());
+    if (tally != null) begin
+      tally.snapshot_to_ring();
+      tally.pending_start();
+    end
     pending_start = $realtime - period_ns;
     pending_end = $realtime + 12.0 * RING_PERIOD + 2.0 * period_ns;
     pending_active = 1'b1;
@@ -1068,6 +1268,22 @@
     last_snapshot_known = 1'b0;
   endfunction
 
+  // a read-out cut by a ring reset between two edges, so that the check of ring_out at the falling edge sees the
+  // ring either before the reset or after it
+  task automatic ring_shift_cut(int bits);
+    ring_shifting = 1'b1;
+    for (int i = 0; i < bits; i++) begin
+      ring_in = 1'($urandom);
+      ring_shift = 1'b1;
+      @(negedge ring_clk);
+    end
+    ring_shift = 1'b0;
+    #(RING_PERIOD / 4.0);
+    ring_reset_assert();
+    ring_shifting = 1'b0;
+    @(negedge ring_clk);
+  endtask
+
   task automatic ring_write(logic [CFG_MAX-1:0] image);
     @(negedge ring_clk);
     ring_shift_in(image);
@@ -1871,6 +2087,79 @@
     end_run();
   endtask
 
+  // A mains period of WRAP_PERIOD pairs lets every lane come due while the engine holds it many times an update, so
+  // skipped counts fast, the windows outrun the engine, so missed counts, and spoiled updates count framing. The
+  // status is read out all along, now and then after an update that was never shifted out, after a ring reset in
+  // mid-shift, or after a ring reset during a transfer.
+  task automatic test_wrap();
+    logic [CFG_MAX-1:0] image;
+    real points [$];
+    int round;
+    int without_shift;
+    int reset_in_shift;
+    int reset_in_transfer;
+    int kind;
+    bit done;
+    configure_lanes_off();
+    for (int l = 0; l < LANES; l++) begin
+      cfg_enable[l] = 1'b1;
+      cfg_phase[l] = 1 + 3 * l;
+      cfg_step[l] = l;
+    end
+    pulse_at = {2};
+    gap_percent = 5;
+    steady_crossings = 1'b1;
+    tone_on = 1'b1;
+    tone_percent = 50;
+    agent_bad_last = 3;
+    tally = new(LANES);
+    start_up();
+    start_mains(20, WRAP_PERIOD);
+    wait_crossings(3);
+    image = build_image();
+    points = {0.7, 13.1, 33.9, 57.3, 98.5, 210.0};
+    round = 0;
+    without_shift = 0;
+    reset_in_shift = 0;
+    reset_in_transfer = 0;
+    done = 1'b0;
+    while (!done && cycle < cycle_limit - 4000) begin
+      kind = (round % 12 == 4) ? 1 : (round % 12 == 8) ? 2 : (round % 12 == 11) ? 3 : 0;
+
+      // one call of each ring task, so that the simulator's build stays small
+      if (kind != 0) begin
+        @(negedge ring_clk);
+        ring_update_pulse();
+        if (kind != 1) begin
+          ring_update_pulse(kind != 3, (kind == 3) ? points[reset_in_transfer % points.size()] : -1.0, 2 + round % 3);
+          if (kind == 2) begin
+            ring_shift_cut(20 + (37 * round) % 240);
+            repeat (3) @(negedge ring_clk);
+            ring_reset_release();
+          end
+          ring_shift_in(image);
+        end
+      end
+      ring_read_status();
+      without_shift += (kind == 1);
+      reset_in_shift += (kind == 2);
+      reset_in_transfer += (kind == 3);
+      round++;
+      done = tally.all_wrapped();
+    end
+
+    $display("INFO wrap: %0d read-outs, %0d after an update without a shift, %0d after a ring reset in mid-shift, %0d after a ring reset in a transfer",
+             tally.readouts, without_shift, reset_in_shift, reset_in_transfer);
+    for (int k = 0; k < tally.counters(); k++) begin
+      $display("INFO %0s: %0d events, %0d wraps read", tally.name(k), tally.total[k], tally.wraps[k]);
+      if (tally.wraps[k] == 0)
+        fail($sformatf("%0s: no read-out on both sides of a wrap (%0d events)", tally.name(k), tally.total[k]));
+    end
+    if (without_shift == 0 || reset_in_shift == 0 || reset_in_transfer == 0)
+      fail("stimulus: a kind of read-out did not occur before the wraps");
+    end_run();
+  endtask
+
   // watchdog on simulated time
   initial begin
     #(5.0e6);
@@ -1902,6 +2191,7 @@
       "ring_reset": begin cycle_limit = 80000; test_ring_reset(); end
       "main_reset": begin cycle_limit = 120000; test_main_reset(); end
       "workload": begin cycle_limit = 50000; test_workload(); end
+      "wrap": begin cycle_limit = 480000; test_wrap(); end
       default: begin
         fail($sformatf("unknown test %0s", test_name));
         finish_run();
