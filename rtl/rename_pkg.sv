// Sizes shared by the rename tile and the rename unit.
package rename_pkg;

  // GROUP
  localparam int SLOTS = 10;
  localparam int SRCS = 3;
  localparam int SRC_PORTS = SLOTS * SRCS;

  // REGISTERS AND TAGS
  localparam int REG_W = 6;                 // {class, index[4:0]}
  localparam int TAG_W = 9;
  localparam int ENTRY_W = TAG_W + 1;       // {known_zero, tag}
  localparam int NUM_TAGS = 512;
  localparam int TILES = 8;
  localparam int REGS_PER_TILE = 8;

  // CHECKPOINTS
  localparam int NUM_CHECKPOINTS = 22;
  localparam int CKPT_W = 5;

  // FREE LISTS
  localparam int FREE_BANKS = 16;
  localparam int BANK_W = NUM_TAGS / FREE_BANKS;
  localparam int READY_DEPTH = 40;

  // DISPATCH QUEUE
  localparam int QUEUE_DEPTH = 5;

  // SCAN
  localparam int TILE_SCAN_CHAINS = 2;
  localparam int TOP_SCAN_CHAINS = 6;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + TILES * TILE_SCAN_CHAINS;

  // AXI REGISTER MAP
  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_CHECKPOINT_LIMIT = 8'h04;
  localparam logic [7:0] ADDR_STALL_TAGS = 8'h08;
  localparam logic [7:0] ADDR_STALL_CHECKPOINTS = 8'h0C;
  localparam logic [7:0] ADDR_STALL_DISPATCH = 8'h10;
  localparam logic [7:0] ADDR_STATUS = 8'h14;

endpackage
