--- a/tb/tbs_tb.sv
+++ b/tb/tbs_tb.sv
@@ -767,6 +767,8 @@
 
   logic data_phase_ours;
   bit   interconnect_reset;
+  bit   cancel_after_error;
+  int   cancelled_count;
   bit   ahb_busy;
   bit   poll_enable;
   real  fabric_fall_time;
@@ -811,6 +813,7 @@
 
   always @(negedge rst_fabric_n) begin
     fabric_fall_time = $realtime;
+    registers.refused_clear();
     if (interconnect_reset) begin
       data_phase_ours <= 1'b0;
       data_phase_other <= 1'b0;
@@ -916,6 +919,21 @@
     return registers.core_register(address);
   endfunction
 
+  function automatic bit refused(ahb_op_t op);
+    return !valid_access(op) || (op.write && registers.read_only(op.address));
+  endfunction
+
+  // Whether the slave's synchronized fabric reset holds at the clk_fabric edge at t: 1 yes, 0 no, -1 where the
+  // release met a clock edge. It holds at the first two edges after rst_fabric_n rises, none with test_mode high.
+  function automatic int fabric_reset_at(real t);
+    real since = t - fabric_rise_time;
+    if (rst_fabric_n !== 1'b1) return 1;
+    if (test_mode === 1'b1) return since < 0.001 ? -1 : 0;
+    if (since < 2 * fabric_ns - 0.001) return 1;
+    if (since > 2 * fabric_ns + 0.001) return 0;
+    return -1;
+  endfunction
+
   // Transfers back to back; a fabric reset ends them unless through_reset is set
   task automatic ahb_run(input ahb_op_t ops [$], output ahb_result_t results [$], input bit through_reset = 0);
     int next = 0;
@@ -970,6 +988,12 @@
       end else if (current >= 0) begin
         results[current].waits++;
         wait_resp = ahb_hresp;
+        // AHB-Lite lets the master drop the next transfer in the first cycle of an ERROR response
+        if (cancel_after_error && ahb_hresp === 1'b1 && next < ops.size() && !ops[next].other && ops[next].trans[1]) begin
+          ops[next].trans = 2'b00;
+          ahb_present(ops[next]);
+          cancelled_count++;
+        end
         if (results[current].waits > 400) begin
           fail($sformatf("AHB transfer to 0x%03h held for more than 400 cycles", ops[current].address));
           ahb_idle();
@@ -981,6 +1005,10 @@
 
   task automatic ahb_address_taken(ahb_op_t op, ahb_result_t result);
     if (!op.other && op.write && valid_access(op) && op.address == 12'h01C) registers.control_write_start(result.address_time, op.wdata);
+    if (!op.other && op.write && op.trans[1] && registers.read_only(op.address)) begin
+      int held = fabric_reset_at(result.address_time);
+      if (held != 1) registers.refused_set(held == 0);
+    end
   endtask
 
   // Response and value of one completed transfer
@@ -992,6 +1020,9 @@
 
     if (op.other) return;
 
+    // ahb_run takes the next address phase after this check, so a set at the same edge wins
+    if (op.write && valid_access(op) && op.address == 12'h00C && !result.error && op.wdata[2]) registers.refused_clear();
+
     if (!op.trans[1]) begin
       if (result.error || result.waits != 0) fail({where, ": IDLE or BUSY transfer did not get OKAY at once"});
       return;
@@ -1005,7 +1036,7 @@
       return;
     end
     if (t <= fabric_rise_time + 3 * fabric_ns) return;
-    if (!valid_access(op)) begin
+    if (refused(op)) begin
       if (!result.error) fail({where, ": must get ERROR"});
       else if (result.waits != 1) fail({where, $sformatf(": ERROR response took %0d wait cycles", result.waits)});
       return;
@@ -1067,7 +1098,12 @@
           if (result.rdata[h] && !can_be_1) fail({where, $sformatf(": ERROR bit %0d set with no ignored return to set it", h)});
           if (!result.rdata[h] && must_be_1) fail({where, $sformatf(": ERROR bit %0d clear after an ignored return", h)});
         end
-        if (result.rdata[31:2] != 0) fail({where, $sformatf(": ERROR reads %08h", result.rdata)});
+        if (result.rdata[2] && !registers.refused_can_be_1)
+          fail({where, ": ERROR bit 2 set with no refused write to set it"});
+        if (!result.rdata[2] && registers.refused_must_be_1) fail({where, ": ERROR bit 2 clear after a refused write"});
+        registers.refused_must_be_1 = result.rdata[2];
+        registers.refused_can_be_1 = result.rdata[2];
+        if (result.rdata[31:3] != 0) fail({where, $sformatf(": ERROR reads %08h", result.rdata)});
       end
       12'h010, 12'h014, 12'h018, 12'h020: begin
         longint low, high;
@@ -1131,6 +1167,8 @@
   endtask
 
   // Register reads in the background
+  bit poll_active;
+
   task automatic poll_registers();
     forever begin
       bit [31:0] data;
@@ -1138,7 +1176,8 @@
       int gap = $urandom_range(12, 0);
       repeat (gap) @(posedge clk_fabric);
       if (!poll_enable || rst_fabric_n !== 1'b1) continue;
-      case ($urandom_range(11, 0))
+      poll_active = 1;
+      case ($urandom_range(13, 0))
         0: ahb_read(12'h000, data, error);
         1: ahb_read(12'h004, data, error);
         2, 3: ahb_read(12'h008, data, error);
@@ -1158,6 +1197,20 @@
           ahb_do(ops, results);
         end
         10: ahb_read(12'h020, data, error);
+        11: begin
+          ahb_op_t ops [$];
+          ahb_result_t results [$];
+          ops.push_back(op_any_refused());
+          ops.push_back(op_read(12'h00C));
+          ahb_do(ops, results);
+        end
+        12: begin
+          ahb_op_t ops [$];
+          ahb_result_t results [$];
+          ops.push_back(op_write(12'h00C, $urandom_range(7, 0)));
+          ops.push_back(op_read(12'h00C));
+          ahb_do(ops, results);
+        end
         default: begin
           ahb_op_t ops [$];
           ahb_result_t results [$];
@@ -1166,12 +1219,14 @@
           ahb_do(ops, results);
         end
       endcase
+      poll_active = 0;
     end
   endtask
 
+  // A background access that started before the stop ends before this returns
   task automatic stop_polling();
     poll_enable = 0;
-    while (ahb_busy) @(posedge clk_fabric);
+    while (ahb_busy || poll_active) @(posedge clk_fabric);
   endtask
 
   // ------------------------------------------------------------------
@@ -2964,10 +3019,15 @@
                      ahb_outcome(result), value));
   endfunction
 
+  // Stalls of 2^20 cycles in the long run take about a millisecond, half its watchdog. The released runs, which
+  // sign-off repeats for every mutant, take 2^14.
+  localparam int LONG_STALL_BITS = 20;
+  localparam int SHORT_STALL_BITS = 14;
+
   // Runs as lists of steps
   // The simulator builds a task's code again at every call, so each step is written once, in one task that the
   // main block calls from one place.
-  string  fill_stall_plan [$];
+  string  run_steps [$];
   int     step_trials [string];
   longint stalls_at_off;
   int     reset_trials;
@@ -3005,6 +3065,12 @@
         times = 4;
       end
       "fill_stall_map": first = '{"start", "mark", "closed", "queue", "check", "map"};
+      "fill_stall_long": first = '{"start", "mark", "long", "check"};
+      "core_reset_on_edge": begin
+        first = '{"start"};
+        each = '{"fall_on_edge"};
+        times = 6;
+      end
       "fill_stall_in_reset": begin
         first = '{"start"};
         each = '{"in_reset"};
@@ -3018,11 +3084,11 @@
       end
       // The released runs end with some of the new checks
       "masked": first = '{"start", "mark", "masked", "check"};
-      "runahead": first = '{"start", "mark", "closed", "check", "mark", "queue", "check"};
+      "runahead": first = '{"start", "mark", "closed", "check", "mark", "queue", "check", "mark", "long", "check"};
       "ahb": first = '{"start", "mark", "closed", "queue", "check", "map", "in_reset", "mark", "off", "closed", "frozen",
                        "on", "switch", "clear"};
       "resets": first = '{"start", "reset_start", "core_reset", "core_reset", "fabric_reset", "fabric_reset",
-                          "reset_end"};
+                          "reset_end", "fall_on_edge", "fall_on_edge"};
       default: ;
     endcase
     foreach (first[i]) steps.push_back(first[i]);
@@ -3225,9 +3291,9 @@
         ops.push_back(op_other());
         ops.push_back(op_read(12'h000));
         ahb_do(ops, results);
-        expect_okay(what, ops[0], results[0], 0);
+        void'(expect_error(what, ops[0], results[0]));
         expect_okay(what, ops[1], results[1], expected);
-        expect_okay(what, ops[2], results[2], 0);
+        void'(expect_error(what, ops[2], results[2]));
         expect_okay(what, ops[3], results[3], tbs_ref_model_pkg::ID_VALUE);
         expect_okay(what, ops[7], results[7], expected);
         void'(expect_error(what, ops[9], results[9]));
@@ -3338,6 +3404,62 @@
         rest(what);
       end
 
+      // One stall long enough to carry FILL_STALL_COUNT and STALL_COUNT past bit 20 or 14: the sequencer takes
+      // nothing and a read waits for a half that is not READING. Reads at irregular intervals see each upper bit
+      // both ways.
+      "long": begin
+        longint read_stalls_from = stall_cycles;
+        int     bits = test_name == "fill_stall_long" ? LONG_STALL_BITS : SHORT_STALL_BITS;
+        read_settled(12'h018, what, first_value);
+        stalls_closed_phase(what, 1);
+        push_read(1'b0, $urandom_range(255, 0));
+        while (fill_stall_cycles - stall_mark_cycles < (64'd1 << bits) + 64'd4096) begin
+          wait_core($urandom_range(1 << (bits - 7), 1 << (bits - 8)) * 3);
+          ops.delete();
+          ops.push_back(op_read(12'h020));
+          ops.push_back(op_read(12'h018));
+          ahb_do(ops, results);
+        end
+        if (fill_valid !== 1'b1 || fill_ready !== 1'b0 || rd_req_valid !== 1'b1 || rd_req_ready !== 1'b0)
+          fail($sformatf("%s: bench lost a stall", what));
+        take_pct = 100;
+        rest(what);
+        read_settled(12'h018, what, second_value);
+        $display("%s: FILL_STALL_COUNT %0d, STALL_COUNT %0d", what, fill_stalls_expected(), second_value);
+        if (second_value - first_value !== 32'(stall_cycles - read_stalls_from))
+          fail($sformatf("%s: STALL_COUNT went from %0d to %0d over %0d stall cycles", what, first_value, second_value,
+                         stall_cycles - read_stalls_from));
+      end
+
+      // A core reset that falls on a clk_fabric edge. That edge is not one of the three after the fall, so STATUS
+      // and the counters must answer ERROR from the fourth edge and may answer either way before it.
+      "fall_on_edge": begin
+        int first_error = -1;
+        stop_polling();
+        rest(what);
+        for (int i = 0; i < 14; i++) ops.push_back(op_read(i % 2 == 0 ? 12'h008 : 12'h020));
+        fork
+          ahb_do(ops, results);
+          begin
+            repeat (3) @(posedge clk_fabric);
+            pulse_reset(1, 0, 10 * fabric_ns);
+          end
+        join
+        checked = 0;
+        foreach (results[i]) begin
+          int edges = $rtoi((results[i].address_time - registers.core_fall_time) / fabric_ns + 0.5);
+          if (results[i].address_time < registers.core_fall_time || results[i].address_time >= core_release_time) continue;
+          if (results[i].error && first_error < 0) first_error = edges;
+          if (edges >= 4) checked++;
+        end
+        $display("%s: first ERROR at edge %0d after the fall", what, first_error);
+        if (checked == 0) fail($sformatf("%s: bench took no read from the fourth edge after the fall", what));
+        else if (first_error < 0 || first_error > 4)
+          fail($sformatf("%s: first ERROR at edge %0d after the fall, at most 4 expected", what, first_error));
+        repeat (30) @(posedge clk_fabric);
+        poll_enable = 1;
+      end
+
       default: fail({"unknown fill stall step ", name});
     endcase
   endtask
@@ -3355,6 +3477,694 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Refused writes to the read-only registers, and ERROR[2]
+  // ------------------------------------------------------------------
+
+  localparam bit [11:0] READ_ONLY_WORDS [7] = '{12'h000, 12'h004, 12'h008, 12'h010, 12'h014, 12'h018, 12'h020};
+
+  function automatic ahb_op_t op_sized(bit write, bit [11:0] address, bit [2:0] size, bit [31:0] data,
+                                        bit [1:0] trans = 2'b10);
+    return '{write: write, address: address, size: size, wdata: data, trans: trans, other: 1'b0};
+  endfunction
+
+  function automatic ahb_op_t op_other_at(bit write, bit [11:0] address);
+    return '{write: write, address: address, size: 3'b010, wdata: $urandom(), trans: 2'b10, other: 1'b1};
+  endfunction
+
+  function automatic bit [11:0] any_read_only_word();
+    return READ_ONLY_WORDS[$urandom_range(6, 0)];
+  endfunction
+
+  // A write to a read-only register, a word in most cases, else of another size or alignment
+  function automatic ahb_op_t op_any_refused();
+    bit [11:0] address = any_read_only_word();
+    if ($urandom_range(3, 0) != 0) return op_write(address, $urandom());
+    return op_sized(1'b1, address + 12'($urandom_range(3, 0)), 3'($urandom_range(7, 0)), $urandom());
+  endfunction
+
+  function automatic string op_text(ahb_op_t op);
+    string kind = "a";
+    string access = "read";
+    if (op.other) return $sformatf("a transfer of the other slave at 0x%03h", op.address);
+    if (op.trans == 2'b00) kind = "an IDLE";
+    else if (op.trans == 2'b01) kind = "a BUSY";
+    if (op.write) access = "write";
+    return $sformatf("%s %s of 0x%03h (size %0d)", kind, access, op.address, op.size);
+  endfunction
+
+  function automatic string error_bits_text(bit [2:0] value, bit [2:0] care);
+    string text = "";
+    for (int b = 2; b >= 0; b--) text = {text, care[b] ? (value[b] ? "1" : "0") : "x"};
+    return text;
+  endfunction
+
+  function automatic void expect_error_bits(string what, ahb_result_t result, bit [2:0] value, bit [2:0] care = 3'b100);
+    if (!result.done || result.error) fail($sformatf("%s: ERROR read %s, OKAY expected", what, ahb_outcome(result)));
+    else if (((result.rdata[2:0] ^ value) & care) != 0)
+      fail($sformatf("%s: ERROR reads %08h, bits 2 to 0 %s expected", what, result.rdata, error_bits_text(value, care)));
+  endfunction
+
+  // Transfers of a step, each read of ERROR with the bits it must return
+  ahb_op_t refused_ops [$];
+  int      refused_want [$];
+  int      refused_care [$];
+
+  function automatic void push_op(ahb_op_t op);
+    refused_ops.push_back(op);
+    refused_want.push_back(0);
+    refused_care.push_back(0);
+  endfunction
+
+  function automatic void push_error_read(bit [2:0] value, bit [2:0] care = 3'b100);
+    refused_ops.push_back(op_read(12'h00C));
+    refused_want.push_back(value);
+    refused_care.push_back(care);
+  endfunction
+
+  task automatic run_refused_ops(string what, output ahb_result_t results [$]);
+    ahb_do(refused_ops, results);
+    foreach (refused_ops[i])
+      if (refused_care[i] != 0)
+        expect_error_bits(i == 0 ? what : {what, ", after ", op_text(refused_ops[i - 1])}, results[i],
+                          3'(refused_want[i]), 3'(refused_care[i]));
+    refused_ops.delete();
+    refused_want.delete();
+    refused_care.delete();
+  endtask
+
+  // Every register in one sequence, exact with the ports quiet for longer than the copy age
+  task automatic read_registers(string what, output bit [31:0] values [9]);
+    ahb_op_t ops [$];
+    ahb_result_t results [$];
+    repeat (30) @(posedge clk_fabric);
+    for (int a = 0; a < 9; a++) ops.push_back(op_read(12'(4 * a)));
+    ahb_do(ops, results);
+    foreach (values[a]) begin
+      values[a] = results[a].rdata;
+      if (!results[a].done || results[a].error)
+        fail($sformatf("%s: read of 0x%03h %s, OKAY expected", what, 4 * a, ahb_outcome(results[a])));
+    end
+  endtask
+
+  // Returns of both halves while they are FILLING are ignored and set ERROR[1:0]
+  task automatic ignored_returns(string what);
+    if (model.state[0] != FILLING || model.state[1] != FILLING) begin
+      fail($sformatf("%s: bench found a half that is not FILLING", what));
+      return;
+    end
+    push_return(1'b0, edge_index);
+    push_return(1'b1, edge_index);
+    wait_core(8);
+    repeat (30) @(posedge clk_fabric);
+  endtask
+
+  // A write whose address phase ends at edge k after rst_fabric_n rises. The request process starts a sequence
+  // at the first clk_fabric fall after the request, presents it at the next rise and has it taken at the one
+  // after, so the release is placed from that fall.
+  task automatic write_at_release_edge(int k, bit [11:0] address, string what, output ahb_result_t result);
+    ahb_op_t ops [$];
+    ahb_result_t results [$];
+    real since;
+    ops.push_back(op_write(address, $urandom()));
+    @(posedge clk_fabric);
+    #((fabric_ps / 4) * 1ps);
+    rst_fabric_n = 1'b0;
+    repeat (9) @(negedge clk_fabric);
+    fork
+      begin
+        #((3 - k) * fabric_ps * 1ps);
+        rst_fabric_n = 1'b1;
+      end
+      begin
+        #1ps;
+        ahb_do(ops, results, 1);
+      end
+    join
+    result = results[0];
+    since = result.address_time - fabric_rise_time;
+    if (since <= (k - 1) * fabric_ns || since >= k * fabric_ns)
+      fail($sformatf("%s: bench took the write %0.3f ns after the release, at edge %0d intended", what, since, k));
+  endtask
+
+  // Traffic for the reset steps
+  function automatic void reset_traffic();
+    read_plan = 2;
+    column_pct = 30;
+    take_pct = 80;
+    auto_return = 1;
+    return_after_max = 6;
+    fill_gap_pct = 5;
+    for (int t = 0; t < 4; t++) void'(add_tile($urandom_range(40, 1), 1));
+  endfunction
+
+  function automatic ahb_op_t op_stream();
+    int pick = $urandom_range(99, 0);
+    if (pick < 30) return op_any_refused();
+    if (pick < 50) return op_write(12'h00C, $urandom_range(7, 0));
+    if (pick < 55)
+      return op_sized(1'b1, 12'h00C + 12'($urandom_range(3, 0)), 3'($urandom_range(7, 0)), $urandom_range(7, 0));
+    if (pick < 70) return op_read(12'h00C);
+    if (pick < 78) return op_other_at($urandom_range(1, 0), any_read_only_word());
+    if (pick < 84) return op_sized(1'b1, any_read_only_word(), 3'b010, $urandom(), 2'($urandom_range(1, 0)));
+    if (pick < 90) return op_write(12'h024 + 12'(4 * $urandom_range(6, 0)) + 12'h040 * $urandom_range(1, 0), $urandom());
+    return op_read(12'(4 * $urandom_range(8, 0)));
+  endfunction
+
+  function automatic void refused_steps(string name, inout string steps [$]);
+    string first [$];
+    string each [$];
+    int    times = 1;
+    case (name)
+      "refused_writes": first = '{"start", "refused_start", "refused_each", "refused_sizes", "refused_none"};
+      "writable_writes": first = '{"start", "refused_start", "writable", "mark", "off", "closed", "queue", "frozen", "on",
+                                   "mark", "closed", "queue", "check", "clear", "switch", "writable"};
+      "refused_clear": first = '{"start", "refused_start", "refused_clear", "refused_cancel"};
+      "refused_same_edge": first = '{"start", "refused_start", "refused_same_edge", "refused_stream"};
+      "identity": first = '{"start", "refused_start", "identity"};
+      "refused_in_core_reset": begin
+        first = '{"start", "refused_start"};
+        each = '{"refused_in_core_reset"};
+        times = 4;
+      end
+      "refused_in_fabric_reset": begin
+        first = '{"start", "refused_start"};
+        each = '{"refused_in_fabric_reset", "refused_release"};
+        times = 3;
+      end
+      "refused_core_reset_alone", "refused_fabric_reset_alone": begin
+        first = '{"start", "refused_start"};
+        each = '{name};
+        times = 6;
+      end
+      // The released runs take the new checks too
+      "ahb": first = '{"refused_start", "identity", "refused_each", "refused_sizes", "refused_none", "writable",
+                       "refused_clear", "refused_cancel", "refused_same_edge", "refused_stream", "refused_in_core_reset",
+                       "refused_in_fabric_reset", "refused_release"};
+      "resets": first = '{"refused_start", "refused_core_reset_alone", "refused_fabric_reset_alone",
+                          "refused_core_reset_alone", "refused_fabric_reset_alone"};
+      "testmode": first = '{"refused_start", "refused_release_testmode"};
+      default: ;
+    endcase
+    foreach (first[i]) steps.push_back(first[i]);
+    for (int t = 0; t < times; t++) foreach (each[i]) steps.push_back(each[i]);
+  endfunction
+
+  function automatic bit refused_step_name(string name);
+    case (name)
+      "refused_start", "refused_each", "refused_sizes", "refused_none", "writable", "refused_clear", "refused_cancel",
+      "refused_same_edge", "refused_stream", "identity", "refused_in_core_reset", "refused_in_fabric_reset",
+      "refused_release", "refused_release_testmode", "refused_core_reset_alone", "refused_fabric_reset_alone":
+        return 1;
+      default: return 0;
+    endcase
+  endfunction
+
+  task automatic refused_step(string name);
+    int          trial = step_trials.exists(name) ? step_trials[name] : 0;
+    string       what = $sformatf("refused write step %s %0d", name, trial);
+    bit [31:0]   start_values [9];
+    bit [31:0]   end_values [9];
+    longint      counts [4];
+    bit [1:0]    offsets [14] = '{0, 1, 2, 3, 0, 2, 1, 2, 3, 0, 0, 0, 0, 0};
+    bit [2:0]    sizes [14] = '{0, 0, 0, 0, 1, 1, 2, 2, 2, 3, 4, 5, 6, 7};
+    bit [11:0]   address;
+    bit          kept;
+    int          checked;
+    int          reads_set;
+    int          reads_clear;
+    ahb_op_t     ops [$];
+    ahb_result_t results [$];
+    ahb_result_t result;
+
+    step_trials[name] = trial + 1;
+    stop_polling();
+    case (name)
+      "refused_start": begin
+        stall_knobs();
+        rest(what);
+        repeat (30) @(posedge clk_fabric);
+        push_op(op_write(12'h00C, 32'h7));
+        push_error_read(3'b000, 3'b111);
+        run_refused_ops(what, results);
+      end
+
+      // Writes of any value to each read-only register. ERROR[1:0] are set first, so that a write taken for one
+      // to ERROR would show.
+      "refused_each": begin
+        rest(what);
+        ignored_returns(what);
+        read_registers(what, start_values);
+        if (start_values[3][1:0] != 2'b11)
+          fail($sformatf("%s: ERROR reads %08h after ignored returns of both halves", what, start_values[3]));
+        counts = '{beats_accepted, reads_accepted, stall_cycles, fill_stall_cycles};
+        foreach (READ_ONLY_WORDS[i])
+          for (int p = 0; p < 4; p++) begin
+            push_op(op_write(READ_ONLY_WORDS[i], p == 0 ? 32'hFFFF_FFFF : p == 1 ? 32'h3 : p == 2 ? 32'h7 : $urandom()));
+            push_error_read(3'b111, 3'b111);
+            push_op(op_write(12'h00C, 32'h4));
+            push_error_read(3'b011, 3'b111);
+            run_refused_ops(what, results);
+            void'(expect_error(what, op_write(READ_ONLY_WORDS[i], 0), results[0]));
+          end
+        read_registers(what, end_values);
+        foreach (start_values[a])
+          if (end_values[a] !== start_values[a])
+            fail($sformatf("%s: 0x%03h went from %08h to %08h over writes to the read-only registers", what, 4 * a,
+                           start_values[a], end_values[a]));
+
+        // Counters still counting
+        for (int t = 0; t < 3; t++) void'(add_tile($urandom_range(24, 4), 1));
+        rest(what);
+        read_registers(what, end_values);
+        foreach (counts[k]) begin
+          int a = k < 3 ? 4 + k : 8;
+          longint now = k == 0 ? beats_accepted : k == 1 ? reads_accepted : k == 2 ? stall_cycles : fill_stall_cycles;
+          if (end_values[a] !== start_values[a] + 32'(now - counts[k]))
+            fail($sformatf("%s: 0x%03h reads %0d after the writes and traffic, %0d expected", what, 4 * a, end_values[a],
+                           start_values[a] + 32'(now - counts[k])));
+        end
+        push_op(op_write(12'h00C, 32'h7));
+        push_error_read(3'b000, 3'b111);
+        run_refused_ops(what, results);
+      end
+
+      // Other sizes and alignments
+      "refused_sizes": begin
+        foreach (READ_ONLY_WORDS[i]) begin
+          foreach (sizes[c]) begin
+            push_op(op_sized(1'b1, READ_ONLY_WORDS[i] + 12'(offsets[c]), sizes[c], $urandom()));
+            push_error_read(3'b100);
+            push_op(op_write(12'h00C, 32'h4));
+          end
+          run_refused_ops(what, results);
+          foreach (sizes[c])
+            void'(expect_error(what, op_sized(1'b1, READ_ONLY_WORDS[i] + 12'(offsets[c]), sizes[c], 0), results[3 * c]));
+        end
+      end
+
+      // Refused writes to ERROR and COUNTER_CTRL, then writes elsewhere
+      "refused_none": begin
+        rest(what);
+        ignored_returns(what);
+        read_registers(what, start_values);
+        push_op(op_any_refused());
+        push_error_read(3'b111, 3'b111);
+        foreach (sizes[c])
+          if (!(offsets[c] == 0 && sizes[c] == 3'b010)) begin
+            push_op(op_sized(1'b1, 12'h00C + 12'(offsets[c]), sizes[c], 32'hFFFF_FFFF));
+            push_error_read(3'b111, 3'b111);
+            push_op(op_sized(1'b1, 12'h01C + 12'(offsets[c]), sizes[c], 32'h2));
+            push_error_read(3'b111, 3'b111);
+          end
+        run_refused_ops(what, results);
+        read_registers(what, end_values);
+        foreach (start_values[a])
+          if (a != 3 && end_values[a] !== start_values[a])
+            fail($sformatf("%s: 0x%03h went from %08h to %08h over refused writes to ERROR and COUNTER_CTRL", what,
+                           4 * a, start_values[a], end_values[a]));
+
+        push_op(op_write(12'h00C, 32'h7));
+        push_error_read(3'b000, 3'b111);
+        for (int a = 12'h024; a <= 12'h03C; a += 4) begin
+          push_op(op_write(12'(a), 32'hFFFF_FFFF));
+          push_error_read(3'b000);
+        end
+        foreach (READ_ONLY_WORDS[i]) begin
+          push_op(op_write(READ_ONLY_WORDS[i] | 12'h040, $urandom()));
+          push_error_read(3'b000);
+          push_op(op_write(READ_ONLY_WORDS[i] | 12'(64 << $urandom_range(5, 1)), $urandom()));
+          push_error_read(3'b000);
+          push_op(op_sized(1'b1, READ_ONLY_WORDS[i], 3'b010, $urandom(), 2'b00));
+          push_op(op_sized(1'b1, READ_ONLY_WORDS[i], 3'b010, $urandom(), 2'b01));
+          push_error_read(3'b000);
+          push_op(op_other_at(1'b1, READ_ONLY_WORDS[i]));
+          push_error_read(3'b000);
+          push_op(op_read(READ_ONLY_WORDS[i]));
+          push_error_read(3'b000);
+        end
+        push_op(op_write(12'hFE0, $urandom()));
+        push_op(op_write(12'hFFC, $urandom()));
+        push_error_read(3'b000);
+        push_op(op_write(12'h00C, 32'h3));
+        push_error_read(3'b000);
+        push_op(op_write(12'h01C, 32'h1));
+        push_error_read(3'b000);
+        run_refused_ops(what, results);
+      end
+
+      // Writes to ERROR and COUNTER_CTRL
+      "writable": begin
+        rest(what);
+        ignored_returns(what);
+        push_op(op_any_refused());
+        push_error_read(3'b111, 3'b111);
+        push_op(op_write(12'h00C, 32'h1));
+        push_error_read(3'b110, 3'b111);
+        push_op(op_write(12'h00C, 32'h2));
+        push_error_read(3'b100, 3'b111);
+        push_op(op_write(12'h00C, 32'h4));
+        push_error_read(3'b000, 3'b111);
+        run_refused_ops(what, results);
+        foreach (results[i])
+          if (i % 2 == 0 && i > 0 && (results[i].error || results[i].waits != 0))
+            fail($sformatf("%s: write of ERROR %s with %0d wait states, OKAY at once expected", what,
+                           ahb_outcome(results[i]), results[i].waits));
+
+        ignored_returns(what);
+        push_op(op_write(12'h00C, 32'hFFFF_FFFF));
+        push_error_read(3'b000, 3'b111);
+        push_op(op_write(12'h01C, 32'h1));
+        push_op(op_read(12'h01C));
+        push_error_read(3'b000, 3'b111);
+        push_op(op_any_refused());
+        push_op(op_write(12'h01C, 32'h5));
+        push_error_read(3'b100, 3'b111);
+        push_op(op_read(12'h01C));
+        push_op(op_write(12'h00C, 32'h4));
+        push_error_read(3'b000, 3'b111);
+        run_refused_ops(what, results);
+        if (results[2].error || results[2].waits == 0)
+          fail($sformatf("%s: COUNTER_CTRL write %s after %0d wait states, OKAY after a wait expected", what,
+                         ahb_outcome(results[2]), results[2].waits));
+        if (results[3].rdata !== 32'h1 || results[8].rdata !== 32'h1)
+          fail($sformatf("%s: COUNTER_CTRL reads %08h and %08h, 1 written", what, results[3].rdata, results[8].rdata));
+        if (results[6].error) fail($sformatf("%s: COUNTER_CTRL write of 00000005 got ERROR", what));
+      end
+
+      "refused_clear": begin
+        push_op(op_write(12'h00C, 32'h7));
+        push_error_read(3'b000);
+        push_op(op_any_refused());
+        push_error_read(3'b100);
+        push_op(op_write(12'h00C, 32'h3));
+        push_error_read(3'b100);
+        push_op(op_write(12'h00C, 32'hFFFF_FFFB));
+        push_error_read(3'b100);
+        push_op(op_write(12'h00C, 32'h4));
+        push_error_read(3'b000);
+        push_error_read(3'b000);
+
+        // Clear right after the set
+        push_op(op_any_refused());
+        push_op(op_write(12'h00C, 32'h4));
+        push_error_read(3'b000);
+        push_op(op_any_refused());
+        push_op(op_other());
+        push_op(op_write(12'h00C, 32'h4));
+        push_op(op_other());
+        push_error_read(3'b000);
+
+        // Writes that clear nothing
+        push_op(op_any_refused());
+        push_op(op_sized(1'b1, 12'h00C, 3'b010, 32'h4, 2'b00));
+        push_op(op_sized(1'b1, 12'h00C, 3'b010, 32'h4, 2'b01));
+        push_error_read(3'b100);
+        push_op(op_sized(1'b1, 12'h00C, 3'b000, 32'h4));
+        push_error_read(3'b100);
+        push_op(op_sized(1'b1, 12'h00C, 3'b001, 32'h4));
+        push_error_read(3'b100);
+        push_op(op_sized(1'b1, 12'h00E, 3'b010, 32'h4));
+        push_error_read(3'b100);
+        push_op(op_other_at(1'b1, 12'h00C));
+        push_error_read(3'b100);
+        push_op(op_write(12'h01C, 32'h5));
+        push_error_read(3'b100);
+
+        // Bits cleared apart
+        run_refused_ops(what, results);
+        rest(what);
+        ignored_returns(what);
+        push_op(op_any_refused());
+        push_error_read(3'b111, 3'b111);
+        push_op(op_write(12'h00C, 32'h4));
+        push_error_read(3'b011, 3'b111);
+        push_op(op_any_refused());
+        push_op(op_write(12'h00C, 32'h3));
+        push_error_read(3'b100, 3'b111);
+        push_op(op_write(12'h00C, 32'h7));
+        push_error_read(3'b000, 3'b111);
+        run_refused_ops(what, results);
+      end
+
+      // Writes dropped in the first cycle of an ERROR response
+      "refused_cancel": begin
+        cancel_after_error = 1;
+        checked = cancelled_count;
+        push_op(op_write(12'h00C, 32'h4));
+        push_error_read(3'b000);
+        push_op(op_write(12'h024, 32'h0));
+        push_op(op_any_refused());
+        push_error_read(3'b000);
+        push_op(op_sized(1'b1, 12'h00D, 3'b000, 32'h0));
+        push_op(op_write(any_read_only_word(), $urandom()));
+        push_error_read(3'b000);
+        push_op(op_write(12'h040, 32'h0));
+        push_op(op_sized(1'b1, any_read_only_word(), 3'b000, $urandom()));
+        push_error_read(3'b000);
+        run_refused_ops(what, results);
+        cancel_after_error = 0;
+        if (cancelled_count - checked != 3)
+          fail($sformatf("%s: bench dropped %0d writes, 3 intended", what, cancelled_count - checked));
+      end
+
+      // Set and clear at one edge
+      "refused_same_edge": begin
+        foreach (READ_ONLY_WORDS[i]) begin
+          // Clear, then set at the same edge
+          push_op(op_write(12'h00C, 32'h7));
+          push_op(op_any_refused());
+          push_op(op_write(12'h00C, 32'h4));
+          push_op(op_write(READ_ONLY_WORDS[i], $urandom()));
+          push_error_read(3'b100);
+          // Set, then clear after the ERROR response
+          push_op(op_write(READ_ONLY_WORDS[i], $urandom()));
+          push_op(op_write(12'h00C, 32'h4));
+          push_error_read(3'b000);
+          // Another set at that clear
+          push_op(op_write(READ_ONLY_WORDS[i], $urandom()));
+          push_op(op_write(12'h00C, 32'h4));
+          push_op(op_any_refused());
+          push_error_read(3'b100);
+          push_op(op_write(12'h00C, 32'h4));
+          run_refused_ops(what, results);
+          if (results[2].end_time != results[3].address_time || results[5].end_time != results[6].address_time ||
+              results[9].end_time != results[10].address_time)
+            fail($sformatf("%s: bench did not place the transfers back to back", what));
+        end
+
+        // ERROR[1:0] set as well
+        rest(what);
+        ignored_returns(what);
+        push_op(op_any_refused());
+        push_op(op_write(12'h00C, 32'h7));
+        push_op(op_any_refused());
+        push_error_read(3'b100, 3'b111);
+        push_op(op_write(12'h00C, 32'h4));
+        push_error_read(3'b000, 3'b111);
+        run_refused_ops(what, results);
+      end
+
+      // Random sequences against the model
+      "refused_stream": begin
+        reads_set = 0;
+        reads_clear = 0;
+        for (int t = 0; t < 20; t++) void'(add_tile($urandom_range(16, 1), 1));
+        for (int burst = 0; burst < 40; burst++) begin
+          ops.delete();
+          cancel_after_error = burst % 3 == 0;
+          repeat ($urandom_range(12, 4)) ops.push_back(op_stream());
+          ops.push_back(op_read(12'h00C));
+          ahb_do(ops, results);
+          foreach (ops[i])
+            if (!ops[i].other && !ops[i].write && ops[i].trans[1] && ops[i].address == 12'h00C && results[i].done &&
+                !results[i].error) begin
+              if (results[i].rdata[2]) reads_set++;
+              else reads_clear++;
+            end
+        end
+        cancel_after_error = 0;
+        $display("%s: %0d reads of ERROR with bit 2 set, %0d clear", what, reads_set, reads_clear);
+        if (reads_set < 10 || reads_clear < 10)
+          miss_goal($sformatf("%s: %0d reads with ERROR[2] set, %0d clear", what, reads_set, reads_clear));
+        rest(what);
+      end
+
+      "identity": begin
+        push_op(op_read(12'h000));
+        push_op(op_read(12'h000));
+        push_op(op_write(12'h000, ~tbs_ref_model_pkg::ID_VALUE));
+        push_op(op_read(12'h000));
+        push_op(op_other_at(1'b0, 12'h000));
+        push_op(op_read(12'h000));
+        push_op(op_sized(1'b0, 12'h000, 3'b000, 0));
+        push_op(op_read(12'h000));
+        push_op(op_write(12'h00C, 32'h4));
+        run_refused_ops(what, results);
+        foreach (results[i])
+          if (i != 2 && i != 4 && i != 6 && i != 8)
+            expect_okay(what, op_read(12'h000), results[i], tbs_ref_model_pkg::ID_VALUE);
+        void'(expect_error(what, op_write(12'h000, 0), results[2]));
+        void'(expect_error(what, op_sized(1'b0, 12'h000, 3'b000, 0), results[6]));
+        $display("%s: ID %08h", what, results[0].rdata);
+      end
+
+      // Writes while the core side counts as in reset. A COUNTER_CTRL write gets ERROR too but sets nothing.
+      "refused_in_core_reset": begin
+        rest(what);
+        push_op(op_write(12'h00C, 32'h7));
+        push_op(op_write(12'h008, $urandom()));
+        push_error_read(3'b100);
+        push_op(op_write(12'h00C, 32'h4));
+        push_error_read(3'b000);
+        push_op(op_write(12'h010 + 12'(4 * (trial % 3)), $urandom()));
+        push_error_read(3'b100);
+        push_op(op_write(12'h00C, 32'h4));
+        push_op(op_sized(1'b1, 12'h020 + 12'(trial % 4), 3'(trial % 3), $urandom()));
+        push_error_read(3'b100);
+        push_op(op_write(12'h00C, 32'h4));
+        push_op(op_write(12'h000, $urandom()));
+        push_error_read(3'b100);
+        push_op(op_write(12'h00C, 32'h4));
+        push_op(op_write(12'h01C, 32'h3));
+        push_error_read(3'b000);
+        push_op(op_read(12'h008));
+        push_op(op_write(12'h004, $urandom()));
+        push_error_read(3'b100);
+        ops = refused_ops;
+        @(posedge clk_fabric);
+        #($urandom_range(fabric_ps - 1, 1) * 1ps);
+        fork
+          pulse_reset(1, 0, 60 * fabric_ns);
+          begin
+            repeat (5) @(posedge clk_fabric);
+            run_refused_ops(what, results);
+          end
+        join
+        @(posedge clk_fabric);
+        foreach (results[i]) begin
+          real t = results[i].address_time;
+          if (t <= registers.core_fall_time + 3 * fabric_ns || t >= core_release_time)
+            fail($sformatf("%s: bench took transfer %0d outside the core reset", what, i));
+          if (ops[i].address != 12'h00C) void'(expect_error(what, ops[i], results[i]));
+        end
+
+        // After the release
+        repeat (30) @(posedge clk_fabric);
+        push_error_read(3'b100);
+        push_op(op_write(12'h00C, 32'h4));
+        push_error_read(3'b000);
+        run_refused_ops(what, results);
+      end
+
+      // A write taken in fabric reset, with ERROR[2] set before the reset in even trials
+      "refused_in_fabric_reset": begin
+        push_op(op_write(12'h00C, 32'h7));
+        if (trial % 2 == 0) push_op(op_any_refused());
+        push_error_read(trial % 2 == 0 ? 3'b100 : 3'b000);
+        run_refused_ops(what, results);
+        address = any_read_only_word() + (trial % 3 == 2 ? 12'($urandom_range(3, 1)) : 12'h0);
+        interconnect_reset = 0;
+        fork
+          pulse_reset(0, 1, trial * 3.1);
+          begin
+            #(2ns);
+            ops.delete();
+            ops.push_back(op_sized(1'b1, address, trial % 3 == 1 ? 3'b000 : 3'b010, $urandom()));
+            ops.push_back(op_read(12'h00C));
+            ahb_do(ops, results, 1);
+            if (!results[0].in_reset) fail($sformatf("%s: bench did not present the write in fabric reset", what));
+            if (!results[0].error) fail($sformatf("%s: write taken in fabric reset did not end with ERROR", what));
+            if (results[0].end_time < fabric_rise_time)
+              fail($sformatf("%s: write taken in fabric reset ended before the release", what));
+            if (results[1].done && !results[1].error)
+              expect_error_bits({what, ", read after the release"}, results[1], 3'b000);
+          end
+        join
+        interconnect_reset = 1;
+        repeat (8) @(posedge clk_fabric);
+        push_error_read(3'b000, 3'b111);
+        run_refused_ops(what, results);
+      end
+
+      // Writes at the first three edges after the release
+      "refused_release": begin
+        for (int k = 1; k <= 3; k++) begin
+          string at = $sformatf("%s, write at edge %0d after the release", what, k);
+          write_at_release_edge(k, any_read_only_word(), at, result);
+          if (!result.done || !result.error) fail($sformatf("%s: %s, ERROR expected", at, ahb_outcome(result)));
+          repeat (8) @(posedge clk_fabric);
+          push_error_read(k == 3 ? 3'b100 : 3'b000, 3'b111);
+          run_refused_ops(at, results);
+        end
+      end
+
+      // Release in test mode, where the synchronizer is bypassed
+      "refused_release_testmode": begin
+        rest(what);
+        rst_core_n = 1'b0;
+        rst_fabric_n = 1'b0;
+        #(fabric_ps * 1ps);
+        test_mode = 1'b1;
+        #((8 * fabric_ps) * 1ps);
+        rst_core_n = 1'b1;
+        write_at_release_edge(1, any_read_only_word(), what, result);
+        if (!result.done || !result.error) fail($sformatf("%s: %s, ERROR expected", what, ahb_outcome(result)));
+        repeat (8) @(posedge clk_fabric);
+        push_error_read(3'b100, 3'b111);
+        push_op(op_write(12'h00C, 32'h4));
+        push_error_read(3'b000, 3'b111);
+        run_refused_ops(what, results);
+        rst_core_n = 1'b0;
+        rst_fabric_n = 1'b0;
+        #(fabric_ps * 1ps);
+        test_mode = 1'b0;
+        pulse_reset(1, 1);
+        repeat (30) @(posedge clk_fabric);
+      end
+
+      // One reset alone in traffic, with ERROR[2] set before a core reset in even trials
+      "refused_core_reset_alone", "refused_fabric_reset_alone": begin
+        bit core = name == "refused_core_reset_alone";
+        kept = core && trial % 2 == 0;
+        push_op(op_write(12'h00C, 32'h7));
+        if (!core || kept) push_op(op_any_refused());
+        push_error_read({!core || kept, 2'b00}, 3'b111);
+        run_refused_ops(what, results);
+        reset_traffic();
+        #($urandom_range(150000, 20000) * 1ps);
+        #($urandom_range(fabric_ps - 1, 1) * 1ps);
+        if (core) begin
+          fork
+            pulse_reset(1, 0, 10 * fabric_ns);
+            begin
+              repeat (5) @(posedge clk_fabric);
+              push_error_read({kept, 2'b00});
+              push_op(op_read(12'h004));
+              push_error_read({kept, 2'b00});
+              run_refused_ops({what, ", in the core reset"}, results);
+            end
+          join
+        end else begin
+          pulse_reset(0, 1);
+          repeat (4) @(posedge clk_fabric);
+        end
+        push_error_read({kept, 2'b00}, core ? 3'b100 : 3'b111);
+        push_op(op_any_refused());
+        push_error_read(3'b100);
+        push_op(op_write(12'h00C, 32'h4));
+        push_error_read(3'b000);
+        run_refused_ops({what, ", after the release"}, results);
+        wait_idle(30000, what);
+        release_halves();
+        wait_idle(2000, what);
+      end
+
+      default: fail({"unknown refused write step ", name});
+    endcase
+    if (test_name != "idle" && test_name != "workload") poll_enable = 1;
+  endtask
+
+  // ------------------------------------------------------------------
   // Main
   // ------------------------------------------------------------------
 
@@ -3372,7 +4182,9 @@
       "ahb": test_ahb();
       "testmode": test_testmode();
       "fill_stall_queue", "fill_stall_closed", "fill_stall_masked", "fill_stall_enable", "fill_stall_clear",
-      "fill_stall_map", "fill_stall_in_reset", "fill_stall_core_reset", "fill_stall_fabric_reset": ;
+      "fill_stall_map", "fill_stall_in_reset", "fill_stall_core_reset", "fill_stall_fabric_reset", "fill_stall_long",
+      "core_reset_on_edge", "refused_writes", "writable_writes", "refused_clear", "refused_same_edge", "identity",
+      "refused_in_core_reset", "refused_in_fabric_reset", "refused_core_reset_alone", "refused_fabric_reset_alone": ;
       default: fail({"unknown test ", name});
     endcase
   endtask
@@ -3395,6 +4207,9 @@
     ahb_busy = 0;
     poll_enable = 0;
     interconnect_reset = 1;
+    cancel_after_error = 0;
+    cancelled_count = 0;
+    poll_active = 0;
     data_phase_ours = 0;
     fabric_fall_time = 0.0;
     fabric_rise_time = 0.0;
@@ -3465,7 +4280,7 @@
     ahb_hwdata = '0;
 
     run_clocks();
-    time_limit_ns = test_name == "resets" ? 200000.0 : 100000.0;
+    time_limit_ns = test_name == "resets" ? 200000.0 : test_name == "fill_stall_long" ? 2000000.0 : 100000.0;
     fork
       begin
         #(time_limit_ns * 1ns);
@@ -3494,13 +4309,17 @@
       endcase
     else begin
       run_test(test_name);
-      fill_stall_steps(test_name, fill_stall_plan);
+      fill_stall_steps(test_name, run_steps);
+      refused_steps(test_name, run_steps);
       // +next=NAME runs a second test after the first in the same run
       if ($value$plusargs("next=%s", next_name)) begin
         run_test(next_name);
-        fill_stall_steps(next_name, fill_stall_plan);
+        fill_stall_steps(next_name, run_steps);
+        refused_steps(next_name, run_steps);
       end
-      foreach (fill_stall_plan[i]) fill_stall_step(fill_stall_plan[i]);
+      foreach (run_steps[i])
+        if (refused_step_name(run_steps[i])) refused_step(run_steps[i]);
+        else fill_stall_step(run_steps[i]);
     end
 
     stop_polling();
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -19,3 +19,14 @@
 +test=fill_stall_in_reset +seed=19
 +test=fill_stall_core_reset +seed=20 +verilator+rand+reset+2 +verilator+seed+20
 +test=fill_stall_fabric_reset +seed=21 +verilator+rand+reset+2 +verilator+seed+21
++test=refused_writes +seed=22
++test=writable_writes +seed=23
++test=refused_clear +seed=24
++test=refused_same_edge +seed=25
++test=identity +seed=26
++test=refused_in_core_reset +seed=27 +verilator+rand+reset+2 +verilator+seed+27
++test=refused_in_fabric_reset +seed=28 +verilator+rand+reset+2 +verilator+seed+28
++test=refused_core_reset_alone +seed=29 +verilator+rand+reset+2 +verilator+seed+29
++test=refused_fabric_reset_alone +seed=30 +verilator+rand+reset+2 +verilator+seed+30
++test=fill_stall_long +seed=31
++test=core_reset_on_edge +seed=32 +verilator+rand+reset+2 +verilator+seed+32
