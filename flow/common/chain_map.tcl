# Scan chain map

source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/scan_trace.tcl
set stage [expr { [info exists ::env(CHAIN_STAGE)] ? $::env(CHAIN_STAGE) : "placed" }]
read_db $build_dir/$stage.odb

set chains [trace_scan_chains]
set segments [trace_block_segments]
set path $build_dir/[expr { $stage eq "placed" ? "" : "${stage}_" }]chain_map.csv
set file [open $path w]
puts $file "chain,order,register,instance"
foreach chain [lsort -integer [dict keys $chains]] {
  set order 0
  foreach inst [dict get $chains $chain flops] {
    set name [string map {\\[ [ \\] ]} [$inst getName]]
    regsub {\$_.*$} $name "" register
    puts $file "$chain,$order,$register,$name"
    incr order
  }
}

# A chain through a hardened block takes one row, which gives the block's
# scan_in and scan_out pins in place of a register and an instance.
foreach chain [lsort -integer [dict keys $segments]] {
  set inst [[dict get $segments $chain instance] getName]
  set block_chain [dict get $segments $chain block_chain]
  puts $file "$chain,0,$inst/scan_in\[$block_chain\],$inst/scan_out\[$block_chain\]"
}
close $file
if { [dict size $segments] == 0 } {
  puts "step: wrote $path, [dict size $chains] chains"
} else {
  puts "step: wrote $path, [dict size $chains] chains of registers, [dict size $segments] through blocks"
}
