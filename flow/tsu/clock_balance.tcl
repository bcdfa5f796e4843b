# tsu clock tree balance

# The top's mux of each column for clk or ring_clk: the synthesized mux
# serves column 0 and its copies the others
proc top_mux { column { clock clk } } {
  if { $column == 0 } {
    return u_${clock}_mux_top/u_mux
  }
  return u_${clock}_mux_top/u_mux_column$column
}

proc output_net { inst_name } {
  set inst [[ord::get_db_block] findInst $inst_name]
  if { $inst eq "NULL" } {
    error "no cell $inst_name"
  }
  return [[$inst findITerm Y] getNet]
}

# Register and lockup latch clock pins behind a clock cell, through the
# buffers, inverters and clock gates of its tree
proc branch_clock_pins { inst_name } {
  set pins {}
  set drivers [get_pins $inst_name/Y]
  while { [llength $drivers] > 0 } {
    set drivers [lassign $drivers driver]
    foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if { [regexp {^(SDF|DFF|DLL)} $master] } {
        lappend pins $load
      } elseif { [regexp {^(BUF|INV|ICG|HB)} $master] } {
        lappend drivers {*}[get_pins -of_objects $cell -filter "direction==output"]
      }
    }
  }
  return $pins
}

proc mean_arrival { pins corner } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [pin_arrival $pin $corner] }]
  }
  return [expr { $sum / [llength $pins] }]
}

proc column_pins { column pin } {
  global tiles
  set pins {}
  foreach tile [lrange $tiles [expr { 2 * $column }] [expr { 2 * $column + 1 }]] {
    lappend pins [get_pins $tile/$pin]
  }
  return $pins
}

# Top boundary registers of a column that hang on the column's own branch
proc branch_boundary_pins { column } {
  global tiles
  set own {}
  foreach pin [branch_clock_pins [top_mux $column]] {
    dict set own [get_full_name $pin] 1
  }
  set pins {}
  foreach tile [lrange $tiles [expr { 2 * $column }] [expr { 2 * $column + 1 }]] {
    foreach pin [boundary_clock_pins $tile] {
      if { [dict exists $own [get_full_name $pin]] } {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Offset of a column at each corner, from its own branch's boundary
# registers: their mean arrival less the tiles' clk pins and the insertion
# delay of the tile's view
proc branch_offsets { column registers } {
  global balance_corners insertion
  sta::worst_slack_cmd max
  set offsets {}
  foreach corner $balance_corners {
    lappend offsets [expr { [mean_arrival $registers $corner] \
      - [mean_arrival [column_pins $column clk] $corner] - $insertion($corner) }]
  }
  return $offsets
}

# Gap between two groups of registers at each corner, as an offset that
# grows with the second group's delay and whose window 0 to 25 ps means
# the second group within 12.5 ps of the first
proc pair_offsets { reference registers } {
  global balance_corners
  sta::worst_slack_cmd max
  set offsets {}
  foreach corner $balance_corners {
    lappend offsets [expr { [mean_arrival $registers $corner] - [mean_arrival $reference $corner] + 12.5 }]
  }
  return $offsets
}

# Least distance of a set of offsets from the edges of the 0 to 25 ps window
proc margin { offsets } {
  set worst 1e9
  foreach offset $offsets {
    set worst [expr { min($worst, $offset, 25.0 - $offset) }]
  }
  return $worst
}

# Put a delay buffer right after a clock cell. The buffers go in a row
# beside it, half a micron apart, so that legalizing them moves them little.
proc add_delay { driver name { cell BUFx12_ASAP7_75t_L } } {
  global delay_slot
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[[ord::get_db_block] findInst $driver] getLocation] x y
  if { ![info exists delay_slot($driver)] } {
    set delay_slot($driver) 0
  }
  set slot $delay_slot($driver)
  incr delay_slot($driver)
  set x [expr { $x / double($dbu) + 1.5 + 0.6 * ($slot / 3) }]
  set y [expr { $y / double($dbu) + 0.27 * ($slot % 3 - 1) }]
  insert_buffer -net [[output_net $driver] getName] -buffer_cell $cell -location [list $x $y] \
    -buffer_name $name
}

# Take the delay buffer right after a clock cell off again
proc remove_delay { driver } {
  foreach iterm [[output_net $driver] getITerms] {
    set name [[$iterm getInst] getName]
    if { [string match {*_delay*} $name] && ![$iterm isOutputSignal] } {
      remove_buffers [get_cells $name]
      return
    }
  }
  error "no delay buffer after $driver"
}

proc delay_count { driver } {
  set count 0
  set net [output_net $driver]
  while { 1 } {
    set next ""
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] && [string match {*_delay*} [[$iterm getInst] getName]] } {
        set next [[$iterm getInst] getName]
      }
    }
    if { $next eq "" } {
      return $count
    }
    incr count
    set net [output_net $next]
  }
}

# Set the delay chain after a clock cell so that a set of offsets lands in
# the 0 to 25 ps window with the widest margin at the worse corner. One
# BUFx12 moves a branch by about 22 ps at SS and 13 ps at FF, so the chain
# is a number of BUFx12 and at most one smaller buffer for the remainder.
# The chain may also shrink, down to none.
set trim_cells {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10}
proc set_delay_chain { driver name offsets_command } {
  global trim_cells
  set offsets [{*}$offsets_command]
  set best [list [delay_count $driver] "" [margin $offsets] $offsets]

  # Walk the chain length towards the window
  while { [lindex $offsets 0] > 25 || [lindex $offsets 1] > 25 } {
    if { [delay_count $driver] == 0 } {
      break
    }
    remove_delay $driver
    set offsets [{*}$offsets_command]
    if { [margin $offsets] > [lindex $best 2] } {
      set best [list [delay_count $driver] "" [margin $offsets] $offsets]
    }
  }
  while { [lindex $offsets 0] < 0 || [lindex $offsets 1] < 0 } {
    if { [delay_count $driver] >= 30 } {
      error "$driver: still early after 30 delay buffers"
    }
    add_delay $driver ${name}_delay
    set offsets [{*}$offsets_command]
    if { [margin $offsets] > [lindex $best 2] } {
      set best [list [delay_count $driver] "" [margin $offsets] $offsets]
    }
  }

  # Try one trim buffer at the two chain lengths around the window's edge
  foreach length [list [delay_count $driver] [expr { [delay_count $driver] - 1 }]] {
    if { $length < 0 } {
      continue
    }
    while { [delay_count $driver] > $length } {
      remove_delay $driver
    }
    foreach cell $trim_cells {
      add_delay $driver ${name}_delay ${cell}_ASAP7_75t_L
      set trimmed [{*}$offsets_command]
      if { [margin $trimmed] > [lindex $best 2] } {
        set best [list $length $cell [margin $trimmed] $trimmed]
      }
      remove_delay $driver
    }
    set plain [{*}$offsets_command]
    if { [margin $plain] > [lindex $best 2] } {
      set best [list $length "" [margin $plain] $plain]
    }
  }

  # Rebuild the best chain
  lassign $best length cell
  while { [delay_count $driver] > $length } {
    remove_delay $driver
  }
  while { [delay_count $driver] < $length } {
    add_delay $driver ${name}_delay
  }
  if { $cell ne "" } {
    add_delay $driver ${name}_delay ${cell}_ASAP7_75t_L
  }
  return $best
}

# Balance every column's top clk branch against its tiles, then the
# column's top ring_clk branch against its clk branch. Where a column's top
# registers are late with no delay chain left, both tile legs of the
# column take a delay buffer and the chain is set again.
proc balance_branches {} {
  set result {}
  for {set column 0} {$column < 4} {incr column} {
    set registers [branch_boundary_pins $column]
    set legs 0
    while { 1 } {
      lassign [set_delay_chain [top_mux $column] column${column}_top \
        [list branch_offsets $column $registers]] count cell margin offsets
      set late [expr { max([lindex $offsets 0], [lindex $offsets 1]) > 25 }]
      if { $margin >= 0 || $count > 0 || !$late || $legs >= 4 } {
        break
      }
      foreach mux [list u_clk_mux_col$column u_ring_clk_mux_col$column] pin {clk ring_clk} {
        add_delay $mux/u_mux column${column}_${pin}_leg_delay BUFx12f_ASAP7_75t_L
      }
      incr legs
    }
    puts [format "step: column %d top branch, %d delay buffers%s, %d on the tile legs, %d boundary registers, offset %.1f ps at SS, %.1f ps at FF" \
      $column $count [expr { $cell eq "" ? "" : " and a $cell" }] $legs [llength $registers] {*}$offsets]
    lappend result $margin

    set reference [branch_clock_pins [top_mux $column]]
    set ring [branch_clock_pins [top_mux $column ring_clk]]
    if { [llength $ring] == 0 } {
      continue
    }
    lassign [set_delay_chain [top_mux $column ring_clk] column${column}_top_ring \
      [list pair_offsets $reference $ring]] count cell margin offsets
    puts [format "step: column %d top ring_clk branch, %d delay buffers%s, %d registers %.1f ps at SS and %.1f ps at FF after the clk branch" \
      $column $count [expr { $cell eq "" ? "" : " and a $cell" }] [llength $ring] \
      [expr { [lindex $offsets 0] - 12.5 }] [expr { [lindex $offsets 1] - 12.5 }]]
  }
  return $result
}

# Arrival of each phase at its tap against phase 0's at the same tap, read
# with a probe clock on each phase mux output, since the functional
# constraints stop the phases at the clock muxes. In capture, a column's
# tiles take phase k and its top registers phase 0 through the same kind of
# mux, so the two must meet at the tap.
proc phase_tap_gaps {} {
  global balance_corners
  foreach index {0 1 2 3} {
    create_clock -name probe_phase$index -period 5000 [get_pins u_shift_phase/u_phase_mux$index/u_mux/Y]
    set_propagated_clock [get_clocks probe_phase$index]
  }
  sta::worst_slack_cmd max
  set gaps {}
  foreach column {1 2 3} {
    foreach corner $balance_corners {
      set column_arrival [probe_arrival [get_pins u_clk_mux_col$column/u_mux/B2] probe_phase$column $corner]
      set top_arrival [probe_arrival [get_pins [top_mux $column]/B2] probe_phase0 $corner]
      dict lappend gaps $column [expr { $column_arrival - $top_arrival }]
    }
  }
  foreach index {0 1 2 3} {
    delete_clock [get_clocks probe_phase$index]
  }
  sta::worst_slack_cmd max
  return $gaps
}

proc probe_arrival { pin clock corner } {
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise 1]
  if { ![dict exists $found $clock $corner] } {
    error "no arrival of $clock at [get_full_name $pin] at $corner"
  }
  return [sta::time_sta_ui [dict get $found $clock $corner]]
}

# Delay the earlier of a phase and phase 0 at a tap with one small buffer
# where they are more than 4 ps apart at SS and the buffer narrows the gap
proc even_phase_taps {} {
  set gaps [phase_tap_gaps]
  foreach column {1 2 3} {
    lassign [dict get $gaps $column] slow fast
    set action "kept"
    if { abs($slow) > 4 } {
      if { $slow < 0 } {
        set pins [get_pins [list u_clk_mux_col$column/u_mux/B2 u_ring_clk_mux_col$column/u_mux/B2]]
        set name column${column}_phase_trim
      } else {
        set pins [get_pins [top_mux $column]/B2]
        set name column${column}_phase0_trim
      }
      set best ""
      set best_gap [expr { abs($slow) }]
      foreach cell {BUFx2 BUFx3 BUFx4 BUFx6f} {
        insert_buffer -load_pins $pins -buffer_cell ${cell}_ASAP7_75t_L -buffer_name $name
        set trimmed [lindex [dict get [phase_tap_gaps] $column] 0]
        remove_buffers [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction==output"]]
        if { abs($trimmed) < $best_gap } {
          set best $cell
          set best_gap [expr { abs($trimmed) }]
        }
      }
      if { $best ne "" } {
        insert_buffer -load_pins $pins -buffer_cell ${best}_ASAP7_75t_L -buffer_name $name
        set action "trimmed with a $best"
      }
    }
    lassign [dict get [phase_tap_gaps] $column] slow fast
    puts [format "step: column %d phase %d at its tap %.1f ps after phase 0 at SS, %.1f ps at FF, %s" \
      $column $column $slow $fast $action]
  }
}

# Report each column's tap, legs and branch
proc report_columns {} {
  global balance_corners insertion
  sta::worst_slack_cmd max
  for {set column 0} {$column < 4} {incr column} {
    foreach corner $balance_corners {
      set tap [pin_arrival [get_pins u_clk_mux_col$column/u_mux/A2] $corner]
      set clk_pins [mean_arrival [column_pins $column clk] $corner]
      set ring_pins [mean_arrival [column_pins $column ring_clk] $corner]
      set top [mean_arrival [branch_clock_pins [top_mux $column]] $corner]
      set ring [branch_clock_pins [top_mux $column ring_clk]]
      set ring_top [expr { [llength $ring] ? [format %.1f [mean_arrival $ring $corner]] : "none" }]
      puts [format "step: column %d %-4s tap %.1f, tile clk pins %.1f, ring_clk pins %.1f, top clk registers %.1f, top ring_clk registers %s ps" \
        $column $corner $tap $clk_pins $ring_pins $top $ring_top]
    }
  }
}

# Mark every net of the trunks, legs, tile pin buffers, delay chains and
# trims as a clock net, with the outputs of the clock muxes and phase muxes that feed them.
# The router keeps clock nets that drive no register on the clock layers.
proc mark_trunk_clock_nets {} {
  set marked 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set chain [regexp {(_trunk_(root|centre|west|east)|_leg|_drive|_delay|_trim)[0-9]*$} $name]
    set mux [regexp {^u_(clk|ring_clk)_mux_(col[0-3]|top)/u_mux|^u_shift_phase/u_phase_mux[0-3]/u_mux} $name]
    if { !$chain && !$mux } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      # A mux's select and data inputs keep their types; a chain cell has
      # only its clock input and output
      if { $mux && ![$iterm isOutputSignal] } {
        continue
      }
      if { [$net getSigType] ne "CLOCK" } {
        $net setSigType CLOCK
        incr marked
      }
    }
  }
  puts "step: $marked trunk, leg and chain nets marked as clock nets"
}

# Size each column's ring_clk leg so that the tile's ring_clk pins arrive
# with its clk pins. The clk pin loads its leg with 12.2 fF and the
# ring_clk pin with 0.8 fF, so on equal legs the ring_clk pins came about
# 20 ps early in every mode, and in the test modes both pins take the same
# phase. The leg keeps the cell that leaves the larger of the two corners'
# gaps smallest, from BUFx4 up: on a global-route trial a BUFx2 leg was
# chosen for every column, whose slew on 50 um of wire the clock pin slew
# limit would not allow.
proc match_ring_legs {} {
  global balance_corners
  for {set column 0} {$column < 4} {incr column} {
    set leg ""
    foreach inst [[ord::get_db_block] getInsts] {
      if { [regexp "column${column}_ring_clk_leg\[0-9\]*\$" [$inst getName]] } {
        set leg [get_cells [$inst getName]]
      }
    }
    if { $leg eq "" } {
      error "no ring_clk leg in column $column"
    }
    set best ""
    set best_gap 1e9
    foreach cell {BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f} {
      replace_cell $leg ${cell}_ASAP7_75t_L
      sta::worst_slack_cmd max
      set gaps {}
      foreach corner $balance_corners {
        lappend gaps [expr { [mean_arrival [column_pins $column ring_clk] $corner] \
          - [mean_arrival [column_pins $column clk] $corner] }]
      }
      set gap [tcl::mathfunc::max {*}[lmap value $gaps { expr { abs($value) } }]]
      if { $gap < $best_gap } {
        set best $cell
        set best_gap $gap
        set best_gaps $gaps
      }
    }
    replace_cell $leg ${best}_ASAP7_75t_L
    puts [format "step: column %d ring_clk leg %s, ring_clk pins %.1f ps after clk pins at SS, %.1f ps at FF" \
      $column $best {*}$best_gaps]
  }
}

# Registers in groups: the clock pins of one net within one 25 um square,
# with the group's centre in um
proc register_groups { pins } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set groups [dict create]
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    set key [list [get_full_name [get_nets -of_objects $pin]] \
      [expr { int($x / $dbu / 25.0) }] [expr { int($y / $dbu / 25.0) }]]
    dict lappend groups $key [list $pin [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
  }
  set result {}
  dict for {key members} $groups {
    set pins {}
    set xs {}
    set ys {}
    foreach member $members {
      lassign $member pin x y
      lappend pins $pin
      lappend xs $x
      lappend ys $y
    }
    set centre [list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] \
      [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
    lappend result [list $centre $pins]
  }
  return $result
}

# Move clock cells that sit beyond a row's last rail stack of a supply net
# by more than reach_um to a free place within reach of the stacks: they
# switch every cycle, and such a rail is fed from one side only. On the
# make build from synthesis a BUFx12 of the tree and a BUFx8 split buffer
# stood at the far end of a column channel's row, 8.5 um from the one stack
# pair, and sign-off read 11.5 mV of drop in that rail alone, 2.01% of VSS
# in all (limit 1.9). A cell moves only to free sites of its own row, so
# that no legalization displaces it or its neighbours; held cells stay.
proc keep_near_rail_stacks { insts reach_um } {
  set block [ord::get_db_block]
  set straps [dict create VDD {} VSS {}]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [[$box getTechLayer] getName] eq "M7" } {
          dict lappend straps $net [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [[$row getSite] getWidth]]
  }

  # Occupied spans of each row, by the row's y
  set occupied [dict create]
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if { [$inst getPlacementStatus] eq "NONE" || !([string match CORE* $type] || [string match ENDCAP* $type]) } {
      continue
    }
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }

  set reach [ord::microns_to_dbu $reach_um]
  set moved 0
  set stuck 0
  foreach inst $insts {
    if { [$inst getPlacementStatus] ne "PLACED" } {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set centre [expr { $x + $width / 2 }]
    set found ""
    foreach row $rows {
      lassign $row rx0 rx1 ry0 ry1 site
      if { $y >= $ry0 && $y < $ry1 && $centre >= $rx0 && $centre <= $rx1 } {
        set found $row
        break
      }
    }
    if { $found eq "" } {
      continue
    }
    lassign $found rx0 rx1 ry0 ry1 site

    # Stacks of each net in this row. Between two stacks of a net the rail
    # is fed from both sides; beyond the last one only from one.
    set pairs {}
    set far 0
    foreach net {VDD VSS} {
      set centres {}
      foreach strap [dict get $straps $net] {
        lassign $strap sx0 sx1 sy0 sy1
        if { $sx1 > $rx0 && $sx0 < $rx1 && $sy1 > $ry0 && $sy0 < $ry1 } {
          set c [expr { ($sx0 + $sx1) / 2 }]
          lappend pairs [list $net $c]
          lappend centres $c
        }
      }
      if { [llength $centres] == 0 } {
        set far -1
        break
      }
      set centres [lsort -integer $centres]
      set outside [expr { max([lindex $centres 0] - $centre, $centre - [lindex $centres end], 0) }]
      set far [expr { max($far, $outside) }]
    }
    if { $far <= $reach } {
      continue
    }

    # The span of centres within reach of a VDD and a VSS stack, nearest the cell
    set best ""
    foreach pair $pairs {
      lassign $pair net c
      if { $net ne "VDD" } {
        continue
      }
      foreach other $pairs {
        lassign $other other_net d
        if { $other_net ne "VSS" || abs($d - $c) > $reach } {
          continue
        }
        set low [expr { max($c, $d) - $reach }]
        set high [expr { min($c, $d) + $reach }]
        set edge [expr { $centre > $high ? $high : $low }]
        if { $best eq "" || abs($edge - $centre) < abs([lindex $best 0] - $centre) } {
          set best [list $edge $low $high]
        }
      }
    }
    if { $best eq "" } {
      continue
    }

    # The free site nearest the cell's side of that span
    lassign $best edge low high
    set spans [dict get $occupied $y]
    set first [expr { $rx0 + int(ceil(($low - $width / 2 - $rx0) / double($site))) * $site }]
    set last [expr { $rx0 + int(floor(($high - $width / 2 - $rx0) / double($site))) * $site }]
    set candidates {}
    for {set new_x $first} {$new_x <= $last} {incr new_x $site} {
      lappend candidates $new_x
    }
    if { $centre > $high } {
      set candidates [lreverse $candidates]
    }
    set placed 0
    foreach new_x $candidates {
      if { $new_x < $rx0 || $new_x + $width > $rx1 } {
        continue
      }
      set free 1
      foreach span $spans {
        lassign $span ox0 ox1 other
        if { $other ne $inst && $ox1 > $new_x && $ox0 < $new_x + $width } {
          set free 0
          break
        }
      }
      if { $free } {
        $inst setLocation $new_x $y
        set kept {}
        foreach span $spans {
          if { [lindex $span 2] ne $inst } {
            lappend kept $span
          }
        }
        lappend kept [list $new_x [expr { $new_x + $width }] $inst]
        dict set occupied $y $kept
        incr moved
        set placed 1
        break
      }
    }
    if { !$placed } {
      incr stuck
    }
  }
  puts "step: $moved clock cells moved to within $reach_um um of a row's last rail stack, $stuck found no free site there"
  return $moved
}

# Clock buffers, inverters and gates that drive clock nets
proc clock_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

# Buffers of a clock cell's own tree: the buffers reached from its output
# through buffers only. The tree builder's dummy loads, whose outputs are
# open, are not among them.
proc driving_buffer { inst } {
  return [expr { [string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL" }]
}

proc tree_buffers { inst_name } {
  set block [ord::get_db_block]
  set found {}
  set queue [list [$block findInst $inst_name]]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue inst]
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      set load [$iterm getInst]
      if { [$iterm isInputSignal] && [driving_buffer $load] } {
        lappend found $load
        lappend queue $load
      }
    }
  }
  return $found
}

proc below { inst } {
  set seen [dict create]
  set queue [list $inst]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue cell]
    dict set seen $cell 1
    if { ![driving_buffer $cell] } {
      continue
    }
    foreach iterm [[[$cell findITerm Y] getNet] getITerms] {
      set load [$iterm getInst]
      if { [$iterm isInputSignal] && [driving_buffer $load] } {
        lappend queue $load
      }
    }
  }
  return $seen
}

# Hang each load of a tree buffer that lies more than reach_um from it on
# the buffer of the same tree nearest the load whose output the clock
# reaches within 10 ps of its own driver's at SS, where that buffer is at
# most half as far from the load. The tree builder shares the sink
# clusters out among its branch points by count, and can hang a cluster
# on a branch across the column: on the closing run,
# clkbuf_3_5__f_top_clk_column2_regs drove one repeater 141 um away in the
# column channel, and the north band registers behind it came 40 to 60 ps
# after their column's median once routed. A buffer left without loads
# goes.
proc rehang_far_tree_loads { drivers reach_um } {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $reach_um]
  sta::worst_slack_cmd max
  set moved 0
  set removed 0
  foreach driver $drivers {
    set buffers [tree_buffers $driver]
    set arrival [dict create]
    foreach buffer $buffers {
      dict set arrival $buffer [pin_arrival [get_pins [$buffer getName]/Y] slow]
    }
    set moves {}
    foreach buffer $buffers {
      lassign [$buffer getLocation] bx by
      foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set load [$iterm getInst]
        if { [string match clkload* [$load getName]] } {
          continue
        }
        lassign [$load getLocation] lx ly
        set distance [expr { abs($lx - $bx) + abs($ly - $by) }]
        if { $distance <= $reach } {
          continue
        }
        set excluded [below $load]
        set best ""
        foreach other $buffers {
          if { $other eq $buffer || [dict exists $excluded $other] \
                 || abs([dict get $arrival $other] - [dict get $arrival $buffer]) > 10.0 } {
            continue
          }
          lassign [$other getLocation] ox oy
          set near [expr { abs($lx - $ox) + abs($ly - $oy) }]
          if { $near <= $distance / 2 && ($best eq "" || $near < [lindex $best 0]) } {
            set best [list $near $other]
          }
        }
        if { $best ne "" } {
          lappend moves [list $iterm $buffer [lindex $best 1] $distance [lindex $best 0]]
        }
      }
    }
    foreach move $moves {
      lassign $move iterm from to distance near
      $iterm disconnect
      $iterm connect [[$to findITerm Y] getNet]
      puts [format "step: %s/%s from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$from getName] [ord::dbu_to_microns $distance] [$to getName] \
        [ord::dbu_to_microns $near]]
      incr moved
    }
    set idle 1
    while { $idle } {
      set idle 0
      foreach buffer [tree_buffers $driver] {
        set net [[$buffer findITerm Y] getNet]
        if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
          [$buffer findITerm A] disconnect
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $net
          incr removed
          set idle 1
        }
      }
    }
  }
  puts "step: $moved far tree loads hung on nearer buffers, $removed buffers left without loads removed"
}
