// Four-state reset check of rename_tile: every result is known after a minimum-length reset.
`timescale 1ps/1ps
module rename_tile_xprop_tb;
  import rename_pkg::*;

  localparam int CLK_HIGH_PS = 556;
  localparam int CLK_LOW_PS = 555;
  localparam int RESET_CYCLES = 4;        // minimum length of the core reset
  localparam int CHECK_CYCLES = 32;

  // PORTS
  logic                          clk = 1'b0;
  logic                          rst_n = 1'b0;
  logic [2:0]                    tile_id = '0;
  logic                          class_active = 1'b0;
  logic                          grp_valid = 1'b0;
  logic                          grp_load = 1'b0;
  logic [SRC_PORTS-1:0]          grp_src_valid = '0;
  logic [SRC_PORTS*REG_W-1:0]    grp_src_reg = '0;
  logic [SLOTS-1:0]              grp_dst_valid = '0;
  logic [SLOTS*REG_W-1:0]        grp_dst_reg = '0;
  logic [SLOTS*ENTRY_W-1:0]      grp_dst_entry = '0;
  logic                          grp_checkpoint = 1'b0;
  logic [CKPT_W-1:0]             grp_checkpoint_id = '0;
  logic                          restore_valid = 1'b0;
  logic                          restore_committed = 1'b0;
  logic [CKPT_W-1:0]             restore_checkpoint = '0;
  logic [SLOTS-1:0]              commit_valid = '0;
  logic [SLOTS*REG_W-1:0]        commit_reg = '0;
  logic [SLOTS*ENTRY_W-1:0]      commit_entry = '0;
  logic [SRC_PORTS*ENTRY_W-1:0]  res_src_entry;
  logic [SLOTS*TAG_W-1:0]        res_old_tag;
  logic                          scan_en = 1'b0;
  logic [TILE_SCAN_CHAINS-1:0]   scan_in = '0;
  logic [TILE_SCAN_CHAINS-1:0]   scan_out;

  rename_tile dut (.*);

  // CLOCK
  initial begin
    forever begin
      #CLK_LOW_PS clk = 1'b1;
      #CLK_HIGH_PS clk = 1'b0;
    end
  end

  // RESET
  initial begin
    $display("NOTE rst_n asserted from time 0 for %0d cycles, clock running, other inputs at 0", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("RELEASE rst_n %0t", $time);
  end

  // CHECKS
  // Each output is sampled at every falling edge of clk from the release.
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
      sample("res_src_entry", res_src_entry, SRC_PORTS*ENTRY_W, 1'b1);
      sample("res_old_tag", res_old_tag, SLOTS*TAG_W, 1'b1);
      sample("scan_out", scan_out, TILE_SCAN_CHAINS, 1'b1);
    end
  end

  initial begin
    wait (rst_n);
    repeat (CHECK_CYCLES) @(posedge clk);
    @(negedge clk);
    #1;
    $display("DONE %0t", $time);
    $finish;
  end

endmodule
