# TSU scan capture mode

set constraints [file dirname [info script]]
source /opt/signoff/sdc.tcl

# Clocks
# Every phase rises on the same test_clk edge, one cycle in four.
source $constraints/test_clk.sdc
set phase_name capture_phase
set phase_edges {{1 3 9} {1 3 9} {1 3 9} {1 3 9}}
source $constraints/phase_clocks.sdc

# Select the phase clocks at every column and top clock mux
set_case_analysis 1 [get_ports scan_mode]

# Capture through the data inputs of every scan flop, and the capture counter in shift_phase
# Sign-off leaves scan_en free and times its tree instead, at the end of this file.
if {![info exists ::SIGNOFF_MODE]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Environment
source $constraints/../common/derate.sdc
source $constraints/environment.sdc

# Port budgets
# The tester drives every port in shift and capture, so each takes the tester's 2 ns on its phase.
set core_clock capture_phase0
set ring_clock capture_phase0
set column_clocks {capture_phase0 capture_phase1 capture_phase2 capture_phase3}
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

# Scan enable in sign-off
# The whole tree, the tiles' own included, settles within the 5000 ps that test_clk stays stopped after
# scan_en changes. scan_en changes no sooner than 2 ns after the last test_clk edge, which is over 1000 ps
# after that edge reaches the registers, so the tree needs no hold buffers.
if {[info exists ::SIGNOFF_MODE]} {
  set scan_en_mode capture
  set scan_en_settle 5000
  set minimum_input 1000
  source $constraints/../common/scan_enable.sdc
  source $constraints/phase_select.sdc
}
