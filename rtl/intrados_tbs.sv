// Top level of the tile buffer. Fill beats pass the input stage and the queue
// into the eight banks, reads run through the banks and the de-skew crossbar,
// and the token, scoreboard and control units decide when each may go. The
// AHB register file sits on clk_fabric behind the crossings.
module intrados_tbs
  import tbs_pkg::*;
(
  // Clock, reset and test
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // Fill stream
  input  logic                   fill_valid,
  output logic                   fill_ready,
  input  logic [ROW_BITS-1:0]    fill_data,
  input  logic [ADDR_BITS-1:0]   fill_row,
  input  logic [TILE_BITS:0]     fill_desc,
  input  logic [MASK_BITS-1:0]   fill_mask,

  // Read request and response
  input  logic                   rd_req_valid,
  output logic                   rd_req_ready,
  input  logic                   rd_req_half,
  input  logic                   rd_req_col,
  input  logic [ADDR_BITS-1:0]   rd_req_addr,
  output logic                   rd_rsp_valid,
  output logic [ROW_BITS-1:0]    rd_rsp_data,

  // Tokens
  output logic                   tok_full_valid,
  input  logic                   tok_full_ready,
  output logic                   tok_full_half,
  output logic [TILE_BITS-1:0]   tok_full_tile,
  input  logic                   tok_free_valid,
  output logic                   tok_free_ready,
  input  logic                   tok_free_half,

  // AHB-Lite slave
  input  logic                   clk_fabric,
  input  logic                   rst_fabric_n,
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata
);

  // Resets
  logic core_rst_n;
  logic fabric_rst_n;

  tbs_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  tbs_reset_sync u_fabric_reset_sync (
    .clk       (clk_fabric),
    .rst_in_n  (rst_fabric_n),
    .test_mode (test_mode),
    .rst_out_n (fabric_rst_n)
  );

  // Scan chains are stitched in the layout, which drives scan_out and reads
  // scan_in.
  assign scan_out = '0;

  // Nets between the units
  logic                                 fill_clk;
  logic                                 read_clk;
  logic [1:0]                           sram_clk;

  logic                                 fill_accept;
  logic                                 fill_ready_q;
  logic [$clog2(FILL_QUEUE_DEPTH+1)-1:0] beats_q;

  logic                                 in_valid;
  logic [ADDR_BITS-1:0]                 in_row;
  logic                                 in_last;
  logic [TILE_BITS-1:0]                 in_tile;
  logic                                 in_masked;
  logic [BANKS-1:0][WORD_BITS-1:0]      in_data;
  logic [BANKS-1:0][WORD_MASK_BITS-1:0] in_mask;
  logic                                 in_half;
  logic                                 in_tag;

  logic                                 issue;
  logic                                 head_valid;
  logic [ADDR_BITS-1:0]                 head_row;
  logic                                 head_half;
  logic                                 head_tag;
  logic                                 head_masked;
  logic [BANKS-1:0][WORD_BITS-1:0]      head_data;
  logic [BANKS-1:0][WORD_MASK_BITS-1:0] head_mask;
  logic                                 second_valid;
  logic                                 second_half;
  logic                                 second_tag;
  logic                                 second_masked;
  logic [$clog2(FILL_QUEUE_DEPTH+1)-1:0] occupancy;

  logic [1:0]                           accept_tag;
  logic [1:0]                           hold_next;
  logic [1:0]                           cur_drained;
  logic                                 fill_ptr_next;
  logic [1:0]                           pending_next;
  logic [1:0]                           ready_q;
  logic                                 full_valid;
  logic                                 free_ready;
  logic [1:0]                           ev_bad_return;
  logic [1:0][1:0]                      half_state;
  logic                                 fill_ptr;
  logic                                 offer_ptr;
  logic [1:0]                           pending;
  logic [1:0]                           ret_pend;

  logic                                 rd_ready;
  logic                                 rd_accept;
  logic                                 rd_stall;
  logic                                 rd_s1_valid;
  logic                                 rd_s1_half;
  logic                                 rd_s1_col;
  logic [ADDR_BITS-1:0]                 rd_s1_addr;
  logic [1:0]                           rd_access_q;
  logic [1:0]                           wr_access_q;
  logic                                 rd_s3_valid;
  logic                                 rd_s3_half;
  logic                                 rd_s4_valid;
  logic [2:0]                           rd_s4_shift;
  logic                                 rsp_valid;
  logic                                 read_active;
  logic [BANKS-1:0][WORD_BITS-1:0]      bank_word;

  logic [31:0]                          status_word;
  logic [31:0]                          snap_status;
  logic [31:0]                          snap_fill_count;
  logic [31:0]                          snap_read_count;
  logic [31:0]                          snap_stall_count;
  logic                                 snap_count_enable;
  logic                                 core_unavailable;
  logic                                 ctrl_req;
  logic [1:0]                           ctrl_data;
  logic                                 ctrl_done;
  logic                                 ctrl_abort;
  logic [1:0]                           err_set;

  // Root clock gates
  tbs_clock_gate u_fill_gate (
    .clk         (clk_core),
    .enable      (in_valid | head_valid | !core_rst_n),
    .test_enable (scan_en),
    .gclk        (fill_clk)
  );

  tbs_clock_gate u_read_gate (
    .clk         (clk_core),
    .enable      (rd_req_valid | read_active | !core_rst_n),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  for (genvar h = 0; h < 2; h++) begin : g_sram_gate
    tbs_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (rd_access_q[h] | wr_access_q[h] | !core_rst_n),
      .test_enable (scan_en),
      .gclk        (sram_clk[h])
    );
  end

  // Fill side
  // The base revision's fill input stage leaves fill_mask unread, because it
  // writes whole rows only.
  // The input stage stays on the free clock behind its own leaf gate. Its
  // enable comes from the fill port, and a root gate's clock pin is reached
  // too early for the port's 455 ps budget.
  tbs_fill_in u_fill_in (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .fill_accept (fill_accept),
    .fill_data   (fill_data),
    .fill_row    (fill_row),
    .fill_desc   (fill_desc),
    .fill_mask   (fill_mask),
    .in_valid    (in_valid),
    .in_row      (in_row),
    .in_last     (in_last),
    .in_tile     (in_tile),
    .in_masked   (in_masked),
    .in_data     (in_data),
    .in_mask     (in_mask)
  );

  tbs_fill_queue u_fill_queue (
    .clk              (fill_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .wr_valid         (in_valid),
    .wr_row           (in_row),
    .wr_half          (in_half),
    .wr_tag           (in_tag),
    .wr_masked        (in_masked),
    .wr_data          (in_data),
    .wr_mask          (in_mask),
    .pop              (issue),
    .head_valid       (head_valid),
    .head_row         (head_row),
    .head_half        (head_half),
    .head_tag         (head_tag),
    .head_masked      (head_masked),
    .head_data        (head_data),
    .head_mask        (head_mask),
    .second_valid     (second_valid),
    .second_half      (second_half),
    .second_tag       (second_tag),
    .second_masked    (second_masked),
    .occupancy        (occupancy)
  );

  tbs_fill_ctrl u_fill_ctrl (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .fill_valid    (fill_valid),
    .fill_last     (fill_desc[TILE_BITS]),
    .fill_ready_q  (fill_ready_q),
    .fill_accept   (fill_accept),
    .fill_ptr_next (fill_ptr_next),
    .pending_next  (pending_next),
    .accept_tag    (accept_tag),
    .head_valid    (head_valid),
    .head_half     (head_half),
    .head_tag      (head_tag),
    .head_masked   (head_masked),
    .issue         (issue),
    .rd_s1_valid   (rd_s1_valid),
    .rd_s1_half    (rd_s1_half),
    .wr_access_q   (wr_access_q),
    .beats_q       (beats_q)
  );

  // Ownership
  tbs_token u_token (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .in_valid       (in_valid),
    .in_last        (in_last),
    .in_tile        (in_tile),
    .in_half        (in_half),
    .in_tag         (in_tag),
    .cur_drained    (cur_drained),
    .accept_tag     (accept_tag),
    .hold_next      (hold_next),
    .fill_ptr_next  (fill_ptr_next),
    .pending_next   (pending_next),
    .tok_full_valid (full_valid),
    .tok_full_ready (tok_full_ready),
    .tok_full_half  (tok_full_half),
    .tok_full_tile  (tok_full_tile),
    .tok_free_valid (tok_free_valid),
    .tok_free_ready (free_ready),
    .tok_free_half  (tok_free_half),
    .ev_bad_return  (ev_bad_return),
    .state          (half_state),
    .fill_ptr       (fill_ptr),
    .offer_ptr      (offer_ptr),
    .pending        (pending),
    .ret_pend       (ret_pend)
  );

  tbs_scoreboard u_scoreboard (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .in_valid         (in_valid),
    .in_half          (in_half),
    .in_tag           (in_tag),
    .head_valid       (head_valid),
    .head_half        (head_half),
    .head_tag         (head_tag),
    .head_masked      (head_masked),
    .second_valid     (second_valid),
    .second_half      (second_half),
    .second_tag       (second_tag),
    .second_masked    (second_masked),
    .issue            (issue),
    .accept_tag       (accept_tag),
    .hold_next        (hold_next),
    .cur_drained      (cur_drained),
    .ready_q          (ready_q)
  );

  // Read side
  tbs_read_ctrl u_read_ctrl (
    .clk          (read_clk),
    .rst_n        (core_rst_n),
    .rd_req_valid (rd_req_valid),
    .rd_req_ready (rd_ready),
    .rd_req_half  (rd_req_half),
    .rd_req_col   (rd_req_col),
    .rd_req_addr  (rd_req_addr),
    .ready_q      (ready_q),
    .rd_accept    (rd_accept),
    .rd_stall     (rd_stall),
    .rd_s1_valid  (rd_s1_valid),
    .rd_s1_half   (rd_s1_half),
    .rd_s1_col    (rd_s1_col),
    .rd_s1_addr   (rd_s1_addr),
    .rd_access_q  (rd_access_q),
    .rd_s3_valid  (rd_s3_valid),
    .rd_s3_half   (rd_s3_half),
    .rd_s4_valid  (rd_s4_valid),
    .rd_s4_shift  (rd_s4_shift),
    .rd_rsp_valid (rsp_valid),
    .active       (read_active)
  );

  // Banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    tbs_bank #(
      .BANK (b)
    ) u_bank (
      .clk         (clk_core),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .sram_clk    (sram_clk),
      .rd_s1_valid (rd_s1_valid),
      .rd_s1_half  (rd_s1_half),
      .rd_s1_col   (rd_s1_col),
      .rd_s1_addr  (rd_s1_addr),
      .wr_issue    (issue),
      .wr_half     (head_half),
      .wr_masked   (head_masked),
      .wr_row      (head_row),
      .wr_data     (head_data[b]),
      .wr_mask     (head_mask[b]),
      .rd_s3_valid (rd_s3_valid),
      .rd_s3_half  (rd_s3_half),
      .rd_word     (bank_word[b])
    );
  end

  tbs_read_xbar u_read_xbar (
    .clk         (read_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .rd_s4_valid (rd_s4_valid),
    .rd_s4_shift (rd_s4_shift),
    .bank_word   (bank_word),
    .rd_rsp_data (rd_rsp_data)
  );

  // Core outputs
  assign fill_ready = fill_ready_q & core_rst_n;
  assign rd_req_ready = rd_ready & core_rst_n;
  assign rd_rsp_valid = rsp_valid & core_rst_n;
  assign tok_full_valid = full_valid & core_rst_n;
  assign tok_free_ready = free_ready & core_rst_n;

  // Status and events
  assign status_word = {10'd0, 6'(beats_q), 6'd0, ret_pend, pending, offer_ptr, fill_ptr, half_state[1], half_state[0]};

  tbs_cdc u_cdc (
    .clk_core          (clk_core),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .status_word       (status_word),
    .ev_fill           (fill_accept),
    .ev_read           (rd_accept),
    .ev_stall          (rd_stall),
    .ev_bad_return     (ev_bad_return),
    .clk_fabric        (clk_fabric),
    .fabric_rst_n      (fabric_rst_n),
    .snap_status       (snap_status),
    .snap_fill_count   (snap_fill_count),
    .snap_read_count   (snap_read_count),
    .snap_stall_count  (snap_stall_count),
    .snap_count_enable (snap_count_enable),
    .core_unavailable  (core_unavailable),
    .ctrl_req          (ctrl_req),
    .ctrl_data         (ctrl_data),
    .ctrl_done         (ctrl_done),
    .ctrl_abort        (ctrl_abort),
    .err_set           (err_set)
  );

  // Beat count against the queue
  always_ff @(posedge clk_core) begin
    if (core_rst_n) begin
      assert (beats_q == occupancy + 1'(in_valid))
        else $error("top: beat count differs from the queue occupancy and input stage");
    end
  end

  // AHB-Lite registers
  tbs_ahb_regs u_ahb_regs (
    .clk_fabric        (clk_fabric),
    .fabric_rst_n      (fabric_rst_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .snap_status       (snap_status),
    .snap_fill_count   (snap_fill_count),
    .snap_read_count   (snap_read_count),
    .snap_stall_count  (snap_stall_count),
    .snap_count_enable (snap_count_enable),
    .core_unavailable  (core_unavailable),
    .ctrl_req          (ctrl_req),
    .ctrl_data         (ctrl_data),
    .ctrl_done         (ctrl_done),
    .ctrl_abort        (ctrl_abort),
    .err_set           (err_set)
  );

endmodule
