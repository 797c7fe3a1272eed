--- a/rtl/intrados_tbs.sv
+++ b/rtl/intrados_tbs.sv
@@ -146,6 +146,7 @@
   logic [31:0]                          snap_fill_count;
   logic [31:0]                          snap_read_count;
   logic [31:0]                          snap_stall_count;
+  logic [31:0]                          snap_fill_stall_count;
   logic                                 snap_count_enable;
   logic                                 core_unavailable;
   logic                                 ctrl_req;
@@ -377,6 +378,7 @@
     .ev_fill           (fill_accept),
     .ev_read           (rd_accept),
     .ev_stall          (rd_stall),
+    .ev_fill_stall     (fill_valid && !fill_ready),
     .ev_bad_return     (ev_bad_return),
     .clk_fabric        (clk_fabric),
     .fabric_rst_n      (fabric_rst_n),
@@ -384,6 +386,7 @@
     .snap_fill_count   (snap_fill_count),
     .snap_read_count   (snap_read_count),
     .snap_stall_count  (snap_stall_count),
+    .snap_fill_stall_count (snap_fill_stall_count),
     .snap_count_enable (snap_count_enable),
     .core_unavailable  (core_unavailable),
     .ctrl_req          (ctrl_req),
@@ -419,6 +422,7 @@
     .snap_fill_count   (snap_fill_count),
     .snap_read_count   (snap_read_count),
     .snap_stall_count  (snap_stall_count),
+    .snap_fill_stall_count (snap_fill_stall_count),
     .snap_count_enable (snap_count_enable),
     .core_unavailable  (core_unavailable),
     .ctrl_req          (ctrl_req),
--- a/rtl/tbs_ahb_regs.sv
+++ b/rtl/tbs_ahb_regs.sv
@@ -27,6 +27,7 @@
   input  logic [31:0] snap_fill_count,
   input  logic [31:0] snap_read_count,
   input  logic [31:0] snap_stall_count,
+  input  logic [31:0] snap_fill_stall_count,
   input  logic        snap_count_enable,
   input  logic        core_unavailable,
   output logic        ctrl_req,
@@ -36,16 +37,17 @@
   input  logic [1:0]  err_set
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5442_5301;
+  localparam logic [31:0] ID_VALUE = 32'h5442_5302;
 
-  localparam logic [2:0] REG_ID = 3'd0;
-  localparam logic [2:0] REG_CONFIG = 3'd1;
-  localparam logic [2:0] REG_STATUS = 3'd2;
-  localparam logic [2:0] REG_ERROR = 3'd3;
-  localparam logic [2:0] REG_FILL_COUNT = 3'd4;
-  localparam logic [2:0] REG_READ_COUNT = 3'd5;
-  localparam logic [2:0] REG_STALL_COUNT = 3'd6;
-  localparam logic [2:0] REG_COUNTER_CTRL = 3'd7;
+  localparam logic [3:0] REG_ID = 4'd0;
+  localparam logic [3:0] REG_CONFIG = 4'd1;
+  localparam logic [3:0] REG_STATUS = 4'd2;
+  localparam logic [3:0] REG_ERROR = 4'd3;
+  localparam logic [3:0] REG_FILL_COUNT = 4'd4;
+  localparam logic [3:0] REG_READ_COUNT = 4'd5;
+  localparam logic [3:0] REG_STALL_COUNT = 4'd6;
+  localparam logic [3:0] REG_COUNTER_CTRL = 4'd7;
+  localparam logic [3:0] REG_FILL_STALL_COUNT = 4'd8;
 
   typedef enum logic [2:0] {
     RESP_OKAY,
@@ -61,22 +63,25 @@
   logic        data_phase_known;
   logic        data_phase_read;
   logic        data_phase_clear;
-  logic [2:0]  data_phase_index;
+  logic [3:0]  data_phase_index;
   logic        orphan;
   logic [1:0]  error_bits;
   logic [31:0] config_value;
 
   // Address phase decode
   logic       take;
-  logic [2:0] index;
+  logic [3:0] index;
   logic       core_register;
   logic       refuse;
   resp_t      decoded;
 
   assign take = ahb_hsel && ahb_htrans[1];
-  assign index = ahb_haddr[4:2];
-  assign core_register = index == REG_STATUS || index[2];
-  assign refuse = ahb_haddr[11:5] != 7'd0
+  // Offsets 0x024 to 0x03C (index 9 to 15) are refused, so only index 8 of
+  // the upper half is ever read.
+  assign index = ahb_haddr[5:2];
+  assign core_register = index == REG_STATUS || index[3:2] == 2'b01 || index == REG_FILL_STALL_COUNT;
+  assign refuse = ahb_haddr[11:6] != 6'd0
+               || (index[3] && index[2:0] != 3'd0)
                || ahb_haddr[1:0] != 2'd0
                || ahb_hsize != 3'b010
                || (core_register && core_unavailable);
@@ -212,15 +217,17 @@
 
   always_comb begin
     ahb_hrdata = 32'd0;
-    if (data_phase_read) begin
-      case (data_phase_index)
-        REG_ID: ahb_hrdata = ID_VALUE;
-        REG_CONFIG: ahb_hrdata = config_value;
-        REG_STATUS: ahb_hrdata = snap_status;
-        REG_ERROR: ahb_hrdata = {30'd0, error_bits};
-        REG_FILL_COUNT: ahb_hrdata = snap_fill_count;
-        REG_READ_COUNT: ahb_hrdata = snap_read_count;
-        REG_STALL_COUNT: ahb_hrdata = snap_stall_count;
+    if (data_phase_read && data_phase_index[3]) begin
+      ahb_hrdata = snap_fill_stall_count;
+    end else if (data_phase_read) begin
+      case (data_phase_index[2:0])
+        REG_ID[2:0]: ahb_hrdata = ID_VALUE;
+        REG_CONFIG[2:0]: ahb_hrdata = config_value;
+        REG_STATUS[2:0]: ahb_hrdata = snap_status;
+        REG_ERROR[2:0]: ahb_hrdata = {30'd0, error_bits};
+        REG_FILL_COUNT[2:0]: ahb_hrdata = snap_fill_count;
+        REG_READ_COUNT[2:0]: ahb_hrdata = snap_read_count;
+        REG_STALL_COUNT[2:0]: ahb_hrdata = snap_stall_count;
         default: ahb_hrdata = {31'd0, snap_count_enable};
       endcase
     end
--- a/rtl/tbs_cdc.sv
+++ b/rtl/tbs_cdc.sv
@@ -13,6 +13,7 @@
   input  logic        ev_fill,
   input  logic        ev_read,
   input  logic        ev_stall,
+  input  logic        ev_fill_stall,
   input  logic [1:0]  ev_bad_return,
 
   // Fabric side
@@ -22,6 +23,7 @@
   output logic [31:0] snap_fill_count,
   output logic [31:0] snap_read_count,
   output logic [31:0] snap_stall_count,
+  output logic [31:0] snap_fill_stall_count,
   output logic        snap_count_enable,
   output logic        core_unavailable,
   input  logic        ctrl_req,
@@ -31,7 +33,7 @@
   output logic [1:0]  err_set
 );
 
-  localparam int COPY_BITS = 4 * 32 + 1;
+  localparam int COPY_BITS = 5 * 32 + 1;
   localparam logic [1:0] ERR_HOLD = 2'd3;
 
   // Resets seen from the other domain
@@ -92,6 +94,9 @@
   logic             count_enable;
   logic [2:0]       count_event;
   logic [2:0][31:0] count;
+  logic             fill_stall_event;
+  logic             fill_stall_clk;
+  logic [31:0]      fill_stall_count;
 
   always_ff @(posedge clk_core) begin
     if (!core_rst_n) begin
@@ -133,6 +138,31 @@
     assign count[i] = value;
   end
 
+  // Core: fill stall counter. Its event flop, gate and counter stand apart
+  // from the three above, so that their registers keep their names.
+  always_ff @(posedge clk_core) begin
+    if (!core_rst_n) begin
+      fill_stall_event <= 1'b0;
+    end else begin
+      fill_stall_event <= ev_fill_stall;
+    end
+  end
+
+  tbs_clock_gate u_fill_stall_gate (
+    .clk         (clk_core),
+    .enable      (!core_rst_n || counter_clear || (count_enable && fill_stall_event)),
+    .test_enable (scan_en),
+    .gclk        (fill_stall_clk)
+  );
+
+  always_ff @(posedge fill_stall_clk) begin
+    if (!core_rst_n || counter_clear) begin
+      fill_stall_count <= '0;
+    end else begin
+      fill_stall_count <= fill_stall_count + 32'd1;
+    end
+  end
+
   // Core: snapshot send
   logic                 snap_req;
   logic                 snap_started;
@@ -183,7 +213,7 @@
 
   always_ff @(posedge snap_clk) begin
     held_ctrl_seen <= ctrl_seen;
-    snap_held <= {count_enable, count[2], count[1], count[0], status_word};
+    snap_held <= {fill_stall_count, count_enable, count[2], count[1], count[0], status_word};
   end
 
   // Core: bad-return events
@@ -257,7 +287,7 @@
     snap_copy <= snap_held;
   end
 
-  assign {snap_count_enable, snap_stall_count, snap_read_count, snap_fill_count, snap_status} = snap_copy;
+  assign {snap_fill_stall_count, snap_count_enable, snap_stall_count, snap_read_count, snap_fill_count, snap_status} = snap_copy;
 
   // Fabric: control request send
   logic ctrl_start;
