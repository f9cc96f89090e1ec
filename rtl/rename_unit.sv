// Ten-wide register rename unit with eight map-table tiles.
module rename_unit
  import rename_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         axi_clk,
  input  logic                         axi_rst_n,

  // DECODE GROUP IN
  input  logic                         dec_valid,
  output logic                         dec_ready,
  input  logic [SLOTS-1:0]             dec_slot_valid,
  input  logic [SRC_PORTS-1:0]         dec_src_valid,
  input  logic [SRC_PORTS*REG_W-1:0]   dec_src_reg,
  input  logic [SLOTS-1:0]             dec_dst_valid,
  input  logic [SLOTS*REG_W-1:0]       dec_dst_reg,
  input  logic [SLOTS-1:0]             dec_zero_idiom,
  input  logic [SLOTS-1:0]             dec_move_idiom,
  input  logic                         dec_checkpoint,

  // DISPATCH OUT
  output logic                         dispatch_valid,
  input  logic                         dispatch_ready,
  output logic                         dispatch_squashed,
  output logic [SLOTS-1:0]             dispatch_slot_valid,
  output logic [SRC_PORTS*TAG_W-1:0]   dispatch_src_tag,
  output logic [SRC_PORTS-1:0]         dispatch_src_zero,
  output logic [SLOTS-1:0]             dispatch_dst_valid,
  output logic [SLOTS*TAG_W-1:0]       dispatch_dst_tag,
  output logic [SLOTS*TAG_W-1:0]       dispatch_old_tag,
  output logic [SLOTS-1:0]             dispatch_zero_idiom,
  output logic [SLOTS-1:0]             dispatch_move_idiom,
  output logic                         dispatch_checkpoint,
  output logic [CKPT_W-1:0]            dispatch_checkpoint_id,

  // RETIRE IN
  input  logic [SLOTS-1:0]             retire_valid,
  input  logic [SLOTS-1:0]             retire_squash,
  input  logic [SLOTS*REG_W-1:0]       retire_reg,
  input  logic [SLOTS*TAG_W-1:0]       retire_tag,
  input  logic [SLOTS-1:0]             retire_zero,
  input  logic [SLOTS*TAG_W-1:0]       retire_free_tag,
  input  logic                         retire_checkpoint,

  // FLUSH IN
  input  logic                         flush_valid,
  input  logic                         flush_committed,
  input  logic [CKPT_W-1:0]            flush_checkpoint,

  // AXI4-LITE
  input  logic                         s_axi_awvalid,
  output logic                         s_axi_awready,
  input  logic [7:0]                   s_axi_awaddr,
  input  logic                         s_axi_wvalid,
  output logic                         s_axi_wready,
  input  logic [31:0]                  s_axi_wdata,
  input  logic [3:0]                   s_axi_wstrb,
  output logic                         s_axi_bvalid,
  input  logic                         s_axi_bready,
  output logic [1:0]                   s_axi_bresp,
  input  logic                         s_axi_arvalid,
  output logic                         s_axi_arready,
  input  logic [7:0]                   s_axi_araddr,
  output logic                         s_axi_rvalid,
  input  logic                         s_axi_rready,
  output logic [31:0]                  s_axi_rdata,
  output logic [1:0]                   s_axi_rresp,

  // SCAN
  input  logic                         scan_en,
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  output logic [SCAN_CHAINS-1:0]       scan_out
);

endmodule
