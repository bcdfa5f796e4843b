# Timing ECO procedures

# Open an extracted stage with its SPEF at every corner. The SPEF is read
# ahead of the SDC, since the SDC counts the port budgets from the mean clock
# arrival, which must be taken on the extracted wires as sign-off takes it.
# With the SDC read first, the tile's output hold at FF read 9 ps too good.
proc load_extracted { name corners } {
  global build_dir
  if { ![file exists $build_dir/$name.spef] } {
    error "missing $build_dir/$name.spef"
  }
  read_db $build_dir/$name.odb
  foreach corner $corners {
    read_spef -corner $corner $build_dir/$name.spef
  }
  set ::clock_tree_built 1
  read_constraints
  set_wire_parasitics
}

# Read an extraction with the nets listed in the file list estimated from
# placement, at each corner, and with the pins listed in the file renames
# renamed (spef_filter.py). read_spef takes each net's parasitics from the
# file that it reads alone, so the estimates (estimate_parasitics
# -spef_file, one file a corner where several are loaded) are copied into
# the extraction rather than read ahead of it.
proc read_estimated_extraction { spef list corners stem { renames "" } } {
  foreach file [glob -nocomplain $stem*.spef] {
    file delete $file
  }
  estimate_parasitics -placement -spef_file $stem.spef
  foreach corner $corners {
    set estimates ${stem}_$corner.spef
    if { ![file exists $estimates] && [llength $corners] == 1 } {
      set estimates $stem.spef
    }
    if { ![file exists $estimates] } {
      error "estimate_parasitics wrote no $estimates"
    }
    set filtered ${stem}_filtered_$corner.spef
    set command [list python3 $::env(FLOW_COMMON)/spef_filter.py $spef $filtered $list --estimates $estimates]
    if { $renames ne "" } {
      lappend command --renames $renames
    }
    puts [exec {*}$command]
    read_spef -corner $corner $filtered
    file delete $filtered
  }
  foreach file [glob -nocomplain $stem*.spef] {
    file delete $file
  }
}

# Worst setup slack, total negative setup slack and worst hold slack of each
# corner, in ps
proc report_mode_slack { label modes corners } {
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "step: %-6s %-13s %-7s setup slack %6.1f ps, tns %7.1f ps, hold slack %6.1f ps" \
      $label $modes $corner \
      [expr { 1e12 * [sta::worst_slack_scene $scene max] }] \
      [expr { 1e12 * [sta::total_negative_slack_scene_cmd $scene max] }] \
      [expr { 1e12 * [sta::worst_slack_scene $scene min] }]]
  }
}

# Late slew at one corner of every register clock pin and every clock input
# of the tree, worst first. Clock muxes (AO22) count as tree cells.
proc clock_pin_slews { {corner typical} } {
  set pins [get_pins -of_objects [all_registers] -filter "is_clock==1"]
  foreach cell [get_cells *] {
    if { [regexp {^(BUF|ICG|INV|AO22)} [get_property $cell ref_name]] } {
      foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        if { [get_property $pin is_clock] } {
          lappend pins $pin
        }
      }
    }
  }
  set scenes [list [sta::find_scene $corner]]
  set slews {}
  foreach pin $pins {
    set slew 0.0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [expr { max($slew, [$vertex slew_scenes_string $edge $scenes max 0 3]) }]
      }
    }
    lappend slews [list $pin $slew]
  }
  return [lsort -real -decreasing -index 1 $slews]
}

proc report_clock_slew { label {limit 60.0} {corner typical} } {
  set slews [clock_pin_slews $corner]
  lassign [lindex $slews 0] pin slew
  set over 0
  foreach item $slews {
    if { [lindex $item 1] > $limit } {
      incr over
    }
  }
  puts [format "step: %-6s clock pin slew at %s at most %.1f ps (%s), %d of %d pins over %.0f ps" \
    $label $corner $slew [get_full_name $pin] $over [llength $slews] $limit]
  return $over
}

# Split every clock net with a load over the slew target. Twins of the
# net's buffer, on the same input, take groups of its loads, and each
# buffer is placed among its own loads. A net gets ceil(slew / target)
# groups. The slew comes from the wire, and upsizing the driver does not
# serve. Grouping "axis" cuts the loads, sorted along their longer spread,
# into runs of equal count, with each buffer at its group's centre;
# "cluster" joins the two nearest groups until the count is reached (the
# distance of two groups is that of their two furthest loads) and puts each
# buffer on its group's most central load, so that a group never spans two
# bands and a buffer never lands on a macro between its loads.
proc split_slow_clock_nets { target {corner typical} {grouping axis} } {
  set block [ord::get_db_block]
  set slow_nets {}
  foreach item [clock_pin_slews $corner] {
    lassign $item pin slew
    if { $slew <= $target } {
      break
    }
    set name [get_full_name [get_nets -of_objects $pin]]
    if { ![dict exists $slow_nets $name] } {
      dict set slow_nets $name $slew
      puts [format "step: clock net %s %.1f ps at %s" $name $slew [get_full_name $pin]]
    }
  }

  set index 0
  dict for {name slew} $slow_nets {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets $name] -filter "direction==output"]]
    set leaf [sta::sta_to_db_inst $driver]
    set master [$leaf getMaster]
    if { ![string match BUF* [$master getName]] } {
      error "clock net $name is driven by [$master getName], which the ECO does not split"
    }
    set leaf_net [[$leaf findITerm Y] getNet]
    set loads {}
    foreach iterm [$leaf_net getITerms] {
      if { [$iterm getIoType] eq "INPUT" } {
        lappend loads [list $iterm {*}[[$iterm getInst] getLocation]]
      }
    }
    set parts [expr { min([llength $loads], max(2, int(ceil($slew / $target)))) }]
    if { $grouping eq "axis" } {
      set xs [lmap load $loads { lindex $load 1 }]
      set ys [lmap load $loads { lindex $load 2 }]
      set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
      set loads [lsort -integer -index $axis $loads]
      set groups {}
      for {set part 0} {$part < $parts} {incr part} {
        set first [expr { $part * [llength $loads] / $parts }]
        set last [expr { ($part + 1) * [llength $loads] / $parts - 1 }]
        lappend groups [lrange $loads $first $last]
      }
    } elseif { $grouping eq "cluster" } {
      set groups [load_clusters $loads $parts]
    } else {
      error "unknown grouping $grouping"
    }

    set moved 0
    for {set part 0} {$part < $parts} {incr part} {
      set group [lindex $groups $part]
      if { $part == 0 } {
        set inst $leaf
      } else {
        while { [$block findInst clkbuf_split_$index] ne "NULL" } {
          incr index
        }
        set inst [odb::dbInst_create $block $master clkbuf_split_$index]
        set twin_net [odb::dbNet_create $block clknet_split_$index]
        $twin_net setSigType CLOCK
        [$inst findITerm A] connect [[$leaf findITerm A] getNet]
        [$inst findITerm Y] connect $twin_net
        foreach load $group {
          set iterm [lindex $load 0]
          $iterm disconnect
          $iterm connect $twin_net
        }
        incr moved [llength $group]
      }
      if { $grouping eq "axis" } {
        set x [expr { [tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group] }]
        set y [expr { [tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group] }]
      } else {
        lassign [central_load $group] x y
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    puts "step: split $name into $parts, $moved of [llength $loads] loads to new buffers"
  }
  global_connect
  return [dict size $slow_nets]
}

# Loads {iterm x y} in a number of groups by complete linkage: start from
# one group a load and join the two groups whose furthest loads lie
# nearest, Manhattan distance
proc load_clusters { loads count } {
  set groups [lmap load $loads { list $load }]
  while { [llength $groups] > $count } {
    set best ""
    for {set i 0} {$i < [llength $groups]} {incr i} {
      for {set j [expr { $i + 1 }]} {$j < [llength $groups]} {incr j} {
        set far 0
        foreach a [lindex $groups $i] {
          foreach b [lindex $groups $j] {
            set far [expr { max($far, abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])) }]
          }
        }
        if { $best eq "" || $far < [lindex $best 0] } {
          set best [list $far $i $j]
        }
      }
    }
    lassign $best far i j
    set joined [concat [lindex $groups $i] [lindex $groups $j]]
    set groups [linsert [lreplace [lreplace $groups $j $j] $i $i] $i $joined]
  }
  return $groups
}

# Location of the load with the least Manhattan distance to the others
proc central_load { group } {
  set best ""
  foreach a $group {
    set sum 0
    foreach b $group {
      set sum [expr { $sum + abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2]) }]
    }
    if { $best eq "" || $sum < [lindex $best 0] } {
      set best [list $sum [lindex $a 1] [lindex $a 2]]
    }
  }
  return [lrange $best 1 2]
}

# Master and location of every cell, to find the cells that the repairs add,
# resize or move
proc record_cells { block } {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc record_nets { block } {
  set nets [dict create]
  foreach net [$block getNets] {
    dict set nets [$net getName] [net_pins $net]
  }
  return $nets
}

proc changed_cells { block cells_before } {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set record [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if { ![dict exists $cells_before $name] || [dict get $cells_before $name] ne $record } {
      lappend changed $inst
    }
  }
  return $changed
}

# Legalize only the given cells. Every other placed cell is locked for the
# run and placed again after it.
proc legalize_cells { block changed args } {
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && $inst ni $changed } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set places [lmap inst $changed { $inst getLocation }]
  set failed [catch { detailed_placement {*}$args } message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if { $failed } {
    error $message
  }
  check_placement -verbose
  global_connect

  # Report the moves by kind of cell, named by the cell's name without its
  # hierarchy and number
  set moves [dict create]
  foreach inst $changed place $places {
    lassign [$inst getLocation] x y
    set distance [expr { (abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])) / double([ord::microns_to_dbu 1.0]) }]
    regsub {[0-9_]*$} [lindex [split [$inst getName] /] end] "" kind
    if { ![dict exists $moves $kind] } {
      dict set moves $kind {0 0.0 0.0}
    }
    lassign [dict get $moves $kind] count total worst
    dict set moves $kind [list [incr count] [expr { $total + $distance }] [expr { max($worst, $distance) }]]
  }
  dict for {kind move} $moves {
    lassign $move count total worst
    puts [format "step: legalized %5d %-16s moved %8.1f um in all, at most %5.1f um" $count $kind $total $worst]
  }
}

# Signal nets whose pins changed, and every net on a changed cell
proc touched_nets { block nets_before changed } {
  set touched {}
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$net getName]
    if { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net] } {
      dict set touched $name $net
    }
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set touched [$net getName] $net
      }
    }
  }
  return [dict values $touched]
}

proc destroy_wires { nets } {
  foreach net $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}

# Markers in the detailed router's report. A missing report counts as a
# failure, never as a clean route.
proc router_markers { drc_report } {
  if { ![file exists $drc_report] } {
    error "the router wrote no report to $drc_report"
  }
  set file [open $drc_report r]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  puts "step: $markers router violations"
  return $markers
}

# Stop on any router marker, antenna violation or open net
proc check_eco_route { drc_report antenna_report } {
  set markers [router_markers $drc_report]
  if { $markers > 0 } {
    error "$markers violations after the ECO route, see $drc_report"
  }
  set antenna_violations [check_antennas -report_file $antenna_report]
  if { $antenna_violations > 0 } {
    error "$antenna_violations nets break the antenna rules after the ECO route"
  }
  puts "step: no antenna violations"
  if { ![design_is_routed] } {
    error "nets left unrouted after the ECO route"
  }
  puts "step: every net is routed"
}

# Route the edits in detail, stop on any marker, antenna break or open net,
# save the stage and extract it. Extraction runs after the database is
# written, since it drops the router's patches, and the next session reads
# its SPEF.
proc route_and_extract { name output corners } {
  global build_dir platform_dir
  puts "step: detailed route"
  set drc_report $build_dir/reports/eco_${name}_drc.rpt
  file delete $drc_report
  # The router can stop on a pin that it finds no access point for
  # (DRT-1231), on a net that no edit touched but beside a cell that the
  # edits put or moved next to it. The stage then lists that net in
  # <output>.access_nets and fails, and make runs it again, which takes the
  # listed nets' wires out before the route. A second route in the same
  # session started from the first one's partial wires and kept 31 shorts
  # on the tile.
  set access_list $build_dir/$output.access_nets
  set block [ord::get_db_block]

  # Start a stage's first try without the list of an earlier run
  set try [expr { [info exists ::env(ROUTE_TRY)] ? $::env(ROUTE_TRY) : 1 }]
  if { $try == 1 } {
    file delete $access_list
  }
  set access_nets {}
  if { [file exists $access_list] } {
    set file [open $access_list r]
    set access_nets [lsort -unique [split [string trim [read $file]]]]
    close $file
    foreach net_name $access_nets {
      set net [$block findNet $net_name]
      if { $net eq "NULL" } {
        error "$access_list names $net_name, which is no net of this design"
      }
      destroy_wires [list $net]
    }
    puts "step: wires of [llength $access_nets] nets taken out after an earlier route found no access point on them"
  }

  # Nets that reach the router with wires, the only ones a new try can change
  set wired [dict create]
  foreach net [$block getNets] {
    if { [$net getWire] ne "NULL" } {
      dict set wired [$net getName] 1
    }
  }
  utl::teeStringBegin
  set failed [catch { detailed_route -output_drc $drc_report -output_maze $build_dir/reports/eco_${name}_maze.log \
                        -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1 } message]
  set log [utl::teeStringEnd]
  if { $failed } {
    if { [regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $log -> inst_name pin_name] } {
      set inst [$block findInst $inst_name]
      if { $inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL" && [[$inst findITerm $pin_name] getNet] ne "NULL" } {
        set net_name [[[$inst findITerm $pin_name] getNet] getName]
        if { [dict exists $wired $net_name] && $net_name ni $access_nets } {
          set file [open $access_list a]
          puts $file $net_name
          close $file
          error "detailed route: no access point at $inst_name/$pin_name; $net_name listed in $access_list for the next try"
        }
        error "detailed route: no access point at $inst_name/$pin_name, on $net_name, which had no wires to take out"
      }
    }
    error "detailed route: $message"
  }
  check_eco_route $drc_report $build_dir/reports/antenna_eco_$name.rpt
  check_supplies
  save_stage $output

  puts "step: extraction"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$output.spef
  foreach corner $corners {
    read_spef -corner $corner $build_dir/$output.spef
  }
}
