// Fill input stage and write crossbar. We register each accepted beat here and,
// in the next cycle, rotate its words into bank order on the way to the fill
// queue: word j of row r goes to bank (j + r) mod 8. The byte mask is rotated
// the same way, and a beat with any mask bit clear is flagged as masked.
// Every bank's part of the crossbar has its own copy of the rotation amount,
// so that each copy can sit beside its bank slice of the queue.
module tbs_fill_in
  import tbs_pkg::*;
  import tbs_rev_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 fill_accept,
  input  logic [ROW_BITS-1:0]                  fill_data,
  input  logic [ADDR_BITS-1:0]                 fill_row,
  input  logic [TILE_BITS:0]                   fill_desc,
  input  logic [MASK_BITS-1:0]                 fill_mask,
  output logic                                 in_valid,
  output logic [ADDR_BITS-1:0]                 in_row,
  output logic                                 in_last,
  output logic [TILE_BITS-1:0]                 in_tile,
  output logic                                 in_masked,
  output logic [BANKS-1:0][WORD_BITS-1:0]      in_data,
  output logic [BANKS-1:0][WORD_MASK_BITS-1:0] in_mask
);

  logic                            beat_clk;
  logic [BANKS-1:0][WORD_BITS-1:0] data_q;
  logic [ADDR_BITS-1:0]            row_q;
  logic [TILE_BITS:0]              desc_q;

  // Synthesis must keep these equal copies, or it merges them and a single
  // select tree drives every bank's multiplexers.
  (* keep *) logic [BANKS-1:0][BANK_BITS-1:0] rotation_q;

  // Input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= fill_accept;
    end
  end

  tbs_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (fill_accept | !rst_n),
    .test_enable (scan_en),
    .gclk        (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    data_q <= fill_data;
    row_q <= fill_row;
    desc_q <= fill_desc;
    rotation_q <= {BANKS{fill_row[BANK_BITS-1:0]}};
  end

  assign in_row = row_q;
  assign in_last = desc_q[TILE_BITS];
  assign in_tile = desc_q[TILE_BITS-1:0];

  // Write crossbar
  for (genvar b = 0; b < BANKS; b++) begin : g_data
    logic [BANK_BITS-1:0] word;

    assign word = BANK_BITS'(b) - rotation_q[b];
    assign in_data[b] = data_q[word];
  end

  // Byte mask
  if (MASKED_FILLS) begin : g_mask
    logic [BANKS-1:0][WORD_MASK_BITS-1:0] mask_q;

    always_ff @(posedge beat_clk) begin
      mask_q <= fill_mask;
    end

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      logic [BANK_BITS-1:0] word;

      assign word = BANK_BITS'(b) - rotation_q[b];
      assign in_mask[b] = mask_q[word];
    end

    assign in_masked = !(&mask_q);
  end else begin : g_no_mask
    assign in_mask = '1;
    assign in_masked = 1'b0;
  end

endmodule
