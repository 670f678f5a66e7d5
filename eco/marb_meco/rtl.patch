diff --git a/rtl/marb.sv b/rtl/marb.sv
index f7ddb88..97a7c3a 100644
--- a/rtl/marb.sv
+++ b/rtl/marb.sv
@@ -385,6 +385,7 @@ module marb
     .prio_table        (port_cfg[0].prio_table),
     .pressure_threshold(port_cfg[0].thr),
     .pressure_enable   (port_cfg[0].en),
+    .pressure_hysteresis(port_cfg[0].hysteresis),
     .prio              (prio[0]),
     .pressure          (pressure[0]),
     .ar_push_valid     (ar_push_valid[0]),
@@ -444,6 +445,7 @@ module marb
     .prio_table        (port_cfg[1].prio_table),
     .pressure_threshold(port_cfg[1].thr),
     .pressure_enable   (port_cfg[1].en),
+    .pressure_hysteresis(port_cfg[1].hysteresis),
     .prio              (prio[1]),
     .pressure          (pressure[1]),
     .ar_push_valid     (ar_push_valid[1]),
@@ -503,6 +505,7 @@ module marb
     .prio_table        (port_cfg[2].prio_table),
     .pressure_threshold(port_cfg[2].thr),
     .pressure_enable   (port_cfg[2].en),
+    .pressure_hysteresis(port_cfg[2].hysteresis),
     .prio              (prio[2]),
     .pressure          (pressure[2]),
     .ar_push_valid     (ar_push_valid[2]),
@@ -562,6 +565,7 @@ module marb
     .prio_table        (port_cfg[3].prio_table),
     .pressure_threshold(port_cfg[3].thr),
     .pressure_enable   (port_cfg[3].en),
+    .pressure_hysteresis(port_cfg[3].hysteresis),
     .prio              (prio[3]),
     .pressure          (pressure[3]),
     .ar_push_valid     (ar_push_valid[3]),
@@ -621,6 +625,7 @@ module marb
     .prio_table        (port_cfg[4].prio_table),
     .pressure_threshold(port_cfg[4].thr),
     .pressure_enable   (port_cfg[4].en),
+    .pressure_hysteresis(port_cfg[4].hysteresis),
     .prio              (prio[4]),
     .pressure          (pressure[4]),
     .ar_push_valid     (ar_push_valid[4]),
@@ -680,6 +685,7 @@ module marb
     .prio_table        (port_cfg[5].prio_table),
     .pressure_threshold(port_cfg[5].thr),
     .pressure_enable   (port_cfg[5].en),
+    .pressure_hysteresis(port_cfg[5].hysteresis),
     .prio              (prio[5]),
     .pressure          (pressure[5]),
     .ar_push_valid     (ar_push_valid[5]),
diff --git a/rtl/marb_cfg_regs.sv b/rtl/marb_cfg_regs.sv
index 70bb654..d418231 100644
--- a/rtl/marb_cfg_regs.sv
+++ b/rtl/marb_cfg_regs.sv
@@ -29,7 +29,7 @@ module marb_cfg_regs
 );
 
   // VERSION, one metal-programmable bit each
-  localparam logic [15:0] VERSION = 16'h0100;
+  localparam logic [15:0] VERSION = 16'h0101;
 
   localparam logic [7:0] ADDR_VERSION     = 8'h00;
   localparam logic [7:0] ADDR_PORT_BASE   = 8'h10;
@@ -141,6 +141,7 @@ module marb_cfg_regs
   logic [NPORT-1:0][15:0] prio_hi;
   logic [NPORT-1:0][3:0]  threshold;
   logic [NPORT-1:0]       pressure_enable;
+  logic [NPORT-1:0][1:0]  hysteresis;
   logic [NPORT-1:0][3:0]  urgent_qos;
   logic [NPORT-1:0][1:0]  ar_class;
   logic [NPORT-1:0][1:0]  aw_class;
@@ -179,9 +180,18 @@ module marb_cfg_regs
       end
     end
 
+    // hysteresis, written with PRESSURE
+    always_ff @(posedge clk) begin
+      if (rst)
+        hysteresis[p] <= 2'd0;
+      else if (port_write_cut[p][2])
+        hysteresis[p] <= data_q[6:5];
+    end
+
     assign port_cfg[p].prio_table = {prio_hi[p], prio_lo[p]};
     assign port_cfg[p].thr        = threshold[p];
     assign port_cfg[p].en         = pressure_enable[p];
+    assign port_cfg[p].hysteresis = hysteresis[p];
     assign port_cfg[p].urgent_qos = urgent_qos[p];
     assign port_cfg[p].ar_class   = ar_class[p];
     assign port_cfg[p].aw_class   = aw_class[p];
@@ -262,10 +272,21 @@ module marb_cfg_regs
     );
   end
 
+  // The hysteresis field joins the read data after its cut points.
+  logic [15:0] hysteresis_read;
+
+  always_comb begin
+    hysteresis_read = 16'h0000;
+    for (int p = 0; p < NPORT; p++) begin
+      if (port_select_cut[p][2])
+        hysteresis_read[6:5] = hysteresis[p];
+    end
+  end
+
   // response
   always_ff @(posedge clk) begin
     if (pending) begin
-      acknowledge_data  <= read_value_cut;
+      acknowledge_data  <= read_value_cut | hysteresis_read;
       acknowledge_error <= write_q ? !hit_writable : !(hit_writable || hit_read_only);
     end
   end
diff --git a/rtl/marb_pkg.sv b/rtl/marb_pkg.sv
index 192a958..af53f00 100644
--- a/rtl/marb_pkg.sv
+++ b/rtl/marb_pkg.sv
@@ -76,6 +76,7 @@ package marb_pkg;
     logic [31:0] prio_table;
     logic [3:0]  thr;
     logic        en;
+    logic [1:0]  hysteresis;
     logic [3:0]  urgent_qos;
     logic [1:0]  ar_class;
     logic [1:0]  aw_class;
diff --git a/rtl/marb_port.sv b/rtl/marb_port.sv
index d94d638..1fdf7fc 100644
--- a/rtl/marb_port.sv
+++ b/rtl/marb_port.sv
@@ -59,6 +59,7 @@ module marb_port
   input  logic [31:0]  prio_table,
   input  logic [3:0]   pressure_threshold,
   input  logic         pressure_enable,
+  input  logic [1:0]   pressure_hysteresis,
   output logic [2:0]   prio,
   output logic         pressure,
 
@@ -187,7 +188,27 @@ module marb_port
     .out(pressure_entry_cut)
   );
 
-  assign pressure_next = pressure_enable && pressure_entry_cut;
+  // Once under pressure, the port stays there while fill is within the
+  // hysteresis of its threshold. The hold bound stops one level short of the
+  // end of the range, so that pressure always ends once the buffer recovers.
+  logic [4:0] hold_sum;
+  logic [3:0] hold_bound;
+  logic       pressure_hold;
+
+  if (DISPLAY) begin : g_drain_hold
+    assign hold_sum      = {1'b0, pressure_threshold} + {3'b000, pressure_hysteresis};
+    assign hold_bound    = (hold_sum > 5'd14) ? 4'd14 : hold_sum[3:0];
+    assign pressure_hold = fill_q <= hold_bound;
+  end else begin : g_fill_hold
+    assign hold_sum      = {1'b0, pressure_threshold} - {3'b000, pressure_hysteresis};
+    assign hold_bound    = (hold_sum[4] || hold_sum == 5'd0) ? 4'd1 : hold_sum[3:0];
+    assign pressure_hold = fill_q >= hold_bound;
+  end
+
+  // The flag needs no reset. H is 0 while the configuration is held in
+  // reset, so the flag follows fill, and an unknown flag cannot make this
+  // next value unknown.
+  assign pressure_next = pressure_enable && (pressure_entry_cut || (pressure && pressure_hold));
 
   marb_cut_point u_next_cut (
     .in (pressure_next),
