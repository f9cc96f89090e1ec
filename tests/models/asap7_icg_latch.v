// Behavioural models of the ASAP7 clock gate and latches for simulation.

module icg_behaviour (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

  // An unknown enable still lets Icarus fire the gated flops on 0 to X, which
  // would hide it, so it is reported at every rising edge.
  always @(posedge CLK) begin
    if (enable_latched !== 1'b0 && enable_latched !== 1'b1) begin
      $display("UNKNOWN GATE %m");
    end
  end

endmodule

// A flop that samples on the edge that opens the latch takes the old value,
// as in silicon, because the latch output changes in the nonblocking region.
module latch_behaviour #(
  parameter OPEN_HIGH = 1
) (
  input      CLK,
  input      D,
  output reg Q
);

  always @(CLK or D) begin
    if (CLK === OPEN_HIGH[0]) begin
      Q <= D;
    end
  end

endmodule

module ICGx2_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  icg_behaviour u_model (
    .CLK  (CLK),
    .ENA  (ENA),
    .SE   (SE),
    .GCLK (GCLK)
  );

endmodule
