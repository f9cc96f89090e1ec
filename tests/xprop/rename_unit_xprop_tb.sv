// Four-state reset check of rename_unit: no control output is unknown after minimum-length resets.
`timescale 1ps/1ps
module rename_unit_xprop_tb;
  import rename_pkg::*;

  localparam int CLK_HIGH_PS = 556;
  localparam int CLK_LOW_PS = 555;
  localparam int RESET_CYCLES = 4;        // minimum length of each reset, in cycles of its own clock
  localparam int CHECK_CYCLES = 64;

  // PORTS
  logic                        clk = 1'b0;
  logic                        rst_n = 1'b0;
  logic                        axi_clk = 1'b0;
  logic                        axi_rst_n = 1'b0;
  logic                        dec_valid = 1'b0;
  logic                        dec_ready;
  logic [SLOTS-1:0]            dec_slot_valid = '0;
  logic [SRC_PORTS-1:0]        dec_src_valid = '0;
  logic [SRC_PORTS*REG_W-1:0]  dec_src_reg = '0;
  logic [SLOTS-1:0]            dec_dst_valid = '0;
  logic [SLOTS*REG_W-1:0]      dec_dst_reg = '0;
  logic [SLOTS-1:0]            dec_zero_idiom = '0;
  logic [SLOTS-1:0]            dec_move_idiom = '0;
  logic                        dec_checkpoint = 1'b0;
  logic                        dispatch_valid;
  logic                        dispatch_ready = 1'b0;
  logic                        dispatch_squashed;
  logic [SLOTS-1:0]            dispatch_slot_valid;
  logic [SRC_PORTS*TAG_W-1:0]  dispatch_src_tag;
  logic [SRC_PORTS-1:0]        dispatch_src_zero;
  logic [SLOTS-1:0]            dispatch_dst_valid;
  logic [SLOTS*TAG_W-1:0]      dispatch_dst_tag;
  logic [SLOTS*TAG_W-1:0]      dispatch_old_tag;
  logic [SLOTS-1:0]            dispatch_zero_idiom;
  logic [SLOTS-1:0]            dispatch_move_idiom;
  logic                        dispatch_checkpoint;
  logic [CKPT_W-1:0]           dispatch_checkpoint_id;
  logic [SLOTS-1:0]            retire_valid = '0;
  logic [SLOTS-1:0]            retire_squash = '0;
  logic [SLOTS*REG_W-1:0]      retire_reg = '0;
  logic [SLOTS*TAG_W-1:0]      retire_tag = '0;
  logic [SLOTS-1:0]            retire_zero = '0;
  logic [SLOTS*TAG_W-1:0]      retire_free_tag = '0;
  logic                        retire_checkpoint = 1'b0;
  logic                        flush_valid = 1'b0;
  logic                        flush_committed = 1'b0;
  logic [CKPT_W-1:0]           flush_checkpoint = '0;
  logic                        s_axi_awvalid = 1'b0;
  logic                        s_axi_awready;
  logic [7:0]                  s_axi_awaddr = '0;
  logic                        s_axi_wvalid = 1'b0;
  logic                        s_axi_wready;
  logic [31:0]                 s_axi_wdata = '0;
  logic [3:0]                  s_axi_wstrb = '0;
  logic                        s_axi_bvalid;
  logic                        s_axi_bready = 1'b0;
  logic [1:0]                  s_axi_bresp;
  logic                        s_axi_arvalid = 1'b0;
  logic                        s_axi_arready;
  logic [7:0]                  s_axi_araddr = '0;
  logic                        s_axi_rvalid;
  logic                        s_axi_rready = 1'b0;
  logic [31:0]                 s_axi_rdata;
  logic [1:0]                  s_axi_rresp;
  logic                        scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]      scan_in = '0;
  logic [SCAN_CHAINS-1:0]      scan_out;

  rename_unit dut (.*);

  // CLOCKS
  // Both clocks are driven from one loop so that their rising edges fall in
  // the same time step, as at the block pins.
  initial begin
    forever begin
      #CLK_LOW_PS clk = 1'b1;
      axi_clk = !axi_clk;
      #CLK_HIGH_PS clk = 1'b0;
    end
  end

  // RESETS
  // Both start asserted with every flop unknown and are released after
  // their minimum lengths, at a falling edge of clk.
  initial begin
    $display("NOTE both resets asserted from time 0 for %0d cycles of their own clocks, clocks running, other inputs at 0",
             RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("RELEASE rst_n %0t", $time);
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge axi_clk);
    @(negedge clk);
    axi_rst_n = 1'b1;
    $display("RELEASE axi_rst_n %0t", $time);
  end

  // CHECKS
  // Each output is sampled at every falling edge of clk from the release of
  // the reset of its domain. Payload is counted only while its valid is low.
  task automatic sample(input string name, input logic [511:0] value, input int width, input logic valid);
    int unknown_bits;
    unknown_bits = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) unknown_bits++;
    end
    $display("SAMPLE %s %0d %0d %0d %0t", name, valid, unknown_bits, width, $time);
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      sample("dec_ready", dec_ready, 1, 1'b1);
      sample("dispatch_valid", dispatch_valid, 1, 1'b1);
      sample("dispatch_squashed", dispatch_squashed, 1, 1'b1);
      sample("dispatch_slot_valid", dispatch_slot_valid, SLOTS, dispatch_valid);
      sample("dispatch_src_tag", dispatch_src_tag, SRC_PORTS*TAG_W, dispatch_valid);
      sample("dispatch_src_zero", dispatch_src_zero, SRC_PORTS, dispatch_valid);
      sample("dispatch_dst_valid", dispatch_dst_valid, SLOTS, dispatch_valid);
      sample("dispatch_dst_tag", dispatch_dst_tag, SLOTS*TAG_W, dispatch_valid);
      sample("dispatch_old_tag", dispatch_old_tag, SLOTS*TAG_W, dispatch_valid);
      sample("dispatch_zero_idiom", dispatch_zero_idiom, SLOTS, dispatch_valid);
      sample("dispatch_move_idiom", dispatch_move_idiom, SLOTS, dispatch_valid);
      sample("dispatch_checkpoint", dispatch_checkpoint, 1, dispatch_valid);
      sample("dispatch_checkpoint_id", dispatch_checkpoint_id, CKPT_W, dispatch_valid);
      sample("scan_out", scan_out, SCAN_CHAINS, 1'b1);
    end
    if (axi_rst_n) begin
      sample("s_axi_awready", s_axi_awready, 1, 1'b1);
      sample("s_axi_wready", s_axi_wready, 1, 1'b1);
      sample("s_axi_arready", s_axi_arready, 1, 1'b1);
      sample("s_axi_bvalid", s_axi_bvalid, 1, 1'b1);
      sample("s_axi_rvalid", s_axi_rvalid, 1, 1'b1);
      sample("s_axi_bresp", s_axi_bresp, 2, s_axi_bvalid);
      sample("s_axi_rdata", s_axi_rdata, 32, s_axi_rvalid);
      sample("s_axi_rresp", s_axi_rresp, 2, s_axi_rvalid);
    end
  end

  initial begin
    wait (rst_n && axi_rst_n);
    repeat (CHECK_CYCLES) @(posedge clk);
    @(negedge clk);
    #1;
    $display("DONE %0t", $time);
    $finish;
  end

endmodule
