include = "signoff/rename_unit.limits.toml"
design = "designs/rename_unit.json"

# axi_clk is clk divided by two outside the block, with rising edges aligned
# at the pins, and the SDC times the crossings between them.
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/rename_unit/results/1_synth.v"
odb = "build/rename_unit/results/6_final.odb"
gds = "build/rename_unit/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/rename_unit/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rename_unit/shift.sdc"]

[[macro]]
name = "rename_tile"
lef = "build/rename_tile/views/rename_tile.lef"
gds = "build/rename_tile/results/6_final.gds"
lib = { slow = "build/rename_tile/views/rename_tile_slow.lib", fast = "build/rename_tile/views/rename_tile_fast.lib", typical = "build/rename_tile/views/rename_tile_typical.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset from outside, taken into clk by the two flops of u_core_reset"

[[crossing]]
scheme = "synchroniser"
from = ["axi_rst_n"]
modes = ["func"]
reason = "asynchronous AXI reset from outside, taken into axi_clk by the two flops of u_axi_reset"

# FREE LIST CLOCK GATES
# The list clock enables reach no port, so this build of the bench binds a
# probe into the kit's clock gate cells and checks the list gates in the
# three power runs. The bench's own runs, the netlist runs and the power flow
# build it without the probe.
[[extra_bench]]
top = "rename_unit_tb"
files = ["tb/free_list_gates.sv", "tb/rename_unit_tb.sv"]
defines = ["FREE_LIST_GATES"]
plusargs = ["+test=workload", "+test=idle", "+test=intonly"]

# TILE ROOT CLOCK GATES
# The tiles' root gates are woken by the top, and neither they nor the gates
# below them reach a port, so this build binds the tile's root gate probe
# into the clock gate cells and checks every tile in the same runs as the
# tile's own configuration does.
[[extra_bench]]
top = "rename_unit_tb"
files = ["tb/tile_root_gates.sv", "tb/rename_unit_tb.sv"]
defines = ["TILE_ROOT_GATES"]
plusargs = [
  "+test=workload",
  "+test=idle",
  "+test=intonly",
  "+test=directed",
  "+test=flush +seed=1",
  "+test=backpressure +seed=2",
  "+test=exhaust +seed=3",
  "+test=retire +seed=4",
  "+test=reset_core +seed=5",
  "+test=reset_axi +seed=6",
  "+test=reset_both +seed=7",
  "+test=axi +seed=8",
]

# SCAN
# The placement stage swaps every flop of the top for SDFH and stitches its
# own chains 16 to 21 by location, so those six scan outputs, which the RTL
# ties low, are rewired in the layout. Chains 0 to 15 run through the tiles
# and are wired in the RTL.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]", "scan_out[20]", "scan_out[21]"]
stage = "layout"
reason = "scan flops are swapped in and chains 16 to 21 are stitched after global placement"

# Points on the M9 straps under each 16 um bump pad of the 50 um bump array.
# The grid stage writes them and stops when these differ.
[power]
sources.VDD = [
  ["M9", 23.080, 39.040],
  ["M9", 23.080, 45.040],
  ["M9", 23.080, 51.040],
  ["M9", 31.080, 39.040],
  ["M9", 31.080, 45.040],
  ["M9", 31.080, 51.040],
  ["M9", 127.080, 39.040],
  ["M9", 127.080, 45.040],
  ["M9", 127.080, 51.040],
  ["M9", 135.080, 39.040],
  ["M9", 135.080, 45.040],
  ["M9", 135.080, 51.040],
  ["M9", 223.080, 39.040],
  ["M9", 223.080, 45.040],
  ["M9", 223.080, 51.040],
  ["M9", 231.080, 39.040],
  ["M9", 231.080, 45.040],
  ["M9", 231.080, 51.040],
  ["M9", 327.080, 39.040],
  ["M9", 327.080, 45.040],
  ["M9", 327.080, 51.040],
  ["M9", 335.080, 39.040],
  ["M9", 335.080, 45.040],
  ["M9", 335.080, 51.040],
  ["M9", 423.080, 39.040],
  ["M9", 423.080, 45.040],
  ["M9", 423.080, 51.040],
  ["M9", 431.080, 39.040],
  ["M9", 431.080, 45.040],
  ["M9", 431.080, 51.040],
  ["M9", 79.080, 89.040],
  ["M9", 79.080, 95.040],
  ["M9", 79.080, 101.040],
  ["M9", 87.080, 89.040],
  ["M9", 87.080, 95.040],
  ["M9", 87.080, 101.040],
  ["M9", 175.080, 89.040],
  ["M9", 175.080, 95.040],
  ["M9", 175.080, 101.040],
  ["M9", 183.080, 89.040],
  ["M9", 183.080, 95.040],
  ["M9", 183.080, 101.040],
  ["M9", 279.080, 89.040],
  ["M9", 279.080, 95.040],
  ["M9", 279.080, 101.040],
  ["M9", 287.080, 89.040],
  ["M9", 287.080, 95.040],
  ["M9", 287.080, 101.040],
  ["M9", 375.080, 89.040],
  ["M9", 375.080, 95.040],
  ["M9", 375.080, 101.040],
  ["M9", 383.080, 89.040],
  ["M9", 383.080, 95.040],
  ["M9", 383.080, 101.040],
  ["M9", 23.080, 139.040],
  ["M9", 23.080, 145.040],
  ["M9", 23.080, 151.040],
  ["M9", 31.080, 139.040],
  ["M9", 31.080, 145.040],
  ["M9", 31.080, 151.040],
  ["M9", 127.080, 139.040],
  ["M9", 127.080, 145.040],
  ["M9", 127.080, 151.040],
  ["M9", 135.080, 139.040],
  ["M9", 135.080, 145.040],
  ["M9", 135.080, 151.040],
  ["M9", 223.080, 139.040],
  ["M9", 223.080, 145.040],
  ["M9", 223.080, 151.040],
  ["M9", 231.080, 139.040],
  ["M9", 231.080, 145.040],
  ["M9", 231.080, 151.040],
  ["M9", 327.080, 139.040],
  ["M9", 327.080, 145.040],
  ["M9", 327.080, 151.040],
  ["M9", 335.080, 139.040],
  ["M9", 335.080, 145.040],
  ["M9", 335.080, 151.040],
  ["M9", 423.080, 139.040],
  ["M9", 423.080, 145.040],
  ["M9", 423.080, 151.040],
  ["M9", 431.080, 139.040],
  ["M9", 431.080, 145.040],
  ["M9", 431.080, 151.040],
]
sources.VSS = [
  ["M9", 75.080, 39.040],
  ["M9", 75.080, 45.040],
  ["M9", 75.080, 51.040],
  ["M9", 83.080, 39.040],
  ["M9", 83.080, 45.040],
  ["M9", 83.080, 51.040],
  ["M9", 179.080, 39.040],
  ["M9", 179.080, 45.040],
  ["M9", 179.080, 51.040],
  ["M9", 187.080, 39.040],
  ["M9", 187.080, 45.040],
  ["M9", 187.080, 51.040],
  ["M9", 275.080, 39.040],
  ["M9", 275.080, 45.040],
  ["M9", 275.080, 51.040],
  ["M9", 283.080, 39.040],
  ["M9", 283.080, 45.040],
  ["M9", 283.080, 51.040],
  ["M9", 379.080, 39.040],
  ["M9", 379.080, 45.040],
  ["M9", 379.080, 51.040],
  ["M9", 387.080, 39.040],
  ["M9", 387.080, 45.040],
  ["M9", 387.080, 51.040],
  ["M9", 27.080, 89.040],
  ["M9", 27.080, 95.040],
  ["M9", 27.080, 101.040],
  ["M9", 35.080, 89.040],
  ["M9", 35.080, 95.040],
  ["M9", 35.080, 101.040],
  ["M9", 123.080, 89.040],
  ["M9", 123.080, 95.040],
  ["M9", 123.080, 101.040],
  ["M9", 131.080, 89.040],
  ["M9", 131.080, 95.040],
  ["M9", 131.080, 101.040],
  ["M9", 227.080, 89.040],
  ["M9", 227.080, 95.040],
  ["M9", 227.080, 101.040],
  ["M9", 235.080, 89.040],
  ["M9", 235.080, 95.040],
  ["M9", 235.080, 101.040],
  ["M9", 323.080, 89.040],
  ["M9", 323.080, 95.040],
  ["M9", 323.080, 101.040],
  ["M9", 331.080, 89.040],
  ["M9", 331.080, 95.040],
  ["M9", 331.080, 101.040],
  ["M9", 427.080, 89.040],
  ["M9", 427.080, 95.040],
  ["M9", 427.080, 101.040],
  ["M9", 435.080, 89.040],
  ["M9", 435.080, 95.040],
  ["M9", 435.080, 101.040],
  ["M9", 75.080, 139.040],
  ["M9", 75.080, 145.040],
  ["M9", 75.080, 151.040],
  ["M9", 83.080, 139.040],
  ["M9", 83.080, 145.040],
  ["M9", 83.080, 151.040],
  ["M9", 179.080, 139.040],
  ["M9", 179.080, 145.040],
  ["M9", 179.080, 151.040],
  ["M9", 187.080, 139.040],
  ["M9", 187.080, 145.040],
  ["M9", 187.080, 151.040],
  ["M9", 275.080, 139.040],
  ["M9", 275.080, 145.040],
  ["M9", 275.080, 151.040],
  ["M9", 283.080, 139.040],
  ["M9", 283.080, 145.040],
  ["M9", 283.080, 151.040],
  ["M9", 379.080, 139.040],
  ["M9", 379.080, 145.040],
  ["M9", 379.080, 151.040],
  ["M9", 387.080, 139.040],
  ["M9", 387.080, 145.040],
  ["M9", 387.080, 151.040],
]

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register port answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "the registers are word-aligned and take byte lane 0 only, as the interface specification gives"
