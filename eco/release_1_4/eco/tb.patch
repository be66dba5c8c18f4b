--- a/tb/noise_mitigation_tb.sv
+++ b/tb/noise_mitigation_tb.sv
@@ -1076,6 +1076,43 @@
       fail($sformatf("lane %0d did not complete %0d updates in time", lane, count));
   endtask
 
+  // template hold: the model's template and gain of a lane are kept at one point and compared later
+  int kept_template [LANES][1024];
+  int kept_gain [LANES];
+
+  function automatic void keep_lane(int lane);
+    for (int i = 0; i < 1024; i++)
+      kept_template[lane][i] = candidates[0].template_sample(lane, i);
+    kept_gain[lane] = candidates[0].gain(lane);
+  endfunction
+
+  function automatic int words_changed(int lane);
+    int count;
+    count = 0;
+    for (int i = 0; i < 1024; i++)
+      if (candidates[0].template_sample(lane, i) != kept_template[lane][i])
+        count++;
+    return count;
+  endfunction
+
+  // the start of the lane's next update, and whether the engine holds it
+  task automatic next_update(int lane, output bit held);
+    longint limit;
+    limit = cycle + 60000;
+    while (candidates[0].update_lane() == lane)
+      @(negedge clk);
+    while (candidates[0].update_lane() != lane && cycle < limit)
+      @(negedge clk);
+    if (cycle >= limit)
+      fail($sformatf("no update of lane %0d started in time", lane));
+    held = candidates[0].update_held();
+  endtask
+
+  task automatic update_end(int lane);
+    while (candidates[0].update_lane() == lane)
+      @(negedge clk);
+  endtask
+
   // ring_out shows bit 0 of the ring in every cycle, so it is checked between accesses too
   bit ring_shifting = 1'b0;
 
@@ -1478,13 +1515,14 @@
   endtask
 
   task automatic test_gaps();
+    bit held;
     configure_lanes_off();
     cfg_enable[0] = 1'b1;
     cfg_phase[0] = 300;
     cfg_step[0] = 0;
     cfg_enable[1] = 1'b1;
     cfg_phase[1] = 1200;
-    cfg_step[1] = 2;
+    cfg_step[1] = 7;
     pulse_at = {350, 640, 1300, 1650};
     gap_percent = 25;
     burst_gaps = 1'b1;
@@ -1496,12 +1534,62 @@
     rmd_percent = 60;
     start_up();
     start_mains(30, 3000);
-    wait_crossings(4);
-    wait_updates(1, 1);
+
+    // lane 1 starts held, so its update is counted and leaves it untrained
+    wait_crossings(3);
+    next_update(1, held);
+    update_end(1);
+    if (!held || candidates[0].trained(1) || candidates[0].gain(1) != 0)
+      fail($sformatf("lane 1 at step 7: update held %0d, then trained %0d gain %0d, expected an untrained lane",
+                     held, candidates[0].trained(1), candidates[0].gain(1)));
+
+    // back to step 2, where its first written update replaces the template
+    cfg_step[1] = 2;
+    ring_write(build_image());
+    do
+      next_update(1, held);
+    while (held);
+    update_end(1);
+    if (!candidates[0].trained(1))
+      fail("lane 1 not trained by its first update after the hold");
     wait_crossings(2);
     ring_read_status();
     expect_status("both lanes updated", status_updates(candidates[0].status(), 0) >= 2
                   && status_updates(candidates[0].status(), 1) >= 2);
+
+    // lane 1 held over two updates while the impulse is reversed: its windows keep cancelling with the template
+    // and gain it had, and lane 0 learns the reversed impulse meanwhile
+    cfg_step[1] = 7;
+    ring_write(build_image());
+    do
+      next_update(1, held);
+    while (!held);
+    keep_lane(0);
+    keep_lane(1);
+    pulse_scale = -1;
+    update_end(1);
+    next_update(1, held);
+    update_end(1);
+    $display("INFO lane 1 held: %0d template words and gain %0d -> %0d; lane 0 meanwhile %0d words and gain %0d -> %0d",
+             words_changed(1), kept_gain[1], candidates[0].gain(1), words_changed(0), kept_gain[0],
+             candidates[0].gain(0));
+    if (!held || words_changed(1) != 0 || candidates[0].gain(1) != kept_gain[1] || !candidates[0].trained(1))
+      fail("lane 1 template or gain changed over two held updates");
+    if (words_changed(0) == 0 || candidates[0].gain(0) == kept_gain[0])
+      fail("lane 0 did not learn the reversed impulse while lane 1 was held");
+
+    // set back, lane 1 averages on from the held template
+    pulse_scale = 1;
+    cfg_step[1] = 2;
+    ring_write(build_image());
+    do
+      next_update(1, held);
+    while (held);
+    update_end(1);
+    if (words_changed(1) == 0)
+      fail("lane 1 template unchanged by its first update after the hold");
+    wait_crossings(1);
+    wait_acs(1800);
     end_run();
   endtask
 
@@ -1547,7 +1635,8 @@
     expect_status("both overlapping lanes updated several times",
                   status_updates(candidates[0].status(), 0) >= 3 && status_updates(candidates[0].status(), 1) >= 3);
 
-    // four adjacent windows share two buffers
+    // four adjacent windows share two buffers. Lane 3 comes in at step 7, the hold, so its updates are counted
+    // but it stays untrained, and its window passes the pairs as they came.
     for (int l = 0; l < LANES; l++) begin
       cfg_enable[l] = 1'b1;
       cfg_phase[l] = 300 + WINDOW_CYCLES * l;
@@ -1564,8 +1653,13 @@
     status = candidates[0].status();
     for (int l = 0; l < LANES; l++)
       updates_before[l] = status_updates(status, l);
+    energy_start(300 + 3 * WINDOW_CYCLES + 3, 300 + 4 * WINDOW_CYCLES - 2);
     wait_crossings(2);
     wait_acs(2000);
+    ratio = energy_ratio();
+    $display("INFO held lane 3 window: residual ratio %0.4f over %0d pairs", ratio, energy_pairs);
+    if (energy_pairs == 0 || ratio != 1.0)
+      fail($sformatf("untrained lane 3 at step 7 changed its window's pairs (ratio %0.6f)", ratio));
     status = candidates[0].status();
     for (int l = 0; l < LANES; l++) begin
       $display("INFO lane %0d: gain %0d -> %0d, template[300] %0d -> %0d, updates %0d -> %0d",
@@ -1573,7 +1667,10 @@
                updates_before[l], status_updates(status, l));
       if (status_updates(status, l) == updates_before[l])
         fail($sformatf("lane %0d not updated within two mains periods of adjacent windows", l));
-      if (candidates[0].gain(l) == gain_before[l] && candidates[0].template_sample(l, 300) == template_before[l])
+      if (l == 3 && (candidates[0].trained(l) || candidates[0].gain(l) != 0))
+        fail("lane 3 trained at step 7");
+      if (l < 3 && candidates[0].gain(l) == gain_before[l]
+          && candidates[0].template_sample(l, 300) == template_before[l])
         fail($sformatf("lane %0d template and gain unchanged", l));
     end
     expect_status("a window found no buffer", status_missed(status, 0) + status_missed(status, 1)
@@ -1661,6 +1758,7 @@
 
   task automatic test_overrun();
     int held [4];
+    bit held_update;
     int waiting [4];
     int skipped_before;
     int waits_before;
@@ -1738,6 +1836,44 @@
       $display("INFO overrun round %0d: lane %0d skipped %0d, lane %0d waited", round, held[round],
                status_skipped(candidates[0].status(), held[round]), waiting[round]);
     end
+
+    // Lane 2 is held while a window captures a reversed impulse, the engine is a period behind on lane 1, and the
+    // host writes step 3 before the engine claims that buffer. The update follows the step of the latest window
+    // opening, so the disturbed window is written, which the host rule for the hold avoids.
+    configure_lanes_off();
+    cfg_enable[1] = 1'b1;
+    cfg_phase[1] = 100;
+    cfg_enable[2] = 1'b1;
+    cfg_phase[2] = 800;
+    cfg_step[2] = 7;
+    ring_write(build_image());
+    wait_crossings(2);
+    update_end(2);
+    agent_hold_at = 500;
+    wait_phase(700);
+    pulse_scale = -1;
+    wait_phase(810);
+    if (candidates[0].active_step(2) != 7 || !candidates[0].lane_in_window(2))
+      fail("stimulus: lane 2 window was meant to open held");
+    wait_phase(1400);
+    pulse_scale = 1;
+    cfg_step[2] = 3;
+    ring_write(build_image());
+    wait_crossings(1);
+    wait_phase(820);
+    if (candidates[0].active_step(2) != 3 || candidates[0].update_lane() != 1)
+      fail("stimulus: lane 2 was meant to open at step 3 while the engine is still on lane 1");
+    agent_hold_at = -1;
+    next_update(2, held_update);
+    keep_lane(2);
+    if (held_update || ac - int'(candidates[0].outputs().rmd_req_start) < zc_period)
+      fail($sformatf("stimulus: the update of lane 2 was meant to take the window of the period before (held %0d)",
+                     held_update));
+    update_end(2);
+    $display("INFO lane 2 window captured at step 7, claimed at step 3: %0d template words written, gain %0d -> %0d",
+             words_changed(2), kept_gain[2], candidates[0].gain(2));
+    if (words_changed(2) == 0 || candidates[0].gain(2) == kept_gain[2])
+      fail("lane 2 update claimed at step 3 did not write the template and gain");
     ring_read_status();
     end_run();
   endtask
@@ -1794,6 +1930,10 @@
 
   task automatic test_config();
     bit all_trained;
+    bit held;
+    int lane;
+    int code;
+    int requests;
     configure_lanes_off();
     for (int l = 0; l < LANES; l++) begin
       cfg_enable[l] = 1'b1;
@@ -1817,7 +1957,8 @@
         all_trained &= candidates[0].trained(l);
     end
 
-    // mid-window and mid-symbol: new steps, and lane 0 moves to phase 1200 from the next crossing
+    // mid-window and mid-symbol: new steps, and lane 0 moves to phase 1200 from the next crossing. Lane 2's new
+    // step is 7, which holds it from its next window on.
     wait_crossings(1);
     for (int l = 0; l < LANES; l++)
       cfg_step[l] = 4 + (l + 1) % 4;
@@ -1841,7 +1982,42 @@
     wait_phase(1210);
     if (!candidates[0].lane_in_window(0))
       fail("lane 0 window not open at its new phase");
-    wait_crossings(2);
+
+    // Mid-update: lane 2 back from 7 to 2 during one of its held updates, then lane 3 from 4 to 7 during one of its
+    // written updates. The update in flight keeps the step of its claim, and the new one acts from the next window.
+    for (int pass = 0; pass < 2; pass++) begin
+      lane = (pass == 0) ? 2 : 3;
+      code = cfg_step[lane];
+      cfg_step[lane] = (pass == 0) ? 2 : 7;
+      @(negedge ring_clk);
+      ring_shift_in(build_image());
+      do
+        next_update(lane, held);
+      while (held != (pass == 0));
+      while (!(agent_active && agent_count >= 64))
+        @(negedge clk);
+      keep_lane(lane);
+      requests = agent_requests;
+      @(negedge ring_clk);
+      ring_update_pulse();
+      if (agent_requests != requests || candidates[0].update_lane() != lane || agent_count >= 512)
+        fail($sformatf("stimulus: the step of lane %0d was meant to change within one of its updates", lane));
+      update_end(lane);
+      if (candidates[0].active_step(lane) != code)
+        fail($sformatf("lane %0d step %0d before its next window, expected %0d", lane,
+                       candidates[0].active_step(lane), code));
+      if (pass == 0 && (words_changed(lane) != 0 || candidates[0].gain(lane) != kept_gain[lane]))
+        fail("lane 2 template or gain written by an update claimed at step 7");
+      if (pass == 1 && words_changed(lane) == 0)
+        fail("lane 3 template not written by an update claimed at step 4");
+      next_update(lane, held);
+      $display("INFO lane %0d step %0d -> %0d in mid-update: that update %0s, the next one %0s", lane, code,
+               cfg_step[lane], (pass == 0) ? "held" : "written", held ? "held" : "written");
+      if (held != (pass == 1) || candidates[0].active_step(lane) != cfg_step[lane])
+        fail($sformatf("lane %0d update after the step change at step %0d, held %0d", lane,
+                       candidates[0].active_step(lane), held));
+    end
+    update_end(3);
     wait_acs(600);
     ring_read_status();
     end_run();
@@ -1945,6 +2121,8 @@
     cfg_phase[1] = 200;
     cfg_phase[3] = 250;
     cfg_phase[2] = 400;
+    // lane 0 held until the main reset during a ring update
+    cfg_step[0] = 7;
     pulse_at = {300, 500};
     gap_percent = 10;
     tone_on = 1'b1;
@@ -1958,6 +2136,8 @@
     wait_crossings(3);
     while (!(rmd_req === 1'b1 && agent_count > 100 && phase_next > 450))
       @(negedge clk);
+    if (candidates[0].update_lane() != 0 || !candidates[0].update_held())
+      fail("stimulus: the main reset was meant to meet a held update of lane 0");
     main_reset_assert();
     wait_cycles(7);
     force_valid = 1'b1;
@@ -1971,6 +2151,7 @@
     wait_crossings(4);
 
     // main reset during a ring update: the reload copies the image that is stable after release
+    cfg_step[0] = 1;
     cfg_power_init = 7000;
     cfg_power_step = 5;
     cfg_phase[2] = 1600;
@@ -2193,11 +2374,11 @@
     $display("INFO test %0s seed %0d clock period %0.3f ns", test_name, seed, period_ns);
     case (test_name)
       "directed": begin cycle_limit = 60000; test_directed(); end
-      "gaps": begin cycle_limit = 60000; test_gaps(); end
+      "gaps": begin cycle_limit = 120000; test_gaps(); end
       "overlap": begin cycle_limit = 120000; test_overlap(); end
       "overrun": begin cycle_limit = 120000; test_overrun(); end
       "restart": begin cycle_limit = 40000; test_restart(); end
-      "config": begin cycle_limit = 60000; test_config(); end
+      "config": begin cycle_limit = 120000; test_config(); end
       "ring_reset": begin cycle_limit = 80000; test_ring_reset(); end
       "main_reset": begin cycle_limit = 120000; test_main_reset(); end
       "workload": begin cycle_limit = 50000; test_workload(); end
