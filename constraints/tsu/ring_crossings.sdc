# Crossings between clk and ring_clk

# The two clocks are asynchronous. At the top, the paths between them are the scan chains' steps
# between clk and ring_clk registers, which carry nothing while scan_en is low, and the core reset
# copies into the tiles' rst_n pins, which reach ring_clk registers in the tile only through the
# ring slave's synchronizer. Bound these paths to one clk period and drop their hold checks, as the
# tile does for its own crossings.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
