# tsu power grid

source $::env(FLOW_COMMON)/setup.tcl
read_liberty $::env(TILE_VIEWS)/tsu_tile_slow.lib
load_stage 2_pins

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Connect the cell and tile supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the bump array on a 50 um grid, centred, with every 16 um pad inside
# the die. VDD and VSS alternate in both directions.
set bump_pitch 50.0
set pad_size 16.0
set columns [expr {int(floor(($die_width - $pad_size) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $pad_size) / $bump_pitch)) + 1}]
set bump_x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
puts [format "step: bumps %d x %d from %.3f %.3f um" $columns $rows $bump_x0 $bump_y0]

# Pair the M8 and M9 straps on the bump rows and columns and three times in
# between. A pair puts VDD 2 um below or left of the bump line and VSS 2 um
# above or right, so every pad covers one strap of each net. Strap offsets
# count to the strap centre from the core origin.
set mesh_width 1.6
set mesh_pitch [expr {$bump_pitch / 4}]
set mesh_spacing [expr {4.0 - $mesh_width}]
set core [$block getCoreArea]
set m9_offset [expr {fmod($bump_x0 - 2.0 - [ord::dbu_to_microns [$core xMin]], $mesh_pitch)}]
set m8_offset [expr {fmod($bump_y0 - 2.0 - [ord::dbu_to_microns [$core yMin]], $mesh_pitch)}]

# Build the block grid: rails, M7 straps over bands and tiles, M8 and M9 mesh
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset 1.0 \
  -starts_with POWER
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $m9_offset -starts_with POWER

# Space the upper cuts to the deck's rules, which pdngen's default arrays break
add_pdn_connect -grid top -layers {M1 M2}
# Join each M2 rail to the M7 straps by a stack two cuts wide. A stack as
# wide as the strap (0.544 um) put an M3 pad across 15 M3 tracks at every
# rail, one rail in 0.54 um, so that M3 under each strap was closed to the
# router: 1,192 of the first pass's 1,366 router shorts were signal wires
# on M3 against those pads.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.08 0.08} -max_columns 2
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the tiles' M6 straps to the M7 straps
define_pdn_grid -name tile -macro -cells tsu_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.08 0.08}

puts "step: grid"
pdngen

# Move each south and north port pin that stands right beside a rail stack
# of the first rail row to the nearest free pin slot clear of every stack.
# The ports' M5 pins end below that row, and a stack's M5 pad within a few
# tracks of a pin left the router no legal way out of it: all of the 142
# to 188 markers that the detailed router could not clear on the third
# clock structure's top were port wires on M5 against such a stack.
set clearance [ord::microns_to_dbu 0.12]
set die_top [$die yMax]
set row_band [ord::microns_to_dbu 0.4]
set stack_xs [dict create south {} north {}]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      set via_name [expr {$via eq "NULL" ? [[$box getTechVia] getName] : [$via getName]}]
      if {![regexp {^VIA45_} $via_name]} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set x0 [expr {[$box xMin] - $clearance}]
      set x1 [expr {[$box xMax] + $clearance}]
      if {$y < $row_band} {
        dict lappend stack_xs south [list $x0 $x1]
      } elseif {$y > $die_top - $row_band} {
        dict lappend stack_xs north [list $x0 $x1]
      }
    }
  }
}
source [file dirname [info script]]/pin_slots.tcl

proc blocked_by {x half spans} {
  foreach span $spans {
    if {$x + $half > [lindex $span 0] && $x - $half < [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

# Place the pins of an edge again, in their order, on the pin slots (every
# second M5 track) that no stack blocks: each pin takes the free slot
# nearest its own, and a run of pins that a stack splits shifts aside.
set slot_pitch [ord::microns_to_dbu 0.096]
set slot_offset [ord::microns_to_dbu 0.012]
set moved 0
foreach edge {south north} {
  set spans [dict get $stack_xs $edge]
  if {[llength $spans] == 0} {
    error "no rail stack found along the $edge edge"
  }
  set edge_pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [lindex [$bpin getBoxes] 0]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[[$box getTechLayer] getName] ne "M5" || ($edge eq "south") != ($y < $die_top / 2)} {
        continue
      }
      lappend edge_pins [list [expr {([$box xMin] + [$box xMax]) / 2}] $bpin $box]
    }
  }
  set edge_pins [lsort -integer -index 0 $edge_pins]
  set half [expr {([[lindex $edge_pins 0 2] xMax] - [[lindex $edge_pins 0 2] xMin]) / 2}]

  # Free slots along the edge, as the pin placement's first and last slot
  set free {}
  set first [expr {int(ceil(([ord::microns_to_dbu 1.0] - $slot_offset) / double($slot_pitch)))}]
  set last [expr {int(floor(([$die xMax] - [ord::microns_to_dbu 1.0] - $slot_offset) / double($slot_pitch)))}]
  for {set slot $first} {$slot <= $last} {incr slot} {
    set x [expr {$slot_offset + $slot * $slot_pitch}]
    if {![blocked_by $x $half $spans]} {
      lappend free $x
    }
  }
  if {[llength $free] < [llength $edge_pins]} {
    error "$edge edge: [llength $edge_pins] pins for [llength $free] free slots"
  }

  # Each pin's wish is the first free slot at or after its own place
  set wishes {}
  set index 0
  foreach item $edge_pins {
    set x [lindex $item 0]
    while {$index < [llength $free] - 1 && [lindex $free $index] < $x} {
      incr index
    }
    lappend wishes $index
  }
  set slots [legalize $wishes 0 [expr {[llength $free] - 1}]]
  foreach item $edge_pins slot $slots {
    lassign $item x bpin box
    set target [lindex $free $slot]
    if {$target == $x} {
      continue
    }
    set layer [$box getTechLayer]
    set y0 [$box yMin]
    set y1 [$box yMax]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer [expr {$target - $half}] $y0 [expr {$target + $half}] $y1
    incr moved
  }
}
puts "step: $moved edge pins moved clear of the first row's rail stacks"

# Write the feed points of each bump: the M9 strap centres of its own net
# inside the pad, at the pad centre and 6 um either side
set sources [dict create VDD {} VSS {}]
set bump_count 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    incr bump_count
    set points 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set strap_x [ord::dbu_to_microns $centre]
        if {abs($strap_x - $x) > $pad_size / 2} {
          continue
        }
        foreach dy {-6.0 0.0 6.0} {
          dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $dy}]]
          incr points
        }
      }
    }
    if {$points == 0} {
      error "bump $net at $x $y covers no M9 strap of its net"
    }
  }
}

set toml [open $build_dir/bumps.toml w]
puts $toml "# Bump feed points of the top, [format %.0f $bump_pitch] um checkerboard, $bump_count bumps.\n# Generated by flow/tsu/pdn.tcl, which stops when this copy differs from its grid."
puts $toml "\[power\]"
foreach net {VDD VSS} {
  puts $toml "sources.$net = \[\n  [join [dict get $sources $net] ",\n  "]\n\]"
}
close $toml
puts "step: $bump_count bumps written to $build_dir/bumps.toml"

# Stop when the committed copy, which the sign-off configuration includes,
# no longer matches the grid
set committed [file join [file dirname [info script]] bumps.toml]
if {![file exists $committed]} {
  error "no $committed: copy $build_dir/bumps.toml there"
}
foreach path [list $committed $build_dir/bumps.toml] {
  set file [open $path r]
  lappend texts [read $file]
  close $file
}
if {[lindex $texts 0] ne [lindex $texts 1]} {
  error "$committed differs from the grid: copy $build_dir/bumps.toml there"
}

# Cells are not placed yet, so only the grid itself is checked
check_supplies -floorplanning
save_stage 3_pdn
