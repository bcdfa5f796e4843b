# tsu clock ECO on extracted wires, sourced by the ECO stage after
# clock_balance.tcl

# The one cell of a column's leg or top delay chain, found by its name
proc clock_cell { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp $pattern [$inst getName]] } {
      lappend found [$inst getName]
    }
  }
  if { [llength $found] != 1 } {
    error "[llength $found] cells match $pattern"
  }
  return [lindex $found 0]
}

# Worst slew of a set of pins at the typical corner, in ps
proc pins_slew { pins } {
  set worst 0.0
  set scenes [list [sta::find_scene typical]]
  foreach pin $pins {
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set worst [expr { max($worst, [$vertex slew_scenes_string $edge $scenes max 0 3]) }]
      }
    }
  }
  return $worst
}

# The buffers at a column's tile pins of one clock
proc pin_buffers { column pin } {
  global tiles
  set buffers {}
  foreach tile [lrange $tiles [expr { 2 * $column }] [expr { 2 * $column + 1 }]] {
    lappend buffers [clock_cell "(^|/)${tile}_${pin}_drive\[0-9\]*\$"]
  }
  return $buffers
}

# Slew at the typical corner at a column's tile pins of one clock and at the
# inputs of their pin buffers, which the leg drives over about 45 um each
proc column_pin_slew { column { pin clk } } {
  set pins [column_pins $column $pin]
  foreach buffer [pin_buffers $column $pin] {
    lappend pins [get_pins $buffer/A]
  }
  return [pins_slew $pins]
}

# Delay from a column's ring_clk mux to its ring_clk pins less that from
# its clk mux to its clk pins, at each balance corner
proc mux_to_pin_gaps { column } {
  global balance_corners
  sta::worst_slack_cmd max
  set gaps {}
  foreach corner $balance_corners {
    set ring [expr { [mean_arrival [column_pins $column ring_clk] $corner] \
      - [pin_arrival [get_pins u_ring_clk_mux_col$column/u_mux/Y] $corner] }]
    set clk [expr { [mean_arrival [column_pins $column clk] $corner] \
      - [pin_arrival [get_pins u_clk_mux_col$column/u_mux/Y] $corner] }]
    lappend gaps [expr { $ring - $clk }]
  }
  return $gaps
}

# Size each column's ring_clk leg and pin buffers on extracted wires so
# that the tile's ring_clk pins arrive with its clk pins when both carry
# one clock. In shift and capture both of a column's muxes pass the same
# phase, so the two paths are compared from the muxes' outputs: in func
# the two clocks are asynchronous, and their trunks, routed apart, differ
# by up to 26 ps (global route of the pin buffer trial), which a match at
# the pins would carry into the test modes. The tile's ring_clk pin loads
# its buffer with 0.85 fF against the clk pin's 12.3 fF, so with the same
# cells the ring_clk pins came 18 ps early at SS on that trial: the leg and
# the pin buffers are searched together, down to BUFx2, among the pairs
# whose slew stays within the target.
proc match_routed_ring_legs { slew_target } {
  set cells {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f}
  for {set column 0} {$column < 4} {incr column} {
    set leg [get_cells [clock_cell "column${column}_ring_clk_leg\[0-9\]*\$"]]
    set buffers [pin_buffers $column ring_clk]
    set best ""
    set best_gap 1e9
    foreach leg_cell $cells {
      replace_cell $leg ${leg_cell}_ASAP7_75t_L
      foreach buffer_cell $cells {
        foreach buffer $buffers {
          replace_cell [get_cells $buffer] ${buffer_cell}_ASAP7_75t_L
        }
        set gaps [mux_to_pin_gaps $column]
        if { [column_pin_slew $column ring_clk] > $slew_target } {
          continue
        }
        set gap [tcl::mathfunc::max {*}[lmap value $gaps { expr { abs($value) } }]]
        if { $gap < $best_gap } {
          set best [list $leg_cell $buffer_cell]
          set best_gap $gap
        }
      }
    }
    if { $best eq "" } {
      error "column $column: no ring_clk leg and pin buffers within the slew target"
    }
    lassign $best leg_cell buffer_cell
    replace_cell $leg ${leg_cell}_ASAP7_75t_L
    foreach buffer $buffers {
      replace_cell [get_cells $buffer] ${buffer_cell}_ASAP7_75t_L
    }
    set gaps [mux_to_pin_gaps $column]
    puts [format "step: column %d ring_clk leg %s, pin buffers %s, ring_clk pins %.1f ps after clk pins from the muxes at SS, %.1f ps at FF, slew %.1f ps at TT" \
      $column $leg_cell $buffer_cell {*}$gaps [column_pin_slew $column ring_clk]]
  }
}

# Put a BUFx12 right after a column's top mux, by odb edits beside the mux.
# The resizer's insert_buffer stops with EST-0104 on a session whose
# untouched nets carry the extraction over placement estimates.
proc add_top_delay { column } {
  set block [ord::get_db_block]
  set mux [$block findInst [top_mux $column]]
  set net [[$mux findITerm Y] getNet]
  set index 0
  while { [$block findInst column${column}_top_delay_eco$index] ne "NULL" } {
    incr index
  }
  set name column${column}_top_delay_eco$index
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  set dbu [$block getDbUnitsPerMicron]
  lassign [$mux getLocation] x y
  $inst setLocation [expr { $x + round((1.5 + 0.6 * $index) * $dbu) }] $y
  $inst setPlacementStatus PLACED
  global_connect
}

# Set each column's boundary offsets again on extracted wires, by resizing
# cells that are already placed and routed, so that the timer's trial
# figures hold after the route: the column's clk leg and the buffers at its
# two tile clk pins together (smaller cells clock the tiles later), then the
# last cell of the top's delay chain, then the ring_clk leg and pin buffers
# to follow the clk pins. New buffers would sit on new nets with no
# parasitics until they are routed, which is why a first clock ECO that
# inserted and removed chain buffers on global route timing missed its own
# figures by up to 70 ps once routed. A choice keeps the slew at the tile
# clk pins and at their pin buffers' inputs within the clock slew target at
# the typical corner.
proc balance_routed_columns { slew_target } {
  set legs {BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4}
  set drives {BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4}
  set trims {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12}
  for {set column 0} {$column < 4} {incr column} {
    set registers [branch_boundary_pins $column]
    set before [branch_offsets $column $registers]
    set leg [clock_cell "column${column}_clk_leg\[0-9\]*\$"]
    set pin_drives [pin_buffers $column clk]
    set kept_leg [[[[ord::get_db_block] findInst $leg] getMaster] getName]
    set kept_drive [[[[ord::get_db_block] findInst [lindex $pin_drives 0]] getMaster] getName]
    set best [list $kept_leg $kept_drive [margin $before] $before]
    if { [margin $before] < 2.0 } {
      foreach leg_cell $legs {
        replace_cell [get_cells $leg] ${leg_cell}_ASAP7_75t_L
        foreach drive_cell $drives {
          foreach drive $pin_drives {
            replace_cell [get_cells $drive] ${drive_cell}_ASAP7_75t_L
          }
          set offsets [branch_offsets $column $registers]
          set slew [column_pin_slew $column]
          puts [format "step: column %d clk leg %s, pin buffers %s, offset %.1f ps at SS and %.1f ps at FF, pin slew %.1f ps at TT" \
            $column $leg_cell $drive_cell {*}$offsets $slew]
          if { [margin $offsets] > [lindex $best 2] && $slew <= $slew_target } {
            set best [list ${leg_cell}_ASAP7_75t_L ${drive_cell}_ASAP7_75t_L [margin $offsets] $offsets]
          }
        }
      }
      replace_cell [get_cells $leg] [lindex $best 0]
      foreach drive $pin_drives {
        replace_cell [get_cells $drive] [lindex $best 1]
      }
    }
    set best [lreplace $best 1 1]
    set leg_cell [lindex $best 0]

    # The top chain's last cell, where the column has a chain
    set chain_cell "none"
    set chain {}
    foreach inst [[ord::get_db_block] getInsts] {
      if { [regexp "column${column}_top_delay\[0-9\]+\$" [$inst getName]] } {
        lappend chain [$inst getName]
      }
    }
    if { [lindex $best 1] < 2.0 && [llength $chain] > 0 } {
      set last [lindex [lsort -dictionary $chain] end]
      set chain_cell [[[[ord::get_db_block] findInst $last] getMaster] getName]
      foreach cell $trims {
        replace_cell [get_cells $last] ${cell}_ASAP7_75t_L
        set offsets [branch_offsets $column $registers]
        if { [margin $offsets] > [lindex $best 1] } {
          set best [list $leg_cell [margin $offsets] $offsets]
          set chain_cell ${cell}_ASAP7_75t_L
        }
      }
      replace_cell [get_cells $last] $chain_cell
    }

    # A column whose top registers stay early with its fastest legs takes
    # delay buffers after its top mux, one BUFx12 at a time while the
    # margin grows (about 20 ps at SS and 12 ps at FF each). Their short
    # nets are timed on placement estimates. The split top clock nets bring
    # registers forward by up to 50 ps, more than the resizing reaches.
    set added 0
    while { [lindex $best 1] < 0.0 && min([lindex $best 2 0], [lindex $best 2 1]) < 0.0 && $added < 6 } {
      add_top_delay $column
      set offsets [branch_offsets $column $registers]
      if { [margin $offsets] <= [lindex $best 1] } {
        # The resizer's remove_buffers would merge global routes that the
        # new nets do not have yet (GRT-0703)
        set load ""
        foreach iterm [[output_net [top_mux $column]] getITerms] {
          if { [$iterm isInputSignal] } {
            set load [$iterm getInst]
          }
        }
        if { $load eq "" || ![string match "column${column}_top_delay*" [$load getName]] } {
          error "column $column: no added delay buffer after the top mux"
        }
        remove_delay_cell $load
        break
      }
      set best [list $leg_cell [margin $offsets] $offsets]
      incr added
    }
    # Size the last added buffer for the widest margin at both corners: a
    # BUFx12 moves SS about 8 ps further than FF, and a column's window at
    # the two corners is narrower than that gap allows at full steps
    if { $added > 0 } {
      set last_added [get_cells column${column}_top_delay_eco[expr { $added - 1 }]]
      set last_cell BUFx12_ASAP7_75t_L
      foreach cell {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f} {
        replace_cell $last_added ${cell}_ASAP7_75t_L
        set offsets [branch_offsets $column $registers]
        if { [margin $offsets] > [lindex $best 1] } {
          set best [list $leg_cell [margin $offsets] $offsets]
          set last_cell ${cell}_ASAP7_75t_L
        }
      }
      replace_cell $last_added $last_cell
      set chain_cell "$chain_cell, $added buffers added after the top mux, the last a $last_cell"
    }
    lassign [lindex $best 2] slow fast
    puts [format "step: column %d on extracted wires, offset %.1f ps at SS and %.1f ps at FF before, %.1f and %.1f after, clk leg %s, pin buffers %s, last chain cell %s" \
      $column {*}$before $slow $fast $leg_cell [[[[ord::get_db_block] findInst [lindex $pin_drives 0]] getMaster] getName] $chain_cell]
  }
  match_routed_ring_legs $slew_target
}

# A clock buffer ahead of a group of clock pins of one net, at a place in
# um, named prefix<n>; its output net is a clock net. The detailed
# placement at the session's end legalizes it.
proc clock_buffer_before { pins master location prefix } {
  set block [ord::get_db_block]
  set index 0
  while { [$block findInst $prefix$index] ne "NULL" } {
    incr index
  }
  set name $prefix$index
  set iterms [lmap pin $pins { sta::sta_to_db_pin $pin }]
  set net [[lindex $iterms 0] getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $iterms {
    if { [$iterm getNet] ne $net } {
      error "$name: the clock pins are on more than one net"
    }
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  set dbu [$block getDbUnitsPerMicron]
  lassign $location x y
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  global_connect
  return $inst
}

# Gap of each column's tiles against its top registers in capture less
# that in func, at each balance corner, in ps: the arrival of the capture
# pulse at the column's tile muxes, through the column's phase mux, against
# its arrival at the column's top mux through phase 0's, less clk's arrival
# at the same two muxes. The cells after the muxes are common to all
# modes, so a column whose gap is zero has its capture offset equal to its
# func offset, which the balance set; a negative gap brings the tiles
# earlier in capture than in func. The probe clock starts at the pulse
# register's output, since the functional constraints carry no clock
# there; it passes the phase muxes as capture does, with scan_en held low.
# On the routed database of the link-end build the phase trims of the tree
# stage no longer held: column 3's phase reached its muxes 23.5 ps before
# phase 0 at SS (5.5 ps after on the tree stage's estimates), capture
# offsets at FF were 7.6 to 36.5 ps, and the capture session put 276 hold
# cells on tile outputs, most of them beside tile 6's north edge, where
# the ECO route then took some of their nets 580 um round.
proc phase_mode_gaps {} {
  global balance_corners
  set pulse ""
  foreach iterm [[[[[ord::get_db_block] findInst u_shift_phase/u_phase_mux0/u_mux] findITerm A2] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set pulse [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if { $pulse eq "" } {
    error "no driver of the capture pulse at u_shift_phase/u_phase_mux0"
  }
  create_clock -name probe_capture -period 5000 $pulse
  set_propagated_clock [get_clocks probe_capture]
  sta::worst_slack_cmd max
  set gaps {}
  foreach column {0 1 2 3} {
    foreach corner $balance_corners {
      set phase [expr { [probe_arrival [get_pins u_clk_mux_col$column/u_mux/B2] probe_capture $corner] \
        - [probe_arrival [get_pins [top_mux $column]/B2] probe_capture $corner] }]
      set clk [expr { [probe_arrival [get_pins u_clk_mux_col$column/u_mux/A2] clk $corner] \
        - [probe_arrival [get_pins [top_mux $column]/A2] clk $corner] }]
      dict lappend gaps $column [expr { $phase - $clk }]
    }
  }
  delete_clock [get_clocks probe_capture]
  sta::worst_slack_cmd max
  return $gaps
}

# Set each column's test-mode gap (phase_mode_gaps) near zero on extracted
# wires, with delay buffers ahead of the phase inputs of the later side's
# muxes (trim_phase_inputs)
proc even_routed_phase_taps { tolerance_ps } {
  set gaps [phase_mode_gaps]
  foreach column {0 1 2 3} {
    set before [dict get $gaps $column]
    set worst [tcl::mathfunc::max {*}[lmap value $before { expr { abs($value) } }]]
    if { $worst <= $tolerance_ps } {
      puts [format "step: column %d test-mode gap %.1f ps at SS and %.1f ps at FF, kept" $column {*}$before]
      continue
    }
    lassign [trim_phase_inputs $column [expr { [lindex $before 0] < 0 ? "tiles" : "top" }] \
      [list apply {{column} { dict get [phase_mode_gaps] $column }} $column] $tolerance_ps] muxes added after
    puts [format "step: column %d test-mode gap %.1f ps at SS and %.1f ps at FF before, %.1f and %.1f after, buffers ahead of %s: %s" \
      $column {*}$before {*}$after [join $muxes " and "] [expr { [llength $added] ? [join $added ", "] : "none" }]]
  }
}

# Delay the phase inputs of a column's two tile muxes (side tiles) or of
# its two top muxes (side top) by a chain of buffers, one a net, added one
# at a time, the last of them sized from BUFx2 up, while the worst of the
# gaps that the measure script returns shrinks towards zero. Their short
# nets beside the muxes have no wire until routed. Returns the muxes, the
# cells added and the gaps after.
proc trim_phase_inputs { column side measure tolerance_ps } {
  set cells {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12}
  if { $side eq "tiles" } {
    set muxes [list u_clk_mux_col$column/u_mux u_ring_clk_mux_col$column/u_mux]
    set prefix column${column}_phase_eco
  } else {
    set muxes [list [top_mux $column] [top_mux $column ring_clk]]
    set prefix column${column}_phase0_eco
  }
  set best_gaps [uplevel #0 $measure]
  set best_gap [tcl::mathfunc::max {*}[lmap value $best_gaps { expr { abs($value) } }]]
  # One buffer a net: the phase trims of the tree stage may have put the
  # two muxes' phase inputs on nets of their own
  set groups [dict create]
  foreach name $muxes {
    set iterm [[[ord::get_db_block] findInst $name] findITerm B2]
    dict lappend groups [[$iterm getNet] getName] [get_pins $name/B2]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set added {}
  while { [llength $added] < 4 && $best_gap > $tolerance_ps } {
    set insts {}
    set next [dict create]
    set slot 0
    dict for {net pins} $groups {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects [lindex $pins 0]]] getLocation] x y
      set location [list [expr { $x / double($dbu) - 1.5 - 0.6 * [llength $added] }] \
        [expr { $y / double($dbu) + 0.27 * $slot }]]
      set inst [clock_buffer_before $pins BUFx2_ASAP7_75t_L $location $prefix]
      lappend insts $inst
      dict set next [[[$inst findITerm A] getNet] getName] [get_pins [$inst getName]/A]
      incr slot
    }
    set kept ""
    foreach cell $cells {
      foreach inst $insts {
        replace_cell [get_cells [$inst getName]] ${cell}_ASAP7_75t_L
      }
      set trial [uplevel #0 $measure]
      set gap [tcl::mathfunc::max {*}[lmap value $trial { expr { abs($value) } }]]
      if { $gap < $best_gap } {
        set kept $cell
        set best_gap $gap
        set best_gaps $trial
      }
    }
    if { $kept eq "" } {
      foreach inst $insts {
        remove_clock_buffer $inst
      }
      break
    }
    foreach inst $insts {
      replace_cell [get_cells [$inst getName]] ${kept}_ASAP7_75t_L
    }
    lappend added $kept
    set groups $next
  }
  return [list $muxes $added $best_gaps]
}

# Offset of a column at one corner as report_boundary_offsets counts it:
# the mean arrival at the top registers that exchange data with the
# column's tiles, less the tiles' clk pins and the view's insertion delay
proc column_offset { column corner } {
  global tiles column_registers
  if { ![info exists column_registers($column)] } {
    set column_registers($column) {}
    foreach tile [lrange $tiles [expr { 2 * $column }] [expr { 2 * $column + 1 }]] {
      lappend column_registers($column) {*}[boundary_clock_pins $tile]
    }
  }
  sta::worst_slack_cmd max
  return [expr { [mean_arrival $column_registers($column) $corner] \
    - [mean_arrival [column_pins $column clk] $corner] - [tile_insertion $corner clk] }]
}

# Write each column's func offset at FF, which the capture session at FF
# matches
proc write_func_offsets { path } {
  set file [open $path w]
  foreach column {0 1 2 3} {
    puts $file [format "%d %.2f" $column [column_offset $column fast]]
  }
  close $file
}

# In the capture session at FF, with the capture constraints loaded: bring
# each column's capture offset to within tolerance_ps of its func offset
# (write_func_offsets), by delay buffers ahead of the tiles' phase inputs
# where the offset is higher, or the top registers' where lower. A higher
# capture offset brings tile outputs into the top registers with less
# hold margin than in func. On the rerun of the link-end build's ECO with
# the phases met at their muxes (ea27521), capture offsets at FF were
# still 8.1 to 13.0 ps above func's in columns 1 to 3 (22.1 ps against 9.9
# in column 3), and the capture session added 243 hold cells, most of them
# in the north band and beside tile 6's north edge.
proc match_capture_offsets { path tolerance_ps } {
  set file [open $path r]
  set func [dict create]
  foreach line [split [string trim [read $file]] "\n"] {
    if { ![regexp {^([0-3]) (-?[0-9.]+)$} $line -> column offset] } {
      error "unread line in $path: $line"
    }
    dict set func $column $offset
  }
  close $file
  if { [dict size $func] != 4 } {
    error "$path holds [dict size $func] columns, not 4"
  }
  foreach column {0 1 2 3} {
    set target [dict get $func $column]
    set before [expr { [column_offset $column fast] - $target }]
    if { abs($before) <= $tolerance_ps } {
      puts [format "step: column %d capture offset %.1f ps at FF against func's %.1f ps, kept" \
        $column [expr { $before + $target }] $target]
      continue
    }
    lassign [trim_phase_inputs $column [expr { $before > 0 ? "tiles" : "top" }] \
      [list apply {{column target} { list [expr { [column_offset $column fast] - $target }] }} $column $target] \
      $tolerance_ps] muxes added after
    puts [format "step: column %d capture offset %.1f ps at FF against func's %.1f ps, %.1f after, buffers ahead of %s: %s" \
      $column [expr { $before + $target }] $target [expr { [lindex $after 0] + $target }] [join $muxes " and "] \
      [expr { [llength $added] ? [join $added ", "] : "none" }]]
  }
}

# Take out a buffer that clock_buffer_before put in: its loads go back to
# its input net
proc remove_clock_buffer { inst } {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] ne $inst } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Clock pins of the top's clk registers on port paths: the registers that
# a functional input port reaches through logic alone, and those that
# reach a functional output port so. The clock, scan, mode and reset ports
# are left out: their paths are bounded by set_max_delay or false, which
# port skew leaves out too. Walked in the database, since the timer's
# get_fanin stops this build with a crash.
proc port_register_pins {} {
  set block [ord::get_db_block]
  set skip {clk ring_clk test_clk scan_mode scan_en scan_in* scan_out* rst_n ring_rst_n}
  set sequential [dict create]
  foreach cell [all_registers -cells] {
    dict set sequential [[sta::sta_to_db_inst $cell] getName] 1
  }
  set registers [dict create]
  set seen [dict create]
  set queue {}
  foreach bterm [$block getBTerms] {
    set name [regsub {\[.*} [$bterm getName] ""]
    set skipped [expr { [$bterm getNet] eq "NULL" }]
    foreach pattern $skip {
      if { [string match $pattern $name] } {
        set skipped 1
      }
    }
    if { !$skipped } {
      lappend queue [list [$bterm getNet] [expr { [$bterm getIoType] eq "INPUT" }]]
    }
  }
  # Forward from an input through the loads' outputs, backward from an
  # output through the driver's inputs, to the first register
  while { [llength $queue] > 0 } {
    set queue [lassign $queue item]
    lassign $item net forward
    if { [dict exists $seen $forward,[$net getId]] } {
      continue
    }
    dict set seen $forward,[$net getId] 1
    foreach iterm [$net getITerms] {
      if { $forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$inst getMaster] isBlock] } {
        continue
      }
      if { [dict exists $sequential [$inst getName]] } {
        dict set registers [$inst getName] 1
        continue
      }
      foreach next [$inst getITerms] {
        if { ($forward ? [$next isOutputSignal] : [$next isInputSignal]) && [$next getNet] ne "NULL" } {
          lappend queue [list [$next getNet] $forward]
        }
      }
    }
  }
  set pins {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if { [dict exists $registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]] } {
      lappend pins $pin
    }
  }
  return $pins
}

# Keep the top's clk registers on port paths within late_ps after and
# early_ps before their mean arrival at SS on the extracted wires, as
# sign-off's port skew asks (5% of the period, 50 ps). Sign-off's mean of
# the link-end build was 7.8 ps later than this set's (564.4 ps), so the
# late side is held tighter. On the link-end build, 131 of them came up to 3.6 ps
# beyond it, the latest u_node_retime3/tile_valid 53.6 ps after the mean. A
# late register's clock pin moves to the input net of the buffer that
# drives its leaf, or the buffer goes where it is a lift buffer that
# drives only late registers; a group of early registers gets a BUFx4
# ahead of it. The reload script reads the session's parasitics again after
# each round's edits.
proc fit_port_registers { late_ps early_ps reload } {
  set block [ord::get_db_block]
  set pins [port_register_pins]
  sta::worst_slack_cmd max
  for {set round 0} {$round < 3} {incr round} {
    set arrivals [lmap pin $pins { pin_arrival $pin slow }]
    set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
    set late [dict create]
    set early {}
    foreach pin $pins at $arrivals {
      if { $at > $mean + $late_ps } {
        dict set late [sta::sta_to_db_pin $pin] $at
      } elseif { $at < $mean - $early_ps } {
        lappend early $pin
      }
    }
    puts [format "step: round %d: %d port registers, mean %.1f ps at SS, %.1f to %.1f ps, %d late, %d early" \
      $round [llength $pins] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      [dict size $late] [llength $early]]
    set changed 0
    set moved 0
    set removed 0
    set drivers [dict create]
    dict for {iterm at} $late {
      set driver ""
      foreach other [[$iterm getNet] getITerms] {
        if { [$other isOutputSignal] } {
          set driver [$other getInst]
        }
      }
      if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
        puts "step: late port register [[$iterm getInst] getName] at [format %.1f $at] ps has no buffer ahead of it, kept"
        continue
      }
      dict lappend drivers $driver $iterm
    }
    dict for {driver iterms} $drivers {
      set loads [lmap other [[[$driver findITerm Y] getNet] getITerms] {
        expr { [$other isInputSignal] ? $other : [continue] }
      }]
      if { [string match clock_lift* [$driver getName]] && [llength $loads] == [llength $iterms] } {
        remove_delay_cell $driver
        incr removed
      } else {
        # Up a level only onto a leaf-sized net, which the next sessions
        # time on placement estimates once its pins change
        set input [[$driver findITerm A] getNet]
        set input_loads [llength [lmap other [$input getITerms] {
          expr { [$other isInputSignal] ? $other : [continue] }
        }]]
        set parent [pin_arrival [get_pins [$driver getName]/A] slow]
        if { $input_loads > 64 || [llength [$input getBTerms]] > 0 || $parent < $mean - $early_ps + 5.0 } {
          puts [format "step: %d late port registers behind %s, whose input net has %d loads and its clock at %.1f ps, kept" \
            [llength $iterms] [$driver getName] $input_loads $parent]
          continue
        }
        foreach iterm $iterms {
          $iterm disconnect
          $iterm connect $input
          incr moved
        }
      }
      incr changed
    }
    set lifted 0
    foreach group [register_groups $early] {
      lassign $group centre group_pins
      clock_buffer_before $group_pins BUFx4_ASAP7_75t_L $centre clock_lift_port
      incr changed
      incr lifted
    }
    puts "step: round $round: $removed lift buffers taken out, $moved clock pins moved up a level, $lifted lift buffers put ahead of early groups"
    if { $changed == 0 } {
      break
    }
    uplevel #0 $reload
    sta::worst_slack_cmd max
  }
}

# Keep the top's clk registers inside the window of the tiles' registers at
# SS on the extracted wires: the earliest and latest tile registers are
# each tile's clk pin plus the view's min and max clock tree paths. The
# tree stage lifts early registers on placement estimates, about 1,400
# BUFx4 on the make build from synthesis, 767 of them in chains; on its
# routed wires the registers behind the fill link end's clock gates came
# last, 18 ps after the latest tile register, and some spill link
# registers first, 12 ps before the earliest (flat timing: clk skew
# 114.9 ps at SS, limit 100). A leaf lift buffer whose registers come
# after the window is taken out, its registers moved to its input net, one
# buffer a register group and round; a group of registers before the
# window gets a BUFx4 ahead of it. The window is narrowed by margin_ps at
# each end. The reload script reads the session's parasitics again after
# each round's edits.
proc fit_top_registers { margin_ps reload } {
  set block [ord::get_db_block]
  lassign [tile_tree_paths slow clk] tree_min tree_max
  sta::worst_slack_cmd max
  set earliest ""
  set latest ""
  foreach column {0 1 2 3} {
    foreach pin [column_pins $column clk] {
      set at [pin_arrival $pin slow]
      set early [expr { $at + $tree_min }]
      set late [expr { $at + $tree_max }]
      set earliest [expr { $earliest eq "" ? $early : min($earliest, $early) }]
      set latest [expr { $latest eq "" ? $late : max($latest, $late) }]
    }
  }
  set low [expr { $earliest + $margin_ps }]
  set high [expr { $latest - $margin_ps }]
  set registers {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { [[$inst getMaster] getType] eq "CORE" } {
      lappend registers $pin
    }
  }
  puts [format "step: tile registers %.1f to %.1f ps at SS, top registers kept within %.1f to %.1f ps" \
    $earliest $latest $low $high]
  set removed 0
  set added 0
  for {set round 0} {$round < 4} {incr round} {
    set late_pins [dict create]
    set early_pins {}
    set first ""
    set last ""
    foreach pin $registers {
      set at [pin_arrival $pin slow]
      set first [expr { $first eq "" ? $at : min($first, $at) }]
      set last [expr { $last eq "" ? $at : max($last, $at) }]
      if { $at > $high } {
        dict set late_pins [sta::sta_to_db_pin $pin] $at
      } elseif { $at < $low } {
        lappend early_pins $pin
      }
    }
    puts [format "step: round %d: top registers %.1f to %.1f ps, %d late, %d early" \
      $round $first $last [dict size $late_pins] [llength $early_pins]]
    set changed 0
    # Late: a lift buffer that drives only register clock pins, all late
    set lifts {}
    foreach inst [$block getInsts] {
      if { ![string match clock_lift* [$inst getName]] } {
        continue
      }
      set loads {}
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if { [$iterm isInputSignal] } {
          lappend loads $iterm
        }
      }
      set all_late [expr { [llength $loads] > 0 }]
      foreach load $loads {
        if { ![dict exists $late_pins $load] } {
          set all_late 0
          break
        }
      }
      if { $all_late } {
        lappend lifts $inst
      }
    }
    foreach inst $lifts {
      remove_delay_cell $inst
      incr removed
      incr changed
    }
    # Early: a lift buffer ahead of each group, made in the database, since
    # insert_buffer stops on the extraction's parasitics (EST-0104)
    foreach group [register_groups $early_pins] {
      lassign $group centre pins
      clock_buffer_before $pins BUFx4_ASAP7_75t_L $centre clock_lift_eco
      incr added
      incr changed
    }
    if { $changed == 0 } {
      break
    }
    # Time the edits as the next session will: the nets they touched on
    # placement estimates
    uplevel #0 $reload
    sta::worst_slack_cmd max
  }
  set arrivals [lsort -real [lmap pin $registers { pin_arrival $pin slow }]]
  puts [format "step: %d lift buffers taken out after the window, %d put ahead of early registers, top registers %.1f to %.1f ps" \
    $removed $added [lindex $arrivals 0] [lindex $arrivals end]]
}
