--- a/tb/tbs_tb.sv
+++ b/tb/tbs_tb.sv
@@ -244,6 +244,12 @@
   longint returns_taken;
   longint error_events;
   longint stall_cycles;
+  longint fill_stall_cycles;
+  longint fill_stalls_closed;
+  longint fill_stalls_held;
+  longint fill_stalls_draining;
+  longint fill_stalls_since_reset;
+  longint fill_stalls_uncertain;
   longint first_read_edge [256];
   longint last_read_edge [256];
   longint first_beat_edge [256];
@@ -269,6 +275,10 @@
     returns_taken = 0;
     error_events = 0;
     stall_cycles = 0;
+    fill_stall_cycles = 0;
+    fill_stalls_closed = 0;
+    fill_stalls_held = 0;
+    fill_stalls_draining = 0;
     take_order.delete();
     leads.delete();
     for (int t = 0; t < 256; t++) begin
@@ -387,6 +397,8 @@
     since_release = 0;
     last_full_valid = 0;
     last_full_taken = 0;
+    fill_stalls_since_reset = 0;
+    fill_stalls_uncertain = 0;
     // An access waits on every port across the reset
     if (access_after_reset) begin
       read_t read;
@@ -426,11 +438,11 @@
   end
 
   task automatic core_step();
-    bit      fill_fire, read_fire, take_fire, return_fire, stall;
+    bit      fill_fire, read_fire, take_fire, return_fire, stall, fill_stall;
     bit      error_event;
     string   message;
     logic [31:0] status_value, status_care;
-    bit [2:0] uncertain;
+    bit [3:0] uncertain;
     bit      functional;
 
     edge_index++;
@@ -480,6 +492,7 @@
     take_fire = tok_full_valid && tok_full_ready;
     return_fire = tok_free_valid && tok_free_ready;
     stall = rd_req_valid && !rd_req_ready;
+    fill_stall = fill_valid && !fill_ready;
 
     // Responses
     if (response_queue.size() > 0 && response_queue[0].due == edge_index) begin
@@ -504,6 +517,16 @@
 
     model.begin_edge();
 
+    // Fill stalls by cause, from the state during the cycle
+    if (fill_stall) begin
+      fill_stall_cycles++;
+      if (since_release <= 3) fill_stalls_uncertain++;
+      else fill_stalls_since_reset++;
+      if (model.closed[model.fill_pointer]) fill_stalls_closed++;
+      else if (model.state[model.fill_pointer] != FILLING) fill_stalls_held++;
+      else fill_stalls_draining++;
+    end
+
     // Reads
     if (rd_req_ready === 1'b1 && !model.read_allowed(rd_req_half))
       fail($sformatf("rd_req_ready high for half %0d that is %s", rd_req_half, model.state[rd_req_half].name()));
@@ -581,9 +604,9 @@
     end
 
     // Counters and STATUS copies
-    uncertain = since_release <= 3 ? 3'b100 : 3'b000;
+    uncertain = since_release <= 3 ? 4'b1100 : 4'b0000;
     model.status(status_value, status_care);
-    registers.core_edge($realtime, {stall, read_fire, fill_fire}, uncertain, status_value, status_care);
+    registers.core_edge($realtime, {fill_stall, stall, read_fire, fill_fire}, uncertain, status_value, status_care);
 
     drive_core(fill_fire, read_fire, take_fire, return_fire);
   endtask
@@ -886,11 +909,11 @@
   endtask
 
   function automatic bit valid_access(ahb_op_t op);
-    return op.trans[1] && op.size == 3'b010 && op.address[1:0] == 2'b00 && op.address < 12'h020;
+    return op.trans[1] && op.size == 3'b010 && op.address[1:0] == 2'b00 && registers.mapped(op.address);
   endfunction
 
   function automatic bit core_register(bit [11:0] address);
-    return address == 12'h008 || (address >= 12'h010 && address <= 12'h01C);
+    return registers.core_register(address);
   endfunction
 
   // Transfers back to back; a fabric reset ends them unless through_reset is set
@@ -1019,7 +1042,7 @@
 
     ahb_reads_checked++;
     case (op.address)
-      12'h000: if (result.rdata !== 32'h5442_5301) fail({where, $sformatf(": ID is %08h", result.rdata)});
+      12'h000: if (result.rdata !== tbs_ref_model_pkg::ID_VALUE) fail({where, $sformatf(": ID is %08h", result.rdata)});
       12'h004: begin
         if (!registers.config_known) begin
           if (result.rdata[5:0] != FILL_QUEUE_DEPTH || result.rdata[23:16] != SCAN_CHAINS ||
@@ -1046,9 +1069,9 @@
         end
         if (result.rdata[31:2] != 0) fail({where, $sformatf(": ERROR reads %08h", result.rdata)});
       end
-      12'h010, 12'h014, 12'h018: begin
+      12'h010, 12'h014, 12'h018, 12'h020: begin
         longint low, high;
-        int k = (op.address - 12'h010) / 4;
+        int k = registers.counter_index(op.address);
         registers.count_bounds(k, t, low, high);
         if (result.rdata < low || result.rdata > high)
           fail({where, $sformatf(": counter reads %0d, between %0d and %0d expected", result.rdata, low, high)});
@@ -1115,7 +1138,7 @@
       int gap = $urandom_range(12, 0);
       repeat (gap) @(posedge clk_fabric);
       if (!poll_enable || rst_fabric_n !== 1'b1) continue;
-      case ($urandom_range(10, 0))
+      case ($urandom_range(11, 0))
         0: ahb_read(12'h000, data, error);
         1: ahb_read(12'h004, data, error);
         2, 3: ahb_read(12'h008, data, error);
@@ -1128,12 +1151,13 @@
           ahb_op_t ops [$];
           ahb_result_t results [$];
           ops.push_back(op_other());
-          ops.push_back(op_read(12'h008 + 4 * $urandom_range(5, 0)));
+          ops.push_back(op_read(12'h008 + 4 * $urandom_range(6, 0)));
           ops.push_back(op_other());
           ops.push_back(op_other());
           ops.push_back(op_read(12'h00C));
           ahb_do(ops, results);
         end
+        10: ahb_read(12'h020, data, error);
         default: begin
           ahb_op_t ops [$];
           ahb_result_t results [$];
@@ -1273,6 +1297,9 @@
     if (data != reads_accepted) fail($sformatf("READ_COUNT %0d, %0d reads accepted", data, reads_accepted));
     ahb_read(12'h018, data, error);
     if (data != stall_cycles) fail($sformatf("STALL_COUNT %0d, %0d stall cycles", data, stall_cycles));
+    ahb_read(12'h020, data, error);
+    if (data != fill_stall_cycles) fail($sformatf("FILL_STALL_COUNT %0d, %0d fill stall cycles", data, fill_stall_cycles));
+    $display("workload: %0d fill stall cycles, %0d read stall cycles", fill_stall_cycles, stall_cycles);
   endtask
 
   task automatic test_idle();
@@ -2302,6 +2329,7 @@
         ops.push_back(op_write(12'h01C, 32'h3));
         ops.push_back(op_read(12'h01C));
         ops.push_back(op_read(12'h010));
+        ops.push_back(op_read(12'h020));
         ahb_do(ops, results);
         if (results[1].rdata !== 32'h1) fail($sformatf("COUNTER_CTRL is %08h after a clear", results[1].rdata));
         repeat (60) @(posedge clk_fabric);
@@ -2310,6 +2338,7 @@
         ops.push_back(op_read(12'h010));
         ops.push_back(op_read(12'h014));
         ops.push_back(op_read(12'h018));
+        ops.push_back(op_read(12'h020));
         ahb_do(ops, results);
         if (results[0].rdata !== 32'h1) fail("COUNTER_CTRL changed after the reset without a write");
       end
@@ -2410,7 +2439,7 @@
 
     // Unmapped addresses, sizes and alignment
     for (int i = 0; i < 6; i++) begin
-      bit [11:0] address = i == 0 ? 12'h020 : i == 1 ? 12'h024 : i == 2 ? 12'h040 : i == 3 ? 12'h100 : i == 4 ? 12'h7FC : 12'hFFC;
+      bit [11:0] address = i == 0 ? 12'h03C : i == 1 ? 12'h024 : i == 2 ? 12'h040 : i == 3 ? 12'h100 : i == 4 ? 12'h7FC : 12'hFFC;
       ahb_read(address, data, error);
       ahb_write(address, 32'hFFFF_FFFF, error);
     end
@@ -2438,6 +2467,7 @@
     ops.push_back(op_write(12'h010, 32'h0));
     ops.push_back(op_write(12'h014, 32'h0));
     ops.push_back(op_write(12'h018, 32'h0));
+    ops.push_back(op_write(12'h020, 32'h0));
     ops.push_back(op_read(12'h000));
     ops.push_back(op_read(12'h004));
     ahb_do(ops, results);
@@ -2461,6 +2491,7 @@
       ops.push_back(op_read(12'h010));
       ops.push_back(op_read(12'h014));
       ops.push_back(op_read(12'h018));
+      ops.push_back(op_read(12'h020));
       ahb_do(ops, results);
       if (results[1].rdata !== (value & 32'h1)) fail($sformatf("COUNTER_CTRL read back %08h after writing %08h", results[1].rdata, value));
       repeat ($urandom_range(7, 1)) @(posedge clk_core);
@@ -2489,7 +2520,7 @@
       ops.push_back(op_other());
       ops.push_back(op_write(12'h01C, 32'h1));
       ops.push_back(op_other());
-      ops.push_back(op_read(12'h020 + 4 * trial));
+      ops.push_back(op_read(12'h024 + 4 * trial));
       ops.push_back(op_other());
       ops.push_back(op_read(12'h01C));
       ops.push_back(op_read(12'h008));
@@ -2767,8 +2798,8 @@
     ops.push_back(op_read(12'h000));
     ops.push_back(op_read(12'h010));
     ahb_do(ops, results);
-    if (!results[0].done || results[0].error || results[0].rdata !== 32'h5442_5301)
-      fail({"test mode: ID read ", ahb_outcome(results[0]), ", 54425301 with OKAY expected"});
+    if (!results[0].done || results[0].error || results[0].rdata !== tbs_ref_model_pkg::ID_VALUE)
+      fail({"test mode: ID read ", ahb_outcome(results[0]), $sformatf(", %08h with OKAY expected", tbs_ref_model_pkg::ID_VALUE)});
     if (!results[1].done || results[1].error || results[1].rdata !== 32'd16)
       fail({"test mode: FILL_COUNT read ", ahb_outcome(results[1]), ", 00000010 with OKAY expected"});
 
@@ -2795,6 +2826,535 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Fill stall counter
+  // ------------------------------------------------------------------
+
+  bit [31:0] stall_mark_value;
+  longint    stall_mark_cycles;
+
+  function automatic void stall_knobs();
+    fill_gap_pct = 0;
+    read_gap_pct = 0;
+    early_return_pct = 0;
+    bad_return_pct = 0;
+    same_cycle_return_pct = 0;
+    lead_limit = 0;
+    top_up_enable = 0;
+    access_after_reset = 0;
+    column_pct = 30;
+    return_after_min = 0;
+    return_after_max = 4;
+    dma_enable = 1;
+    read_enable = 1;
+  endfunction
+
+  // Traffic finished and both halves FILLING
+  task automatic rest(string what);
+    take_pct = 100;
+    read_plan = 3;
+    auto_return = 1;
+    wait_idle(20000, what);
+    release_halves();
+    wait_idle(2000, what);
+  endtask
+
+  // With the ports quiet for longer than the copy age, a counter read is exact
+  task automatic read_settled(bit [11:0] address, string what, output bit [31:0] data);
+    bit error;
+    repeat (30) @(posedge clk_fabric);
+    ahb_read(address, data, error);
+    if (error) fail($sformatf("%s: read of 0x%03h got ERROR", what, address));
+  endtask
+
+  task automatic mark_fill_stalls(string what);
+    read_settled(12'h020, what, stall_mark_value);
+    stall_mark_cycles = fill_stall_cycles;
+  endtask
+
+  function automatic bit [31:0] fill_stalls_expected();
+    return stall_mark_value + 32'(fill_stall_cycles - stall_mark_cycles);
+  endfunction
+
+  // FILL_STALL_COUNT against the stall cycles that the bench saw since the mark, with counting on throughout
+  task automatic check_fill_stalls(string what);
+    bit [31:0] data;
+    read_settled(12'h020, what, data);
+    if (data !== fill_stalls_expected())
+      fail($sformatf("%s: FILL_STALL_COUNT %0d, %0d expected (%0d at the mark and %0d stall cycles since)", what, data,
+                     fill_stalls_expected(), stall_mark_value, fill_stall_cycles - stall_mark_cycles));
+  endtask
+
+  // FILL_STALL_COUNT against the bench's count since the last core reset, with counting on since then
+  task automatic check_since_reset(string what);
+    bit [31:0] data;
+    read_settled(12'h020, what, data);
+    if (data < fill_stalls_since_reset || data > fill_stalls_since_reset + fill_stalls_uncertain)
+      fail($sformatf("%s: FILL_STALL_COUNT %0d, %0d stall cycles since the core reset (%0d more at its release)", what,
+                     data, fill_stalls_since_reset, fill_stalls_uncertain));
+  endtask
+
+  task automatic counting_on(string what);
+    bit error;
+    ahb_write(12'h01C, 32'h1, error);
+    if (error) fail($sformatf("%s: COUNTER_CTRL write got ERROR", what));
+  endtask
+
+  // The array holds both halves, so the queue fills with beats for a held half and fill_ready falls
+  task automatic stalls_held_queue(string what);
+    read_plan = 0;
+    auto_return = 0;
+    take_pct = 100;
+    hold_both(what);
+    void'(add_tile(FILL_QUEUE_DEPTH + $urandom_range(40, 10), 0));
+    wait_core(FILL_QUEUE_DEPTH + $urandom_range(60, 20));
+    if (fill_valid !== 1'b1 || fill_ready !== 1'b0) fail($sformatf("%s: bench did not fill the fill queue", what));
+    read_plan = 3;
+    auto_return = 1;
+    for (int h = 0; h < 2; h++) if (model.state[h] == READING && !pending_return(h)) push_return(h[0], edge_index);
+  endtask
+
+  // The sequencer takes nothing: one phase is offered, the next closes behind it, and the fill pointer comes to a
+  // half whose closed phase waits. With hold set the stall goes on until the caller sets take_pct again.
+  task automatic stalls_closed_phase(string what, bit hold = 0);
+    int waited = 0;
+    read_plan = 3;
+    auto_return = 1;
+    take_pct = 0;
+    for (int t = 0; t < 4; t++) void'(add_tile($urandom_range(4, 1), 1));
+    void'(add_tile($urandom_range(12, 4), 1));
+    while (!(fill_valid === 1'b1 && fill_ready === 1'b0 && model.closed[model.fill_pointer])) begin
+      @(posedge clk_core);
+      if (++waited > 400) begin
+        fail($sformatf("%s: bench saw no stall behind a closed phase", what));
+        break;
+      end
+    end
+    if (hold) return;
+    wait_core($urandom_range(60, 20));
+    take_pct = 100;
+  endtask
+
+  // Masked beats into a free half drain at one every two cycles, so the queue fills
+  task automatic stalls_masked(string what);
+    read_plan = 1;
+    column_pct = 0;
+    auto_return = 1;
+    take_pct = 100;
+    if (!model.masked_fills) miss_goal($sformatf("%s: the revision has no masked fills", what));
+    for (int t = 0; t < 3; t++) begin
+      int rows = $urandom_range(120, 64);
+      void'(add_shaped_tile(rows, rows - 1, 1));
+    end
+    wait_idle(20000, what);
+    column_pct = 30;
+  endtask
+
+  function automatic bit expect_error(string what, ahb_op_t op, ahb_result_t result);
+    if (!result.done || !result.error) begin
+      fail($sformatf("%s: %s of 0x%03h (size %0d) %s, ERROR expected", what, op.write ? "write" : "read", op.address,
+                     op.size, ahb_outcome(result)));
+      return 0;
+    end
+    return 1;
+  endfunction
+
+  function automatic void expect_okay(string what, ahb_op_t op, ahb_result_t result, bit [31:0] value);
+    if (!result.done || result.error || (!op.write && result.rdata !== value))
+      fail($sformatf("%s: %s of 0x%03h %s, %08h with OKAY expected", what, op.write ? "write" : "read", op.address,
+                     ahb_outcome(result), value));
+  endfunction
+
+  // Runs as lists of steps
+  // The simulator builds a task's code again at every call, so each step is written once, in one task that the
+  // main block calls from one place.
+  string  fill_stall_plan [$];
+  int     step_trials [string];
+  longint stalls_at_off;
+  int     reset_trials;
+  int     resets_after_stalls;
+
+  function automatic void fill_stall_steps(string name, inout string steps [$]);
+    string first [$];
+    string each [$];
+    string last [$];
+    int    times = 1;
+    case (name)
+      "fill_stall_queue": begin
+        first = '{"start"};
+        each = '{"mark", "queue", "check"};
+        times = 4;
+      end
+      "fill_stall_closed": begin
+        first = '{"start"};
+        each = '{"mark", "closed", "check"};
+        times = 4;
+      end
+      "fill_stall_masked": begin
+        first = '{"start"};
+        each = '{"mark", "masked", "check"};
+        times = 3;
+      end
+      "fill_stall_enable": begin
+        first = '{"start", "mark", "off", "closed", "queue", "frozen", "on", "mark", "closed", "queue", "check"};
+        each = '{"switch"};
+        times = 3;
+      end
+      "fill_stall_clear": begin
+        first = '{"start"};
+        each = '{"clear"};
+        times = 4;
+      end
+      "fill_stall_map": first = '{"start", "mark", "closed", "queue", "check", "map"};
+      "fill_stall_in_reset": begin
+        first = '{"start"};
+        each = '{"in_reset"};
+        times = 4;
+      end
+      "fill_stall_core_reset", "fill_stall_fabric_reset": begin
+        first = '{"start", "reset_start"};
+        each = '{name == "fill_stall_core_reset" ? "core_reset" : "fabric_reset"};
+        times = 6;
+        last = '{"reset_end"};
+      end
+      // The released runs end with some of the new checks
+      "masked": first = '{"start", "mark", "masked", "check"};
+      "runahead": first = '{"start", "mark", "closed", "check", "mark", "queue", "check"};
+      "ahb": first = '{"start", "mark", "closed", "queue", "check", "map", "in_reset", "mark", "off", "closed", "frozen",
+                       "on", "switch", "clear"};
+      "resets": first = '{"start", "reset_start", "core_reset", "core_reset", "fabric_reset", "fabric_reset",
+                          "reset_end"};
+      default: ;
+    endcase
+    foreach (first[i]) steps.push_back(first[i]);
+    for (int t = 0; t < times; t++) foreach (each[i]) steps.push_back(each[i]);
+    foreach (last[i]) steps.push_back(last[i]);
+  endfunction
+
+  task automatic fill_stall_step(string name);
+    int          trial = step_trials.exists(name) ? step_trials[name] : 0;
+    string       what = $sformatf("fill stall step %s %0d", name, trial);
+    longint      closed_from = fill_stalls_closed;
+    longint      held_from = fill_stalls_held;
+    longint      draining_from = fill_stalls_draining;
+    longint      caused;
+    longint      stalls_at_fall;
+    bit [31:0]   data, first_value, second_value, expected;
+    bit [31:0]   fill_stalls, read_stalls;
+    bit [31:0]   others [8];
+    bit [11:0]   aliases [8] = '{12'h040, 12'h060, 12'h0A0, 12'h120, 12'h220, 12'h420, 12'h820, 12'hFE0};
+    bit          core, error;
+    int          checked;
+    ahb_op_t     ops [$];
+    ahb_result_t results [$];
+
+    step_trials[name] = trial + 1;
+    case (name)
+      "start": begin
+        stall_knobs();
+        rest(what);
+        counting_on(what);
+      end
+
+      "mark": mark_fill_stalls(what);
+
+      "check": check_fill_stalls(what);
+
+      // Stalls of one cause, with the ports quiet again at the end
+      "queue", "closed", "masked": begin
+        if (name == "queue") stalls_held_queue(what);
+        else if (name == "closed") stalls_closed_phase(what);
+        else stalls_masked(what);
+        rest(what);
+        $display("%s: %0d stall cycles behind a closed phase, %0d behind a held half, %0d while draining", what,
+                 fill_stalls_closed - closed_from, fill_stalls_held - held_from, fill_stalls_draining - draining_from);
+        caused = name == "queue" ? fill_stalls_held - held_from :
+                 name == "closed" ? fill_stalls_closed - closed_from : fill_stalls_draining - draining_from;
+        if (caused == 0) miss_goal($sformatf("%s: no stall cycle of this cause", what));
+      end
+
+      // Counting off from a mark; frozen then expects the value of the mark
+      "off": begin
+        ahb_write(12'h01C, 32'h0, error);
+        if (error) fail($sformatf("%s: COUNTER_CTRL write got ERROR", what));
+        stalls_at_off = fill_stall_cycles;
+      end
+
+      "frozen": begin
+        read_settled(12'h020, what, data);
+        if (data !== stall_mark_value)
+          fail($sformatf("%s: FILL_STALL_COUNT went from %0d to %0d over %0d stall cycles with counting off", what,
+                         stall_mark_value, data, fill_stall_cycles - stalls_at_off));
+        if (fill_stall_cycles == stalls_at_off) miss_goal($sformatf("%s: no stall cycle with counting off", what));
+      end
+
+      "on": counting_on(what);
+
+      // Off and on again in the middle of a stall
+      // A read after the write sees a copy taken after the core applied it. Two such reads with counting off may
+      // still differ by one event that was on its way when the write took effect.
+      "switch": begin
+        stalls_closed_phase(what, 1);
+        wait_core($urandom_range(20, 0));
+        ahb_write(12'h01C, 32'h0, error);
+        ops.push_back(op_read(12'h020));
+        ahb_do(ops, results);
+        first_value = results[0].rdata;
+        repeat ($urandom_range(40, 20)) @(posedge clk_fabric);
+        ahb_do(ops, results);
+        second_value = results[0].rdata;
+        if (fill_valid !== 1'b1 || fill_ready !== 1'b0) fail($sformatf("%s: bench lost the stall", what));
+        if (second_value - first_value > 1)
+          fail($sformatf("%s: FILL_STALL_COUNT went from %0d to %0d with counting off", what, first_value, second_value));
+        ahb_write(12'h01C, 32'h1, error);
+        ahb_do(ops, results);
+        first_value = results[0].rdata;
+        repeat ($urandom_range(60, 40)) @(posedge clk_fabric);
+        ahb_do(ops, results);
+        second_value = results[0].rdata;
+        if (second_value - first_value < 20)
+          fail($sformatf("%s: FILL_STALL_COUNT went from %0d to %0d over a stall with counting on", what, first_value,
+                         second_value));
+        take_pct = 100;
+        rest(what);
+        // Judged by the model, which bounds the events around each write
+        read_settled(12'h020, what, data);
+      end
+
+      // A clear while both ports stall; the stalls then end in one cycle, so both counters hold the cycles since
+      // the clear. An event within one cycle of the clear may be counted or not, by each counter on its own.
+      "clear": begin
+        rest(what);
+        counting_on(what);
+        stalls_closed_phase(what, 1);
+        push_read(1'b0, $urandom_range(255, 0));
+        wait_core($urandom_range(30, 4));
+        if (rd_req_valid !== 1'b1 || rd_req_ready !== 1'b0) fail($sformatf("%s: bench saw no read stall", what));
+        ops.push_back(op_write(12'h01C, 32'h3));
+        ops.push_back(op_read(12'h020));
+        ops.push_back(op_read(12'h018));
+        ahb_do(ops, results);
+        if (results[0].error) fail($sformatf("%s: COUNTER_CTRL write got ERROR", what));
+        repeat ($urandom_range(30, 5)) @(posedge clk_fabric);
+        ops.delete();
+        ops.push_back(op_read(12'h020));
+        ops.push_back(op_read(12'h018));
+        ops.push_back(op_read(12'h010));
+        ahb_do(ops, results);
+
+        @(negedge clk_core);
+        if (fill_valid !== 1'b1 || fill_ready !== 1'b0 || rd_req_valid !== 1'b1 || rd_req_ready !== 1'b0)
+          fail($sformatf("%s: bench lost a stall before the end", what));
+        dma_enable = 0;
+        read_enable = 0;
+        wait_core(2);
+        read_settled(12'h020, what, fill_stalls);
+        read_settled(12'h018, what, read_stalls);
+        $display("%s: FILL_STALL_COUNT %0d, STALL_COUNT %0d", what, fill_stalls, read_stalls);
+        if (fill_stalls > read_stalls + 2 || read_stalls > fill_stalls + 2)
+          fail($sformatf("%s: FILL_STALL_COUNT %0d and STALL_COUNT %0d, both counted the same cycles since the clear",
+                         what, fill_stalls, read_stalls));
+        if (fill_stalls < 10)
+          fail($sformatf("%s: FILL_STALL_COUNT %0d after a stall of at least ten cycles", what, fill_stalls));
+        dma_enable = 1;
+        read_enable = 1;
+        rest(what);
+      end
+
+      // Offsets 0x000 to 0x020 answer, 0x024 and above give ERROR, and ID has its new value. FILL_STALL_COUNT
+      // stands at the value of the last check, which differs from the other registers.
+      "map": begin
+        expected = fill_stalls_expected();
+        stop_polling();
+        repeat (30) @(posedge clk_fabric);
+
+        // Every register back to back, then 0x020 between others
+        for (int a = 0; a <= 8; a++) ops.push_back(op_read(12'(4 * a)));
+        ops.push_back(op_read(12'h020));
+        ops.push_back(op_read(12'h000));
+        ops.push_back(op_read(12'h020));
+        ops.push_back(op_read(12'h01C));
+        ops.push_back(op_read(12'h024));
+        ops.push_back(op_read(12'h020));
+        ops.push_back(op_read(12'h03C));
+        ops.push_back(op_read(12'h018));
+        ops.push_back(op_read(12'h020));
+        ahb_do(ops, results);
+        foreach (ops[i]) begin
+          if (ops[i].address == 12'h020) expect_okay(what, ops[i], results[i], expected);
+          if (ops[i].address == 12'h000) expect_okay(what, ops[i], results[i], tbs_ref_model_pkg::ID_VALUE);
+          if (ops[i].address >= 12'h024) void'(expect_error(what, ops[i], results[i]));
+        end
+        for (int a = 0; a < 8; a++) others[a] = results[a].rdata;
+        foreach (others[a])
+          if (others[a] == expected)
+            miss_goal($sformatf("%s: FILL_STALL_COUNT %0d equals the register at 0x%03h", what, expected, 4 * a));
+        $display("%s: ID %08h, FILL_STALL_COUNT %0d", what, results[0].rdata, results[8].rdata);
+
+        // Offsets above the map, and 0x020 with higher address bits set
+        ops.delete();
+        for (int a = 12'h024; a <= 12'h03C; a += 4) begin
+          ops.push_back(op_read(12'(a)));
+          ops.push_back(op_write(12'(a), 32'hFFFF_FFFF));
+        end
+        foreach (aliases[i]) ops.push_back(op_read(aliases[i]));
+        ahb_do(ops, results);
+        foreach (ops[i]) void'(expect_error(what, ops[i], results[i]));
+
+        // 0x020 with another size or alignment
+        ops.delete();
+        for (int size = 0; size < 8; size++)
+          if (size != 2) ops.push_back('{write: 1'b0, address: 12'h020, size: 3'(size), wdata: 0, trans: 2'b10, other: 1'b0});
+        for (int offset = 1; offset < 4; offset++)
+          ops.push_back('{write: 1'b0, address: 12'h020 + 12'(offset), size: 3'b010, wdata: 0, trans: 2'b10, other: 1'b0});
+        ops.push_back('{write: 1'b1, address: 12'h022, size: 3'b010, wdata: 32'hFFFF_FFFF, trans: 2'b10, other: 1'b0});
+        ahb_do(ops, results);
+        foreach (ops[i]) void'(expect_error(what, ops[i], results[i]));
+
+        // Writes to the read-only registers, IDLE and BUSY at 0x020, and other slaves in between
+        ops.delete();
+        ops.push_back(op_write(12'h020, 32'hFFFF_FFFF));
+        ops.push_back(op_read(12'h020));
+        ops.push_back(op_write(12'h000, 32'h0));
+        ops.push_back(op_read(12'h000));
+        ops.push_back('{write: 1'b0, address: 12'h020, size: 3'b010, wdata: 0, trans: 2'b00, other: 1'b0});
+        ops.push_back('{write: 1'b1, address: 12'h020, size: 3'b010, wdata: 0, trans: 2'b01, other: 1'b0});
+        ops.push_back(op_other());
+        ops.push_back(op_read(12'h020));
+        ops.push_back(op_other());
+        ops.push_back(op_read(12'h024));
+        ops.push_back(op_other());
+        ops.push_back(op_read(12'h000));
+        ahb_do(ops, results);
+        expect_okay(what, ops[0], results[0], 0);
+        expect_okay(what, ops[1], results[1], expected);
+        expect_okay(what, ops[2], results[2], 0);
+        expect_okay(what, ops[3], results[3], tbs_ref_model_pkg::ID_VALUE);
+        expect_okay(what, ops[7], results[7], expected);
+        void'(expect_error(what, ops[9], results[9]));
+        expect_okay(what, ops[11], results[11], tbs_ref_model_pkg::ID_VALUE);
+        poll_enable = 1;
+      end
+
+      // FILL_STALL_COUNT gives ERROR while the core side counts as in reset, and reads 0 after it
+      "in_reset": begin
+        stalls_closed_phase(what);
+        rest(what);
+        read_settled(12'h020, what, data);
+        if (data == 0) miss_goal($sformatf("%s: FILL_STALL_COUNT is 0 before the reset", what));
+        stop_polling();
+        ops.push_back(op_read(12'h020));
+        ops.push_back(op_read(12'h000));
+        ops.push_back(op_write(12'h020, 32'h0));
+        ops.push_back(op_read(12'h020));
+        ops.push_back(op_read(12'h024));
+        ops.push_back(op_read(12'h004));
+        ops.push_back(op_read(12'h020));
+        // A reset that falls on a clk_fabric edge may be seen one edge later than the model allows
+        @(posedge clk_fabric);
+        #($urandom_range(fabric_ps - 1, 1) * 1ps);
+        fork
+          pulse_reset(1, 0, 20 * fabric_ns);
+          begin
+            repeat (3 + trial % 3) @(posedge clk_fabric);
+            ahb_do(ops, results);
+          end
+        join
+        @(posedge clk_fabric);
+        checked = 0;
+        foreach (ops[i]) begin
+          real t = results[i].address_time;
+          if (t < registers.core_fall_time + 3 * fabric_ns || t > core_release_time) continue;
+          if (ops[i].address == 12'h020 || ops[i].address == 12'h024) begin
+            if (expect_error(what, ops[i], results[i]) && ops[i].address == 12'h020) checked++;
+          end else if (ops[i].address == 12'h000) expect_okay(what, ops[i], results[i], tbs_ref_model_pkg::ID_VALUE);
+          else if (!results[i].done || results[i].error) fail($sformatf("%s: CONFIG read %s", what, ahb_outcome(results[i])));
+        end
+        if (checked == 0) miss_goal($sformatf("%s: no access to 0x020 in the reset", what));
+
+        // Either response up to 24 clk_fabric cycles after the release, then counts from 0
+        ops.delete();
+        for (int i = 0; i < 6; i++) ops.push_back(op_read(12'h020));
+        ahb_do(ops, results);
+        repeat (24) @(posedge clk_fabric);
+        check_since_reset(what);
+        poll_enable = 1;
+      end
+
+      // Traffic for resets of one side: the bench's own count starts at a core reset, and short tiles with slow
+      // takes leave closed phases waiting, so the DMA stalls often
+      "reset_start": begin
+        stop_polling();
+        #($urandom_range(fabric_ps - 1, 1) * 1ps);
+        pulse_reset(1, 0);
+        repeat (40) @(posedge clk_fabric);
+        poll_enable = 1;
+        read_plan = 2;
+        take_pct = 10;
+        auto_return = 1;
+        return_after_max = 6;
+      end
+
+      // One reset alone in the middle of that traffic, then FILL_STALL_COUNT against the bench's count
+      "core_reset", "fabric_reset": begin
+        core = name == "core_reset";
+        for (int t = 0; t < 6; t++) void'(add_tile($urandom_range(12, 1), 1));
+        #($urandom_range(250000, 40000) * 1ps);
+        if (!core) begin
+          stop_polling();
+          #($urandom_range(fabric_ps - 1, 1) * 1ps);
+        end
+        stalls_at_fall = fill_stalls_since_reset;
+        reset_trials++;
+        if (stalls_at_fall > 0) resets_after_stalls++;
+        pulse_reset(core, !core);
+
+        // Reads from the first clk_fabric cycle after the release; a copy is there within 12 (fabric) or 24
+        // (core) cycles
+        for (int i = 0; i < 4; i++) ops.push_back(op_read(12'h020));
+        ahb_do(ops, results);
+        repeat (core ? 26 : 14) @(posedge clk_fabric);
+        ahb_read(12'h020, data, error);
+        if (error) fail($sformatf("%s: FILL_STALL_COUNT got ERROR after the release", what));
+        else if (core && data > fill_stalls_since_reset + fill_stalls_uncertain)
+          fail($sformatf("%s: FILL_STALL_COUNT %0d after the reset, %0d stall cycles since", what, data,
+                         fill_stalls_since_reset + fill_stalls_uncertain));
+        else if (!core && data < stalls_at_fall)
+          fail($sformatf("%s: FILL_STALL_COUNT %0d after the reset, %0d stall cycles were counted before it", what,
+                         data, stalls_at_fall));
+        poll_enable = 1;
+
+        wait_idle(20000, what);
+        release_halves();
+        wait_idle(2000, what);
+        check_since_reset(what);
+        take_pct = 10;
+        read_plan = 2;
+      end
+
+      "reset_end": begin
+        $display("%s: %0d of %0d resets came after stalls", what, resets_after_stalls, reset_trials);
+        if (resets_after_stalls < (reset_trials + 1) / 2)
+          miss_goal($sformatf("%s: %0d of %0d resets came after stalls", what, resets_after_stalls, reset_trials));
+        rest(what);
+      end
+
+      default: fail({"unknown fill stall step ", name});
+    endcase
+  endtask
+
+  // Counters once more at the end of every run, exact when the ports have been quiet for the copy age
+  task automatic final_counter_reads();
+    ahb_op_t ops [$];
+    ahb_result_t results [$];
+    repeat (30) @(posedge clk_fabric);
+    ops.push_back(op_read(12'h010));
+    ops.push_back(op_read(12'h014));
+    ops.push_back(op_read(12'h018));
+    ops.push_back(op_read(12'h020));
+    ahb_do(ops, results);
+  endtask
+
+  // ------------------------------------------------------------------
   // Main
   // ------------------------------------------------------------------
 
@@ -2811,6 +3371,8 @@
       "resets": test_resets();
       "ahb": test_ahb();
       "testmode": test_testmode();
+      "fill_stall_queue", "fill_stall_closed", "fill_stall_masked", "fill_stall_enable", "fill_stall_clear",
+      "fill_stall_map", "fill_stall_in_reset", "fill_stall_core_reset", "fill_stall_fabric_reset": ;
       default: fail({"unknown test ", name});
     endcase
   endtask
@@ -2932,12 +3494,18 @@
       endcase
     else begin
       run_test(test_name);
+      fill_stall_steps(test_name, fill_stall_plan);
       // +next=NAME runs a second test after the first in the same run
-      if ($value$plusargs("next=%s", next_name)) run_test(next_name);
+      if ($value$plusargs("next=%s", next_name)) begin
+        run_test(next_name);
+        fill_stall_steps(next_name, fill_stall_plan);
+      end
+      foreach (fill_stall_plan[i]) fill_stall_step(fill_stall_plan[i]);
     end
 
     stop_polling();
     wait_core(20);
+    final_counter_reads();
     if (response_queue.size() != 0) fail("reads still in flight at the end");
     $display("%0d beats, %0d reads, %0d takes, %0d returns (%0d ignored), %0d AHB reads checked, %0d responses checked",
              beats_accepted, reads_accepted, takes, returns_taken, error_events, ahb_reads_checked, response_count);
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -10,3 +10,12 @@
 +test=resets +seed=10 +verilator+rand+reset+2 +verilator+seed+10
 +test=ahb +seed=11 +verilator+rand+reset+2 +verilator+seed+11
 +test=resets +next=testmode +seed=12 +verilator+rand+reset+2 +verilator+seed+12
++test=fill_stall_queue +seed=13
++test=fill_stall_closed +seed=14
++test=fill_stall_masked +seed=15
++test=fill_stall_enable +seed=16
++test=fill_stall_clear +seed=17
++test=fill_stall_map +seed=18
++test=fill_stall_in_reset +seed=19
++test=fill_stall_core_reset +seed=20 +verilator+rand+reset+2 +verilator+seed+20
++test=fill_stall_fabric_reset +seed=21 +verilator+rand+reset+2 +verilator+seed+21
