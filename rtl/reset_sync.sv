// Two-flop synchronizer for an asynchronous active-low reset.
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  // No ASAP7 scan flop has an asynchronous reset, so both edges of the
  // reset are synchronized and the clock must run while it is asserted.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
  end

  assign rst_n_sync = stage2;

endmodule
