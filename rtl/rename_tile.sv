// Map-table tile for eight architectural registers of one class.
module rename_tile
  import rename_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,     // synchronized core reset
  input  logic [2:0]                     tile_id,   // tied off at the top

  // GROUP FROM STAGE A
  input  logic                           grp_valid,
  input  logic                           grp_load,  // early load enable for the input register
  input  logic [SRC_PORTS-1:0]           grp_src_valid,
  input  logic [SRC_PORTS*REG_W-1:0]     grp_src_reg,
  input  logic [SLOTS-1:0]               grp_dst_valid,
  input  logic [SLOTS*REG_W-1:0]         grp_dst_reg,
  input  logic [SLOTS*ENTRY_W-1:0]       grp_dst_entry,
  input  logic                           grp_checkpoint,
  input  logic [CKPT_W-1:0]              grp_checkpoint_id,

  // FLUSH
  input  logic                           restore_valid,
  input  logic                           restore_committed,
  input  logic [CKPT_W-1:0]              restore_checkpoint,

  // COMMITS
  input  logic [SLOTS-1:0]               commit_valid,
  input  logic [SLOTS*REG_W-1:0]         commit_reg,
  input  logic [SLOTS*ENTRY_W-1:0]       commit_entry,

  // RESULTS TO STAGE M
  output logic [SRC_PORTS*ENTRY_W-1:0]   res_src_entry,
  output logic [SLOTS*TAG_W-1:0]         res_old_tag,

  // SCAN
  input  logic                           scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0]    scan_in,
  output logic [TILE_SCAN_CHAINS-1:0]    scan_out
);

endmodule
