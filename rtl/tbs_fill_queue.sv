// Fill queue: an in-order circular buffer of rotated fill beats in flops, with
// one-hot write and head pointers. Every entry is split into a common part
// (row, half, tag, masked flag) and one 128-bit slice per bank in four 32-bit
// groups, each behind a clock gate opened by the write to that entry. The head
// is read through an AND-OR of one-hot selects, and every bank slice keeps its
// own copy of the head pointer so that the slice and its multiplexer can sit
// beside the bank. Registered copies of the control fields of the head and of
// the entry after it keep the issue decision and the read-ready bits off the
// head multiplexer.
module tbs_fill_queue
  import tbs_pkg::*;
  import tbs_rev_pkg::*;
#(
  parameter int DEPTH = FILL_QUEUE_DEPTH
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 wr_valid,
  input  logic [ADDR_BITS-1:0]                 wr_row,
  input  logic                                 wr_half,
  input  logic                                 wr_tag,
  input  logic                                 wr_masked,
  input  logic [BANKS-1:0][WORD_BITS-1:0]      wr_data,
  input  logic [BANKS-1:0][WORD_MASK_BITS-1:0] wr_mask,
  input  logic                                 pop,
  output logic                                 head_valid,
  output logic [ADDR_BITS-1:0]                 head_row,
  output logic                                 head_half,
  output logic                                 head_tag,
  output logic                                 head_masked,
  output logic [BANKS-1:0][WORD_BITS-1:0]      head_data,
  output logic [BANKS-1:0][WORD_MASK_BITS-1:0] head_mask,
  output logic                                 second_valid,
  output logic                                 second_half,
  output logic                                 second_tag,
  output logic                                 second_masked,
  output logic [$clog2(DEPTH+1)-1:0]           occupancy
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Gates per entry of a bank slice
  // A slice's bits lie along its bank's channel in pin order, so a gate for each
  // 32-bit group keeps its flops in one stretch of the channel. The gates of all
  // entries for one group then stand together under one or two buffers of the
  // tree, and a scan link between two entries sees little derate on its parted
  // clock paths.
  localparam int GATE_GROUPS = 4;
  localparam int GROUP_BITS = WORD_BITS / GATE_GROUPS;
  localparam int GROUP_MASK_BITS = WORD_MASK_BITS / GATE_GROUPS;

  typedef struct packed {
    logic valid;
    logic half;
    logic tag;
    logic masked;
  } control_t;

  logic [DEPTH-1:0] write_ptr_q;
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_enable;
  logic [DEPTH-1:0] entry_valid_q;

  (* keep *) logic [DEPTH-1:0] head_ptr_q;
  logic [DEPTH-1:0] third_ptr;

  logic [DEPTH-1:0]                entry_clk;
  logic [DEPTH-1:0][ADDR_BITS-1:0] entry_row;
  logic [DEPTH-1:0]                entry_half;
  logic [DEPTH-1:0]                entry_tag;
  logic [DEPTH-1:0]                entry_masked;

  control_t head_q;
  control_t second_q;
  control_t third;
  control_t incoming;
  control_t head_stay;
  control_t head_pop;
  control_t second_stay;
  control_t second_pop;

  // Write side
  assign entry_write = write_ptr_q & {DEPTH{wr_valid}};
  assign entry_enable = entry_write | {DEPTH{!rst_n}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= DEPTH'(1);
    end else if (wr_valid) begin
      write_ptr_q <= {write_ptr_q[DEPTH-2:0], write_ptr_q[DEPTH-1]};
    end
  end

  // Head pointer of the common part
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ptr_q <= DEPTH'(1);
    end else if (pop) begin
      head_ptr_q <= {head_ptr_q[DEPTH-2:0], head_ptr_q[DEPTH-1]};
    end
  end

  assign third_ptr = {head_ptr_q[DEPTH-3:0], head_ptr_q[DEPTH-1:DEPTH-2]};

  // Valid bits and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
      occupancy <= '0;
    end else begin
      entry_valid_q <= (entry_valid_q & ~(head_ptr_q & {DEPTH{pop}})) | entry_write;
      occupancy <= occupancy + COUNT_BITS'(wr_valid) - COUNT_BITS'(pop);
    end
  end

  // Common part
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [ADDR_BITS-1:0] row_q;
    logic                 half_q;
    logic                 tag_q;

    tbs_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable[e]),
      .test_enable (scan_en),
      .gclk        (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      row_q <= wr_row;
      half_q <= wr_half;
      tag_q <= wr_tag;
    end

    assign entry_row[e] = row_q;
    assign entry_half[e] = half_q;
    assign entry_tag[e] = tag_q;
  end

  if (MASKED_FILLS) begin : g_masked
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic masked_q;

      always_ff @(posedge entry_clk[e]) begin
        masked_q <= wr_masked;
      end

      assign entry_masked[e] = masked_q;
    end
  end else begin : g_unmasked
    assign entry_masked = '0;
  end

  always_comb begin
    head_row = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_row = head_row | (entry_row[e] & {ADDR_BITS{head_ptr_q[e]}});
    end
  end

  // Control fields of the head and the entry after it
  assign incoming.valid = wr_valid;
  assign incoming.half = wr_half;
  assign incoming.tag = wr_tag;
  assign incoming.masked = MASKED_FILLS && wr_masked;

  assign third.valid = |(entry_valid_q & third_ptr);
  assign third.half = |(entry_half & third_ptr);
  assign third.tag = |(entry_tag & third_ptr);
  assign third.masked = |(entry_masked & third_ptr);

  // A new beat joins behind the last valid one of the two
  assign head_stay = head_q.valid ? head_q : incoming;
  assign second_stay = !head_q.valid ? '0 : (second_q.valid ? second_q : incoming);
  assign head_pop = second_q.valid ? second_q : incoming;
  assign second_pop = third.valid ? third : (second_q.valid ? incoming : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      second_q <= '0;
    end else begin
      head_q <= pop ? head_pop : head_stay;
      second_q <= pop ? second_pop : second_stay;
    end
  end

  assign head_valid = head_q.valid;
  assign head_half = head_q.half;
  assign head_tag = head_q.tag;
  assign head_masked = head_q.masked;

  assign second_valid = second_q.valid;
  assign second_half = second_q.half;
  assign second_tag = second_q.tag;
  assign second_masked = second_q.masked;

  // Bank slices
  for (genvar b = 0; b < BANKS; b++) begin : g_slice
    // Synthesis must keep these equal copies of the head pointer, or it merges
    // them and every slice's select lines cross the die.
    (* keep *) logic [DEPTH-1:0] slice_head_q;

    logic [DEPTH-1:0][GATE_GROUPS-1:0] slice_clk;
    logic [DEPTH-1:0][WORD_BITS-1:0]   entry_data;
    logic [WORD_BITS-1:0]              data_select;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_head_q <= DEPTH'(1);
      end else if (pop) begin
        slice_head_q <= {slice_head_q[DEPTH-2:0], slice_head_q[DEPTH-1]};
      end
    end

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      for (genvar g = 0; g < GATE_GROUPS; g++) begin : g_group
        logic [GROUP_BITS-1:0] data_q;

        tbs_clock_gate u_gate (
          .clk         (clk),
          .enable      (entry_enable[e]),
          .test_enable (scan_en),
          .gclk        (slice_clk[e][g])
        );

        always_ff @(posedge slice_clk[e][g]) begin
          data_q <= wr_data[b][g*GROUP_BITS +: GROUP_BITS];
        end

        assign entry_data[e][g*GROUP_BITS +: GROUP_BITS] = data_q;
      end
    end

    always_comb begin
      data_select = '0;
      for (int e = 0; e < DEPTH; e++) begin
        data_select = data_select | (entry_data[e] & {WORD_BITS{slice_head_q[e]}});
      end
    end

    assign head_data[b] = data_select;

    if (MASKED_FILLS) begin : g_mask
      logic [DEPTH-1:0][WORD_MASK_BITS-1:0] entry_mask;
      logic [WORD_MASK_BITS-1:0]            mask_select;

      for (genvar e = 0; e < DEPTH; e++) begin : g_entry
        for (genvar g = 0; g < GATE_GROUPS; g++) begin : g_group
          logic [GROUP_MASK_BITS-1:0] mask_q;

          always_ff @(posedge slice_clk[e][g]) begin
            mask_q <= wr_mask[b][g*GROUP_MASK_BITS +: GROUP_MASK_BITS];
          end

          assign entry_mask[e][g*GROUP_MASK_BITS +: GROUP_MASK_BITS] = mask_q;
        end
      end

      always_comb begin
        mask_select = '0;
        for (int e = 0; e < DEPTH; e++) begin
          mask_select = mask_select | (entry_mask[e] & {WORD_MASK_BITS{slice_head_q[e]}});
        end
      end

      assign head_mask[b] = mask_select;
    end else begin : g_no_mask
      assign head_mask[b] = '1;
    end
  end

  // Protocol checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(wr_valid && occupancy == COUNT_BITS'(DEPTH)))
        else $error("fill queue: write into a full queue");
      assert (!(pop && !head_valid))
        else $error("fill queue: pop of an empty queue");
    end
  end

endmodule
