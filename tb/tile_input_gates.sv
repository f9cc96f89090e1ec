// TILE INPUT GATE PROBE
// The input gate's enable reaches no port, so a probe is bound into every
// instance of the kit's clock gate cell and picks out each tile's input gate
// by its own instance path, as the free list probe does. The probe follows
// the enable while the gate's clock is low, as the gate's latch does, so the
// bench reads at a rising edge the value that the gate used for it. A probe
// that samples on the falling edge of the gate's clock reads a stale enable
// in the cycle that wakes a tile, because the tile's root gate holds that
// clock low until the edge.
package tile_gate_probe;

  localparam int TILES = 8;

  int   input_gates [TILES];
  logic input_enable [TILES];

  function automatic bit has_text(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

endpackage

module tile_input_gate_probe (
  input logic clk,
  input logic enable
);

  int tile = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int t = 0; t < tile_gate_probe::TILES; t++)
      if (tile_gate_probe::has_text(path, $sformatf("u_tile_%0d.u_input_gate.u_icg.", t))) tile = t;
    if (tile >= 0) tile_gate_probe::input_gates[tile]++;
  end

  always @(clk or enable or tile)
    if (tile >= 0 && clk === 1'b0) tile_gate_probe::input_enable[tile] = enable;

endmodule

bind ICGx2_ASAP7_75t_L tile_input_gate_probe u_input_probe (.clk(CLK), .enable(ENA));
