# TSU functional mode

set constraints [file dirname [info script]]
source /opt/signoff/sdc.tcl

# Clocks
source $constraints/../common/clk.sdc
source $constraints/../common/ring_clk.sdc
source $constraints/test_clk.sdc

# Select clk and ring_clk at every column and top clock mux, since scan_mode is low in functional mode
set_case_analysis 0 [get_ports scan_mode]

# Hold scan_en low for sign-off only. The implementation flow reads this file with scan_en free,
# so that the shift paths between scan flops get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
  set_case_analysis 0 [get_ports scan_en] ;# scan_en is low in functional mode
}

# Environment
source $constraints/../common/derate.sdc
source $constraints/environment.sdc

# Port budgets
set core_clock clk
set ring_clock ring_clk
set column_clocks {clk clk clk clk}
array set budget {node 400 north 450 link 550 ring 2250 scan 400}
set minimum_input 30

foreach clock {clk ring_clk} {
  set outside($clock) [at_mean_arrival $clock]
}

source $constraints/node_ports.sdc
source $constraints/request_ports.sdc
source $constraints/link_ports.sdc
source $constraints/ring_ports.sdc
source $constraints/reset_ports.sdc
source $constraints/ring_crossings.sdc

# Scan chains, west edge
source $constraints/scan_ports.sdc

# Cut every path from the scan inputs and to the scan outputs, and keep the ports' delays. scan_en is low in
# functional mode, which the testbench asserts, so a scan input reaches only SI pins that their scan muxes leave
# unselected, at the top's chain heads and inside the tiles, and a scan output carries a chain's last register,
# which nothing reads in this mode. The implementation flow, which leaves scan_en free, bounds them to a shift
# phase period instead, so that the chain heads stay constrained and no scan path is buffered for clk.
if {[info exists ::SIGNOFF_MODE]} {
  set_false_path -from [get_ports scan_in*] -to [get_clocks clk]
  set_false_path -to [get_ports scan_out*]
  # In a netlist with scan flops, chains 4 and 6 begin on ring master
  # registers, on ring_clk. Their scan inputs, timed against clk, carry
  # nothing in this mode; they are bounded to one ring_clk and shift phase
  # period, as the implementation flow bounds every scan port, without a
  # hold check. One clk period is too short for them: the west-edge input's
  # 400 ps budget and its wire to the ring master take about 1,280 ps at SS
  # (own flat timing on the pin buffer trial). Scan stitching makes these
  # paths, so the synthesized netlist has none.
  if {[llength [get_cells -quiet -hierarchical -filter {ref_name =~ SDFH*} *]] > 0} {
    set_max_delay -ignore_clock_latency 5000 -from [get_ports scan_in*] -to [get_clocks ring_clk]
    set_false_path -hold -from [get_ports scan_in*] -to [get_clocks ring_clk]
  }
} else {
  set_max_delay 5000 -from [get_ports scan_in*]
  set_max_delay 5000 -to [get_ports scan_out*]
}

# Scan enable in the implementation flow
if {![info exists ::SIGNOFF_MODE]} {
  set_input_delay {*}$outside(clk) -max 500 [get_ports scan_en]
  set_input_delay {*}$outside(clk) -min $minimum_input [get_ports scan_en]
  # Give the scan_en tree a shift phase period (five clk cycles) across the top. scan_en changes only
  # while test_clk is stopped, which the testbench asserts, so a functional-speed tree over 7,000 flops
  # and 390 um would only cost area. The ring_clk registers get the same 5 ns as a bound, since a
  # multicycle on their own 5 ns period would give them 25 ns.
  set_multicycle_path 5 -setup -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path 4 -hold -from [get_ports scan_en] -to [get_clocks clk]
  set_max_delay 5000 -from [get_ports scan_en] -to [get_clocks ring_clk]
  # scan_en changes only while test_clk is stopped, so it never lands in a shift_phase register within a cycle
  set_false_path -from [get_ports scan_en] -to [get_clocks test_clk]
}
