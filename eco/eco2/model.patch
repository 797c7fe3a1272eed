--- a/model/tbs_ref_model.sv
+++ b/model/tbs_ref_model.sv
@@ -5,7 +5,7 @@
   localparam longint NEVER = 64'sd1 << 60;
 
   // Register map
-  localparam bit [31:0] ID_VALUE = 32'h5442_5302;
+  localparam bit [31:0] ID_VALUE = 32'h5442_5303;
   localparam bit [11:0] LAST_OFFSET = 12'h020;
   localparam int COUNTERS = 4;
 
@@ -268,6 +268,10 @@
     real clear_start [2][$];
     real clear_end [2][$];
 
+    // ERROR[2]
+    bit refused_must_be_1;
+    bit refused_can_be_1;
+
     // Counters as low and high bounds, and COUNTER_CTRL
     longint count_low [COUNTERS];
     longint count_high [COUNTERS];
@@ -348,9 +352,15 @@
       return address == 12'h008 || (address >= 12'h010 && address <= LAST_OFFSET);
     endfunction
 
+    // Words of ID, CONFIG, STATUS and the four counters, whatever the byte offset and size
+    function bit read_only(bit [11:0] address);
+      return address[11:6] == 6'd0 && address[5:2] inside {4'd0, 4'd1, 4'd2, 4'd4, 4'd5, 4'd6, 4'd8};
+    endfunction
+
     // Whether a core-side register access at time t must, may or must not get ERROR
+    // An edge that meets the fall of rst_core_n is not one of the three edges after it, so the bound is strict.
     function int core_reset_window(real t);
-      if (core_in_reset) return t >= core_fall_time + 3 * fabric_period ? 2 : 1;
+      if (core_in_reset) return t > core_fall_time + 3 * fabric_period + 0.0005 ? 2 : 1;
       if (t <= core_rise_time + 24 * fabric_period) return 1;
       return 0;
     endfunction
@@ -422,6 +432,17 @@
       clear_end[half].push_back(to_ns);
     endfunction
 
+    // Refused writes and clears of ERROR[2]
+    function void refused_set(bit certain);
+      refused_can_be_1 = 1;
+      if (certain) refused_must_be_1 = 1;
+    endfunction
+
+    function void refused_clear();
+      refused_must_be_1 = 0;
+      refused_can_be_1 = 0;
+    endfunction
+
     // Possible values of ERROR bit h for a read whose address phase is at t
     function void error_bounds(int h, real t, output bit must_be_1, output bit can_be_1);
       real age = copy_age;
