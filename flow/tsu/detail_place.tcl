# tsu repair and detailed placement

source $::env(FLOW_COMMON)/setup.tcl
read_liberty $::env(TILE_VIEWS)/tsu_tile_slow.lib
load_stage 5_2_scan_stitch
set_dont_use $::env(DONT_USE_CELLS)

# Lift the band fences. They steered global placement; detailed placement
# treats a fence as closed to every other cell, which would strand the
# repair buffers of the long nets over the tiles.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Keep the column channels clear of repair buffers while they are legalized,
# except beside the tile pins at mid-height, where the reset copies and
# clock wires are. A buffer that repair puts on a net crossing a tile is
# otherwise legalized into the nearest channel, and its wires overflow the
# tile's edge. The blockages come off again before each placement check,
# since the channels' own taps and end caps lie under them.
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend tile_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc block_channels {} {
  global block tile_boxes
  set window_low [ord::microns_to_dbu 30.0]
  set window_high [ord::microns_to_dbu 60.0]
  set blockages {}
  foreach left $tile_boxes {
    lassign $left lx0 ly0 lx1 ly1
    foreach right $tile_boxes {
      lassign $right rx0 ry0 rx1 ry1
      if {$ry0 != $ly0 || $rx0 <= $lx1 || $rx0 - $lx1 > [ord::microns_to_dbu 10.0]} {
        continue
      }
      lappend blockages [odb::dbBlockage_create $block $lx1 $ly0 $rx0 [expr {$ly0 + $window_low}]]
      lappend blockages [odb::dbBlockage_create $block $lx1 [expr {$ly0 + $window_high}] $rx0 $ly1]
    }
  }
  puts "step: [llength $blockages] column channel sections blocked outside the pin windows"
  return $blockages
}

proc unblock_channels {blockages} {
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}

# Hold every net to 250 ps at SS, 70 ps inside the kit's limit for the
# route, the nets into tile inputs included. The tile's views set no limit
# on their pins, so without this repair_design left, on the closing run, the
# fill data into tiles 0 and 2 on one inverter from a relay 280 um east
# (1.86 ns at the tile pins at SS after the route, setup -103.0 ps), and
# about 660 tile inputs over 320 ps that the last rounds leave alone.
puts "step: repair slew, capacitance and fanout"
set_max_transition 250 [current_design]
estimate_parasitics -placement
repair_design
foreach {cell port} [list TIELOx1_ASAP7_75t_[lindex $vt_tags 0] L TIEHIx1_ASAP7_75t_[lindex $vt_tags 0] H] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/$port
}

# A cell over a tile must reach the nearest band, up to half a tile away
puts "step: detailed placement"
set blockages [block_channels]
detailed_placement -max_displacement {50 50}
unblock_channels $blockages
optimize_mirroring
check_placement -verbose
puts "step: placement is legal"

# Repair setup on the legal placement, then legalize the resized cells
puts "step: repair setup"
estimate_parasitics -placement
repair_timing -setup -verbose
set blockages [block_channels]
detailed_placement -max_displacement {50 50}
unblock_channels $blockages
check_placement -verbose
puts "step: placement is legal after repair"

global_connect
check_supplies
check_timing_setup

estimate_parasitics -placement
puts "step: setup slack [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps"

save_stage 5_3_detail_place
save_stage placed
