# TSU tile scan shift mode

set constraints [file dirname [info script]]
source /opt/signoff/sdc.tcl

# Clocks
source $constraints/scan_clk.sdc

# Shift through the scan inputs of every scan flop
# Sign-off leaves scan_en free and times its tree instead, at the end of this file.
if {![info exists ::SIGNOFF_MODE]} {
  set_case_analysis 1 [get_ports scan_en]
}

# Environment
source $constraints/../common/derate.sdc
source $constraints/environment.sdc

# Pin budgets
# Adjacent phases are one test_clk cycle (1250 ps) apart in shift, so a path to the top or to the next
# column's tile may get only that. The top side keeps its functional 250 ps of a core path, and a ring
# path is split in half. The tile's delays are the rest of the 5000 ps cycle.
set core_clock scan_clk
set ring_clock scan_clk
array set budget {core 4000 ring 4375 scan 2200}
set outside(scan_clk) [at_mean_arrival scan_clk]

source $constraints/core_ports.sdc
source $constraints/ring_ports.sdc
source $constraints/scan_ports.sdc

# Scan enable in sign-off
# The tile's own tree takes at most 1000 ps of the time that test_clk stays stopped after scan_en changes.
if {[info exists ::SIGNOFF_MODE]} {
  set scan_en_settle 1000
  set minimum_input 20
  source $constraints/../common/scan_enable.sdc
}
