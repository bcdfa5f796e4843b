# tsu timing on extracted parasitics

source $::env(FLOW_COMMON)/setup.tcl
source [file dirname [info script]]/corners.tcl

# One session for each mode and corner, with the mode's own SDC. With two
# corners loaded, a phase clock would take the slow corner's latency up to
# its mux at the fast corner too.
set mode $::env(TOP_MODE)
set corner $::env(TOP_CORNER)
set ::env(SDC_FILE) constraints/tsu/$mode.sdc
set corners [list $corner]
# The SPEF comes ahead of the SDC, which counts the port budgets from the
# mean clock arrival on the extracted wires, as sign-off does. Read after
# the SDC, it left those budgets on unextracted wires: on the mend round's
# layout this timing read func hold at FF -17.3 ps from req7_ready into
# tile 7's request skid, where sign-off reads +13.1 ps.
foreach path [list $build_dir/final.odb $build_dir/final.spef] {
  if { ![file exists $path] } {
    error "missing $path"
  }
}
read_top_liberty $corners
read_db $build_dir/final.odb
read_spef -corner $corner $build_dir/final.spef
set ::clock_tree_built 1
read_constraints
set_wire_parasitics

set path $build_dir/final_timing_${mode}_$corner.txt
puts "step: writing $path"
set file [open $path w]
puts $file "$design after routing, mode $mode, corner $corner, extracted parasitics, tiles by their views"
puts $file "SDC $::env(SDC_FILE), tile views $::env(TILE_VIEWS)\n"
close $file

# Slack at each corner, the boundary offsets and the skew through the
# hierarchy
sta::redirect_file_append_begin $path
report_corner_slack $corners
if { $mode in {func capture} } {
  report_boundary_offsets $corners
}
report_hierarchy_skew $corners
report_top_cell_shares
sta::redirect_file_end
report_corner_slack $corners

# Worst setup and hold paths. Reports start from endpoints, since a search
# from a port whose clock passes a mux ahead of its reference register does
# not end.
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 >> $path
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $path
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 >> $path
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $path

# Slew at every clock pin of the registers, the tiles and the tree. The slow
# corner bounds the typical one.
set worst_slew 0.0
set worst_pin ""
set clock_pins [get_pins -of_objects [all_registers] -filter "is_clock==1"]
foreach inst [get_cells *] {
  if { [regexp {^(BUF|ICG|INV|AO22)} [get_property $inst ref_name]] } {
    foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
      if { [get_property $pin is_clock] } {
        lappend clock_pins $pin
      }
    }
  }
}
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if { $slew > $worst_slew } {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
set line [format "clock pin slew at most %.1f ps at the %s corner (%s), %d pins" \
  $worst_slew $corner $worst_pin [llength $clock_pins]]
puts "step: $line"
set file [open $path a]
puts $file "\n$line\n"
close $file

sta::redirect_file_append_begin $path
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  puts [format "%-16s %-5s mean latency %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
}
report_check_types -max_slew -max_capacitance -violators -digits 1
sta::redirect_file_end
puts "step: done"
