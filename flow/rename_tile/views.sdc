# CLOCK
# The top applies its own uncertainty and port drivers to the tile's arcs,
# and its own derates to the clock-to-output arcs, so the model is written
# without them. views.tcl sets the transitions and, for the input checks
# alone, the tile's derates. A driving cell here would be counted into every
# arc of the model.
create_clock -name clk -period 1111 [get_ports clk]

# LOADS
set_load 3 [all_outputs]
