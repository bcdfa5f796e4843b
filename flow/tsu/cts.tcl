# tsu clock tree

source $::env(FLOW_COMMON)/setup.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_balance.tcl
source [file dirname [info script]]/columns.tcl

read_top_liberty {slow fast}
read_db $build_dir/placed.odb
read_constraints
set_wire_parasitics
set_routing_layers -signal M2-M7 -clock M6-M7
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find each column's tap, where the middle channel's centre line meets the
# channel west of the column (the west band for column 0). A column's tile
# pins lie half a tile south and north of it.
set row0_box [[$block findInst u_tile0] getBBox]
set row1_box [[$block findInst u_tile1] getBBox]
set tap_y [expr { ([$row0_box yMax] + [$row1_box yMin]) / 2.0 / $dbu }]
set west_edge 0.0
for {set column 0} {$column < 4} {incr column} {
  set box [[$block findInst [lindex $tiles [expr { 2 * $column }]]] getBBox]
  set tap_x($column) [expr { ($west_edge + [$box xMin] / double($dbu)) / 2 }]
  set west_edge [expr { [$box xMax] / double($dbu) }]
  puts [format "step: column %d tap at %.1f %.1f um" $column $tap_x($column) $tap_y]
}

proc place_at { name x y } {
  global block dbu
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error "no cell $name"
  }
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  return $inst
}

# Copy the top's clk and ring_clk muxes for columns 1 to 3, on the same
# four nets. Each column's top registers then take their clock from a mux at
# the column's tap, beside the column's own muxes, and every top register
# keeps the clock of the synthesized mux (phase 0 in the test modes).
foreach clock {clk ring_clk} {
  set original [$block findInst [top_mux 0 $clock]]
  set top_net [[$original findITerm Y] getNet]
  set column_net(0) $top_net
  for {set column 1} {$column < 4} {incr column} {
    set copy [odb::dbInst_create $block [$original getMaster] [top_mux $column $clock]]
    foreach pin {A1 A2 B1 B2} {
      [$copy findITerm $pin] connect [[$original findITerm $pin] getNet]
    }
    set column_net($column) [odb::dbNet_create $block top_${clock}_column$column]
    $column_net($column) setSigType CLOCK
    [$copy findITerm Y] connect $column_net($column)
  }

  # Hand each sink to the column that scan stitching recorded for it, which
  # is the column whose share of the die held it then (for a lockup latch,
  # its launching register's). Every node retime, request retime, hit and
  # spill chain register, and each tile's reset copies, lie in the range of
  # the column whose tiles they serve.
  set moved [dict create]
  foreach iterm [$top_net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set column [sink_column [$iterm getInst]]
    if { $column > 0 } {
      $iterm disconnect
      $iterm connect $column_net($column)
    }
    dict incr moved $column
  }
  puts "step: top $clock sinks by column: [join [lmap {column count} $moved {format "%d in column %d" $count $column}] {, }]"
}

# Place the muxes at their taps: the column's clk and ring_clk muxes and
# the top's pair
set mux_cells {}
for {set column 0} {$column < 4} {incr column} {
  set x $tap_x($column)
  lappend mux_cells [place_at u_clk_mux_col$column/u_mux [expr { $x - 1.0 }] [expr { $tap_y - 0.54 }]]
  lappend mux_cells [place_at u_ring_clk_mux_col$column/u_mux [expr { $x - 1.0 }] [expr { $tap_y + 0.54 }]]
  lappend mux_cells [place_at [top_mux $column] [expr { $x + 1.0 }] [expr { $tap_y - 0.54 }]]
  lappend mux_cells [place_at [top_mux $column ring_clk] [expr { $x + 1.0 }] [expr { $tap_y + 0.54 }]]
  foreach mux [list u_clk_mux_col$column u_ring_clk_mux_col$column] {
    lappend mux_cells [place_at $mux/u_select_inv [expr { $x - 2.0 }] $tap_y]
  }
}
foreach mux {u_clk_mux_top u_ring_clk_mux_top} {
  lappend mux_cells [place_at $mux/u_select_inv [expr { $tap_x(0) + 2.0 }] $tap_y]
}

# Build a trunk from a net to the taps: a root buffer at the west edge, one
# at the centre of the four taps and one at the centre of each pair. Every
# tap is then three buffers and the same length of wire from the root, and
# a trunk to fewer taps takes the same points, so that its delay to a tap
# matches the full trunk's.
set trunk_cell BUFx16f_ASAP7_75t_L
proc build_trunk { name loads lane } {
  global tap_x tap_y trunk_cell
  set y [expr { $tap_y + 0.27 * $lane }]
  set all [concat {*}[dict values $loads]]
  insert_buffer -load_pins [get_pins $all] -buffer_cell $trunk_cell -location [list 1.0 $y] \
    -buffer_name ${name}_root
  set centre [expr { ($tap_x(0) + $tap_x(3)) / 2 }]
  insert_buffer -load_pins [get_pins $all] -buffer_cell $trunk_cell -location [list $centre $y] \
    -buffer_name ${name}_centre
  foreach pair {{0 1} {2 3}} side {west east} {
    set pins {}
    foreach column $pair {
      if { [dict exists $loads $column] } {
        lappend pins {*}[dict get $loads $column]
      }
    }
    if { [llength $pins] > 0 } {
      set x [expr { ($tap_x([lindex $pair 0]) + $tap_x([lindex $pair 1])) / 2 }]
      insert_buffer -load_pins [get_pins $pins] -buffer_cell $trunk_cell -location [list $x $y] \
        -buffer_name ${name}_$side
    }
  }
  puts "step: trunk $name to taps [dict keys $loads], [llength $all] mux inputs"
}

# Trunks of the functional clocks and of phase 0 to every tap
set clk_loads [dict create]
set ring_loads [dict create]
set phase0_loads [dict create]
for {set column 0} {$column < 4} {incr column} {
  dict set clk_loads $column [list u_clk_mux_col$column/u_mux/A2 [top_mux $column]/A2]
  dict set ring_loads $column [list u_ring_clk_mux_col$column/u_mux/A2 [top_mux $column ring_clk]/A2]
  dict set phase0_loads $column [list [top_mux $column]/B2 [top_mux $column ring_clk]/B2]
}
dict lappend phase0_loads 0 u_clk_mux_col0/u_mux/B2 u_ring_clk_mux_col0/u_mux/B2
build_trunk clk_trunk $clk_loads -3
build_trunk ring_clk_trunk $ring_loads -1
build_trunk phase0_trunk $phase0_loads 1

# Each further phase goes to its own tap only, by the same points
for {set column 1} {$column < 4} {incr column} {
  build_trunk phase${column}_trunk \
    [dict create $column [list u_clk_mux_col$column/u_mux/B2 u_ring_clk_mux_col$column/u_mux/B2]] \
    [expr { 1 + 2 * $column }]
}

# Drive each pair of tile pins from one buffer at the tap, on clk and
# ring_clk legs built alike. The tile's clk pin loads its leg far more than
# its ring_clk pin, so the ring_clk pins still arrive first.
set leg_cell BUFx12f_ASAP7_75t_L
for {set column 0} {$column < 4} {incr column} {
  foreach mux [list u_clk_mux_col$column u_ring_clk_mux_col$column] lane {-0.54 0.54} \
      pin {clk ring_clk} {
    insert_buffer -net [[output_net $mux/u_mux] getName] -buffer_cell $leg_cell \
      -location [list $tap_x($column) [expr { $tap_y + $lane }]] -buffer_name column${column}_${pin}_leg
  }
}

# Drive each tile clock pin from a buffer of its own in the channel beside
# the pin, fed by the column's leg at the tap. A net that reaches a tile
# clock pin counts for the router as a register's and takes the signal
# layers: the legs, each on two tile pins, ran 100 um on M3 and gave the
# tile clk pins 97 to 121 ps of slew at TT on the extracted route (limit
# 60). The legs now drive only these buffers, so they are clock nets that
# stay on the clock layers, and each pin's own net is a few microns long.
set drive_cell BUFx12f_ASAP7_75t_L
for {set column 0} {$column < 4} {incr column} {
  foreach pin {clk ring_clk} {
    foreach tile [lrange $tiles [expr { 2 * $column }] [expr { 2 * $column + 1 }]] {
      set box [[[$block findInst $tile] findITerm $pin] getBBox]
      set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
      insert_buffer -load_pins [get_pins $tile/$pin] -buffer_cell $drive_cell \
        -location [list $tap_x($column) $y] -buffer_name ${tile}_${pin}_drive
    }
  }
}

# Legalize the muxes, trunks, legs and pin buffers, then hold them in
# place. The tree builder otherwise moves a mux to the centre of the
# registers it drives.
puts "step: legalize the taps"
detailed_placement
check_placement -verbose
set fixed_cells $mux_cells
foreach inst [$block getInsts] {
  if { [regexp {_(trunk_(root|centre|west|east)|leg|drive)[0-9]*$} [$inst getName]] } {
    lappend fixed_cells $inst
  }
}
foreach inst $fixed_cells {
  $inst setPlacementStatus FIRM
}
puts "step: [llength $fixed_cells] tap, trunk, leg and pin buffer cells held"

# Build each top branch and the clock gates' trees below it from LVT
# buffers, with small leaf clusters, since the bands hold long thin rows of
# registers. The trunks and legs above the muxes are not listed, so the
# tree builder leaves them as built.
set tree_nets {}
for {set column 0} {$column < 4} {incr column} {
  lappend tree_nets [[output_net [top_mux $column]] getName] [[output_net [top_mux $column ring_clk]] getName]
}
lappend tree_nets test_clk
set gates 0
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set net [[$inst findITerm GCLK] getNet]
    if { $net ne "NULL" } {
      lappend tree_nets [$net getName]
      incr gates
    }
  }
}
puts "step: clock trees on [llength $tree_nets] nets, $gates of them behind clock gates"
set tree_buffers [list BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L]
repair_clock_inverters
# The tree builder splits its net list at spaces, so the names go in as a
# plain string: a Tcl list would brace the escaped bus names.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $tree_buffers -clk_nets [join $tree_nets " "] \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 25 \
  -repair_clock_nets -apply_ndr none
detailed_placement
estimate_parasitics -placement

# Count the port budgets from the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Hang far loads of the top branches' trees on nearer buffers of their
# trees
set drivers {}
for {set column 0} {$column < 4} {incr column} {
  lappend drivers [top_mux $column] [top_mux $column ring_clk]
}
rehang_far_tree_loads $drivers 60.0
estimate_parasitics -placement

# Lift the registers that hang early on a branch. The clock gates' trees
# sit a gate's delay below the registers that the branch drives directly,
# and the tree builder also hangs a few registers on its upper nets. A
# register more than 12 ps before its branch's median widens the skew and
# costs hold buffers. Each round puts a buffer ahead of every early group
# of registers, where a group is the registers of one net within one 25 um
# square, and the buffer stands at the group's centre.
set lifted 0
foreach driver $drivers {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [branch_clock_pins $driver] {
    lappend arrivals [pin_arrival $pin slow]
  }
  if { [llength $arrivals] == 0 } {
    continue
  }
  set median [lindex [lsort -real $arrivals] [expr { [llength $arrivals] / 2 }]]
  for {set round 0} {$round < 6} {incr round} {
    set early 0
    foreach group [register_groups [branch_clock_pins $driver]] {
      lassign $group centre pins
      if { [mean_arrival $pins slow] < $median - 12 } {
        insert_buffer -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_L -location $centre \
          -buffer_name clock_lift
        incr early
        incr lifted
      }
    }
    sta::worst_slack_cmd max
    if { $early == 0 } {
      break
    }
  }
  puts [format "step: branch of %s, median %.1f ps at SS, %d lift buffers so far" $driver $median $lifted]
}

# Read the tile insertion delay of each corner
set balance_corners {slow fast}
foreach corner $balance_corners {
  set insertion($corner) [tile_insertion $corner clk]
  puts [format "step: %s tile insertion delay %.1f ps" $corner $insertion($corner)]
}

# Delay each column's top branch until the tiles' registers run 0 to 25 ps
# before the top's boundary registers at both corners, then its ring_clk
# branch to its clk branch
match_ring_legs
balance_branches
even_phase_taps

# Lift the top's clk registers that still run early once the branches are
# balanced, against the mean of their column's boundary registers, whatever
# net of the tree they hang on. On the rebuild about 900 registers behind
# the request skids' and spill links' clock gates, and the lockup latches,
# stayed 45 to 130 ps before the boundary registers: they widened the skew
# through the hierarchy, pulled the mean arrival that the port budgets
# count from below the node retime registers, and so cost the node bus
# inputs about 3,000 hold buffers.
proc lift_to_boundary {} {
  set lifted 0
  set registers [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { [[$inst getMaster] getType] ne "CORE" } {
      continue
    }
    dict lappend registers [top_column $inst] $pin
  }
  for {set column 0} {$column < 4} {incr column} {
    set target [mean_arrival [branch_boundary_pins $column] slow]
    for {set round 0} {$round < 6} {incr round} {
      set early {}
      foreach pin [dict get $registers $column] {
        if { [pin_arrival $pin slow] < $target - 12 } {
          lappend early $pin
        }
      }
      if { [llength $early] == 0 } {
        break
      }
      foreach group [register_groups $early] {
        lassign $group centre pins
        insert_buffer -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_L -location $centre \
          -buffer_name clock_lift
        incr lifted
      }
      sta::worst_slack_cmd max
    }
    set arrivals [lsort -real [lmap pin [dict get $registers $column] { pin_arrival $pin slow }]]
    puts [format "step: column %d, %d clk registers from %.1f to %.1f ps at SS, boundary mean %.1f ps, %d lift buffers so far" \
      $column [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $target $lifted]
  }
}
lift_to_boundary

# The lift raises the boundary registers' mean too (by up to 10 ps at SS on
# the first tree with it), so set the columns' delay chains again
balance_branches

# Mark the trunks, legs and delay chains as clock nets, so that the router
# keeps them on the clock layers (M6 and M7). The phase trunks are not
# clocks in the functional constraints and the copies' trunk nets were
# signal nets, so on the rebuild the router took M2 and M4 for them, and
# the columns' tile pins ended up 46 ps apart.
mark_trunk_clock_nets

# Keep clock cells off the far ends of rows fed from one side
keep_near_rail_stacks [clock_cells] 4.0

# Legalize the new buffers and report the tree
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_columns
report_boundary_offsets {slow fast}
report_hierarchy_skew {slow fast}
report_clock_tree {slow fast}
report_corner_slack {slow fast}
save_stage 6_1_clock_tree
