# Scan clock

# Put one clock on both clock pins. In shift and capture the top feeds the tile's column phase to clk and ring_clk.
create_clock -name scan_clk -period 5000 -waveform {0 1250} [get_ports {clk ring_clk}]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# The top feeds clk and ring_clk from two muxes and two legs of its tree, so
# the two pins of a tile do not rise together. The tile holds every path
# between them with ring_clk up to 30 ps before or after clk: the legs'
# arrivals differ, and the 5% derate acts on their uncommon part, which the
# tile alone does not see (specification, clocking: test modes).
set_clock_latency -source -early -clock scan_clk -30 [get_ports ring_clk]
set_clock_latency -source -late -clock scan_clk 30 [get_ports ring_clk]
