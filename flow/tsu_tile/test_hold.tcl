# tsu_tile hold repair for the test modes

source $::env(FLOW_COMMON)/setup.tcl
source [file dirname [info script]]/corners.tcl

# In shift and capture one clock drives both clock pins, so the paths
# between the core and ring trees are timed there and nowhere in the
# functional SDC, which takes the two clocks as asynchronous. Repair their
# hold on the capture constraints with scan_en free, which times the data
# and the scan inputs of every flop together.
set ::env(SDC_FILE) constraints/tsu_tile/capture.sdc
load_routed_stage 6_2_repair {slow fast}
unset_case_analysis [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_corner_slack {slow fast}

puts "step: repair hold"
repair_timing -hold -hold_margin 8 -max_buffer_percent 2 -verbose

# At the top the two clock pins do not rise together: two muxes and two
# legs feed them, and the 5% derate acts on the legs' uncommon part, which
# the tile alone does not see. On the make build from synthesis, flat
# timing found hold at -20.0 ps at FF in shift inside every tile, from the
# clk tree to the ring tree (node_count_snapshot to node_count_copy, +10.8
# ps in the tile alone). So the paths from the clk tree to the ring tree
# keep 25 ps more: a second repair times them with ring_clk 25 ps late and
# the ports' paths left out, since the port budgets count from a register
# of one tree. The other way the ring tree's registers already sit after
# the clk tree's. The sign-off constraints stay as the specification sets
# them; only the margin is the flow's.
set_clock_latency -source -late -clock scan_clk 25 [get_ports ring_clk]
set_false_path -hold -from [all_inputs -no_clocks]
set_false_path -hold -to [all_outputs]
estimate_parasitics -placement
puts "step: repair hold from the clk tree to the ring tree, ring_clk 25 ps late"
report_corner_slack {slow fast}
repair_timing -hold -hold_margin 8 -max_buffer_percent 1 -verbose

# Back to the sign-off constraints for the report
set_clock_latency -source -late -clock scan_clk 0 [get_ports ring_clk]
unset_path_exceptions -hold -from [all_inputs -no_clocks]
unset_path_exceptions -hold -to [all_outputs]
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_corner_slack {slow fast}
report_cell_shares
save_stage 6_cts
