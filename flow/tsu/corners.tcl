# tsu timing corners

source [file dirname [info script]]/../tsu_tile/corners.tcl

set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}

# Read the cells and the tile's view of each corner under its own name
proc read_top_liberty { corners } {
  read_corner_liberty $corners
  foreach corner $corners {
    read_liberty -corner $corner $::env(TILE_VIEWS)/tsu_tile_$corner.lib
  }
}

# Open a stage after the clock tree, with the tile views of each corner
proc load_top_stage { name corners } {
  global build_dir
  if { ![file exists $build_dir/$name.odb] } {
    error "missing $build_dir/$name.odb"
  }
  read_top_liberty $corners
  read_db $build_dir/$name.odb
  set ::clock_tree_built 1
  read_constraints
  set_wire_parasitics
}

# Insertion delay of a tile clock pin from the view of one corner, the mean
# of its min and max clock tree paths for a rising clock
proc tile_insertion { corner clock_pin } {
  return [expr { [tcl::mathop::+ {*}[tile_tree_paths $corner $clock_pin]] / 2.0 }]
}

# Clock arrival at a pin at one corner, midway between early and late, in ps
proc pin_arrival { pin corner } {
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise 1]
  set times {}
  dict for {clock corners} $found {
    if { [dict exists $corners $corner] } {
      lappend times [dict get $corners $corner]
    }
  }
  if { [llength $times] == 0 } {
    error "no clock arrival at [get_full_name $pin] at $corner"
  }
  return [sta::time_sta_ui [tcl::mathfunc::max {*}$times]]
}

# Clock pins of the top registers that exchange data with a tile
proc boundary_clock_pins { tile } {
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells $tile]] {
    if { ![regexp {^(node|req|retire|hit|spill|fill)_} [get_property $pin lib_pin_name]] } {
      continue
    }
    if { [get_property $pin direction] eq "input" } {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set clock_pins {}
  foreach pin [concat [get_fanin -to $inputs -startpoints_only -flat] \
                 [get_fanout -from $outputs -endpoints_only -flat]] {
    if { [get_property $pin is_port] } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if { [get_property $cell is_macro] || ![regexp {^(SDF|DFF)} [get_property $cell ref_name]] } {
      continue
    }
    foreach candidate [get_pins -of_objects $cell] {
      if { [get_property $candidate is_clock] } {
        lappend clock_pins [get_full_name $candidate]
      }
    }
  }
  return [get_pins [lsort -unique $clock_pins]]
}

# Report the clock offset at each column's boundary: the mean arrival at the
# top's boundary registers less the tiles' clock pins and the insertion delay
# of their view, which must lie within 0 to 25 ps
proc report_boundary_offsets { corners } {
  global tiles
  sta::worst_slack_cmd max
  set worst_low 1e9
  set worst_high -1e9
  for {set column 0} {$column < 4} {incr column} {
    set pair [lrange $tiles [expr { 2 * $column }] [expr { 2 * $column + 1 }]]
    set registers {}
    foreach tile $pair {
      lappend registers {*}[boundary_clock_pins $tile]
    }
    foreach corner $corners {
      set insertion [tile_insertion $corner clk]
      set top 0.0
      foreach pin $registers {
        set top [expr { $top + [pin_arrival $pin $corner] }]
      }
      set top [expr { $top / [llength $registers] }]
      set clk_pins 0.0
      set ring_pins 0.0
      foreach tile $pair {
        set clk_pins [expr { $clk_pins + [pin_arrival [get_pins $tile/clk] $corner] / 2 }]
        set ring_pins [expr { $ring_pins + [pin_arrival [get_pins $tile/ring_clk] $corner] / 2 }]
      }
      set offset [expr { $top - $clk_pins - $insertion }]
      set worst_low [expr { min($worst_low, $offset) }]
      set worst_high [expr { max($worst_high, $offset) }]
      puts [format "step: boundary column %d %-4s tile clk pins %.1f (ring_clk %.1f) + insertion %.1f, %d top registers %.1f, offset %.1f ps" \
        $column $corner $clk_pins $ring_pins $insertion [llength $registers] $top $offset]
    }
  }
  puts [format "step: boundary offsets %.1f to %.1f ps, limit 0 to 25 ps" $worst_low $worst_high]
}

# Report the spread of clock arrivals through the hierarchy for each clock
# but test_clk: the top's registers, and each tile clock pin plus the least
# and the most insertion delay of its view
proc report_hierarchy_skew { corners } {
  global tiles
  sta::worst_slack_cmd max
  foreach corner $corners {
    set arrivals [dict create]
    foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
      if { [get_property [get_cells -of_objects $pin] is_macro] } {
        continue
      }
      set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
      dict for {clock times} [::clock_arrival::at_vertex $vertex rise 1] {
        if { [dict exists $times $corner] } {
          dict lappend arrivals $clock [sta::time_sta_ui [dict get $times $corner]]
        }
      }
    }
    foreach tile $tiles {
      foreach clock_pin {clk ring_clk} {
        set vertex [lindex [[sta::get_port_pin_error pin [get_pins $tile/$clock_pin]] vertices] 0]
        set paths [tile_tree_paths $corner $clock_pin]
        dict for {clock times} [::clock_arrival::at_vertex $vertex rise 1] {
          if { [dict exists $times $corner] } {
            set arrival [sta::time_sta_ui [dict get $times $corner]]
            foreach latency $paths {
              dict lappend arrivals $clock [expr { $arrival + $latency }]
            }
          }
        }
      }
    }
    dict for {clock values} $arrivals {
      if { $clock eq "test_clk" } {
        continue
      }
      set values [lsort -real $values]
      puts [format "step: skew %-16s %-4s %.1f to %.1f ps, spread %.1f ps, limit 100 ps" $clock $corner \
        [lindex $values 0] [lindex $values end] [expr { [lindex $values end] - [lindex $values 0] }]]
    }
  }
}

# The least and the most insertion delay of a tile clock pin, from its view
proc tile_tree_paths { corner clock_pin } {
  set path $::env(TILE_VIEWS)/tsu_tile_$corner.lib
  set file [open $path r]
  set text [read $file]
  close $file
  set start [string first "pin(\"$clock_pin\")" $text]
  set latencies {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] \
      {timing_type\s*:\s*SIDE_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\x7b\s*values\("([-0-9.e]+)"}]
    if { $start < 0 || ![regexp -start $start $pattern $text -> latency] } {
      error "$path gives $clock_pin no $side clock tree path"
    }
    lappend latencies $latency
  }
  return $latencies
}

# Share of the top's own cell area in hold buffers, and of its cells in SLVT.
# The tiles, fill, taps and decaps are left out.
proc report_top_cell_shares {} {
  set cells 0
  set area 0.0
  set hold_cells 0
  set hold_area 0.0
  set slvt 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]] } {
      continue
    }
    set cell_area [expr { [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu) }]
    incr cells
    set area [expr { $area + $cell_area }]
    if { [string match hold* [$inst getName]] } {
      incr hold_cells
      set hold_area [expr { $hold_area + $cell_area }]
    }
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      incr slvt
    }
  }
  puts [format "step: top cells %d, %.1f um2, hold buffers %d (%.2f%% of the area), SLVT %d (%.2f%% of the cells)" \
    $cells $area $hold_cells [expr { 100 * $hold_area / $area }] $slvt [expr { 100.0 * $slvt / $cells }]]
}

# Repair hold up to a cap on new buffers. Where the cap stops the repair,
# the hold that is left stays for sign-off to report, and the flow goes on.
# The hold-delay cells HB1xp67 to HB4xp67 are free for this repair only (the
# platform's do-not-use list bars every *xp* cell): an HB4xp67 gives about
# 37 ps at FF for 0.102 um2, a BUFx2 15 ps for 0.073 um2, and each node-bus
# input needs about 25 ps at FF once the derates act on the top's latency.
proc repair_hold_capped { margin percent } {
  set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
  unset_dont_use $delay_cells
  set failed [catch { repair_timing -hold -hold_margin $margin -max_buffer_percent $percent -verbose } message]
  set_dont_use $delay_cells
  if { $failed } {
    if { ![string match *RSZ-0060* $message] } {
      error $message
    }
    puts "step: hold repair stopped at its cap of $percent% new buffers"
  }
}

# In shift, hold scan_en at 1 on the scan flops' SE pins and on the tiles'
# scan_en pins rather than at the port. The kit's clock gate model passes
# no rising edge with SE held at 1, so with the port held the registers
# behind the top's clock gates went untimed in the flow's shift sessions,
# while sign-off times them. The gates' SE pins are left free, and pass
# both edges.
proc hold_scan_en_at_flops {} {
  set pins {}
  foreach cell [get_cells -filter "ref_name=~SDF*"] {
    lappend pins [get_pins -of_objects $cell -filter "lib_pin_name==SE"]
  }
  if { [llength $pins] == 0 } {
    error "no scan flop to hold in shift"
  }
  lappend pins {*}[get_pins u_tile*/scan_en]
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $pins
  sta::worst_slack_cmd max
  set gated 0
  set blocked {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~ICG*"] -filter "lib_pin_name==GCLK"] {
    if { [get_property $pin arrival_max_rise] < -1e20 } {
      lappend blocked [get_full_name $pin]
    } else {
      incr gated
    }
  }
  puts "step: scan_en held at [llength $pins] SE and tile pins, $gated clock gates pass a rising\
    edge, [llength $blocked] pass none[expr { [llength $blocked] ? ", first [lindex $blocked 0]" : "" }]"
}

# Take the fillers out and open the global route for an ECO's edits, with
# the route stage's layers and reserves
proc start_incremental_route {} {
  remove_fillers
  set_routing_layers -signal M2-M8 -clock M6-M8
  set_global_routing_layer_adjustment M2-M6 0.25
  set_global_routing_layer_adjustment M7 0.0
  set_global_routing_layer_adjustment M8 1.0
  global_route -start_incremental
}
