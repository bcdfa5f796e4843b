# tsu_tile registers on each clock pin and their mean clock latency

source $::env(FLOW_COMMON)/setup.tcl
source [file dirname [info script]]/corners.tcl

# The registers behind each of the tile's clock pins in func, and their mean
# clock latency from the pin at each corner on the extracted tile, counted
# as the port budgets count them (the SDC's at_mean_arrival: clock gates
# left out, each register midway between its early and late arrival). The
# top's mend round weighs each tile clock pin by these when it estimates
# the mean clock arrival over every register of the block, the tiles' own
# among them, from which flat timing counts the port budgets. The clocks
# are the ports' own, so the corners can share a session.
set database $::env(TILE_DB)
set output $::env(TILE_REGISTERS)
set corners {slow typical fast}
read_corner_liberty $corners
read_db $database
# Clock pins undriven, as in the timing views: the top's tree drives them,
# and its arrival at a pin already holds that driver's delay
set ::tile_timing_view 1
set ::clock_tree_built 1
read_constraints
set spef [file rootname $database].spef
if { ![file exists $spef] } {
  error "missing $spef"
}
read_spef $spef
set_clock_latency -source 0 [all_clocks]

set lines {}
foreach clock_pin {clk ring_clk} {
  lassign [::clock_arrival::measure $clock_pin] name pins means
  set count [dict size $pins]
  if { $count == 0 } {
    error "no register counted on $clock_pin in $database"
  }
  set line "$clock_pin $count"
  foreach corner $corners {
    if { ![dict exists $means $corner] } {
      error "no mean latency of $clock_pin at $corner"
    }
    append line [format " %s %.2f" $corner [sta::time_sta_ui [dict get $means $corner]]]
  }
  lappend lines $line
  puts "step: $line"
}
set file [open $output w]
puts $file [join $lines "\n"]
close $file
puts "step: wrote $output"
