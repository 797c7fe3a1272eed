--- a/model/tbs_ref_model.sv
+++ b/model/tbs_ref_model.sv
@@ -4,6 +4,11 @@
 
   localparam longint NEVER = 64'sd1 << 60;
 
+  // Register map
+  localparam bit [31:0] ID_VALUE = 32'h5442_5302;
+  localparam bit [11:0] LAST_OFFSET = 12'h020;
+  localparam int COUNTERS = 4;
+
   typedef enum int {FILLING = 0, OFFERED = 1, READING = 2} half_state_e;
 
   typedef struct {
@@ -264,9 +269,9 @@
     real clear_end [2][$];
 
     // Counters as low and high bounds, and COUNTER_CTRL
-    longint count_low [3];
-    longint count_high [3];
-    longint since_write [3];
+    longint count_low [COUNTERS];
+    longint count_high [COUNTERS];
+    longint since_write [COUNTERS];
     bit     enable_can_be_0;
     bit     enable_can_be_1;
     bit     write_pending;
@@ -276,8 +281,8 @@
 
     typedef struct {
       real         time_ns;
-      longint      low [3];
-      longint      high [3];
+      longint      low [COUNTERS];
+      longint      high [COUNTERS];
       logic [31:0] status;
       logic [31:0] care;
     } copy_t;
@@ -301,7 +306,7 @@
 
     function void core_reset(real now);
       copy_t copy;
-      for (int k = 0; k < 3; k++) begin
+      for (int k = 0; k < COUNTERS; k++) begin
         count_low[k] = 0;
         count_high[k] = 0;
       end
@@ -324,6 +329,25 @@
       core_rise_time = now;
     endfunction
 
+    // Counter behind an offset, -1 for none
+    function int counter_index(bit [11:0] address);
+      case (address)
+        12'h010: return 0;
+        12'h014: return 1;
+        12'h018: return 2;
+        12'h020: return 3;
+        default: return -1;
+      endcase
+    endfunction
+
+    function bit mapped(bit [11:0] address);
+      return address <= LAST_OFFSET;
+    endfunction
+
+    function bit core_register(bit [11:0] address);
+      return address == 12'h008 || (address >= 12'h010 && address <= LAST_OFFSET);
+    endfunction
+
     // Whether a core-side register access at time t must, may or must not get ERROR
     function int core_reset_window(real t);
       if (core_in_reset) return t >= core_fall_time + 3 * fabric_period ? 2 : 1;
@@ -331,11 +355,11 @@
       return 0;
     endfunction
 
-    // Counted events of one clk_core edge: fill, read, stall; uncertain ones count only in the high bound
-    function void core_edge(real now, bit [2:0] events, bit [2:0] uncertain, logic [31:0] status,
+    // Counted events of one clk_core edge: fill, read, stall, fill stall; uncertain ones count only in the high bound
+    function void core_edge(real now, bit [COUNTERS-1:0] events, bit [COUNTERS-1:0] uncertain, logic [31:0] status,
                             logic [31:0] care);
       copy_t copy;
-      for (int k = 0; k < 3; k++) begin
+      for (int k = 0; k < COUNTERS; k++) begin
         if (!events[k]) continue;
         if (enable_can_be_1) count_high[k]++;
         if (!enable_can_be_0 && !uncertain[k] && !clear_pending) count_low[k]++;
@@ -363,7 +387,7 @@
 
     function void control_write_start(real now, bit [31:0] data);
       if (!write_pending) begin
-        for (int k = 0; k < 3; k++) since_write[k] = 0;
+        for (int k = 0; k < COUNTERS; k++) since_write[k] = 0;
       end
       write_pending = 1;
       new_enable = data[0];
@@ -371,14 +395,14 @@
       else enable_can_be_0 = 1;
       if (data[1]) begin
         clear_pending = 1;
-        for (int k = 0; k < 3; k++) count_low[k] = 0;
+        for (int k = 0; k < COUNTERS; k++) count_low[k] = 0;
       end
       last_write_time = now;
     endfunction
 
     function void control_write_done();
       if (clear_pending) begin
-        for (int k = 0; k < 3; k++) begin
+        for (int k = 0; k < COUNTERS; k++) begin
           count_low[k] = 0;
           count_high[k] = since_write[k];
         end
