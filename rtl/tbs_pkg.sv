// Shared sizes of the tile buffer
package tbs_pkg;

  // Geometry
  localparam int ROWS = 256;
  localparam int BANKS = 8;
  localparam int WORD_BITS = 128;
  localparam int ROW_BITS = BANKS * WORD_BITS;
  localparam int ADDR_BITS = 8;
  localparam int BANK_BITS = 3;
  localparam int MASK_BITS = ROW_BITS / 8;
  localparam int WORD_MASK_BITS = WORD_BITS / 8;
  localparam int TILE_BITS = 8;

  // Sizing
  localparam int FILL_QUEUE_DEPTH = 18;
  localparam int SCAN_CHAINS = 40;

  // Half states as seen in STATUS
  localparam logic [1:0] HALF_FILLING = 2'd0;
  localparam logic [1:0] HALF_OFFERED = 2'd1;
  localparam logic [1:0] HALF_READING = 2'd2;

endpackage
