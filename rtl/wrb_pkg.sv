package wrb_pkg;

  // warp and bus sizes
  localparam int LANES        = 32;
  localparam int SLOTS        = 64;
  localparam int SLOT_BITS    = 6;
  localparam int LANE_BITS    = 5;
  localparam int BUS_LANES    = 16;
  localparam int PAYLOAD_BITS = 128;

  // partitions
  localparam int PARTS        = 8;
  localparam int POSITIONS    = 4;
  localparam int POS_BITS     = 2;

  // staging entries per position, 2 to 4
  localparam int STAGE_DEPTH  = 3;
  localparam int OCC_BITS     = $clog2(STAGE_DEPTH + 1);

  // scan chains
  localparam int PART_CHAINS  = 14;
  localparam int TOP_CHAINS   = 20;
  localparam int REG_CHAINS   = 1;
  localparam int SCAN_CHAINS  = PARTS * PART_CHAINS + TOP_CHAINS + REG_CHAINS;

  // register map, word addresses
  localparam logic [7:0] REG_CTRL       = 8'h00;
  localparam logic [7:0] REG_HELD       = 8'h01;
  localparam logic [7:0] REG_WAITING    = 8'h02;
  localparam logic [7:0] REG_ERRORS     = 8'h03;

endpackage
