# Link end benches

source [file join [file dirname [info script]] sim_common.tcl]

proc usage {} {
  puts "usage: tclsh link_ends.tcl -work DIR \[-sources DIR\]"
  exit 2
}

set work ""
set sources rtl
foreach {option value} $argv {
  switch -- $option {
    -work    { set work $value }
    -sources { set sources $value }
    default  { usage }
  }
}
if { $work eq "" } {
  usage
}
file mkdir $work

# Build and run each bench, four-state
set failed {}
foreach module {spill_link_end fill_link_end} {
  set bench ${module}_tb
  puts "link_ends: $bench on $sources/$module.sv"
  if { [catch {
    run_logged $work/$bench.iverilog.log 300 iverilog -g2012 -s $bench -o $work/$bench.vvp \
      [need rtl/clock_gate.sv] [need $sources/$module.sv] [need tb/link_ends/$bench.sv]
    run_logged $work/$bench.log 300 vvp -n $work/$bench.vvp
  } message] } {
    puts "link_ends: $bench did not run ($message)"
    lappend failed $bench
    continue
  }

  # Show the bench's own lines and look for its verdict
  set output [read_file $work/$bench.log]
  foreach line [split $output "\n"] {
    if { [string match "$bench:*" $line] } {
      puts $line
    }
  }
  if { ![regexp -line "^$bench: PASS\$" $output] } {
    lappend failed $bench
  }
}

if { [llength $failed] } {
  puts "link_ends: FAIL ([join $failed { }])"
  exit 1
}
puts "link_ends: PASS"
