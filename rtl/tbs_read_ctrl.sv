// Read request port and the valid pipeline of the read path. A request is
// accepted when the ready bit of its half is set, and it moves from the
// request register (stage 1) through the macro input registers, the SRAM and
// the bank read registers to the response register, so rd_rsp_valid follows
// five cycles after the accept. Stage 2 doubles as the per-half SRAM access
// flag that opens the half's SRAM clock for the read's edge.
module tbs_read_ctrl
  import tbs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Request port
  input  logic                 rd_req_valid,
  output logic                 rd_req_ready,
  input  logic                 rd_req_half,
  input  logic                 rd_req_col,
  input  logic [ADDR_BITS-1:0] rd_req_addr,
  input  logic [1:0]           ready_q,
  output logic                 rd_accept,
  output logic                 rd_stall,

  // Stage 1: request register
  output logic                 rd_s1_valid,
  output logic                 rd_s1_half,
  output logic                 rd_s1_col,
  output logic [ADDR_BITS-1:0] rd_s1_addr,

  // Stage 2: SRAM access flags for the next edge
  output logic [1:0]           rd_access_q,

  // Stage 3: half select in the banks
  output logic                 rd_s3_valid,
  output logic                 rd_s3_half,

  // Stage 4: de-skew crossbar
  output logic                 rd_s4_valid,
  output logic [2:0]           rd_s4_shift,

  output logic                 rd_rsp_valid,
  output logic                 active
);

  logic [2:0] s2_shift;
  logic [2:0] s3_shift;
  logic       rsp_valid_q;

  // Port
  assign rd_req_ready = (rd_req_half ? ready_q[1] : ready_q[0]) && rst_n;
  assign rd_accept = rd_req_valid && rd_req_ready;
  assign rd_stall = rd_req_valid && !rd_req_ready && rst_n;

  // Valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_s1_valid <= 1'b0;
      rd_access_q <= 2'b00;
      rd_s3_valid <= 1'b0;
      rd_s4_valid <= 1'b0;
      rsp_valid_q <= 1'b0;
    end else begin
      rd_s1_valid <= rd_accept;
      rd_access_q <= {rd_s1_valid && rd_s1_half, rd_s1_valid && !rd_s1_half};
      rd_s3_valid <= rd_access_q != 2'b00;
      rd_s4_valid <= rd_s3_valid;
      rsp_valid_q <= rd_s4_valid;
    end
  end

  // Request and shift
  // Row and column reads both de-skew by rd_req_addr[2:0] (the row r or the
  // word j), so the shift is carried from the request.
  always_ff @(posedge clk) begin
    if (rd_accept) begin
      rd_s1_half <= rd_req_half;
      rd_s1_col <= rd_req_col;
      rd_s1_addr <= rd_req_addr;
    end
    s2_shift <= rd_s1_addr[2:0];
    rd_s3_half <= rd_access_q[1];
    s3_shift <= s2_shift;
    rd_s4_shift <= s3_shift;
  end

  assign rd_rsp_valid = rsp_valid_q && rst_n;
  assign active = rd_s1_valid || (rd_access_q != 2'b00) || rd_s3_valid || rd_s4_valid || rsp_valid_q;

endmodule
