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

endmodule
