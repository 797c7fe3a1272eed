// De-skew read crossbar and response register
module tbs_read_xbar
  import tbs_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            rd_s4_valid,
  input  logic [2:0]                      rd_s4_shift,
  input  logic [BANKS-1:0][WORD_BITS-1:0] bank_word,
  output logic [ROW_BITS-1:0]             rd_rsp_data
);

  logic                            response_clk;
  logic [BANKS-1:0][WORD_BITS-1:0] slot_word;

  // Crossbar
  for (genvar k = 0; k < BANKS; k++) begin : g_slot
    logic [BANK_BITS-1:0] bank;

    assign bank = BANK_BITS'(k) + rd_s4_shift;
    assign slot_word[k] = bank_word[bank];
  end

  // Response register
  tbs_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (rd_s4_valid & rst_n),
    .test_enable (scan_en),
    .gclk        (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rd_rsp_data <= slot_word;
  end

endmodule
