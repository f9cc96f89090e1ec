// TILE ROOT GATE PROBE
// The root gate and the gates below it reach no port, so a probe is bound
// into every instance of the kit's clock gate cell and sorts the gates of
// each tile by instance path, as the input gate probe does. A probe follows
// its enable while the gate's clock is low, as the gate's latch does, so
// the bench reads at a rising edge of clk the value that the gate used for
// it. A gate below a closed root sees no clock at all, and its latch then
// follows the enable for the whole cycle.
package tile_root_probe;

  localparam int TILES = 8;
  localparam int GATES = 64;                  // gates below the root, at most

  int               root_gates [TILES];
  int               id_gates [TILES];
  int               other_gates [TILES];
  logic             root_enable [TILES];
  logic [GATES-1:0] other_enable [TILES];     // every gate below the root but the checkpoint ID gate
  string            other_name [TILES][GATES];

  function automatic int find_text(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return i;
    return -1;
  endfunction

  function automatic bit has_text(string text, string part);
    return find_text(text, part) >= 0;
  endfunction

  // The part of a probe's path between the tile and the gate's cell.
  function automatic string gate_name(string path, string tile_part);
    int first;
    int last;
    first = find_text(path, tile_part) + tile_part.len();
    last = find_text(path, ".u_icg.");
    if (first < tile_part.len() || last <= first) return path;
    return path.substr(first, last - 1);
  endfunction

endpackage

module tile_root_gate_probe (
  input logic clk,
  input logic enable
);

  localparam int ROOT = 0;
  localparam int CHECKPOINT_ID = 1;
  localparam int OTHER = 2;

  int tile = -1;
  int kind = -1;
  int index = -1;

  initial begin
    string path;
    string tile_part;
    path = $sformatf("%m");
    for (int t = 0; t < tile_root_probe::TILES; t++) begin
      tile_part = $sformatf("u_tile_%0d.", t);
      if (tile_root_probe::has_text(path, tile_part)) tile = t;
    end
    if (tile >= 0) begin
      tile_part = $sformatf("u_tile_%0d.", tile);
      if (tile_root_probe::has_text(path, "u_root_gate.u_icg.")) begin
        kind = ROOT;
        tile_root_probe::root_gates[tile]++;
      end else if (tile_root_probe::has_text(path, "u_checkpoint_id_gate.u_icg.")) begin
        kind = CHECKPOINT_ID;
        tile_root_probe::id_gates[tile]++;
      end else begin
        kind = OTHER;
        index = tile_root_probe::other_gates[tile]++;
        if (index < tile_root_probe::GATES)
          tile_root_probe::other_name[tile][index] = tile_root_probe::gate_name(path, tile_part);
        else
          index = -1;
      end
    end
  end

  always @(clk or enable or kind)
    if (clk === 1'b0) begin
      if (kind == ROOT) tile_root_probe::root_enable[tile] = enable;
      if (kind == OTHER && index >= 0) tile_root_probe::other_enable[tile][index] = enable;
    end

endmodule

bind ICGx2_ASAP7_75t_L tile_root_gate_probe u_root_probe (.clk(CLK), .enable(ENA));
