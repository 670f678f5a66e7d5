diff --git a/tb/marb_tb.sv b/tb/marb_tb.sv
index c9576b3..2b9b1ff 100644
--- a/tb/marb_tb.sv
+++ b/tb/marb_tb.sv
@@ -517,6 +517,23 @@ module marb_tb;
     end
   end
 
+  // Whether each port's last read left with QoS 15, and how often that
+  // changed, for the pressure cases, whose reads ask for QoS 0
+  bit [5:0] read_raised = '0;
+  bit [5:0] read_raised_seen = '0;
+  int read_raised_changes[PORTS];
+
+  always @(posedge clk) begin
+    if (rst_n && dn_arvalid && dn_arready && int'(dn_arid[8:6]) < PORTS) begin
+      automatic int port = int'(dn_arid[8:6]);
+      automatic bit raised = dn_arqos == 4'hF;
+      if (read_raised_seen[port] && raised != read_raised[port])
+        read_raised_changes[port]++;
+      read_raised[port] = raised;
+      read_raised_seen[port] = 1'b1;
+    end
+  end
+
   task automatic clocks(int count);
     repeat (count) @(posedge clk);
   endtask
@@ -841,6 +858,36 @@ module marb_tb;
     feeder_done = 1;
   endtask
 
+  // Beats of one ID that the port's stream still owes on dn_r: reads queued
+  // at the master, taken by the port, or on dn_ar with beats to come
+  function automatic int stream_beats_ahead(int port, logic [5:0] id);
+    int beats = 0;
+    foreach (masters[port].reads[index])
+      if (masters[port].reads[index].id == id)
+        beats += int'(masters[port].reads[index].len) + 1;
+    foreach (model.ports[port].ar_waiting[index])
+      if (model.ports[port].ar_waiting[index].id == id)
+        beats += model.ports[port].ar_waiting[index].beats();
+    foreach (model.ports[port].active[index])
+      if (model.ports[port].active[index].id == id)
+        beats += model.ports[port].active[index].beats() - model.ports[port].active[index].data.size();
+    return beats;
+  endfunction
+
+  // Eight-beat reads of one ID, issued while the port is owed fewer than the
+  // given number of their beats on dn_r. A read takes about ten cycles from
+  // the master to dn_r, so 24 beats ahead keep dn_r busy, and once read hold
+  // stops the grants the stream ends within three reads.
+  task automatic paced_feeder(int port, logic [5:0] id, int ahead);
+    feeder_done = 0;
+    while (feeder_on) begin
+      if (stream_beats_ahead(port, id) < ahead)
+        masters[port].read(id, random_address(8'h00), 8, 4'($urandom));
+      @(posedge clk);
+    end
+    feeder_done = 1;
+  endtask
+
   task automatic stop_feeder();
     feeder_on = 0;
     while (!feeder_done)
@@ -978,7 +1025,10 @@ module marb_tb;
 
   // A fresh stream of ID 3 every cycle while the read of ID 2 in the given
   // slot has a due backlog. A filler holds that slot until the rest are
-  // taken, so the backlog read is the last one granted into it.
+  // taken, so the backlog read is the last one granted into it. The two-beat
+  // reads of ID 3 that fill the other slots start the stream, and the paced
+  // feeder carries it on with no gap on dn_r, so only read hold lets the
+  // backlog drain.
   task automatic hold_case(int port, int backlog_slot);
     int first_slot = (backlog_slot == 0) ? 1 : 0;
     int issued;
@@ -997,7 +1047,7 @@ module marb_tb;
       else if (slot == first_slot)
         masters[port].read(6'd2, random_address(8'hC1), 8);
       else
-        masters[port].read(6'd3, random_address(8'hC3), 8);
+        masters[port].read(6'd3, random_address(8'hC3), 2);
     wait_reads_issued(issued + SLOTS);
     noc.release_tag(8'hC4);
     wait_slots_in_use(6'(1) << port, SLOTS - 1);
@@ -1005,14 +1055,25 @@ module marb_tb;
     issued = model.reads_issued;
     masters[port].read(6'd2, random_address(8'hC2), 8);
     wait_reads_issued(issued + 1);
-    backlog = model.ports[port].slot_read[backlog_slot];
-    if (backlog == null) begin
-    end else if (backlog.id == 6'd2)
+
+    // The backlog read is the younger of the port's two reads of ID 2. If
+    // slot allocation changed, it would land elsewhere and the chosen slot
+    // would go untested, so the run fails.
+    backlog = null;
+    if (model.ports[port].reads_by_id[2].size() == 2)
+      backlog = model.ports[port].reads_by_id[2][1];
+    if (backlog == null || backlog.slot < 0)
+      fail($sformatf("%s read hold case for slot %0d: the backlog read of ID 2 was not granted", port_name(port),
+                     backlog_slot));
+    else if (backlog.slot != backlog_slot)
+      fail($sformatf("%s read hold case for slot %0d: the backlog read of ID 2 took slot %0d", port_name(port),
+                     backlog_slot, backlog.slot));
+    else
       hold_slots_covered++;
 
     feeder_on = 1;
     fork
-      read_feeder(port, 6'd3, 8'h00, 8);
+      paced_feeder(port, 6'd3, 24);
     join_none
     clocks(4);
     noc.release_tag(8'hC2);
@@ -1057,11 +1118,17 @@ module marb_tb;
     end
     if (!masters_idle())
       fail("requests not taken while class 0 was stopped");
-    for (int port = 0; port < PORTS; port++) begin
+    for (int port = 0; port < PORTS; port++)
       masters[port].fill = fills[port];
-      levels[port] = model.registers.priority_of(port, fills[port]);
-    end
     clocks(100);
+
+    // The pressure flag keeps its state inside the hysteresis band, so each
+    // port's level is taken from the model once the fill levels have settled
+    for (int port = 0; port < PORTS; port++) begin
+      if (model.pressure_flag(port) < 0)
+        fail($sformatf("%s pressure flag not settled in the model at fill level %0d", port_name(port), fills[port]));
+      levels[port] = model.registers.priority_of(port, fills[port], model.pressure_flag(port) == 1);
+    end
     model.grant_log.delete();
     model.log_grants = 1;
     ring_write(class_limit_address(0), 16'h00FF);
@@ -1265,11 +1332,14 @@ module marb_tb;
     stop_feeder();
     wait_quiet();
 
-    // the same with the backlog read in each slot of cam1
+    // the same with the backlog read in each slot of every port, since any
+    // due backlog beat must bring read hold
     hold_slots_covered = 0;
-    for (int slot = 0; slot < SLOTS; slot++)
-      hold_case(3, slot);
-    $display("order: read hold taken with the backlog in %0d of %0d cam1 slots", hold_slots_covered, SLOTS);
+    for (int port = 0; port < PORTS; port++)
+      for (int slot = 0; slot < SLOTS; slot++)
+        hold_case(port, slot);
+    $display("order: read hold taken with the backlog in %0d of %0d slots over the six ports", hold_slots_covered,
+             PORTS * SLOTS);
 
     // two reads of one ID in every ordered pair of slots
     slot_pairs();
@@ -2355,6 +2425,289 @@ module marb_tb;
     restore_registers();
   endtask
 
+  // Pressure hysteresis
+  // The cases count fill levels on the danger side of each port, so that
+  // both kinds of port walk the same path: a display port's danger level is
+  // its fill level, a camera port's is 15 minus it. A camera threshold T is
+  // the danger threshold 15 - T.
+  bit [5:0] expected_pressure = '0;
+  int hysteresis_probes = 0;
+  bit hover_streaming = 1'b0;
+
+  function automatic logic [3:0] danger_fill(int port, int danger);
+    return is_display(port) ? 4'(danger) : 4'(15 - danger);
+  endfunction
+
+  task automatic set_danger(bit [5:0] mask, int danger);
+    for (int port = 0; port < PORTS; port++)
+      if (mask[port])
+        masters[port].fill = danger_fill(port, danger);
+  endtask
+
+  function automatic logic [15:0] pressure_value(int port, int danger_threshold, int hysteresis, bit enable,
+                                                  logic [3:0] urgent = 4'hF);
+    logic [3:0] threshold = is_display(port) ? 4'(danger_threshold) : 4'(15 - danger_threshold);
+    return {4'h0, urgent, 1'b0, 2'(hysteresis), enable, threshold};
+  endfunction
+
+  task automatic write_pressure(bit [5:0] mask, int danger_threshold, int hysteresis, bit enable);
+    for (int port = 0; port < PORTS; port++)
+      if (mask[port]) begin
+        ring_write(pressure_address(port), pressure_value(port, danger_threshold, hysteresis, enable));
+        ring_check(pressure_address(port));
+      end
+  endtask
+
+  // The flag's next value, in danger levels
+  function automatic bit pressure_rule(int danger, int danger_threshold, int hysteresis, bit enable, bit flag);
+    int bound = danger_threshold + hysteresis;
+    if (bound > 14)
+      bound = 14;
+    return enable && (danger <= danger_threshold || (flag && danger <= bound));
+  endfunction
+
+  // One read with QoS 0 on each port of the mask, once the fill levels have
+  // settled. With urgent QoS 15, dn_arqos shows the pressure flag at the
+  // grant, which must match both the expected flag and the model's.
+  task automatic pressure_probe(bit [5:0] mask, string step);
+    int issued = model.reads_issued;
+    int count = 0;
+    clocks(6);
+    for (int port = 0; port < PORTS; port++)
+      if (mask[port]) begin
+        masters[port].read(6'(port), random_address(8'hE0), 1, 4'h0);
+        count++;
+      end
+    wait_reads_issued(issued + count);
+    clocks(1);
+    for (int port = 0; port < PORTS; port++)
+      if (mask[port]) begin
+        if (read_raised[port] != expected_pressure[port])
+          fail($sformatf("%s, %s: read left with QoS %s, expected pressure %s", step, port_name(port),
+                         read_raised[port] ? "15" : "0", expected_pressure[port] ? "on" : "off"));
+        if (model.pressure_flag(port) != int'(expected_pressure[port]))
+          fail($sformatf("%s, %s: reference model's pressure flag %0d, expected %0d", step, port_name(port),
+                         model.pressure_flag(port), expected_pressure[port]));
+      end
+    hysteresis_probes += count;
+  endtask
+
+  // Step every port of the mask to a danger level, update the expected flag
+  // and probe it
+  task automatic pressure_step(bit [5:0] mask, int danger, int danger_threshold, int hysteresis, bit enable,
+                               string step);
+    set_danger(mask, danger);
+    for (int port = 0; port < PORTS; port++)
+      if (mask[port])
+        expected_pressure[port] = pressure_rule(danger, danger_threshold, hysteresis, enable,
+                                                expected_pressure[port]);
+    pressure_probe(mask, $sformatf("%s at danger level %0d", step, danger));
+  endtask
+
+  // A register write under pressure, which must have acted by the time its
+  // ring response is back
+  task automatic pressure_write(bit [5:0] mask, int danger, int danger_threshold, int hysteresis, bit enable,
+                                string step);
+    write_pressure(mask, danger_threshold, hysteresis, enable);
+    for (int port = 0; port < PORTS; port++)
+      if (mask[port])
+        expected_pressure[port] = pressure_rule(danger, danger_threshold, hysteresis, enable,
+                                                expected_pressure[port]);
+    pressure_probe(mask, step);
+  endtask
+
+  // A fill level that moves between the danger threshold and one level
+  // outside it every 2 to 8 cycles, with reads streaming on the hovering
+  // ports. Returns the changes of the QoS that their reads left with.
+  task automatic hover(bit [5:0] mask, int danger_threshold, int hysteresis, int cycles, output int changes,
+                       output int model_changes);
+    int model_before[PORTS];
+    write_pressure(mask, danger_threshold, hysteresis, 1);
+    set_danger(mask, danger_threshold + 5);
+    clocks(10);
+    for (int port = 0; port < PORTS; port++) begin
+      read_raised_changes[port] = 0;
+      model_before[port] = model.pressure_changes[port];
+    end
+    read_raised_seen = '0;
+    hover_streaming = 1;
+    fork
+      while (hover_streaming) begin
+        for (int port = 0; port < PORTS; port++)
+          if (mask[port] && masters[port].reads.size() < 2)
+            masters[port].read(6'(port), random_address(8'hE1), 1, 4'h0);
+        @(posedge clk);
+      end
+    join_none
+    for (int elapsed = 0; elapsed < cycles;) begin
+      int span = random_range(2, 8);
+      set_danger(mask, chance(50) ? danger_threshold : danger_threshold + 1);
+      clocks(span);
+      elapsed += span;
+    end
+    hover_streaming = 0;
+    wait_quiet();
+    changes = 0;
+    model_changes = 0;
+    for (int port = 0; port < PORTS; port++)
+      if (mask[port]) begin
+        changes += read_raised_changes[port];
+        model_changes += model.pressure_changes[port] - model_before[port];
+      end
+    set_danger(mask, danger_threshold + 5);
+    clocks(10);
+  endtask
+
+  task automatic test_hysteresis();
+    int thresholds[5] = '{0, 1, 13, 14, 15};
+    bit [5:0] all_ports = 6'h3F;
+    bit [5:0] holding = 6'b010101;
+    logic [3:0] fills[PORTS];
+    logic [15:0] version;
+    int changes[4];
+    int model_changes[4];
+    set_ready(100, 100);
+    noc.defaults();
+    wait_quiet();
+
+    // this revision's VERSION
+    ring_read(8'h00, version);
+    if (version !== 16'h0101)
+      fail($sformatf("VERSION read %04h, expected 0101", version));
+
+    // hysteresis bits read back, bit 7 stays 0
+    for (int port = 0; port < PORTS; port++) begin
+      ring_write(pressure_address(port), 16'hFFFF);
+      ring_check(pressure_address(port));
+    end
+
+    // entry, hold and exit at thresholds 0, 1, 13, 14 and 15 (danger levels
+    // 15, 14, 2, 1 and 0 for a camera port) with H from 0 to 3, walking every
+    // port from the safe end to the danger end and back
+    for (int hysteresis = 0; hysteresis < 4; hysteresis++)
+      foreach (thresholds[index]) begin
+        for (int port = 0; port < PORTS; port++) begin
+          int danger_threshold = is_display(port) ? thresholds[index] : 15 - thresholds[index];
+          ring_write(pressure_address(port), {4'h0, 4'hF, 1'b0, 2'(hysteresis), 1'b1, 4'(thresholds[index])});
+          masters[port].fill = danger_fill(port, 15);
+        end
+        clocks(4);
+        for (int port = 0; port < PORTS; port++)
+          expected_pressure[port] = pressure_rule(15, is_display(port) ? thresholds[index] : 15 - thresholds[index],
+                                                  hysteresis, 1, 1'b0);
+        for (int step = 0; step <= 30; step++) begin
+          int danger = (step <= 15) ? 15 - step : step - 15;
+          for (int port = 0; port < PORTS; port++) begin
+            int danger_threshold = is_display(port) ? thresholds[index] : 15 - thresholds[index];
+            masters[port].fill = danger_fill(port, danger);
+            expected_pressure[port] = pressure_rule(danger, danger_threshold, hysteresis, 1, expected_pressure[port]);
+          end
+          pressure_probe(all_ports, $sformatf("threshold %0d, H %0d, danger level %0d", thresholds[index],
+                                              hysteresis, danger));
+        end
+      end
+
+    // H written under pressure: raised, it holds further out, and cleared,
+    // it ends the hold at the next comparison
+    write_pressure(all_ports, 5, 0, 1);
+    pressure_step(all_ports, 5, 5, 0, 1, "H 0, entry");
+    pressure_step(all_ports, 6, 5, 0, 1, "H 0, one level out");
+    pressure_step(all_ports, 5, 5, 0, 1, "H 0, entry again");
+    pressure_write(all_ports, 5, 5, 2, 1, "H 2 written under pressure");
+    pressure_step(all_ports, 7, 5, 2, 1, "H 2, holding");
+    pressure_step(all_ports, 8, 5, 2, 1, "H 2, past the hold");
+    pressure_step(all_ports, 7, 5, 2, 1, "H 2, back inside the hold without entry");
+    pressure_step(all_ports, 5, 5, 2, 1, "H 2, entry");
+    pressure_step(all_ports, 7, 5, 2, 1, "H 2, holding again");
+    pressure_write(all_ports, 7, 5, 0, 1, "H 0 written while holding");
+    pressure_write(all_ports, 7, 5, 3, 1, "H 3 written with the flag off");
+
+    // threshold written under pressure
+    pressure_step(all_ports, 5, 5, 3, 1, "H 3, entry");
+    pressure_step(all_ports, 8, 5, 3, 1, "H 3, holding");
+    pressure_write(all_ports, 8, 3, 3, 1, "threshold lowered below the hold");
+    pressure_write(all_ports, 8, 9, 3, 1, "threshold raised past the fill level");
+    pressure_write(all_ports, 8, 6, 3, 1, "threshold lowered within the hold");
+
+    // enable cleared under pressure, then set again inside the hold
+    pressure_write(all_ports, 8, 6, 3, 0, "enable cleared while holding");
+    pressure_write(all_ports, 8, 6, 3, 1, "enable set inside the hold");
+    pressure_step(all_ports, 6, 6, 3, 1, "entry after enable");
+    pressure_step(all_ports, 9, 6, 3, 1, "holding at the bound");
+    pressure_write(all_ports, 9, 6, 3, 0, "enable cleared at the bound");
+    pressure_step(all_ports, 6, 6, 3, 0, "enable off at the threshold");
+    pressure_write(all_ports, 6, 6, 3, 1, "enable set at the threshold");
+    pressure_step(all_ports, 10, 6, 3, 1, "past the bound");
+
+    // the priority that follows: half the ports hold pressure inside the
+    // band, the other half reach the same level from outside
+    all_queues_class(16'h0000);
+    for (int port = 0; port < PORTS; port++) begin
+      ring_write(prio_lo_address(port), 16'($urandom));
+      ring_write(prio_hi_address(port), 16'($urandom));
+    end
+    write_pressure(all_ports, 4, 3, 1);
+    set_danger(holding, 4);
+    set_danger(~holding, 9);
+    clocks(10);
+    for (int port = 0; port < PORTS; port++)
+      fills[port] = danger_fill(port, 6);
+    blocked_round(2, 1, fills, 1);
+    for (int port = 0; port < PORTS; port++)
+      if (model.pressure_flag(port) != int'(holding[port]))
+        fail($sformatf("%s pressure flag %0d at danger level 6 after the round, expected %0d", port_name(port),
+                       model.pressure_flag(port), holding[port]));
+    blocked_round(2, 0, fills, 1);
+
+    // the raised QoS that follows, with the urgent QoS below the request's
+    for (int port = 0; port < PORTS; port++)
+      ring_write(pressure_address(port), pressure_value(port, 4, 3, 1, 4'h6));
+    for (int port = 0; port < PORTS; port++) begin
+      masters[port].read(6'(port), random_address(8'hE2), 1, 4'h9);
+      masters[port].read(6'(port), random_address(8'hE3), 1, 4'h2);
+    end
+    wait_quiet();
+
+    // a core reset under pressure returns H, threshold and enable to their
+    // reset values, so the flag follows the fill level again
+    write_pressure(all_ports, 5, 3, 1);
+    pressure_step(all_ports, 5, 5, 3, 1, "entry before the core reset");
+    pressure_step(all_ports, 7, 5, 3, 1, "holding before the core reset");
+    random_phase();
+    core_reset();
+    clocks(8);
+    for (int port = 0; port < PORTS; port++) begin
+      ring_check(pressure_address(port));
+      expected_pressure[port] = 1'b0;
+    end
+    pressure_probe(all_ports, "after the core reset, danger level 7");
+    pressure_step(6'b000011, 2, 2, 0, 1, "after the core reset, entry at the display reset threshold");
+    pressure_step(6'b111100, 1, 1, 0, 1, "after the core reset, entry at the camera reset threshold");
+    pressure_step(6'b000011, 3, 2, 0, 1, "after the core reset, one level out");
+    pressure_step(6'b111100, 2, 1, 0, 1, "after the core reset, one level out");
+
+    // a fill level that hovers at the threshold: pressure flickers with H 0
+    // and holds with H 1 or more
+    for (int hysteresis = 0; hysteresis < 4; hysteresis++)
+      hover(6'b000101, 5, hysteresis, 1500, changes[hysteresis], model_changes[hysteresis]);
+    $display("hysteresis: pressure changes of dsp0 and cam0 over 1500 cycles hovering at the threshold, H 0 to 3: %0d %0d %0d %0d at dn_arqos, %0d %0d %0d %0d in the model",
+             changes[0], changes[1], changes[2], changes[3], model_changes[0], model_changes[1], model_changes[2],
+             model_changes[3]);
+    $display("FIGURE pressure_changes_h0 %0d", changes[0]);
+    $display("FIGURE pressure_changes_h1 %0d", changes[1]);
+    if (changes[0] < 20)
+      fail($sformatf("only %0d pressure changes at dn_arqos with H 0 and the fill level hovering", changes[0]));
+    for (int hysteresis = 1; hysteresis < 4; hysteresis++)
+      if (changes[hysteresis] > 2 || model_changes[hysteresis] > 2)
+        fail($sformatf("%0d pressure changes at dn_arqos (%0d in the model) with H %0d and the fill level hovering",
+                       changes[hysteresis], model_changes[hysteresis], hysteresis));
+
+    $display("hysteresis: %0d probes of the pressure flag", hysteresis_probes);
+    restore_registers();
+    set_fills(4'd8, 4'd4);
+    idle_requests(4, 1, 1);
+  endtask
+
   // Run
   // +test names one test, or several separated by commas, which then run in
   // turn after the same reset
@@ -2386,6 +2739,8 @@ module marb_tb;
         default: allowed_ns += 80000.0;
       endcase
     watchdog_ns = allowed_ns;
+    if ($test$plusargs("hysteresis"))
+      watchdog_ns += 100000.0;
 
     // Both resets at their minimum lengths. They start high so that each
     // has a falling edge to assert on.
@@ -2419,6 +2774,8 @@ module marb_tb;
         default: fail($sformatf("no test named %s", names[index]));
       endcase
     end
+    if ($test$plusargs("hysteresis"))
+      test_hysteresis();
     test_name = list;
     finish_test();
   end
