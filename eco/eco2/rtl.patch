--- a/rtl/tbs_ahb_regs.sv
+++ b/rtl/tbs_ahb_regs.sv
@@ -37,7 +37,7 @@
   input  logic [1:0]  err_set
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5442_5302;
+  localparam logic [31:0] ID_VALUE = 32'h5442_5303;
 
   localparam logic [3:0] REG_ID = 4'd0;
   localparam logic [3:0] REG_CONFIG = 4'd1;
@@ -66,12 +66,15 @@
   logic [3:0]  data_phase_index;
   logic        orphan;
   logic [1:0]  error_bits;
+  logic        read_only_error;
   logic [31:0] config_value;
 
   // Address phase decode
   logic       take;
   logic [3:0] index;
   logic       core_register;
+  logic       read_only;
+  logic       read_only_write;
   logic       refuse;
   resp_t      decoded;
 
@@ -80,11 +83,14 @@
   // the upper half is ever read.
   assign index = ahb_haddr[5:2];
   assign core_register = index == REG_STATUS || index[3:2] == 2'b01 || index == REG_FILL_STALL_COUNT;
+  assign read_only = ahb_haddr[11:6] == 6'd0 && index != REG_ERROR && index != REG_COUNTER_CTRL
+                  && (!index[3] || index == REG_FILL_STALL_COUNT);
   assign refuse = ahb_haddr[11:6] != 6'd0
                || (index[3] && index[2:0] != 3'd0)
                || ahb_haddr[1:0] != 2'd0
                || ahb_hsize != 3'b010
-               || (core_register && core_unavailable);
+               || (core_register && core_unavailable)
+               || (ahb_hwrite && read_only);
 
   always_comb begin
     if (!take) begin
@@ -212,6 +218,21 @@
     end
   end
 
+  // Write to a read-only register, set wins
+  // The bit is set at the edge that takes the write, even if the write is
+  // also refused for its size, alignment or an unavailable core side.
+  assign read_only_write = take && ahb_hready && ahb_hwrite && read_only;
+
+  always_ff @(posedge clk_fabric) begin
+    if (!fabric_rst_n) begin
+      read_only_error <= 1'b0;
+    end else if (data_phase_clear) begin
+      read_only_error <= (read_only_error && !ahb_hwdata[2]) || read_only_write;
+    end else begin
+      read_only_error <= read_only_error || read_only_write;
+    end
+  end
+
   // Read data
   assign config_value = {8'd0, 8'(SCAN_CHAINS), 4'd0, 3'd0, MASKED_FILLS, 2'd0, 6'(FILL_QUEUE_DEPTH)};
 
@@ -224,7 +245,7 @@
         REG_ID[2:0]: ahb_hrdata = ID_VALUE;
         REG_CONFIG[2:0]: ahb_hrdata = config_value;
         REG_STATUS[2:0]: ahb_hrdata = snap_status;
-        REG_ERROR[2:0]: ahb_hrdata = {30'd0, error_bits};
+        REG_ERROR[2:0]: ahb_hrdata = {29'd0, read_only_error, error_bits};
         REG_FILL_COUNT[2:0]: ahb_hrdata = snap_fill_count;
         REG_READ_COUNT[2:0]: ahb_hrdata = snap_read_count;
         REG_STALL_COUNT[2:0]: ahb_hrdata = snap_stall_count;
