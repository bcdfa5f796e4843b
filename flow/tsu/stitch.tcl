# tsu scan stitching

source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/scan_stitch.tcl
source $::env(FLOW_COMMON)/scan_trace.tcl
source [file dirname [info script]]/columns.tcl
read_liberty $::env(TILE_VIEWS)/tsu_tile_slow.lib
load_stage 5_1_global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Order flops along a flat strip in bands of columns, alternating direction
# in each band. Direction east runs west to east.
proc serpentine_along_x { flops direction } {
  set band 1.08
  set keyed {}
  foreach flop $flops {
    lassign [inst_centre $flop] x y
    set column_band [expr { int(floor($x / $band)) }]
    if { $direction eq "west" } {
      set column_band [expr { -$column_band }]
    }
    set along [expr { ($column_band % 2) ? -$y : $y }]
    lappend keyed [list $column_band $along $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Y centre of a port's first pin
proc port_y { name } {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  return [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# Collect the top's scan flops by clock branch: the clock root and the
# tile column. The top's registers hang on the clk and the ring_clk mux,
# which in shift both select phase 0 but drive two trees, and the clock
# tree stage gives each tile column its own branch of each.
set flops {}
set roots [dict create]
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend flops $inst
    set sink [branch_sink $inst]
    set column [top_column $sink]
    dict set roots $inst "[clock_root $inst] column $column"
    record_column $sink $column
  }
}
# Synchronizer first stages, by their second stage. They join the chains
# beside their second stages, below.
set first_stages [dict create]
set flops_left {}
foreach inst $flops {
  if { ![string match */first_stage* [$inst getName]] } {
    lappend flops_left $inst
    continue
  }
  regsub {first_stage} [$inst getName] second_stage second_name
  set second [$block findInst $second_name]
  if { $second eq "NULL" || [lsearch -exact $flops $second] < 0 \
         || [dict get $roots $second] ne [dict get $roots $inst] } {
    error "[$inst getName] has no scan second stage on its own clock branch"
  }
  dict set first_stages $second $inst
}
set root_counts [dict create]
dict for {inst root} $roots {
  dict incr root_counts $root
}
foreach root [lsort [dict keys $root_counts]] {
  puts "step: [dict get $root_counts $root] scan flops on $root"
}

# Cut the top's flops into nine strips of equal count, south to north, and
# give them to the chain ports in the same order. Chain ports 0 to 8 are on
# the west edge, so each chain runs east along the south half of its strip
# and back west along the north half, and starts and ends beside its ports.
set chains 9
set max_length 800
set flop_count [llength $flops]
if { $flop_count > $chains * $max_length } {
  error "$flop_count scan flops need more than $chains chains of $max_length"
}
set by_y [lmap item [lsort -real -index 0 [lmap flop $flops_left { list [lindex [inst_centre $flop] 1] $flop }]] { lindex $item 1 }]
set by_port_y {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend by_port_y [list [port_y "scan_in\[$chain\]"] $chain]
}
set ports [lmap item [lsort -integer -index 0 $by_port_y] { lindex $item 1 }]

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_[lindex $vt_tags 0]]
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_[lindex $vt_tags 0]]
set lengths {}
set latches 0
set start 0
for {set strip 0} {$strip < $chains} {incr strip} {
  set end [expr { ($strip + 1) * [llength $by_y] / $chains }]
  set members [lrange $by_y $start [expr { $end - 1 }]]
  set start $end
  set chain [lindex $ports $strip]

  # East along the south half, west along the north half. In each half,
  # the flops of one column and one clock branch stay together, the larger
  # branch first, so that the chain changes branch as seldom as it can.
  set half [expr { [llength $members] / 2 }]
  set order {}
  foreach part [list [lrange $members 0 [expr { $half - 1 }]] [lrange $members $half end]] \
    direction {east west} columns {{0 1 2 3} {3 2 1 0}} {
    set groups [dict create]
    foreach flop [serpentine_along_x $part $direction] {
      dict lappend groups [dict get $roots $flop] $flop
    }
    foreach column $columns {
      set sizes {}
      dict for {root group} $groups {
        if { [lindex $root end] == $column } {
          lappend sizes [list [llength $group] $root]
        }
      }
      foreach item [lsort -integer -decreasing -index 0 $sizes] {
        lappend order {*}[dict get $groups [lindex $item 1]]
      }
    }
  }

  # Each synchronizer's first stage goes right ahead of its second stage,
  # so that it passes its bit on to its own second stage, never to a lockup
  # latch or the chain's end: a latch behind it would be a second load on
  # the stage's output in every mode, which the crossing check refuses (the
  # closing run's chain 5 had one).
  set with_first {}
  foreach flop $order {
    if { [dict exists $first_stages $flop] } {
      lappend with_first [dict get $first_stages $flop]
    }
    lappend with_first $flop
  }
  set order $with_first

  # Connect scan_in, SI from the previous QN, and scan_out. Where the chain
  # passes from one clock branch to another, a lockup latch on the launching
  # flop's clock holds the shifted bit for half a cycle, so that the skew
  # and derates between the two branches are not a hold risk in shift.
  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$in_bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_bterm connect $net
  }
  set previous ""
  foreach flop $order {
    if { $previous ne "" && [dict get $roots $previous] ne [dict get $roots $flop] } {
      set name lockup_chain${chain}_$latches
      set latch [odb::dbInst_create $block $latch_master $name]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      record_column $latch [lindex [dict get $roots $previous] end]
      puts "step: chain $chain: lockup latch $name from [dict get $roots $previous] to [dict get $roots $flop]"
      incr latches
    }
    connect_iterm [$flop findITerm SI] $net
    set net [[$flop findITerm QN] getNet]
    set previous $flop
  }
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  if { [$out_bterm getNet] ne "NULL" } {
    $out_bterm disconnect
  }
  $out_bterm connect $net
  buffer_chain_port $in_bterm $buffer_master
  buffer_chain_port $out_bterm $buffer_master
  dict set lengths $chain [llength $order]
}
remove_dead_drivers
puts "step: $flop_count scan flops in chains of [join [lmap chain [lsort -integer [dict keys $lengths]] { dict get $lengths $chain }] {, }], $latches lockup latches"
check_timing_setup

save_stage 5_2_scan_stitch
