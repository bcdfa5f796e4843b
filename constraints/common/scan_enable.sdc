# Scan enable in shift and capture

# Time scan_en from its port to every sink
# scan_en changes only while test_clk is stopped, up to the scan budget after the last edge, and test_clk then
# stays stopped for scan_en_settle. The bound holds the whole tree to that, against each sink's next edge. A
# case analysis on scan_en would leave the tree untimed, and the timer times both inputs of a scan flop
# whatever its SE pin holds, since the kit's scan flops have no test view.
set_input_delay {*}$outside($core_clock) -max $budget(scan) [get_ports scan_en]
set_input_delay {*}$outside($core_clock) -min $minimum_input [get_ports scan_en]
set_max_delay [expr {$budget(scan) + $scan_en_settle}] -from [get_ports scan_en]
