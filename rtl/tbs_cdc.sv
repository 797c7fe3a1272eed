// Crossings between clk_core and clk_fabric, and the core-side counters. The
// core sends continuous snapshots of status, counters and counter control to
// the fabric as held data with a toggle handshake; the fabric sends counter
// control writes back the same way, and bad-return events cross as toggles.
// Each reset is synchronized into the other domain, and every toggle passes
// three flops before its edge detector, one more than the reset it races.
module tbs_cdc (
  // Core side
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [31:0] status_word,
  input  logic        ev_fill,
  input  logic        ev_read,
  input  logic        ev_stall,
  input  logic [1:0]  ev_bad_return,

  // Fabric side
  input  logic        clk_fabric,
  input  logic        fabric_rst_n,
  output logic [31:0] snap_status,
  output logic [31:0] snap_fill_count,
  output logic [31:0] snap_read_count,
  output logic [31:0] snap_stall_count,
  output logic        snap_count_enable,
  output logic        core_unavailable,
  input  logic        ctrl_req,
  input  logic [1:0]  ctrl_data,
  output logic        ctrl_done,
  output logic        ctrl_abort,
  output logic [1:0]  err_set
);

  localparam int COPY_BITS = 4 * 32 + 1;
  localparam logic [1:0] ERR_HOLD = 2'd3;

  // Resets seen from the other domain
  logic fabric_rst_core_n;
  logic core_rst_fabric_n;
  logic core_link_rst_n;
  logic fabric_link_rst_n;

  tbs_sync u_fabric_rst_sync (
    .clk (clk_core),
    .d   (fabric_rst_n),
    .q   (fabric_rst_core_n)
  );

  tbs_sync u_core_rst_sync (
    .clk (clk_fabric),
    .d   (core_rst_n),
    .q   (core_rst_fabric_n)
  );

  assign core_link_rst_n = core_rst_n && fabric_rst_core_n;
  assign fabric_link_rst_n = fabric_rst_n && core_rst_fabric_n;

  // Core: control request receive
  logic       ctrl_toggle;
  logic [1:0] ctrl_held;
  logic       ctrl_sync;
  logic       ctrl_stage;
  logic       ctrl_seen;
  logic       ctrl_apply;
  logic       counter_clear;

  tbs_sync u_ctrl_sync (
    .clk (clk_core),
    .d   (ctrl_toggle),
    .q   (ctrl_sync)
  );

  always_ff @(posedge clk_core) begin
    ctrl_stage <= ctrl_sync;
  end

  always_ff @(posedge clk_core) begin
    if (!core_link_rst_n) begin
      ctrl_seen <= 1'b0;
    end else begin
      ctrl_seen <= ctrl_stage;
    end
  end

  assign ctrl_apply = core_link_rst_n && (ctrl_stage != ctrl_seen);
  assign counter_clear = ctrl_apply && ctrl_held[1];

  // Core: counters
  logic             fill_event;
  logic             read_event;
  logic             stall_event;
  logic             count_enable;
  logic [2:0]       count_event;
  logic [2:0][31:0] count;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      fill_event <= 1'b0;
      read_event <= 1'b0;
      stall_event <= 1'b0;
      count_enable <= 1'b1;
    end else begin
      fill_event <= ev_fill;
      read_event <= ev_read;
      stall_event <= ev_stall;
      if (ctrl_apply) begin
        count_enable <= ctrl_held[0];
      end
    end
  end

  assign count_event = {stall_event, read_event, fill_event};

  for (genvar i = 0; i < 3; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] value;

    tbs_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (!core_rst_n || counter_clear || (count_enable && count_event[i])),
      .test_enable (scan_en),
      .gclk        (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!core_rst_n || counter_clear) begin
        value <= '0;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign count[i] = value;
  end

  // Core: snapshot send
  logic                 snap_req;
  logic                 snap_started;
  logic                 snap_capture;
  logic                 snap_ack;
  logic                 ack_sync;
  logic                 ack_stage;
  logic                 ack_seen;
  logic                 snap_clk;
  logic                 held_ctrl_seen;
  logic [COPY_BITS-1:0] snap_held;

  tbs_sync u_ack_sync (
    .clk (clk_core),
    .d   (snap_ack),
    .q   (ack_sync)
  );

  always_ff @(posedge clk_core) begin
    ack_stage <= ack_sync;
  end

  assign snap_capture = core_link_rst_n && (!snap_started || ack_stage != ack_seen);

  always_ff @(posedge clk_core) begin
    if (!core_link_rst_n) begin
      ack_seen <= 1'b0;
      snap_req <= 1'b0;
      snap_started <= 1'b0;
    end else begin
      ack_seen <= ack_stage;
      snap_started <= 1'b1;
      if (snap_capture) begin
        snap_req <= !snap_req;
      end
    end
  end

  // The held snapshot has no reset and its gate is not forced on during a
  // core reset, because the fabric may still be copying it until it sees the
  // reset.
  tbs_clock_gate u_snap_gate (
    .clk         (clk_core),
    .enable      (snap_capture),
    .test_enable (scan_en),
    .gclk        (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    held_ctrl_seen <= ctrl_seen;
    snap_held <= {count_enable, count[2], count[1], count[0], status_word};
  end

  // Core: bad-return events
  logic [1:0] err_toggle;
  logic [1:0] err_pending;
  logic [1:0] err_hold;

  // Only a fabric reset clears this channel, so an event just before a core
  // reset is still recorded. Each toggle level is held for four core cycles
  // so that the slower fabric clock samples it, and the hold starts full so
  // that the fabric has seen its own release before the first toggle.
  always_ff @(posedge clk_core) begin
    if (!fabric_rst_core_n) begin
      err_toggle <= 2'b00;
      err_pending <= 2'b00;
      err_hold <= ERR_HOLD;
    end else if (err_hold != 2'd0) begin
      err_pending <= err_pending | ev_bad_return;
      err_hold <= err_hold - 2'd1;
    end else begin
      err_toggle <= err_toggle ^ err_pending;
      err_pending <= ev_bad_return;
      if (err_pending != 2'b00) begin
        err_hold <= ERR_HOLD;
      end
    end
  end

  // Fabric: snapshot receive
  logic                 req_sync;
  logic                 req_stage;
  logic                 req_seen;
  logic                 copy_load;
  logic                 copy_clk;
  logic [COPY_BITS-1:0] snap_copy;

  tbs_sync u_req_sync (
    .clk (clk_fabric),
    .d   (snap_req),
    .q   (req_sync)
  );

  always_ff @(posedge clk_fabric) begin
    req_stage <= req_sync;
  end

  assign copy_load = fabric_link_rst_n && (req_stage != req_seen);

  always_ff @(posedge clk_fabric) begin
    if (!fabric_link_rst_n) begin
      req_seen <= 1'b0;
      core_unavailable <= 1'b1;
    end else begin
      req_seen <= req_stage;
      if (copy_load) begin
        core_unavailable <= 1'b0;
      end
    end
  end

  assign snap_ack = req_seen;

  tbs_clock_gate u_copy_gate (
    .clk         (clk_fabric),
    .enable      (copy_load || !fabric_rst_n),
    .test_enable (scan_en),
    .gclk        (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    snap_copy <= snap_held;
  end

  assign {snap_count_enable, snap_stall_count, snap_read_count, snap_fill_count, snap_status} = snap_copy;

  // Fabric: control request send
  logic ctrl_start;
  logic ctrl_busy;
  logic ctrl_finish;
  logic ctrl_clk;

  assign ctrl_start = ctrl_req && fabric_link_rst_n;
  assign ctrl_finish = ctrl_busy && copy_load && (held_ctrl_seen == ctrl_toggle);

  always_ff @(posedge clk_fabric) begin
    if (!fabric_link_rst_n) begin
      ctrl_toggle <= 1'b0;
      ctrl_busy <= 1'b0;
    end else if (ctrl_start) begin
      ctrl_toggle <= !ctrl_toggle;
      ctrl_busy <= 1'b1;
    end else if (ctrl_finish) begin
      ctrl_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (!fabric_rst_n) begin
      ctrl_done <= 1'b0;
      ctrl_abort <= 1'b0;
    end else begin
      ctrl_done <= ctrl_finish;
      ctrl_abort <= (ctrl_busy || ctrl_req) && !fabric_link_rst_n;
    end
  end

  // Held like the snapshot: the core may be applying it when a fabric reset
  // asserts.
  tbs_clock_gate u_ctrl_gate (
    .clk         (clk_fabric),
    .enable      (ctrl_start),
    .test_enable (scan_en),
    .gclk        (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    ctrl_held <= ctrl_data;
  end

  // Fabric: bad-return events
  logic [1:0] err_sync;
  logic [1:0] err_stage;
  logic [1:0] err_seen;

  tbs_sync #(.WIDTH(2)) u_err_sync (
    .clk (clk_fabric),
    .d   (err_toggle),
    .q   (err_sync)
  );

  always_ff @(posedge clk_fabric) begin
    err_stage <= err_sync;
  end

  always_ff @(posedge clk_fabric) begin
    if (!fabric_rst_n) begin
      err_seen <= 2'b00;
    end else begin
      err_seen <= err_stage;
    end
  end

  assign err_set = fabric_rst_n ? (err_stage ^ err_seen) : 2'b00;

endmodule
