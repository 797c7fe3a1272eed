// One bank: its half-0 and half-1 macros with their input registers, the
// write-data register and the read register. A read or an issued beat loads
// the input register of its half one edge before the macro takes it, and ce
// and we are low in every other cycle. In the final revision a masked beat
// first reads its row and one edge later writes the merge of its own bytes
// with that macro's read data, taken straight from the macro output.
module tbs_bank
  import tbs_pkg::*;
  import tbs_rev_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [1:0]                sram_clk,
  input  logic                      rd_s1_valid,
  input  logic                      rd_s1_half,
  input  logic                      rd_s1_col,
  input  logic [ADDR_BITS-1:0]      rd_s1_addr,
  input  logic                      wr_issue,
  input  logic                      wr_half,
  input  logic                      wr_masked,
  input  logic [ADDR_BITS-1:0]      wr_row,
  input  logic [WORD_BITS-1:0]      wr_data,
  input  logic [WORD_MASK_BITS-1:0] wr_mask,
  input  logic                      rd_s3_valid,
  input  logic                      rd_s3_half,
  output logic [WORD_BITS-1:0]      rd_word
);

  logic [BANK_BITS-1:0] column_row;
  logic [ADDR_BITS-1:0] read_addr;

  logic [1:0] read_load;
  logic [1:0] issue_load;
  logic [1:0] write_load;
  logic [1:0] rmw_write;

  logic                      port_clk;
  logic [1:0]                ce_q;
  logic [1:0]                we_q;
  logic [ADDR_BITS-1:0]      addr_q [2];
  logic                      data_clk;
  logic [WORD_BITS-1:0]      data_q;
  logic [WORD_BITS-1:0]      sram_wd [2];
  logic [WORD_BITS-1:0]      sram_rd [2];
  logic                      read_clk;

  // Address generator
  assign column_row = BANK_BITS'(BANK) - rd_s1_addr[BANK_BITS-1:0];
  assign read_addr = rd_s1_col ? {rd_s1_addr[ADDR_BITS-1:BANK_BITS], column_row} : rd_s1_addr;

  // Port loads by half
  assign read_load = {rd_s1_valid & rd_s1_half, rd_s1_valid & !rd_s1_half};
  assign issue_load = {wr_issue & wr_half, wr_issue & !wr_half};

  // Read-modify-write sequencing
  if (MASKED_FILLS) begin : g_rmw
    logic [1:0] rmw_q;

    always_ff @(posedge port_clk) begin
      if (!rst_n) begin
        rmw_q <= '0;
      end else begin
        rmw_q <= issue_load & {2{wr_masked}};
      end
    end

    assign write_load = issue_load & {2{!wr_masked}};
    assign rmw_write = rmw_q;

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(wr_issue && (rmw_q != '0)))
          else $error("bank %0d: issue in the cycle after a masked issue", BANK);
      end
    end
  end else begin : g_no_rmw
    assign write_load = issue_load;
    assign rmw_write = '0;
  end

  // Macro input registers
  // The gate stays open while ce is set, so that ce and we return low in the
  // cycle after the last access. This also covers the write of a masked beat.
  tbs_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (rd_s1_valid | wr_issue | (ce_q != '0) | !rst_n),
    .test_enable (scan_en),
    .gclk        (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      ce_q <= '0;
      we_q <= '0;
    end else begin
      ce_q <= read_load | issue_load | rmw_write;
      we_q <= write_load | rmw_write;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_addr
    always_ff @(posedge port_clk) begin
      if (read_load[h]) begin
        addr_q[h] <= read_addr;
      end else if (!rmw_write[h]) begin
        addr_q[h] <= wr_row;
      end
    end
  end

  // Write data
  tbs_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (wr_issue | !rst_n),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= wr_data;
  end

  if (MASKED_FILLS) begin : g_merge
    logic [WORD_MASK_BITS-1:0] mask_q;
    logic [WORD_BITS-1:0]      byte_keep;

    // Unmasked beats load a full mask, so the merge passes their data unchanged.
    always_ff @(posedge data_clk) begin
      mask_q <= wr_mask | {WORD_MASK_BITS{!wr_masked}};
    end

    for (genvar k = 0; k < WORD_MASK_BITS; k++) begin : g_byte
      assign byte_keep[8*k+:8] = {8{mask_q[k]}};
    end

    for (genvar h = 0; h < 2; h++) begin : g_half
      assign sram_wd[h] = (data_q & byte_keep) | (sram_rd[h] & ~byte_keep);
    end
  end else begin : g_plain
    assign sram_wd[0] = data_q;
    assign sram_wd[1] = data_q;
  end

  // Macros
  tbs_sram_256x128 u_sram_h0 (
    .clk  (sram_clk[0]),
    .ce   (ce_q[0]),
    .we   (we_q[0]),
    .addr (addr_q[0]),
    .wd   (sram_wd[0]),
    .rd   (sram_rd[0])
  );

  tbs_sram_256x128 u_sram_h1 (
    .clk  (sram_clk[1]),
    .ce   (ce_q[1]),
    .we   (we_q[1]),
    .addr (addr_q[1]),
    .wd   (sram_wd[1]),
    .rd   (sram_rd[1])
  );

  // Read register
  tbs_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rd_s3_valid | !rst_n),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_word <= rd_s3_half ? sram_rd[1] : sram_rd[0];
  end

  // Port conflicts
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((read_load & (issue_load | rmw_write)) == '0)
        else $error("bank %0d: a read and a write load one half's macro port in one cycle", BANK);
    end
  end

endmodule
