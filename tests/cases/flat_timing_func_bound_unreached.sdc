# Small flat timing case, functional mode, with a set_max_delay to an
# internal pin that no path from its start reaches: the timer warns that
# the pin is no valid endpoint and times nothing under the bound

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_input_delay 100 -clock clk [get_ports node_data*]
set_output_delay 100 -clock clk [get_ports req_data*]
set_max_delay 500 -from [get_ports spare] -to [get_pins column_clk_buffer/A]
