# Scan clock

# Put one clock on both clock pins. In shift and capture the top feeds the tile's column phase to clk and ring_clk.
create_clock -name scan_clk -period 5000 -waveform {0 1250} [get_ports {clk ring_clk}]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]
