# tsu timing ECO

source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/eco.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_balance.tcl
source [file dirname [info script]]/clock_eco.tcl
source [file dirname [info script]]/columns.tcl

# Run once for each session, in this order, each on the database of the
# one before. The func sessions load every corner: func_split mends slew,
# capacitance, fanout and clock pin slew, func_clock sets the boundary
# offsets, meets each column's phase with phase 0 as clk meets clk and
# keeps the port registers near their mean, func repairs setup and hold,
# and the last, func_slew, mends the slew that the hold sessions' delay
# cells left, and routes. The test modes keep scan_en held by their SDC, because it selects the source of every phase
# clock, so shift and capture each need their own sessions, and each corner
# a session of its own: with two corners loaded, a phase clock takes the
# slow corner's latency up to its mux at the fast corner too. The shift
# sessions mend the scan paths, the capture sessions the data paths between
# the phases and the ports; the capture session at FF first brings each
# column's capture offset to its func offset.
#
# The sessions edit in turn and only the last one routes, every edit at
# once: on this top each detailed route, however small the change, passes
# over the whole die (about 50 minutes at 6 threads, and 100 with its
# repair passes), so a route per session would take over eight hours. A
# session after the first times the nets that no session has touched on
# the extraction of the detailed route, and the touched nets on placement
# estimates. Each session lists the nets to route again (.touched) and,
# among them, those to time on estimates (.estimated): a net whose pins
# stay the same, with only a resized or legalized cell on it, keeps its
# extraction, since the route gives it about the same path (a clock net
# the same path on M6 and M7).
# On the pin buffer trial the estimates of the resized legs and pin
# buffers put column 0's tiles about 40 ps late in the capture session,
# which then added 1,368 hold cells for an offset that the final route did
# not have (capture offsets -24.5 to 26.1 ps at SS there, as in func).
set session $::env(TOP_ECO_SESSION)
set sessions {
  extract      {7_route {}}
  func_split   {7_route 9_0_eco_split {slow typical fast}}
  func_clock   {9_0_eco_split 9_0_eco_clock {slow typical fast}}
  func         {9_0_eco_clock 9_1_eco_func {slow typical fast}}
  shift_fast   {9_1_eco_func 9_2_eco_shift_fast fast}
  shift_slow   {9_2_eco_shift_fast 9_3_eco_shift_slow slow}
  capture_fast {9_3_eco_shift_slow 9_4_eco_capture_fast fast}
  capture_slow {9_4_eco_capture_fast 9_5_eco_capture_slow slow}
  func_slew    {9_5_eco_capture_slow 9_eco {slow typical fast}}
}
lassign [dict get $sessions $session] input output corners
set mode [lindex [split $session _] 0]
set last_session [expr { $session eq "func_slew" }]
set split_session [expr { $session eq "func_split" }]
set clock_session [expr { $session eq "func_clock" }]
set slew_session [expr { $session eq "func_slew" }]

# TOP_ECO_CLOCK_SPLITS=0 leaves the clock nets as routed: on a database
# whose ECO has already split them, a second round's balance then reads
# every clock net from the extraction
set clock_splits [expr { [info exists ::env(TOP_ECO_CLOCK_SPLITS)] ? $::env(TOP_ECO_CLOCK_SPLITS) : 1 }]
if { $clock_splits ni {0 1} } {
  error "TOP_ECO_CLOCK_SPLITS is $clock_splits, not 0 or 1"
}

# A trial may start from another routed database with its SPEF
# (TOP_ECO_INPUT), or time func with its own SDC (TOP_ECO_SDC)
if { $session ne "extract" && [info exists ::env(TOP_ECO_INPUT)] } {
  set input $::env(TOP_ECO_INPUT)
}
if { ![file exists $build_dir/$input.odb] } {
  error "missing $build_dir/$input.odb"
}

# Extract the detailed route in a session of its own. Extraction drops the
# router's patches, so the database it reads is never written back.
if { $session eq "extract" } {
  read_db $build_dir/$input.odb
  puts "step: extraction"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$input.spef
  puts "step: wrote $build_dir/$input.spef"
  exit
}

# Read the extraction of the detailed route for every net but those
# listed, and placement estimates for the listed ones. read_spef takes each
# net's parasitics from the file that it reads, and a net that the file
# leaves out has none: read after estimate_parasitics, a filtered
# extraction left every listed net without a wire. Up to this fix every
# session after the first timed the earlier sessions' edits so, until the
# resizer estimated a net again by editing near it: run D's func session
# left func hold at +8.0 ps at FF, and its database read -18.3 ps when
# opened again; run E's func output read -22.5 ps so, and +8.0 ps, as its
# session left it, with the estimates written into the file. The split clock nets of run C,
# timed without wires at the balance, are the likely cause of its top
# registers coming 60 to 80 ps later on the final extraction. The
# estimates are written by estimate_parasitics -spef_file, one file a
# corner where several are loaded, and copied in by spef_filter.py.
proc read_session_parasitics { base list corners } {
  global build_dir output
  read_estimated_extraction $build_dir/$base.spef $list $corners $build_dir/$output.estimates
}

# Open a session's input whose edits are not yet routed: the nets listed
# as estimated take placement estimates, the rest the extraction of the
# detailed route. As in load_extracted, the parasitics come ahead of the
# SDC, which counts the port budgets from the clock arrivals.
#
# The first session reads the whole extraction over the estimates, so that
# the nets that its repairs make or change are estimated from placement.
# With the extraction alone, the resizer timed them without wires (EST-0027,
# wire load models).
proc load_edited { name base corners } {
  global build_dir
  read_db $build_dir/$name.odb
  set_wire_parasitics
  if { [file exists $build_dir/$name.estimated] } {
    read_session_parasitics $base $build_dir/$name.estimated $corners
  } elseif { $name eq $base && [file exists $build_dir/$base.spef] } {
    estimate_parasitics -placement
    foreach corner $corners {
      read_spef -corner $corner $build_dir/$base.spef
    }
  } else {
    error "missing $build_dir/$name.estimated"
  }
  set ::clock_tree_built 1
  read_constraints
  set_wire_parasitics
}

# Names listed one a line, as the sessions write them
proc read_names { path } {
  set names [dict create]
  if { [file exists $path] } {
    set file [open $path r]
    foreach name [split [string trim [read $file]] "\n"] {
      if { $name ne "" } {
        dict set names $name 1
      }
    }
    close $file
  }
  return $names
}

# A touched net keeps its extraction when its pins are the same as before
# the session, with only a resized or legalized cell on it: the route gives
# it about the same wire, which its extraction times better than a
# placement estimate.
proc keeps_extraction { net nets_before } {
  set name [$net getName]
  return [expr { [dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net] }]
}

# Time the session's edits as the next session will: every net that the
# session has touched, and every net that its input had on estimates, from
# placement; the rest, and the touched nets that keep their extraction,
# from the extraction.
proc reload_session_parasitics { block nets_before changed corners } {
  global build_dir input output extracted
  set estimated [read_names $build_dir/$input.estimated]
  foreach net [touched_nets $block $nets_before $changed] {
    if { ![keeps_extraction $net $nets_before] } {
      dict set estimated [$net getName] 1
    }
  }
  set list $build_dir/$output.round.estimated
  set file [open $list w]
  puts -nonewline $file [join [dict keys $estimated] "\n"]
  close $file
  read_session_parasitics $extracted $list $corners
  file delete $list
}

# A session's output starts without the lists of an earlier run
file delete $build_dir/$output.touched $build_dir/$output.estimated $build_dir/$output.extracted

# Margins and the hold-buffer cap
set setup_margin 10
set hold_margin 8
set clock_slew_target 54.0
set hold_buffer_percent 2
set hold_rounds 3

# Room for new cells: the free row area of each 10 um bin, of which new
# cells may take 70%, within three bins of their place for hold delay
# cells and five for the rest. Legalizing may move them 50 um. Within one
# bin, the full bins at the north edge beside tile 6's request skid and at
# the spill relays took out 52 of the capture session's delay cells on the
# pin buffer trial, which left 94 endpoints short of hold.
set room_bin 10.0
set room_share 0.7
set hold_reach 3
set other_reach 5
set displacement {50 50}

# Open the stage in the session's mode
if { $mode eq "func" && [info exists ::env(TOP_ECO_SDC)] } {
  set ::env(SDC_FILE) $::env(TOP_ECO_SDC)
} else {
  set ::env(SDC_FILE) constraints/tsu/$mode.sdc
}
read_top_liberty $corners
# The routed and extracted stage that the input's unrouted edits start from
if { [file exists $build_dir/$input.touched] } {
  set file [open $build_dir/$input.extracted r]
  set extracted [string trim [read $file]]
  close $file
  load_edited $input $extracted $corners
} else {
  set extracted $input
  load_edited $input $input $corners
}
if { $mode eq "shift" } {
  hold_scan_en_at_flops
}

# Hold scan_en low in func, as sign-off does. This also drops the flow's
# own budget on the scan_en tree.
if { $mode eq "func" } {
  set_case_analysis 0 [get_ports scan_en]
}
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
file mkdir $build_dir/reports

# Boundary offsets are defined in func and capture, at SS and FF
set offset_corners [lsearch -all -inline -not $corners typical]
report_mode_slack before $mode $corners
if { $mode eq "func" } {
  report_clock_slew before
}
if { $mode in {func capture} } {
  report_boundary_offsets $offset_corners
}
report_top_cell_shares

# Free row area in each bin, scaled by the share that new cells may take.
# Each gap between placed cells counts only in whole widths of the widest
# delay cell, since the legalizer cannot use the rest of a narrow gap.
proc free_room { block bin share } {
  set unit [[[ord::get_db] findMaster HB4xp67_ASAP7_75t_R] getWidth]
  set spans [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set room [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set row_spans [expr { [dict exists $spans $y] ? [dict get $spans $y] : {} }]
    lappend row_spans [list [$box xMax] [$box xMax]]
    set x [$box xMin]
    foreach span [lsort -integer -index 0 $row_spans] {
      lassign $span x0 x1
      if { $x1 <= [$box xMin] || $x0 > [$box xMax] } {
        continue
      }
      set x0 [expr { min($x0, [$box xMax]) }]
      set gap_end [expr { $x + ($x0 - $x) / $unit * $unit }]
      if { $gap_end > $x } {
        for {set start $x} {$start < $gap_end} {set start $end} {
          set column [expr { $start / $bin }]
          set end [expr { min($gap_end, ($column + 1) * $bin) }]
          set key "$column,[expr { $y / $bin }]"
          set area [expr { $share * ($end - $start) * [$box dy] }]
          dict set room $key [expr { [dict exists $room $key] ? [dict get $room $key] + $area : $area }]
        }
      }
      set x [expr { max($x, $x1) }]
    }
  }
  return $room
}

# Take room for a cell in its own bin or the nearest bin within reach that
# has it. Returns 0 where none has.
proc claim_room { room_var inst bin reach } {
  upvar $room_var room
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * double([$master getHeight]) }]
  lassign [$inst getLocation] x y
  set column [expr { $x / $bin }]
  set band [expr { $y / $bin }]
  for {set ring 0} {$ring <= $reach} {incr ring} {
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      for {set dy -$ring} {$dy <= $ring} {incr dy} {
        if { max(abs($dx), abs($dy)) != $ring } {
          continue
        }
        set key "[expr { $column + $dx }],[expr { $band + $dy }]"
        if { [dict exists $room $key] && [dict get $room $key] >= $area } {
          dict set room $key [expr { [dict get $room $key] - $area }]
          return 1
        }
      }
    }
  }
  return 0
}

# Take a delay cell out by moving its loads to its input net. The resizer's
# remove_buffers merges the two nets' global routes, which fails on the new
# nets that have none yet (GRT-0703).
proc remove_delay_cell { inst } {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if { [llength [$output getBTerms]] > 0 } {
    error "delay cell [$inst getName] drives a port"
  }
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] ne $inst } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Drive a constant net through a chain of buffers, one beside each group of
# its loads, grouped where their x positions lie more than gap_um apart and
# chained from the group nearest the net's driver (a port or a cell).
# scan_mode selects the clock at every column and top clock mux along the
# die's middle, and each top mux group's select inverter drives the A1 pins
# of its four muxes, 5 to 303 um from it. Every mode holds these nets by
# case analysis, so repair_design leaves them alone: on the pin buffer
# trial the unbuffered scan_mode net gave the muxes' select pins 1.26 ns of
# slew at SS (209 of sign-off's slew misses), and with scan_mode chained
# the two select inverters' nets still gave 10 misses, up to 0.885 ns. A
# chain of 100 um steps keeps each under the limit without timing, which a
# held net does not get.
proc buffer_net_chain { net label master_name { gap_um 40.0 } } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    error "no cell $master_name"
  }
  set source_x ""
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set source_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set source_x [lindex [[$iterm getInst] getLocation] 0]
    } else {
      lappend loads $iterm
    }
  }
  if { $source_x eq "" || [llength $loads] == 0 } {
    error "$label: the net has no driver or no load"
  }
  set loads [lmap iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    list $iterm $x $y [expr { abs($x - $source_x) }]
  }]
  set groups {}
  set group {}
  set last ""
  foreach load [lsort -integer -index 3 $loads] {
    if { $last ne "" && [lindex $load 3] - $last > [ord::microns_to_dbu $gap_um] } {
      lappend groups $group
      set group {}
    }
    lappend group $load
    set last [lindex $load 3]
  }
  lappend groups $group

  set input $net
  set index 0
  foreach group $groups {
    set inst [odb::dbInst_create $block $master ${label}_chain$index]
    set output [odb::dbNet_create $block ${label}_chain_net$index]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $output
    }
    set x [expr { [tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group] }]
    set y [expr { [tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group] }]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "step: %s chain buffer %d at (%.1f, %.1f) um drives %d pins" $label $index \
      [expr { $x / double([ord::microns_to_dbu 1.0]) }] [expr { $y / double([ord::microns_to_dbu 1.0]) }] \
      [llength $group]]
    set input $output
    incr index
  }
  global_connect
}

# Take out the delay cells on the input paths that miss setup. On the pin
# buffer trial the north and east inputs into clock gate enables
# (fill_valid, req*_ready) missed setup by up to 93 ps at SS behind one or
# two HB4 cells on the port's own net, about 100 ps each, which an earlier
# stage's hold repair had put there for the registers among the port's
# loads. With them out, the hold repair below puts delay only on the loads
# that need it, as it counts each load's setup slack. Only paths from
# ports: inside the top, a removed cell would cost a hold cell again
# against the repair's cap.
proc remove_input_hold_cells {} {
  set block [ord::get_db_block]
  set names [dict create]
  set paths 0
  foreach found [sta::find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
                   -slack_max 0] {
    set pins [[$found path] pins]
    if { ![get_property [lindex $pins end] is_port] } {
      continue
    }
    incr paths
    foreach pin $pins {
      if { [get_property $pin is_port] || [get_property $pin direction] ne "output" } {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if { ![string match HB* [[$inst getMaster] getName]] } {
        continue
      }
      if { [llength [[[$inst findITerm Y] getNet] getBTerms]] == 0 } {
        dict set names [$inst getName] 1
      }
    }
  }
  foreach name [dict keys $names] {
    remove_delay_cell [$block findInst $name]
  }
  puts "step: took out [dict size $names] delay cells from $paths input paths short of setup"
}

# Take the fillers out and open the global route for the edits, with the
# route stage's layers and reserves
start_incremental_route

# Record every cell and every net's pins, and the room between the cells
set cells_before [record_cells $block]
set nets_before [record_nets $block]
set bin [ord::microns_to_dbu $room_bin]
set room [free_room $block $bin $room_share]
set free 0.0
dict for {key area} $room {
  set free [expr { $free + $area }]
}
puts [format "step: %.1f um2 of row area free for new cells in %d bins" \
  [expr { $free / [ord::microns_to_dbu 1.0] ** 2 }] [dict size $room]]

# The func_split session mends slew, capacitance and fanout, splits the
# clock nets over the slew target and buffers scan_mode. The func_clock
# session opens its result afresh, with the nets that these edits made or
# cut on placement estimates and the rest on the extraction, and sets the
# boundary offsets; the func session then repairs setup and hold. Within
# one session the balance saw the split top registers about 40 ps later at
# SS than the next session did, since a net cut by odb edits kept the wire
# of its whole extraction, and the resizer's setup repair after the
# balance's edits in one session stopped with EST-0104, while it runs on a
# session opened afresh.
if { $split_session } {
  puts "step: repair slew, capacitance and fanout"
  repair_design -verbose
  # The tile legs and pin buffers are held FIRM since the tree stage. A
  # net whose pins are over the slew target is split here into a buffer
  # beside each group of its pins, so its cells must be free to move.
  foreach inst [$block getInsts] {
    if { [regexp {_(leg|drive)[0-9]*$} [$inst getName]] && [$inst getPlacementStatus] eq "FIRM" } {
      $inst setPlacementStatus PLACED
    }
  }
  if { $clock_splits } {
    # Groups by distance, each buffer on a load: on the closing run, a
    # group cut along x held a clock gate in the north band and one in the
    # middle channel, and its buffer went to the column channel between
    # them (227.5 ps of clock pin slew at SS, port-register skew 75.2 ps)
    split_slow_clock_nets $clock_slew_target typical cluster
    set splits {}
    foreach inst [$block getInsts] {
      if { [string match clkbuf_split_* [$inst getName]] } {
        lappend splits $inst
      }
    }
    keep_near_rail_stacks $splits 4.0
  } else {
    puts "step: clock nets left as routed (TOP_ECO_CLOCK_SPLITS=0)"
  }
  buffer_net_chain [[$block findBTerm scan_mode] getNet] scan_mode BUFx6f_ASAP7_75t_R
  foreach mux {u_clk_mux_top u_ring_clk_mux_top} {
    buffer_net_chain [[[$block findInst $mux/u_select_inv] findITerm Y] getNet] ${mux}_select \
      BUFx6f_ASAP7_75t_R
  }
} elseif { $clock_session } {
  # Boundary offsets, by resizing the columns' legs and pin buffers and the
  # last cells of their top delay chains, after the splits: the split top
  # clock nets (up to 200 ps of slew at TT) bring their registers earlier.
  # On the pin buffer trial the balance ran ahead of them, and column 0's
  # offset went from 8.1 ps at SS on the balance to -22.8 ps on the final
  # extraction.
  set balance_corners {slow fast}
  foreach corner $balance_corners {
    set insertion($corner) [tile_insertion $corner clk]
  }
  balance_routed_columns $clock_slew_target
  # TOP_ECO_REGISTER_WINDOW=1 then keeps the top's registers within the
  # tiles' window and sets the offsets again on the result. On the closing
  # run it took out 164 lift buffers after the clock splits and left 302
  # registers late (top registers 525.0 to 638.2 ps at SS against a window
  # of 519.5 to 601.9 ps, since their lateness is the tree's and not the
  # lifts'), and the clock pins over 60 ps at TT went from 4 to 25 (201.2 ps
  # after the ECO route), so it is off by default.
  set register_window [expr { [info exists ::env(TOP_ECO_REGISTER_WINDOW)] ? $::env(TOP_ECO_REGISTER_WINDOW) : 0 }]
  if { $register_window } {
    fit_top_registers 3.0 {reload_session_parasitics $block $nets_before [changed_cells $block $cells_before] $corners}
    balance_routed_columns $clock_slew_target
  }
  # The capture offsets follow the func offsets once each column's phase
  # meets phase 0 as clk meets clk (phase_mode_gaps in clock_eco.tcl)
  even_routed_phase_taps 3.0
  # Sign-off's port skew, at most 50 ps from the mean at every corner: on
  # the link-end build its mean was 7.8 ps later than this set's, since it
  # counts fewer of the early registers, so the early side is held tighter
  fit_port_registers 46.0 36.0 {reload_session_parasitics $block $nets_before [changed_cells $block $cells_before] $corners}
  # The func offsets at FF, which the capture session at FF matches
  write_func_offsets $build_dir/$output.func_offsets
  remove_input_hold_cells
} elseif { $session eq "capture_fast" } {
  # Capture offsets to the func offsets at FF, on the capture constraints
  # (match_capture_offsets in clock_eco.tcl), ahead of the hold repair
  match_capture_offsets $build_dir/9_0_eco_clock.func_offsets 3.0
  reload_session_parasitics $block $nets_before [changed_cells $block $cells_before] $corners
  report_boundary_offsets $offset_corners
} elseif { $slew_session } {
  # The hold sessions' delay cells, legalized up to three bins from their
  # place, drove nets over the slew limit in run C (37 of its 231 misses at
  # SS). The last session mends slew and capacitance once more, first in
  # its session, on every mode's edits, and then func hold, since the
  # repair resizes delay cells.
  puts "step: repair slew, capacitance and fanout after the hold sessions"
  repair_design -verbose
  reload_session_parasitics $block $nets_before [changed_cells $block $cells_before] $corners
}
set repair_session [expr { !$split_session && !$clock_session }]
if { "slow" in $corners && $repair_session && !$slew_session } {
  # The resizer's setup repair runs first in its session: after other
  # edits in the same session it stopped with EST-0104
  puts "step: repair setup"
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose
}

if { $repair_session } {
  # Charge the cells added, resized or moved so far to the room map
  set crowded 0
  foreach inst [changed_cells $block $cells_before] {
    if { ![claim_room room $inst $bin $other_reach] } {
      incr crowded
    }
  }
  puts "step: $crowded new or changed cells found no room within $other_reach bins"

  # Repair hold in rounds. After each round the session reads its
  # parasitics again as the next session will (every net that it touched
  # estimated from placement, the rest from the extraction), and the next
  # round repairs what that shows. Each round takes out every delay cell
  # that found no room near its place; the endpoints left short are listed.
  for {set round 1} {$round <= $hold_rounds} {incr round} {
    puts "step: repair hold, round $round"
    set names_before [dict create]
    foreach inst [$block getInsts] {
      dict set names_before [$inst getName] 1
    }
    repair_hold_capped $hold_margin $hold_buffer_percent
    set delay_cells 0
    set no_room {}
    set areas [dict create]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if { [dict exists $names_before $name] } {
        continue
      }
      incr delay_cells
      lassign [$inst getLocation] x y
      set key [format "%.0f,%.0f" [expr { floor($x / $bin) * $room_bin }] [expr { floor($y / $bin) * $room_bin }]]
      if { ![dict exists $areas $key] } {
        dict set areas $key {0 0}
      }
      lassign [dict get $areas $key] count without
      if { ![claim_room room $inst $bin $hold_reach] } {
        lappend no_room $name
        incr without
      }
      dict set areas $key [list [incr count] $without]
    }
    puts "step: hold repair added $delay_cells cells, [llength $no_room] without room"
    foreach key [lsort -dictionary [dict keys $areas]] {
      lassign [dict get $areas $key] count without
      puts "step: hold cells in the bin at $key um: $count, $without of them without room"
    }

    foreach name $no_room {
      remove_delay_cell [$block findInst $name]
    }
    if { [llength $no_room] > 0 } {
      puts "step: took out [llength $no_room] delay cells without room"
    }
    reload_session_parasitics $block $nets_before [changed_cells $block $cells_before] $corners
    set worst 1e9
    foreach corner $corners {
      set worst [expr { min($worst, 1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min]) }]
    }
    report_mode_slack "round $round" $mode $corners
    if { $worst >= 0.0 || $delay_cells == 0 } {
      break
    }
  }

  set path $build_dir/reports/eco_${session}_hold_left.txt
  set file [open $path w]
  set short 0
  foreach found [sta::find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                   -slack_max 0 -sort_by_slack] {
    set pin [$found pin]
    set x ""
    set y ""
    if { ![get_property $pin is_port] } {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      set x [format %.1f [expr { $x / [ord::microns_to_dbu 1.0] }]]
      set y [format %.1f [expr { $y / [ord::microns_to_dbu 1.0] }]]
    }
    puts $file [format "%-60s %7.1f ps  %s %s" [get_full_name $pin] [expr { 1e12 * [$found slack] }] $x $y]
    incr short
  }
  close $file
  puts "step: $short endpoints short of hold, listed in $path"
  report_mode_slack edited $mode $corners
}

# Legalize only the new, resized and moved cells
set changed [changed_cells $block $cells_before]
legalize_cells $block $changed -max_displacement $displacement
puts "step: [llength $changed] new, resized or moved cells"
set touched [touched_nets $block $nets_before $changed]
puts "step: [llength $touched] nets to route again"

report_top_cell_shares

# The nets touched by this session and the ones before, for the sessions
# after it and for the route, and those of them to time on estimates
set touched_names [read_names $build_dir/$input.touched]
set estimated_names [read_names $build_dir/$input.estimated]
set kept_extraction 0
foreach net $touched {
  set name [$net getName]
  dict set touched_names $name 1
  if { [keeps_extraction $net $nets_before] && ![dict exists $estimated_names $name] } {
    incr kept_extraction
  } else {
    dict set estimated_names $name 1
  }
}
puts "step: $kept_extraction touched nets with unchanged pins keep their extraction"
proc write_touched { name names estimated extracted } {
  global build_dir
  foreach {suffix list} [list touched $names estimated $estimated] {
    set file [open $build_dir/$name.$suffix w]
    puts -nonewline $file [join [dict keys $list] "\n"]
    close $file
  }
  set file [open $build_dir/$name.extracted w]
  puts $file $extracted
  close $file
}

# A session without edits passes its database on
if { [llength $touched] == 0 && !$last_session } {
  puts "step: nothing to route"
  save_stage $output
  write_touched $output $touched_names $estimated_names $extracted
  exit
}

# Route again every net whose pins changed or moved. A trial on a database
# whose detailed route is not clean stops ahead of the global route
# (TOP_ECO_STOP=global) or of the detailed route (TOP_ECO_STOP=detail), then
# times every net on the global route and keeps its edits unrouted.
set stop [expr { [info exists ::env(TOP_ECO_STOP)] ? $::env(TOP_ECO_STOP) : "" }]
if { $stop eq "global" } {
  save_stage ${output}_unrouted
  puts "step: stopped ahead of the ECO route (TOP_ECO_STOP=global)"
  exit
}
destroy_wires $touched
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco_$session.rpt

# Sessions before the last keep their edits unrouted, with their global
# route, for the next
if { !$last_session } {
  save_stage $output
  write_touched $output $touched_names $estimated_names $extracted
  puts "step: [dict size $touched_names] nets touched so far, routed by the last session"
  exit
}
puts "step: [dict size $touched_names] nets touched by the sessions, to route"
if { $stop eq "detail" } {
  estimate_parasitics -global_routing
  report_mode_slack global $mode $corners
  if { $mode eq "func" } {
    report_clock_slew global
  }
  save_stage ${output}_unrouted
  puts "step: stopped ahead of the detailed route (TOP_ECO_STOP=detail)"
  exit
}
# Route every signal net again from its global route, not only the touched
# ones. On the third structure's clean route, the ECO's detailed route of
# the 1,986 touched nets stopped in its third pass with DRT-1231 (a scan
# flop's SE pin without an access point, on a net that it had not touched),
# after 105 minutes; a route of every net from the guides takes about as
# long. Clock nets that no session touched keep their wires: on the pin
# buffer trial a reroute of every net moved column 0's tile clk pins 37 ps
# at SS and undid the clock ECO, which had set the legs and pin buffers on
# the old wires. TOP_ECO_REROUTE=touched keeps the wires of every untouched
# net, signal nets too (a trial).
set reroute [expr { [info exists ::env(TOP_ECO_REROUTE)] ? $::env(TOP_ECO_REROUTE) : "signal" }]
if { $reroute ni {signal touched} } {
  error "TOP_ECO_REROUTE is $reroute, not signal or touched"
}
set rerouted {}
set kept 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { ($reroute eq "touched" || [$net getSigType] eq "CLOCK") && ![dict exists $touched_names [$net getName]] } {
    incr kept
    continue
  }
  lappend rerouted $net
}
destroy_wires $rerouted
puts "step: wires of [llength $rerouted] nets taken out, routed again from their guides; $kept untouched [expr { $reroute eq "touched" ? "" : "clock " }]nets keep theirs"
set_routing_layers -signal M2-M7 -clock M6-M7
route_and_extract $session $output $corners
report_mode_slack after $mode $corners
if { $mode eq "func" } {
  report_clock_slew after
}
if { $mode in {func capture} } {
  report_boundary_offsets $offset_corners
}
