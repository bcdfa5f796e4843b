# TSU scan shift mode

set constraints [file dirname [info script]]
source /opt/signoff/sdc.tcl

# Clocks
# Phase k rises one test_clk cycle after phase k-1 and stays high for one test_clk cycle in four.
source $constraints/test_clk.sdc
set phase_name shift_phase
set phase_edges {{1 3 9} {3 5 11} {5 7 13} {7 9 15}}
source $constraints/phase_clocks.sdc

# Select the phase clocks at every column and top clock mux
set_case_analysis 1 [get_ports scan_mode]

# Shift through the scan inputs of every scan flop, and the ring in shift_phase
# Sign-off leaves scan_en free and times its tree instead, at the end of this file.
if {![info exists ::SIGNOFF_MODE]} {
  set_case_analysis 1 [get_ports scan_en]
}

# Environment
source $constraints/../common/derate.sdc
source $constraints/environment.sdc

# Port budgets
# The tester drives every port in shift and capture, so each takes the tester's 2 ns on its phase.
set core_clock shift_phase0
set ring_clock shift_phase0
set column_clocks {shift_phase0 shift_phase1 shift_phase2 shift_phase3}
array set budget {node 2000 north 2000 link 2000 ring 2000 scan 2000}
set minimum_input 30

foreach clock $column_clocks {
  set outside($clock) [at_mean_arrival $clock]
}

source $constraints/node_ports.sdc
source $constraints/request_ports.sdc
source $constraints/link_ports.sdc
source $constraints/ring_ports.sdc
source $constraints/reset_ports.sdc
source $constraints/scan_ports.sdc

# Ring return into the ring master
# Cut the paths from tile 7's ring outputs into the D pins of the ring master's port registers. Tile 7 launches
# on phase 3 and these registers capture on phase 0, one test_clk cycle later, but every one of them is a scan
# flop whose SE is scan_en, with no clock gate, so in shift each takes its SI and never the word from tile 7.
# The top's scan shift simulation shows it: with tile 7's chains shifting random data through its ring outputs,
# every register of the ring master matches its place in the chain map.
set_false_path -through [get_pins {u_tile7/ring_out_valid u_tile7/ring_out_data*}] -to [get_pins {u_ring_master/port_out_*/D}]

# Scan enable in sign-off
# The whole tree, the tiles' own included, settles within the 5000 ps that test_clk stays stopped after
# scan_en changes. scan_en changes no sooner than 2 ns after the last test_clk edge, which is over 1000 ps
# after that edge reaches the registers, so the tree needs no hold buffers.
if {[info exists ::SIGNOFF_MODE]} {
  set scan_en_mode shift
  set scan_en_settle 5000
  set minimum_input 1000
  source $constraints/../common/scan_enable.sdc
  source $constraints/phase_select.sdc
}
