# tsu mend round: the last ECO round's misses, on its routed and extracted
# result, by explicit edits

source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/eco.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_balance.tcl
source [file dirname [info script]]/clock_eco.tcl
source [file dirname [info script]]/columns.tcl

# The ECO and its last round leave four kinds of miss on the routed
# database, which this round mends wherever they occur, timed on the
# extraction of the last round's route with every net that the round
# touches estimated from placement:
# - a column's func offset near or past the edge of the window 0 to 25 ps:
#   the ECO's clock session trims a column only within 2 ps of an edge, so
#   it leaves a column at 22.6 ps, which the route and sign-off's own
#   extraction take past 25 ps. The flow's extraction reads each column's
#   offset about 4 ps at SS and 3 ps at FF under flat timing on sign-off's
#   extraction (make build of abf756e), so here a column is trimmed
#   towards the middle of 0 to 16 ps on the flow's extraction;
# - port registers beyond 50 ps of their mean at SS, on the registers that
#   sign-off counts: those that a functional input reaches, and those that
#   reach a functional output, along arcs that the timer times in func;
# - setup paths whose register drives a buffer tree that also serves near
#   loads on its way to far ones, such as the core reset's, which crosses
#   the die through six repeaters each loaded along their wire: a tree
#   buffer ahead of the failing endpoints is fed from the root through a
#   chain of its own;
# - hold cells on input paths that miss setup, such as those on
#   req<t>_ready ahead of the input buffer that feeds the request skids'
#   clock gate enables: they are taken out, and the hold sessions put delay
#   only beside the loads that need it and have the setup room for it.
# The hold sessions, one a mode (func at SS and FF, the test modes at FF,
# since with two corners loaded a phase clock takes the slow corner's
# latency up to its mux at the fast corner too), then put a delay cell
# beside every endpoint under the hold margin, tile outputs into the top
# in capture among them. An input path is held to the margin over flat
# timing's port budget as well as sign-off's: sign-off counts the budget
# from the mean clock arrival at the top's registers, with the tiles as
# views, flat timing from the mean over every register of the block, the
# tiles' among them, which the tiles' earlier clocks put earlier. Only the
# last session routes, and only the touched nets.
set session $::env(TOP_MEND_SESSION)
set sessions {
  func         {9_fix 9_10_mend_func func {slow typical fast}}
  hold_func    {9_10_mend_func 9_10_mend_hold_func func {slow fast}}
  hold_capture {9_10_mend_hold_func 9_10_mend_hold_capture capture fast}
  hold_shift   {9_10_mend_hold_capture 9_10_mend_hold_shift shift fast}
  route        {9_10_mend_hold_shift 9_mend func {slow typical fast}}
}
if { ![dict exists $sessions $session] } {
  error "TOP_MEND_SESSION is $session, not one of [dict keys $sessions]"
}
lassign [dict get $sessions $session] input output mode corners
set base 9_fix
foreach path [list $build_dir/$input.odb $build_dir/$base.spef] {
  if { ![file exists $path] } {
    error "missing $path"
  }
}

# Targets: setup 15 ps over zero at SS, hold 5 ps over zero at FF (10 ps
# at tile inputs and from tile outputs in the test modes, and on an input
# path as much again as flat timing's port budget stands earlier than
# sign-off's), port registers within 44 ps of their
# mean at SS (limit 50), column offsets within 0 to 16 ps on the flow's
# extraction (window 0 to 25 ps)
set setup_target 15.0
set hold_margin 5.0
set tile_hold_margin 10.0
set port_late 44.0
set port_early 44.0
set offset_low 0.0
set offset_high 16.0
set clock_slew_target 54.0
# A hold delay cell must leave this much setup at SS in func, counting its
# delay at SS as twice its delay at FF
set setup_keep 15.0
set slow_ratio 2.0
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Express chains: a BUFx16f every 70 um at most, taken where the tree
# buffer's input arrives at least 60 ps later than the chain is expected
# to bring it (0.7 ps a micron from the root, about a routed repeater
# chain's delay on the middle layers)
set express_cell BUFx16f_ASAP7_75t_L
set express_step 70.0
set express_ps_per_um 0.7
set express_min_gain 60.0
set displacement {30 30}

proc read_lines { path } {
  if { ![file exists $path] } {
    return {}
  }
  set file [open $path r]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  return [lsearch -all -inline -not $lines {}]
}

proc write_lines { path lines } {
  set file [open $path w]
  puts -nonewline $file [join $lines "\n"]
  close $file
}

# The nets touched so far, all timed on placement estimates
set touched_names [expr { $input eq $base ? {} : [read_lines $build_dir/$input.touched] }]

proc read_mend_parasitics {} {
  global build_dir base output touched_names corners
  set list $build_dir/$output.mend_estimated
  write_lines $list [lsort -unique $touched_names]
  read_estimated_extraction $build_dir/$base.spef $list $corners $build_dir/$output.mend_estimates
  file delete $list
}

# Open the input in the session's mode, parasitics ahead of the SDC
set ::env(SDC_FILE) constraints/tsu/$mode.sdc
read_top_liberty $corners
read_db $build_dir/$input.odb
set_wire_parasitics
read_mend_parasitics
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
if { $mode eq "shift" } {
  hold_scan_en_at_flops
} else {
  set_case_analysis 0 [get_ports scan_en]
}
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
file mkdir $build_dir/reports
report_mode_slack before $mode $corners

# Tile inputs over 280 ps and over the kit's 320 ps of slew at the worst
# corner loaded (SS), which the last rounds leave out of their slew target
# (TOP_FIX_TILE_INPUTS=0)
proc report_tile_input_slew {} {
  global tiles
  set over_target 0
  set over_limit 0
  set worst 0.0
  set worst_pin ""
  foreach tile $tiles {
    foreach pin [get_pins $tile/* -filter "direction==input"] {
      set slew 0.0
      foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if { [string is double -strict $value] } {
          set slew [expr { max($slew, $value) }]
        }
      }
      if { $slew > 280.0 } {
        incr over_target
      }
      if { $slew > 320.0 } {
        incr over_limit
      }
      if { $slew > $worst } {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  puts [format "step: tile inputs at SS: %d over 280 ps, %d over 320 ps, worst %.1f ps at %s" \
    $over_target $over_limit $worst $worst_pin]
}

if { $session eq "route" } {
  # A touched net that a later edit took out has no wire to route
  set nets {}
  set gone 0
  foreach name $touched_names {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      incr gone
    } else {
      lappend nets $net
    }
  }
  destroy_wires $nets
  puts "step: [llength $nets] nets touched by the round, routed again ($gone more taken out by later edits);\
    every other net keeps its wires"
  set_routing_layers -signal M2-M7 -clock M6-M7
  route_and_extract mend $output $corners
  report_mode_slack after $mode $corners
  report_tile_input_slew
  report_clock_slew after
  report_boundary_offsets {slow fast}
  exit
}

start_incremental_route
set cells_before [record_cells $block]
set nets_before [record_nets $block]

# Read the parasitics again with every net that the session has touched so
# far estimated
proc reload_mend_parasitics {} {
  global block nets_before cells_before touched_names
  foreach net [touched_nets $block $nets_before [changed_cells $block $cells_before]] {
    lappend touched_names [$net getName]
  }
  set touched_names [lsort -unique $touched_names]
  read_mend_parasitics
  sta::worst_slack_cmd max
}

proc location_um { inst } {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# fit_port_registers (clock_eco.tcl) takes a lift buffer out by the ECO's
# own procedure, which moves its loads to its input net
proc remove_delay_cell { inst } {
  remove_clock_buffer $inst
}

# The margin of a column's offsets inside the inner window, for
# balance_routed_columns (clock_eco.tcl), which trims a column whose margin
# is under 2 ps and keeps the trim with the widest margin
proc margin { offsets } {
  global offset_low offset_high
  set worst 1e9
  foreach offset $offsets {
    set worst [expr { min($worst, $offset - $offset_low, $offset_high - $offset) }]
  }
  return $worst
}

# Clock pins of the clk registers on port paths as sign-off counts them:
# the registers at the end of a path that the timer times from a
# functional input with its input delay, and those at the start of one to
# a functional output with its output delay. Paths bounded by
# set_max_delay alone, false paths and arcs held by case analysis are left
# out. The database walk of clock_eco.tcl counted 4,442 registers on the
# make build of abf756e, against sign-off's 4,129.
proc port_register_pins {} {
  set skip {clk ring_clk test_clk scan_mode scan_en scan_in* scan_out* rst_n ring_rst_n}
  set inputs {}
  set outputs {}
  foreach port [get_ports *] {
    set name [regsub {\[.*} [get_full_name $port] ""]
    set skipped 0
    foreach pattern $skip {
      if { [string match $pattern $name] } {
        set skipped 1
      }
    }
    if { $skipped } {
      continue
    }
    if { [get_property $port direction] eq "input" } {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set sequential [dict create]
  foreach cell [all_registers -cells] {
    dict set sequential [get_full_name $cell] 1
  }
  set registers [dict create]
  foreach port $inputs {
    foreach found [sta::find_timing_paths -path_delay max -from $port -group_path_count 100000 \
                     -endpoint_path_count 1] {
      if { [$found is_path_delay] || [$found is_unconstrained] } {
        continue
      }
      set pin [$found pin]
      if { ![get_property $pin is_port] } {
        dict set registers [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
  foreach found [sta::find_timing_paths -path_delay max -to $outputs -group_path_count 100000 \
                   -endpoint_path_count 1000] {
    if { [$found is_path_delay] || [$found is_unconstrained] || ![$found is_output_delay] } {
      continue
    }
    # The launching register's output, the first register output from the
    # start of the path (its pins run from the end back to the clock)
    foreach pin [lreverse [[$found path] pins]] {
      if { ![get_property $pin is_port] && [get_property $pin lib_pin_name] in {Q QN}
           && [dict exists $sequential [get_full_name [get_cells -of_objects $pin]]] } {
        dict set registers [get_full_name [get_cells -of_objects $pin]] 1
        break
      }
    }
  }
  set pins {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if { [dict exists $registers [get_full_name [get_cells -of_objects $pin]]] } {
      lappend pins $pin
    }
  }
  puts "step: [llength $pins] clk port registers as sign-off counts them"
  return $pins
}

# Mean and spread of the port registers' clock arrivals at SS
proc report_port_registers {} {
  set pins [port_register_pins]
  sta::worst_slack_cmd max
  set arrivals [lmap pin $pins { pin_arrival $pin slow }]
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  set early [expr { $mean - [tcl::mathfunc::min {*}$arrivals] }]
  set late [expr { [tcl::mathfunc::max {*}$arrivals] - $mean }]
  puts [format "step: %d port registers at SS: mean %.1f ps, earliest %.1f ps before it, latest %.1f ps after" \
    [llength $pins] $mean $early $late]
}

# The tiles' outlines, 2 um wider all round, in um
proc tile_boxes {} {
  global tiles
  set boxes {}
  foreach tile $tiles {
    set box [[[ord::get_db_block] findInst $tile] getBBox]
    lappend boxes [list [expr { [ord::dbu_to_microns [$box xMin]] - 2.0 }] \
      [expr { [ord::dbu_to_microns [$box yMin]] - 2.0 }] [expr { [ord::dbu_to_microns [$box xMax]] + 2.0 }] \
      [expr { [ord::dbu_to_microns [$box yMax]] + 2.0 }]]
  }
  return $boxes
}

# A point moved out of any tile it lies on, to the nearest edge
proc off_tiles { x y boxes } {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      set best [list [expr { $x - $x0 }] $x0 $y]
      foreach edge [list [list [expr { $x1 - $x }] $x1 $y] [list [expr { $y - $y0 }] $x $y0] \
                      [list [expr { $y1 - $y }] $x $y1]] {
        if { [lindex $edge 0] < [lindex $best 0] } {
          set best $edge
        }
      }
      return [lrange $best 1 2]
    }
  }
  return [list $x $y]
}

# Places along an L from one point to another, a step apart at most, the
# first at the start: up or down first where that corner lies off the
# tiles, else across first
proc chain_places { from to step boxes } {
  lassign $from x0 y0
  lassign $to x1 y1
  set corner [list $x0 $y1]
  if { [off_tiles $x0 $y1 $boxes] ne $corner } {
    set corner [list $x1 $y0]
  }
  lassign $corner xc yc
  set first [expr { abs($yc - $y0) + abs($xc - $x0) }]
  set length [expr { $first + abs($y1 - $yc) + abs($x1 - $xc) }]
  set count [expr { max(1, int(ceil($length / $step))) }]
  set places {}
  for {set i 0} {$i < $count} {incr i} {
    set d [expr { $length * $i / $count }]
    if { $d <= $first } {
      set f [expr { $first > 0 ? $d / $first : 0.0 }]
      set x [expr { $x0 + ($xc - $x0) * $f }]
      set y [expr { $y0 + ($yc - $y0) * $f }]
    } else {
      set f [expr { ($d - $first) / ($length - $first) }]
      set x [expr { $xc + ($x1 - $xc) * $f }]
      set y [expr { $yc + ($y1 - $yc) * $f }]
    }
    lappend places [off_tiles $x $y $boxes]
  }
  return $places
}

# Feed the inputs of tree buffers that lie together from the root net
# through a chain of buffers of their own, which ends at their centre
proc express_chain { root_net targets label } {
  global block express_cell express_step
  set master [[ord::get_db] findMaster $express_cell]
  set root_driver ""
  foreach iterm [$root_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set root_driver [$iterm getInst]
    }
  }
  if { $root_driver eq "" } {
    error "$label: the root net [$root_net getName] has no driver cell"
  }
  set xs [lmap target $targets { lindex [location_um $target] 0 }]
  set ys [lmap target $targets { lindex [location_um $target] 1 }]
  set centre [list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
  set places [chain_places [location_um $root_driver] $centre $express_step [tile_boxes]]
  set input $root_net
  set index 0
  foreach place $places {
    set inst [odb::dbInst_create $block $master ${label}_$index]
    set net [odb::dbNet_create $block ${label}_net$index]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    lassign $place x y
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    set input $net
    incr index
  }
  foreach target $targets {
    set pin [$target findITerm A]
    $pin disconnect
    $pin connect $input
  }
  global_connect
  puts [format "step: %s: %d %s from %s at (%.1f, %.1f) um to %s at (%.1f, %.1f) um" $label $index $express_cell \
    [$root_driver getName] {*}[location_um $root_driver] [join [lmap target $targets { $target getName }] ", "] {*}$centre]
}

# Targets of one root within reach_um of the first of their group
proc target_groups { targets reach_um } {
  global block
  set groups {}
  foreach target $targets {
    lassign $target name root
    lassign [location_um [$block findInst $name]] x y
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] group_root gx gy names
      if { $group_root eq $root && abs($x - $gx) + abs($y - $gy) <= $reach_um } {
        lset groups $i 3 [concat $names [list $name]]
        set placed 1
        break
      }
    }
    if { !$placed } {
      lappend groups [list $root $x $y [list $name]]
    }
  }
  return $groups
}

# Data pins of a path from its launching register's output on, in order
proc launch_pins { found } {
  set pins [lreverse [[$found path] pins]]
  set start 0
  set index 0
  foreach pin $pins {
    if { ![get_property $pin is_port] && [get_property $pin lib_pin_name] in {Q QN} } {
      set start $index
    }
    incr index
  }
  return [lrange $pins $start end]
}

# For each setup path under the target at SS, the buffer of its register's
# buffer tree whose input the chain would bring earliest against the tree:
# the tree is the run of buffers from the first buffer after the register
# (and its inverter, if any). Taken where the gain is at least
# express_min_gain, one buffer a path, none downstream of another one taken.
proc express_targets {} {
  global block setup_target express_ps_per_um express_min_gain
  # The paths' pins and slacks first: a later timing query frees the
  # paths that the timer returned. A path under set_max_delay
  # -ignore_clock_latency is timed without the clock's latency, which the
  # pins' arrivals hold, so only paths between clock edges count.
  set paths {}
  foreach found [sta::find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
                   -slack_max $setup_target -sort_by_slack] {
    if { ![$found is_path_delay] } {
      lappend paths [list [launch_pins $found] [expr { 1e12 * [$found slack] }]]
    }
  }
  set picks [dict create]
  set upstream [dict create]
  foreach path $paths {
    lassign $path pins slack
    # The tree's root: the output before the first buffer
    set root ""
    set tree {}
    foreach pin $pins {
      if { [get_property $pin is_port] || [get_property $pin direction] ne "output" } {
        continue
      }
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if { [string match BUF* $cell] } {
        if { $root eq "" } {
          break
        }
        lappend tree $pin
      } elseif { [llength $tree] == 0 && ([string match INV* $cell] || $root eq "") } {
        set root $pin
      } else {
        break
      }
    }
    if { $root eq "" || [llength $tree] < 2 } {
      continue
    }
    set root_inst [sta::sta_to_db_inst [get_cells -of_objects $root]]
    set root_at [get_property $root arrival_max_fall]
    set root_at [expr { max($root_at, [get_property $root arrival_max_rise]) }]
    lassign [location_um $root_inst] rx ry
    set best ""
    foreach pin [lrange $tree 1 end] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set input [get_pins [$inst getName]/A]
      set at [expr { max([get_property $input arrival_max_rise], [get_property $input arrival_max_fall]) }]
      lassign [location_um $inst] x y
      set chain [expr { $root_at + $express_ps_per_um * (abs($x - $rx) + abs($y - $ry)) }]
      set gain [expr { $at - $chain }]
      if { $best eq "" || $gain > [lindex $best 1] } {
        set best [list $inst $gain [$root_inst getName]]
      }
    }
    lassign $best inst gain root_name
    if { $gain < $express_min_gain } {
      continue
    }
    set names [lmap pin $tree { [sta::sta_to_db_inst [get_cells -of_objects $pin]] getName }]
    set at [lsearch -exact $names [$inst getName]]
    dict set picks [$inst getName] [list $root_name $gain $slack]
    foreach name [lrange $names 0 [expr { $at - 1 }]] {
      dict set upstream [$inst getName] $name 1
    }
  }
  # A pick with another pick upstream of it on its tree is left
  set kept {}
  dict for {name pick} $picks {
    set shadowed 0
    if { [dict exists $upstream $name] } {
      foreach other [dict keys [dict get $upstream $name]] {
        if { [dict exists $picks $other] } {
          set shadowed 1
        }
      }
    }
    if { !$shadowed } {
      lappend kept [list $name {*}$pick]
    }
  }
  return $kept
}

# Take out the hold cells on input paths that miss the setup target at SS:
# HB cells whose output drives no port, on paths that start at an input
proc remove_input_hold_cells {} {
  global block setup_target
  set names [dict create]
  set paths 0
  foreach found [sta::find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
                   -slack_max $setup_target] {
    if { [$found is_path_delay] } {
      continue
    }
    set pins [lreverse [[$found path] pins]]
    set from_input 0
    foreach pin $pins {
      if { [get_property $pin is_port] && [get_property $pin direction] eq "input" \
             && [get_full_name $pin] ni {clk ring_clk test_clk} } {
        set from_input 1
      }
    }
    if { !$from_input } {
      continue
    }
    incr paths
    foreach pin $pins {
      if { [get_property $pin is_port] || [get_property $pin direction] ne "output" } {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if { [string match HB* [[$inst getMaster] getName]] && [llength [[[$inst findITerm Y] getNet] getBTerms]] == 0 } {
        dict set names [$inst getName] 1
      }
    }
  }
  foreach name [dict keys $names] {
    puts "step: hold cell $name taken out of an input path short of setup"
    remove_clock_buffer [$block findInst $name]
  }
  puts "step: took out [dict size $names] hold cells from $paths input paths under $setup_target ps of setup at SS"
}

proc pin_location { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] ok x y
  if { !$ok } {
    return [location_um [$iterm getInst]]
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# The registers behind each tile clock pin and their mean clock latency
# from the pin at each corner, from the tile's build
# (flow/tsu_tile/registers.tcl): {clock_pin {count N corner ps ...}}
proc tile_registers {} {
  set path $::env(TILE_REGISTERS)
  if { ![file exists $path] } {
    error "missing $path"
  }
  set found [dict create]
  foreach line [read_lines $path] {
    if { ![regexp {^(clk|ring_clk) ([0-9]+) slow ([0-9.]+) typical ([0-9.]+) fast ([0-9.]+)$} $line \
             -> clock_pin count slow typical fast] } {
      error "unread line in $path: $line"
    }
    dict set found $clock_pin [dict create count $count slow $slow typical $typical fast $fast]
  }
  foreach clock_pin {clk ring_clk} {
    if { ![dict exists $found $clock_pin] } {
      error "$path gives nothing for $clock_pin"
    }
  }
  return $found
}

# How much earlier flat timing's port budget on a clock starts than
# sign-off's at one corner, in ps. Sign-off counts it from the mean clock
# arrival at the top's registers (the SDC's at_mean_arrival, which leaves
# the tiles out as views); flat timing from the mean over the block's
# registers, here each tile's registers at their clock pin's arrival plus
# their mean latency inside the tile, weighed by their count.
proc flat_budget_shift { clock corner registers } {
  global tiles
  lassign [::clock_arrival::measure $clock] name pins means
  if { ![dict exists $means $corner] } {
    error "no mean clock arrival of $clock at $corner"
  }
  set top_count [dict size $pins]
  set top [sta::time_sta_ui [dict get $means $corner]]
  set sum [expr { $top * $top_count }]
  set count $top_count
  foreach tile $tiles {
    foreach clock_pin {clk ring_clk} {
      set vertex [lindex [[sta::get_port_pin_error pin [get_pins $tile/$clock_pin]] vertices] 0]
      set found [::clock_arrival::at_vertex $vertex rise 1]
      if { ![dict exists $found $name $corner] } {
        continue
      }
      set arrival [expr { [sta::time_sta_ui [dict get $found $name $corner]] \
                            + [dict get $registers $clock_pin $corner] }]
      set weight [dict get $registers $clock_pin count]
      set sum [expr { $sum + $weight * $arrival }]
      incr count $weight
    }
  }
  set flat [expr { $sum / $count }]
  puts [format "step: %s %s: mean clock arrival %.1f ps at %d top registers, %.1f ps at all %d of the block, flat budget %.1f ps earlier" \
    $name $corner $top $top_count $flat $count [expr { $top - $flat }]]
  return [expr { $top - $flat }]
}

# The clocks of the port budgets in each mode, as its SDC sets core_clock
# and ring_clock: the ring inputs count from the ring clock, every other
# input from the core clock
set budget_clocks {
  func    {core clk ring ring_clk}
  shift   {core shift_phase0 ring shift_phase0}
  capture {core capture_phase0 ring capture_phase0}
}

# A pin's worst hold slack over the session's corners in ps, 1e30 where
# no path is timed through it
proc pin_min_slack { pin } {
  set slack [get_property $pin slack_min]
  if { ![string is double -strict $slack] || abs($slack) >= 1e6 } {
    return 1e30
  }
  return $slack
}

# The margin of an endpoint of its own: tile_hold_margin at a tile input
# in the test modes
proc endpoint_margin { pin } {
  global hold_margin tile_hold_margin mode
  if { $mode ne "func" && ![get_property $pin is_port] && [get_property [get_cells -of_objects $pin] is_macro] } {
    return $tile_hold_margin
  }
  return $hold_margin
}

# Keep the miss with the larger shortfall at each endpoint
proc add_hold_miss { worst_name pin slack margin } {
  upvar $worst_name worst
  set name [get_full_name $pin]
  if { $slack < $margin && (![dict exists $worst $name] \
         || $margin - $slack > [lindex [dict get $worst $name] 2] - [lindex [dict get $worst $name] 1]) } {
    dict set worst $name [list $pin $slack $margin]
  }
}

# Endpoints under their hold margin at the session's corners:
# {pin slack margin}. A tile input and an endpoint behind a tile output in
# the test modes are held to tile_hold_margin: flat timing of the make
# build of abf756e read hold at tile inputs' internal registers up to 4 ps
# worse in capture than the tile's view did, and that of 884186d a tile
# output into the top 6.8 ps worse. An endpoint behind an input is held to
# its margin plus the shift of flat timing's port budget on the input's
# clock (input_shift, the most of the session's corners). Those starts are
# found by their own worst slack and their endpoints in their fan-out, at
# each endpoint's worst slack, whatever path it comes from; asking the
# timer for the paths from 3,457 inputs took over 15 minutes at one corner.
proc hold_misses {} {
  global hold_margin tile_hold_margin mode input_shift budget_clocks tiles
  set test_mode [expr { $mode ne "func" }]
  set base [expr { $test_mode ? max($hold_margin, $tile_hold_margin) : $hold_margin }]
  set worst [dict create]
  set found_paths {}
  foreach found [sta::find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                   -slack_max $base -sort_by_slack] {
    lappend found_paths [list [$found pin] [expr { 1e12 * [$found slack] }]]
  }
  foreach found $found_paths {
    lassign $found pin slack
    add_hold_miss worst $pin $slack [endpoint_margin $pin]
  }
  set starts {}
  if { $test_mode } {
    foreach pin [get_pins -of_objects [get_cells $tiles] -filter "direction==output"] {
      lappend starts [list $pin 0.0 $tile_hold_margin]
    }
  }
  foreach port [get_ports * -filter "direction==input"] {
    set name [get_full_name $port]
    if { $name in {clk ring_clk test_clk} } {
      continue
    }
    set side [expr { [string match ring_in_* $name] ? "ring" : "core" }]
    set shift [dict get $input_shift [dict get $budget_clocks $mode $side]]
    if { $shift > 0 } {
      lappend starts [list $port $shift 0.0]
    }
  }
  foreach start $starts {
    lassign $start pin shift floor
    if { [pin_min_slack $pin] >= $base + $shift } {
      continue
    }
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      if { [get_property $end is_port] } {
        continue
      }
      add_hold_miss worst $end [pin_min_slack $end] [expr { max($floor, [endpoint_margin $end]) + $shift }]
    }
  }
  return [lsort -real -index 1 [dict values $worst]]
}

if { $session eq "func" } {
  # Columns towards the window's middle, as the ECO's clock session
  # balances them (balance_routed_columns), on the extraction
  set balance_corners {slow fast}
  foreach corner $balance_corners {
    set insertion($corner) [tile_insertion $corner clk]
  }
  report_boundary_offsets $balance_corners
  balance_routed_columns $clock_slew_target
  reload_mend_parasitics
  report_boundary_offsets $balance_corners

  # Port registers as sign-off counts them
  fit_port_registers $port_late $port_early reload_mend_parasitics
  report_port_registers

  # Express chains from the roots of far buffer trees, two passes
  for {set pass 1} {$pass <= 2} {incr pass} {
    set targets [express_targets]
    puts "step: pass $pass: [llength $targets] tree buffers to feed by a chain of their own"
    if { [llength $targets] == 0 } {
      break
    }
    foreach target $targets {
      lassign $target name root gain slack
      puts [format "step: %s, fed from %s, gains about %.1f ps for a path at %.1f ps" $name $root $gain $slack]
    }
    foreach group [target_groups $targets 25.0] {
      lassign $group root x y names
      set root_net ""
      foreach iterm [[$block findInst $root] getITerms] {
        if { [$iterm isOutputSignal] } {
          set root_net [$iterm getNet]
        }
      }
      set index 0
      while { [$block findInst express${index}_0] ne "NULL" } {
        incr index
      }
      express_chain $root_net [lmap name $names { $block findInst $name }] express$index
    }
    reload_mend_parasitics
    report_mode_slack "pass $pass" $mode $corners
  }

  remove_input_hold_cells
  reload_mend_parasitics

  # Setup slack at SS of every endpoint within 150 ps, for the hold
  # sessions, which run at FF
  set lines {}
  foreach found [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                   -slack_max 150 -sort_by_slack] {
    lappend lines "[get_full_name [$found pin]] [expr { 1e12 * [$found slack] }]"
  }
  write_lines $build_dir/$output.setup $lines
} else {
  # A delay cell beside each endpoint under the margin, grown a size at a
  # time while it stays short, where setup at SS in func leaves room
  set setup [dict create]
  set path $build_dir/9_10_mend_func.setup
  if { ![file exists $path] } {
    error "missing $path"
  }
  foreach line [read_lines $path] {
    if { ![regexp {^(\S+) (-?[0-9.e+-]+)$} $line -> name slack] } {
      error "unread line in $path: $line"
    }
    dict set setup $name $slack
  }
  # The shift of flat timing's port budget on each of the mode's budget
  # clocks, the most of the session's corners
  set tile_clock_registers [tile_registers]
  set input_shift [dict create]
  foreach clock [lsort -unique [dict values [dict get $budget_clocks $mode]]] {
    dict set input_shift $clock [tcl::mathfunc::max {*}[lmap corner $corners { flat_budget_shift $clock $corner $tile_clock_registers }]]
  }
  unset_dont_use [get_lib_cells $delay_cells]
  set left {}
  set delay_for [dict create]
  set serial 0
  for {set round 1} {$round <= 2} {incr round} {
    set misses [hold_misses]
    puts "step: round $round: [llength $misses] endpoints under their hold margin in $mode at [join $corners { and }]"
    if { [llength $misses] == 0 } {
      break
    }
    set added 0
    foreach miss $misses {
      lassign $miss pin slack margin
      set name [get_full_name $pin]
      if { [get_property $pin is_port] || [dict exists $delay_for $name] } {
        continue
      }
      set need [expr { $margin - $slack }]
      if { [dict exists $setup $name] } {
        set room [expr { ([dict get $setup $name] - $setup_keep) / $slow_ratio }]
        if { $room < $need } {
          lappend left "$name [format %.1f $slack] ps: setup at SS leaves [format %.1f $room] ps"
          continue
        }
      }
      set prefix mend_${session}_[incr serial]_
      set before [dict create]
      foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
      }
      if { [catch { insert_buffer -buffer_cell [lindex $delay_cells 0] -location [pin_location $pin] \
                      -buffer_name $prefix -load_pins [list $pin] } message] } {
        lappend left "$name [format %.1f $slack] ps: no delay cell ($message)"
        continue
      }
      set inst ""
      foreach candidate [$block getInsts] {
        if { [string match *$prefix* [$candidate getName]] && ![dict exists $before [$candidate getName]] } {
          set inst $candidate
        }
      }
      if { $inst eq "" } {
        error "insert_buffer left no cell named $prefix*"
      }
      dict set delay_for $name $inst
      incr added
    }
    puts "step: round $round: $added delay cells"
    reload_mend_parasitics
    for {set step 1} {$step < [llength $delay_cells]} {incr step} {
      set grown 0
      foreach miss [hold_misses] {
        set name [get_full_name [lindex $miss 0]]
        if { ![dict exists $delay_for $name] } {
          continue
        }
        set inst [dict get $delay_for $name]
        set at [lsearch $delay_cells [[$inst getMaster] getName]]
        if { $at < [llength $delay_cells] - 1 } {
          replace_cell [get_cells [$inst getName]] [lindex $delay_cells [expr { $at + 1 }]]
          incr grown
        }
      }
      if { $grown == 0 } {
        break
      }
    }
  }
  set_dont_use [get_lib_cells $delay_cells]
  foreach miss [hold_misses] {
    lassign $miss pin slack
    lappend left "[get_full_name $pin] [format %.1f $slack] ps"
  }
  set path $build_dir/reports/mend_${session}_hold_left.txt
  write_lines $path [lsort -unique $left]
  puts "step: [dict size $delay_for] delay cells; [llength [lsort -unique $left]] endpoints left under their margin, listed in $path"
}

# Legalize the new and moved cells, route the touched nets globally and
# pass the list on
set changed [changed_cells $block $cells_before]
legalize_cells $block $changed -max_displacement $displacement
reload_mend_parasitics
report_mode_slack edited $mode $corners
if { $mode eq "func" } {
  report_boundary_offsets {slow fast}
}
set touched [touched_nets $block $nets_before $changed]
destroy_wires $touched
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_mend_$session.rpt
save_stage $output
write_lines $build_dir/$output.touched $touched_names
puts "step: [llength $changed] new, resized or moved cells; [llength $touched_names] nets touched so far"
