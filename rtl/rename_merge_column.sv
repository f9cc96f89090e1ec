// One column of the result merge, joining a north and a south tile to the chain.
module rename_merge_column
  import rename_pkg::*;
(
  input  logic [SRC_PORTS*ENTRY_W+SLOTS*TAG_W-1:0] from_west,
  input  logic [SRC_PORTS*ENTRY_W+SLOTS*TAG_W-1:0] north,
  input  logic [SRC_PORTS*ENTRY_W+SLOTS*TAG_W-1:0] south,
  output logic [SRC_PORTS*ENTRY_W+SLOTS*TAG_W-1:0] to_east
);

  assign to_east = from_west | north | south;

endmodule
