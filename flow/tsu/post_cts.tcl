# tsu repair after the clock tree

source $::env(FLOW_COMMON)/setup.tcl
source [file dirname [info script]]/corners.tcl

load_top_stage 6_1_clock_tree {slow fast}
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_corner_slack {slow fast}

# Repair setup at both corners, then hold with a margin for extraction
puts "step: repair setup"
# Tile inputs included, as at placement
set_max_transition 250 [current_design]
repair_design
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
# Hold with scan_en low, as sign-off times func. The scan flops' SI checks
# stay timed, because the Liberty gives them no condition on SE.
puts "step: repair hold"
set_case_analysis 0 [get_ports scan_en]
repair_hold_capped 8 40
unset_case_analysis [get_ports scan_en]

# A repair buffer over a tile must reach the nearest band, up to half a tile away
puts "step: detailed placement"
detailed_placement -max_displacement {50 50}
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_boundary_offsets {slow fast}
report_clock_tree {slow fast}
report_corner_slack {slow fast}
report_top_cell_shares
check_timing_setup

save_stage 6_2_repair
