# Crossings from clk to ring_clk

# The two clocks are asynchronous. At the top, the paths from clk to ring_clk are the core reset
# copies into the tiles' rst_n pins, which reach ring_clk registers in the tile only through the ring
# slave's synchronizer, and scan steps from clk to ring_clk registers, which carry nothing while
# scan_en is low. Bound them to one clk period and drop their hold checks, as the tile does for its
# own crossings. The paths from ring_clk to clk are scan steps only, which exist once the chains are
# stitched, so they stay timed as synchronous paths, which is no looser than the bound.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
