diff --git a/model/marb_ref_pkg.sv b/model/marb_ref_pkg.sv
index 978b2b6..f71d084 100644
--- a/model/marb_ref_pkg.sv
+++ b/model/marb_ref_pkg.sv
@@ -21,7 +21,7 @@ package marb_ref_pkg;
   localparam int PORT_ENTRIES = 8;
   localparam int CLASS_ENTRIES = 4;
 
-  localparam logic [15:0] VERSION = 16'h0100;
+  localparam logic [15:0] VERSION = 16'h0101;
 
   localparam logic [1:0] STATUS_DONE = 2'b00;
   localparam logic [1:0] STATUS_REFUSED = 2'b01;
@@ -185,7 +185,7 @@ package marb_ref_pkg;
       case (register_kind(address, index))
         REGISTER_PRIO_LO: prio_lo[index] = data;
         REGISTER_PRIO_HI: prio_hi[index] = data;
-        REGISTER_PRESSURE: pressure[index] = data & 16'h0F1F;
+        REGISTER_PRESSURE: pressure[index] = data & 16'h0F7F;
         REGISTER_QUEUE_CLASS:
           queue_class[index] = {10'b0, stored_class(data[5:4]), 2'b0, stored_class(data[1:0])};
         REGISTER_CLASS_LIMIT: class_limit[index] = data & 16'h00FF;
@@ -198,15 +198,41 @@ package marb_ref_pkg;
       return int'(word[2 * fill[2:0] +: 2]);
     endfunction
 
-    function bit under_pressure(int port, logic [3:0] fill);
-      logic [3:0] threshold = pressure[port][3:0];
+    function int hysteresis(int port);
+      return int'(pressure[port][6:5]);
+    endfunction
+
+    function bit pressure_entry(int port, logic [3:0] fill);
+      int threshold = int'(pressure[port][3:0]);
+      return is_display(port) ? (int'(fill) <= threshold) : (int'(fill) >= threshold);
+    endfunction
+
+    // The hold bound stops at 14 for a display port and at 1 for a camera
+    // port, so that pressure can always end
+    function bit pressure_hold(int port, logic [3:0] fill);
+      int threshold = int'(pressure[port][3:0]);
+      int bound;
+      if (is_display(port)) begin
+        bound = threshold + hysteresis(port);
+        if (bound > 14)
+          bound = 14;
+        return int'(fill) <= bound;
+      end
+      bound = threshold - hysteresis(port);
+      if (bound < 1)
+        bound = 1;
+      return int'(fill) >= bound;
+    endfunction
+
+    // The pressure flag's next value from the fill level and the flag
+    function bit pressure_next(int port, logic [3:0] fill, bit flag);
       if (!pressure[port][4])
         return 0;
-      return is_display(port) ? (fill <= threshold) : (fill >= threshold);
+      return pressure_entry(port, fill) || (flag && pressure_hold(port, fill));
     endfunction
 
-    function int priority_of(int port, logic [3:0] fill);
-      return under_pressure(port, fill) ? PRIORITY_URGENT : table_priority(port, fill);
+    function int priority_of(int port, logic [3:0] fill, bit flag);
+      return flag ? PRIORITY_URGENT : table_priority(port, fill);
     endfunction
 
     function logic [3:0] urgent_qos(int port);
@@ -697,6 +723,14 @@ package marb_ref_pkg;
     // per-cycle view of each port, for the arbitration check
     bit [4:0] priority_history[PORTS][16];
     logic [3:0] fill_history[PORTS][4];
+
+    // Each port's pressure flag as the set of values that it may hold (bit 0
+    // off, bit 1 on), that set in the last cycles, and the changes of a
+    // settled flag
+    bit [1:0] pressure_state[PORTS];
+    bit [1:0] pressure_history[PORTS][4];
+    int pressure_changes[PORTS];
+    int pressure_settled[PORTS];
     longint dn_ar_ready_low_last = -1000;
     longint dn_aw_ready_low_last = -1000;
     bit arbitration_check = 0;
@@ -743,8 +777,12 @@ package marb_ref_pkg;
         ports[port] = new(port);
         for (int age = 0; age < 16; age++)
           priority_history[port][age] = 5'b00001;
-        for (int age = 0; age < 4; age++)
+        for (int age = 0; age < 4; age++) begin
           fill_history[port][age] = 4'd0;
+          pressure_history[port][age] = 2'b11;
+        end
+        pressure_state[port] = 2'b11;
+        pressure_settled[port] = -1;
       end
       dn_aw_order.delete();
       dn_w_bursts.delete();
@@ -782,6 +820,15 @@ package marb_ref_pkg;
         classes.limit_end(index, registers.limit(index), performed, old_limit);
     endfunction
 
+    // The pressure flag of a port once it is settled, else -1
+    function int pressure_flag(int port);
+      case (pressure_state[port])
+        2'b01: return 0;
+        2'b10: return 1;
+        default: return -1;
+      endcase
+    endfunction
+
     function logic [15:0] register_value(logic [7:0] address);
       return registers.read(address, classes.outstanding);
     endfunction
@@ -1257,20 +1304,44 @@ package marb_ref_pkg;
         bit off_seen = 0;
         bit [15:0] urgent = 0;
         bit [4:0] levels = 0;
+        bit [1:0] state = 0;
         for (int age = 3; age > 0; age--)
           fill_history[port][age] = fill_history[port][age - 1];
         fill_history[port][0] = fill[port];
+
+        // The flag's next value, from the fill level of this edge or of the
+        // one before, under the registers before and after a write in flight
+        for (int view = 0; view < 2; view++) begin
+          marb_registers set = view ? registers_next : registers;
+          for (int age = 0; age < 2; age++)
+            for (int flag = 0; flag < 2; flag++)
+              if (pressure_state[port][flag])
+                state[set.pressure_next(port, fill_history[port][age], 1'(flag))] = 1;
+        end
+        pressure_state[port] = state;
+        for (int age = 3; age > 0; age--)
+          pressure_history[port][age] = pressure_history[port][age - 1];
+        pressure_history[port][0] = state;
+        if (pressure_flag(port) >= 0) begin
+          if (pressure_settled[port] >= 0 && pressure_settled[port] != pressure_flag(port))
+            pressure_changes[port]++;
+          pressure_settled[port] = pressure_flag(port);
+        end
+
         // While a PRESSURE write is in flight its fields may take effect at
         // different cycles, so the pressure flag of one view can meet the
         // urgent QoS of the other
         for (int age = 0; age < 4; age++) begin
-          for (int view = 0; view < 2; view++) begin
-            marb_registers set = view ? registers_next : registers;
-            if (set.under_pressure(port, fill_history[port][age]))
-              on_seen = 1;
-            else
-              off_seen = 1;
-            levels[set.priority_of(port, fill_history[port][age])] = 1;
+          if (pressure_history[port][age][1]) begin
+            on_seen = 1;
+            levels[PRIORITY_URGENT] = 1;
+          end
+          if (pressure_history[port][age][0]) begin
+            off_seen = 1;
+            for (int view = 0; view < 2; view++) begin
+              marb_registers set = view ? registers_next : registers;
+              levels[set.table_priority(port, fill_history[port][age])] = 1;
+            end
           end
         end
         if (on_seen) begin
