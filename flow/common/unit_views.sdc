# CLOCKS
# The chip applies its own uncertainty, derates and port drivers to the
# block's arcs, so the views carry none of them. A driving cell here would be
# counted into every arc of the model.
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name axi_clk -period 2222 -waveform {0 1111} [get_ports axi_clk]

# LOADS
set_load 3 [all_outputs]
