# Phase source select

# Hold each phase mux on its mode's source in place of a case analysis on scan_en, and time scan_en to the
# mux's select pins. Both sources are test_clk registers, so with both open the timer could take a launch
# and a capture edge of one phase through different sources. The select pins change only while test_clk is
# stopped, so they are no clock path either.
set phase_muxes [get_cells u_shift_phase/u_phase_mux*/u_mux]
set_max_delay [expr {$budget(scan) + $scan_en_settle}] -from [get_ports scan_en] \
  -to [get_pins -of_objects $phase_muxes -filter "lib_pin_name =~ ?1"]
set_disable_timing -from A1 -to Y $phase_muxes ;# select, inverted
set_disable_timing -from B1 -to Y $phase_muxes ;# select
if {$scan_en_mode eq "shift"} {
  set_disable_timing -from A2 -to Y $phase_muxes ;# capture pulse, unselected in shift
} else {
  set_disable_timing -from B2 -to Y $phase_muxes ;# shift ring, unselected in capture
}
