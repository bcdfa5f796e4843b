# tsu last ECO round: slew and hold on the routed ECO, by explicit edits

source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/eco.tcl
source [file dirname [info script]]/corners.tcl

# The ECO's repairs leave slew and hold misses that only the extraction
# shows. The resizer times every net on which it tries a move from
# placement, and takes each edit on that estimate: on run F it counted six
# capture hold endpoints as met (tile_req_ptr[70]: 15.4 fF extracted,
# 22.1 fF estimated) and left 118 slew misses at SS, on long nets that the
# router had laid on M2 and M3 (the wire buffer net net10478: 8.2 kohm for
# 94 um between its pins, about 2.7 times the estimate's resistance).
#
# This round therefore edits by hand, one session a mode and corner, and
# times each edit on the extraction:
# - a driver whose own output is slow is resized up its family, which
#   keeps every net's wire and extraction;
# - a tile output or a hold cell that drives a long net gets a buffer
#   beside it, and the long net keeps its extraction, driven from the
#   buffer's output;
# - a net whose wire alone is too slow (a fast driver, a slow far end)
#   gets a repeater halfway to its slow loads, and both halves are
#   estimated from placement;
# - a path short of setup at SS gets its cells resized up their family, a
#   size at a time, which keeps the wires as for a slow driver;
# - a hold endpoint short of its margin gets a delay cell beside its pin,
#   and the net that reached the pin keeps its extraction, ending at the
#   delay cell's input.
# Where a cell goes beside a pin, spef_filter.py renames the pin in the
# extraction (--renames). Only the last session routes, and only the nets
# that the round touched: every other wire stays as routed.
#
# A second and a third round (TOP_FIX_ROUND=2, 3) repeat the sessions on
# the round before's routed and extracted result.
set session $::env(TOP_FIX_SESSION)
set round [expr { [info exists ::env(TOP_FIX_ROUND)] ? $::env(TOP_FIX_ROUND) : 1 }]
set rounds {
  1 {9_eco 9_7_fix 9_fix}
  2 {9_fix 9_8_fix2 9_fix2}
  3 {9_fix2 9_9_fix3 9_fix3}
}
if { ![dict exists $rounds $round] } {
  error "TOP_FIX_ROUND is $round, not one of [dict keys $rounds]"
}
lassign [dict get $rounds $round] base stem result
set fix_round $round
set sessions [subst {
  slew         {$base ${stem}_slew func slow}
  hold_func    {${stem}_slew ${stem}_hold_func func fast}
  hold_capture {${stem}_hold_func ${stem}_hold_capture capture fast}
  hold_shift   {${stem}_hold_capture ${stem}_hold_shift shift fast}
  route        {${stem}_hold_shift $result func {slow typical fast}}
}]
if { ![dict exists $sessions $session] } {
  error "TOP_FIX_SESSION is $session, not one of [dict keys $sessions]"
}
lassign [dict get $sessions $session] input output mode corners
foreach path [list $build_dir/$input.odb $build_dir/$base.spef] {
  if { ![file exists $path] } {
    error "missing $path"
  }
}

# Tile inputs count for slew unless TOP_FIX_TILE_INPUTS=0. Counted, they
# took run H's round to about 2,000 touched nets, and its incremental
# global route had not ended after 40 minutes.
set tile_inputs [expr { [info exists ::env(TOP_FIX_TILE_INPUTS)] ? $::env(TOP_FIX_TILE_INPUTS) : 1 }]
if { $tile_inputs ni {0 1} } {
  error "TOP_FIX_TILE_INPUTS is $tile_inputs, not 0 or 1"
}

# Targets: slew 40 ps inside the 320 ps limit at SS, hold 5 ps over zero.
# Setup at SS is held 15 ps over zero, since sign-off read run G's setup
# 14.6 ps below the flow's final timing.
set slew_target 280.0
set hold_margin 5.0
set setup_target 15.0
# A delay cell beside a tile input takes it to 25 ps over zero in the test
# modes. The net that reached the pin is routed again, from a west edge
# port or across a band, and the route moved such an endpoint by up to
# 26 ps (u_tile6/scan_in[4]: +5.1 ps in round 2's capture session,
# -21.3 ps routed). The scan paths have about 480 ps of setup slack at SS.
set tile_hold_margin [expr { $mode eq "func" ? $hold_margin : 25.0 }]
set delay_for [dict create]
# Setup slack that a delay cell must leave at SS in func, and the ratio of
# a delay cell's SS delay to its FF delay
set setup_keep 15.0
set slow_ratio 2.0
set displacement {30 30}
set buffer_cell BUFx6f_ASAP7_75t_R
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Lists that the sessions pass on: nets to route (.touched), nets to time
# on estimates (.estimated), pins to rename in the extraction (.renames)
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

set touched_names [read_lines $build_dir/$input.touched]
set estimated_names [read_lines $build_dir/$input.estimated]
set renames [lmap line [read_lines $build_dir/$input.renames] { regexp -all -inline {\S+} $line }]
if { $input eq $base } {
  set touched_names {}
  set estimated_names {}
  set renames {}
}

# The extraction of the ECO's route, with the listed nets estimated from
# placement and the listed pins renamed
proc read_fix_parasitics {} {
  global build_dir base output estimated_names renames corners
  set list $build_dir/$output.fix_estimated
  set renamed $build_dir/$output.fix_renames
  write_lines $list [lsort -unique $estimated_names]
  write_lines $renamed [lmap rename $renames { join [lrange $rename 0 3] " " }]
  read_estimated_extraction $build_dir/$base.spef $list $corners $build_dir/$output.fix_estimates $renamed
  file delete $list $renamed
}

# Open the input in the session's mode, parasitics ahead of the SDC
set ::env(SDC_FILE) constraints/tsu/$mode.sdc
read_top_liberty $corners
read_db $build_dir/$input.odb
set_wire_parasitics
read_fix_parasitics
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

# The route session routes what the edit sessions touched, and extracts.
# With nothing touched, the round passes its base on.
if { $session eq "route" && [llength $touched_names] == 0 } {
  save_stage $output
  file copy -force $build_dir/$base.spef $build_dir/$output.spef
  puts "step: nothing touched in this round, $base passed on as $output"
  exit
}
if { $session eq "route" } {
  set nets {}
  set unnamed 0
  foreach name $touched_names {
    set net [$block findNet $name]
    if { $net ne "NULL" } {
      lappend nets $net
    } else {
      incr unnamed
    }
  }
  destroy_wires $nets
  set unrouted 0
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      incr unrouted
    }
  }
  puts "step: [llength $nets] nets touched by the round, routed again ($unnamed more not found by name, new in a\
    module); $unrouted nets without wires in all; every other net keeps its wires"
  set_routing_layers -signal M2-M7 -clock M6-M7
  route_and_extract fix $output $corners
  report_mode_slack after $mode $corners
  report_clock_slew after
  report_boundary_offsets {slow fast}
  exit
}

start_incremental_route
set cells_before [record_cells $block]
set nets_before [record_nets $block]

proc pin_location { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] ok x y
  if { !$ok } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Database names, which escape what the timer's names leave plain
proc db_net_name { net } {
  return [[sta::sta_to_db_net $net] getName]
}

proc pin_cell_name { pin } {
  return [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
}

proc pin_slew { pin } {
  return [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
}

proc net_driver { net } {
  foreach pin [get_pins -of_objects $net] {
    if { [get_property $pin direction] eq "output" } {
      return $pin
    }
  }
  return ""
}

proc net_loads { net } {
  return [get_pins -of_objects $net -filter "direction==input"]
}

# Sizes of a cell's family, smallest first: the same function and Vt
proc family_sizes { master } {
  if { ![regexp {^([A-Z0-9]+?)x([0-9p]+f?)_ASAP7_75t_([A-Z]+)$} $master -> function size vt] } {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells */${function}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if { [regexp "^${function}x(\[0-9\]+)(f?)_ASAP7_75t_$vt\$" $name -> drive f] && ![get_property $cell dont_use] } {
      lappend sizes [list $drive$f $name [expr { $drive + ($f eq "f" ? 0.5 : 0.0) }]]
    }
  }
  return [lmap size [lsort -real -index 2 $sizes] { lindex $size 1 }]
}

# Record a new cell: the net that it drives or reaches keeps its
# extraction with a renamed pin, the short new net is estimated
proc note_edit { touched estimated { rename "" } } {
  global touched_names estimated_names renames
  lappend touched_names {*}$touched
  lappend estimated_names {*}$estimated
  if { $rename ne "" } {
    lappend renames $rename
  }
}

proc new_buffer { cell net load_pins location name } {
  global block
  set before [inst_names]
  lassign $location x y
  set args [list -buffer_cell $cell -location [list $x $y] -buffer_name $name]
  if { [llength $load_pins] > 0 } {
    lappend args -load_pins $load_pins
  } else {
    lappend args -net $net
  }
  if { [catch { insert_buffer {*}$args } message] } {
    puts "step: insert_buffer $name failed: $message"
    return ""
  }
  return [added_cell $name $before]
}

# The database instance of the cell that insert_buffer added, found by name
proc added_cell { prefix before } {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [string match *$prefix* $name] && ![dict exists $before $name] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "found [llength $found] new cells named $prefix*"
  }
  return [lindex $found 0]
}

proc inst_names {} {
  global block
  set names [dict create]
  foreach inst [$block getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Slew misses over the target, one entry a net: {net driver slow_loads}
proc slew_misses { target } {
  set_max_transition $target [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set misses [dict create]
  foreach line [split $text "\n"] {
    if { ![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)$} $line -> name limit slew slack] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      set pin [get_ports -quiet $name]
      if { $pin ne "" } {
        continue
      }
      error "slew report names $name, which is no pin"
    }
    # A tile input counts: its view has no slew limit, and sign-off checks
    # none there, but inside the tile the pin's slew reaches cell inputs
    # whose limit is the kit's. On run G, 666 tile inputs were over 320 ps
    # at SS, up to 874 ps on ring data from a neighbouring tile. A tile
    # output drives the net, and is no load.
    if { [get_property [get_cells -of_objects $pin] is_macro] \
           && ([get_property $pin direction] ne "input" || !$::tile_inputs) } {
      continue
    }
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    if { [dict exists $misses $net_name] } {
      set entry [dict get $misses $net_name]
    } else {
      set entry [list $net [net_driver $net] {}]
    }
    if { [get_property $pin direction] eq "input" } {
      lset entry 2 [concat [lindex $entry 2] [list $pin]]
    }
    dict set misses $net_name $entry
  }
  return $misses
}

proc worst_net_slew { net } {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    if { ![get_property [get_cells -of_objects $pin] is_macro] \
           || ([get_property $pin direction] eq "input" && $::tile_inputs) } {
      set worst [expr { max($worst, [pin_slew $pin]) }]
    }
  }
  return $worst
}

set edits [dict create]
set serial 0
set tag [expr { $round == 1 ? "fix" : "fix$round" }]

# The tiles' outlines, 2 um wider all round, in um
proc tile_outlines {} {
  global block
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend boxes [list [expr { [ord::dbu_to_microns [$box xMin]] - 2.0 }] \
        [expr { [ord::dbu_to_microns [$box yMin]] - 2.0 }] [expr { [ord::dbu_to_microns [$box xMax]] + 2.0 }] \
        [expr { [ord::dbu_to_microns [$box yMax]] + 2.0 }]]
    }
  }
  return $boxes
}

proc over_tile { x y boxes } {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      return 1
    }
  }
  return 0
}

# A repeater's place: the point nearest halfway along one of the two
# L-shaped paths from the driver to the loads that lies off the tiles, in
# a channel or band where the legalizer keeps it. Halfway on the straight
# line often fell over a tile, and the legalizer then moved the repeater
# to one end of the wire (run G: u_spill_link_end's fix_repeat_3 went 26 um
# west, beside its driver, and left 95 um of wire to its load).
proc repeater_location { dx dy lx ly boxes } {
  set length [expr { abs($lx - $dx) + abs($ly - $dy) }]
  set best {}
  set best_off 1.0
  foreach corner [list [list $dx $ly] [list $lx $dy]] {
    lassign $corner cx cy
    set first [expr { abs($cx - $dx) + abs($cy - $dy) }]
    foreach share {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7 0.25 0.75 0.2 0.8} {
      set along [expr { $share * $length }]
      if { $along <= $first } {
        set t [expr { $first > 0 ? $along / $first : 0.0 }]
        set x [expr { $dx + $t * ($cx - $dx) }]
        set y [expr { $dy + $t * ($cy - $dy) }]
      } else {
        set rest [expr { $length - $first }]
        set t [expr { $rest > 0 ? ($along - $first) / $rest : 0.0 }]
        set x [expr { $cx + $t * ($lx - $cx) }]
        set y [expr { $cy + $t * ($ly - $cy) }]
      }
      if { ![over_tile $x $y $boxes] } {
        if { abs($share - 0.5) < $best_off } {
          set best [list $x $y]
          set best_off [expr { abs($share - 0.5) }]
        }
        break
      }
    }
  }
  if { $best eq "" } {
    return [list [expr { ($dx + $lx) / 2 }] [expr { ($dy + $ly) / 2 }]]
  }
  return $best
}
set tile_boxes [tile_outlines]
proc count_edit { kind } {
  global edits
  dict incr edits $kind
}

# Renames whose net is now estimated drop out: its wire is estimated anew
proc live_renames {} {
  global block renames estimated_names
  set estimated [dict create]
  foreach name $estimated_names {
    dict set estimated $name 1
  }
  set kept {}
  foreach rename $renames {
    if { [llength $rename] != 5 } {
      error "unread rename: $rename"
    }
    if { ![dict exists $estimated [lindex $rename 4]] } {
      lappend kept $rename
    }
  }
  return $kept
}

proc reload_fix_parasitics {} {
  global renames
  set renames [live_renames]
  read_fix_parasitics
}

# Hold endpoints short of the margin at this corner, and those that have a
# delay cell and are short of their target: {pin slack_ps target_ps}
proc hold_misses {} {
  global hold_margin tile_hold_margin delay_for
  set misses {}
  foreach found [sta::find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                   -slack_max [expr { max($hold_margin, $tile_hold_margin) }] -sort_by_slack] {
    set pin [$found pin]
    set target $hold_margin
    if { ![get_property $pin is_port] && [get_property [get_cells -of_objects $pin] is_macro] } {
      set target $tile_hold_margin
    }
    set slack [expr { 1e12 * [$found slack] }]
    if { $slack < $hold_margin || ([dict exists $delay_for [get_full_name $pin]] && $slack < $target) } {
      lappend misses [list $pin $slack $target]
    }
  }
  return $misses
}

# Cells that setup sizing may resize: logic and buffers, not registers,
# clock gates, delay cells or tiles
proc sizable_cell { cell } {
  if { [get_property $cell is_macro] } {
    return 0
  }
  return [expr { ![regexp {^(SDF|DFF|DHL|DLL|ICG|HB)} [get_property $cell ref_name]] }]
}

proc endpoint_slack { pin } {
  set found [sta::find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
  if { [llength $found] == 0 } {
    error "no setup path ends at [get_full_name $pin]"
  }
  return [expr { 1e12 * [[lindex $found 0] slack] }]
}

# The cells that drive the worst path into an endpoint, from its launch
proc path_cells { pin } {
  set found [sta::find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
  set cells {}
  foreach path_pin [[[lindex $found 0] path] pins] {
    # A path from an input port starts at the port. get_property is_clock
    # on a top-level port pin stops this OpenROAD with signal 11 (the
    # closing run's first last round, on a path from retire_ready), so the
    # port is tested first.
    if { [get_property $path_pin is_port] || [get_property $path_pin is_clock] } {
      break
    }
    if { [get_property $path_pin direction] eq "output" } {
      set cell [get_cells -of_objects $path_pin]
      if { [sizable_cell $cell] } {
        lappend cells $cell
      }
    }
  }
  return $cells
}

# Resize the cells of each path short of the setup target up their family,
# one size at a time, keeping at each step the move that betters the
# endpoint most without lowering the worst slack. Each move is timed on the
# extraction, whose wires a resized cell keeps.
proc size_for_setup { target } {
  set ends {}
  foreach found [sta::find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                   -slack_max $target -sort_by_slack] {
    lappend ends [$found pin]
  }
  puts "step: setup: [llength $ends] endpoints under $target ps at SS"
  foreach pin $ends {
    set name [get_full_name $pin]
    set start [endpoint_slack $pin]
    for {set move 1} {$move <= 6} {incr move} {
      set slack [endpoint_slack $pin]
      if { $slack >= $target } {
        break
      }
      set worst [expr { 1e12 * [sta::worst_slack_cmd max] }]
      set best_gain 0.5
      set best {}
      foreach cell [path_cells $pin] {
        set master [get_property $cell ref_name]
        set sizes [family_sizes $master]
        set at [lsearch $sizes $master]
        if { $at < 0 || $at == [llength $sizes] - 1 } {
          continue
        }
        set size [lindex $sizes [expr { $at + 1 }]]
        replace_cell $cell $size
        set gain [expr { [endpoint_slack $pin] - $slack }]
        set now_worst [expr { 1e12 * [sta::worst_slack_cmd max] }]
        replace_cell $cell $master
        if { $gain > $best_gain && $now_worst >= $worst - 0.05 } {
          set best_gain $gain
          set best [list $cell $master $size]
        }
      }
      if { $best eq "" } {
        break
      }
      lassign $best cell master size
      replace_cell $cell $size
      count_edit setup_resized
      note_edit [list [db_net_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]]] {}
      foreach input [get_pins -of_objects $cell -filter "direction==input"] {
        note_edit [list [db_net_name [get_nets -of_objects $input]]] {}
      }
    }
    puts "step: setup: $name [format %.1f $start] ps to [format %.1f [endpoint_slack $pin]] ps"
  }
}

# A round after the first edits only where its base misses a limit of
# the specification in the session's mode and corner: setup or slew at SS
# in the slew session, hold at FF in a hold session. A session without
# such a miss passes its input on, and a round without any routes nothing.
# On the make build from synthesis the third round touched 18 nets, two
# hold misses at FF (-21.3 ps) and 16 for margins alone, and its route took
# 50 minutes however few the nets.
set gated 0
if { $fix_round >= 2 && $session ne "route" } {
  if { $session eq "slew" } {
    set worst [expr { 1e12 * [sta::worst_slack_scene [sta::find_scene slow] max] }]
    # Clock nets are left to the clock checks, as in the edits below
    set over 0
    dict for {net_name entry} [slew_misses 320.0] {
      if { [llength [get_pins -of_objects [lindex $entry 0] -filter "is_clock==1"]] == 0 } {
        incr over
      }
    }
    set gated [expr { $worst >= 0.0 && $over == 0 }]
    puts [format "step: round %d: setup %.1f ps at SS, %d nets over the 320 ps slew limit%s" \
      $fix_round $worst $over [expr { $gated ? ", no edits" : "" }]]
  } else {
    set worst [expr { 1e12 * [sta::worst_slack_scene [sta::find_scene fast] min] }]
    set gated [expr { $worst >= 0.0 }]
    puts [format "step: round %d: hold %.1f ps at FF in %s%s" $fix_round $worst $mode \
      [expr { $gated ? ", no edits" : "" }]]
  }
}

if { $session eq "slew" && !$gated } {
  # Two passes: a net that a buffer beside its driver leaves slow at its
  # far end gets a repeater in the second
  for {set pass 1} {$pass <= 2} {incr pass} {
    if { $pass > 1 } {
      reload_fix_parasitics
    }
    set misses [slew_misses $slew_target]
    puts "step: pass $pass: [dict size $misses] nets over $slew_target ps at SS"
    dict for {net_name entry} $misses {
      lassign $entry net driver loads
      if { [llength [get_pins -of_objects $net -filter "is_clock==1"]] > 0 } {
        puts "step: slew: clock net $net_name left to the clock checks"
        continue
      }
      if { $driver eq "" } {
        puts "step: slew: $net_name has no driver, left as it is"
        continue
      }
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      set before [format %.1f [worst_net_slew $net]]
      # A slow driver output: resize up its family, which keeps the wire
      if { ![get_property $cell is_macro] && ![string match HB* $master] \
             && [pin_slew $driver] > 0.8 * $slew_target } {
        # Up to three sizes larger, so that its own input net stays within
        # reach of its driver
        set sizes [family_sizes $master]
        set at [lsearch $sizes $master]
        foreach size [lrange $sizes [expr { $at + 1 }] [expr { $at + 3 }]] {
          replace_cell $cell $size
          if { [worst_net_slew $net] <= $slew_target } {
            break
          }
        }
        set now [get_property $cell ref_name]
        if { $now ne $master } {
          count_edit resized
          note_edit [list [db_net_name $net]] {}
          puts "step: slew: $net_name $before ps, [get_full_name $cell] $master to $now, [format %.1f [worst_net_slew $net]] ps"
          # Its input net keeps its wire too
          foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
            note_edit [list [db_net_name [get_nets -of_objects $pin]]] {}
          }
        }
        if { [worst_net_slew $net] <= $slew_target } {
          continue
        }
      }
      incr serial
      if { [get_property $cell is_macro] || [string match HB* $master] } {
        # A tile output or a hold cell: a buffer beside it drives the net,
        # whose wire and extraction stay
        set prefix ${tag}_drive_${serial}_
        set inst [new_buffer $buffer_cell $net {} [pin_location $driver] $prefix]
        if { $inst eq "" } {
          continue
        }
        set driver_net [[[$inst findITerm A] getNet] getName]
        note_edit [list $driver_net [db_net_name $net]] [list $driver_net] \
          [list [pin_cell_name $driver] [get_property $driver lib_pin_name] [$inst getName] Y [db_net_name $net]]
        count_edit driver_buffer
        puts "step: slew: $net_name $before ps, buffer [$inst getName] beside [get_full_name $driver]"
      } else {
        # A slow wire: a repeater halfway from the driver to its slow loads,
        # on a path around the tiles
        if { [llength $loads] == 0 } {
          set loads [net_loads $net]
        }
        lassign [pin_location $driver] dx dy
        set lx 0.0
        set ly 0.0
        foreach pin $loads {
          lassign [pin_location $pin] x y
          set lx [expr { $lx + $x / [llength $loads] }]
          set ly [expr { $ly + $y / [llength $loads] }]
        }
        set location [repeater_location $dx $dy $lx $ly $tile_boxes]
        set prefix ${tag}_repeat_${serial}_
        set inst [new_buffer $buffer_cell $net $loads $location $prefix]
        if { $inst eq "" } {
          continue
        }
        set load_net [[[$inst findITerm Y] getNet] getName]
        note_edit [list [db_net_name $net] $load_net] [list [db_net_name $net] $load_net]
        count_edit repeater
        puts "step: slew: $net_name $before ps, repeater [$inst getName] at [format {%.1f %.1f} {*}$location] for [llength $loads] loads"
      }
    }
  }

  # Setup at SS, on the slew edits' parasitics
  reload_fix_parasitics
  size_for_setup $setup_target
}

# A net whose far end reached a tile input slowly at SS, where a delay cell
# is to go beside that pin: its driver is resized two sizes up its family,
# or, a tile output or a hold cell, gets a buffer beside it, as in the slew
# session. The hold sessions run at FF alone, so the SS slew that results
# is read at the next round's slew session and at sign-off.
proc strengthen_driver { net pin_name slew } {
  global buffer_cell tag serial
  set driver [net_driver $net]
  if { $driver eq "" } {
    puts "step: hold: $pin_name $slew ps at SS, its net has no driver"
    return
  }
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  set net_name [db_net_name $net]
  if { ![get_property $cell is_macro] && ![string match HB* $master] } {
    set sizes [family_sizes $master]
    set at [lsearch $sizes $master]
    if { $at < 0 } {
      puts "step: hold: $pin_name $slew ps at SS, [get_full_name $cell] $master has no family to resize in"
      return
    }
    set size [lindex $sizes [expr { min($at + 2, [llength $sizes] - 1) }]]
    if { $size eq $master } {
      puts "step: hold: $pin_name $slew ps at SS, [get_full_name $cell] $master is its family's largest"
      return
    }
    replace_cell $cell $size
    count_edit resized
    note_edit [list $net_name] {}
    foreach input [get_pins -of_objects $cell -filter "direction==input"] {
      note_edit [list [db_net_name [get_nets -of_objects $input]]] {}
    }
    puts "step: hold: $pin_name $slew ps at SS, [get_full_name $cell] $master to $size"
    return
  }
  set prefix ${tag}_drive_[incr serial]_
  set inst [new_buffer $buffer_cell $net {} [pin_location $driver] $prefix]
  if { $inst eq "" } {
    return
  }
  set driver_net [[[$inst findITerm A] getNet] getName]
  note_edit [list $driver_net $net_name] [list $driver_net] \
    [list [pin_cell_name $driver] [get_property $driver lib_pin_name] [$inst getName] Y $net_name]
  count_edit driver_buffer
  puts "step: hold: $pin_name $slew ps at SS, buffer [$inst getName] beside [get_full_name $driver]"
}

if { [string match hold_* $session] && !$gated } {
  # Setup slack at SS in func, from the slew session
  set setup [dict create]
  foreach line [read_lines $build_dir/${stem}_slew.setup] {
    dict set setup [lindex $line 0] [lindex $line 1]
  }
  # Tile inputs over the slew target at SS, from the slew session
  set slow_tile_inputs [dict create]
  set path $build_dir/${stem}_slew.slow_tile_inputs
  if { ![file exists $path] } {
    error "missing $path"
  }
  foreach line [read_lines $path] {
    if { ![regexp {^(\S+) ([0-9.]+)$} $line -> name slew] } {
      error "unread line in $path: $line"
    }
    dict set slow_tile_inputs $name $slew
  }
  unset_dont_use [get_lib_cells $delay_cells]
  set left {}
  for {set round 1} {$round <= 2} {incr round} {
    set misses [hold_misses]
    puts "step: round $round: [llength $misses] endpoints under $hold_margin ps of hold at $corners, or under $tile_hold_margin ps at a tile input with a delay cell"
    if { [llength $misses] == 0 } {
      break
    }
    set added 0
    foreach miss $misses {
      lassign $miss pin slack target
      set name [get_full_name $pin]
      if { [get_property $pin is_port] } {
        lappend left "$name [format %.1f $slack] ps: output port"
        continue
      }
      set need [expr { $target - $slack }]
      if { [dict exists $setup $name] } {
        set room [expr { ([dict get $setup $name] - $setup_keep) / $slow_ratio }]
        if { $room < $need } {
          lappend left "$name [format %.1f $slack] ps: setup at SS leaves [format %.1f $room] ps"
          continue
        }
      }
      set net [get_nets -of_objects $pin]
      set net_name [db_net_name $net]
      if { [dict exists $slow_tile_inputs $name] } {
        strengthen_driver $net $name [dict get $slow_tile_inputs $name]
      }
      set estimated [expr { [lsearch -exact $estimated_names $net_name] >= 0 }]
      set prefix ${tag}_${session}_[incr serial]_
      set inst [new_buffer [lindex $delay_cells 0] "" [list $pin] [pin_location $pin] $prefix]
      if { $inst eq "" } {
        lappend left "$name [format %.1f $slack] ps: no delay cell inserted"
        continue
      }
      set load_net [[[$inst findITerm Y] getNet] getName]
      note_edit [list $net_name $load_net] [list $load_net] \
        [expr { $estimated ? "" : [list [pin_cell_name $pin] [get_property $pin lib_pin_name] [$inst getName] A $net_name] }]
      dict set delay_for $name $inst
      count_edit delay_cell
      incr added
    }
    puts "step: round $round: $added delay cells"
    reload_fix_parasitics
    # Each short endpoint's delay cell steps up its sizes, which keeps the
    # wires and their parasitics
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
          count_edit delay_resized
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
  set path $build_dir/reports/fix_${session}_hold_left.txt
  write_lines $path [lsort -unique $left]
  puts "step: [llength [lsort -unique $left]] endpoints left under $hold_margin ps, listed in $path"
}

dict for {kind count} $edits {
  puts "step: edits: $count $kind"
}

# Legalize the new and resized cells, route the touched nets globally and
# pass the lists on
set changed [changed_cells $block $cells_before]
legalize_cells $block $changed -max_displacement $displacement
set touched [touched_nets $block $nets_before $changed]
foreach net $touched {
  lappend touched_names [$net getName]
}
set touched_names [lsort -unique $touched_names]
set estimated_names [lsort -unique $estimated_names]
reload_fix_parasitics
report_mode_slack edited $mode $corners
if { $session eq "slew" } {
  set misses [slew_misses $slew_target]
  puts "step: [dict size $misses] nets left over $slew_target ps at SS"
  dict for {net_name entry} $misses {
    puts "step: slew left: $net_name [format %.1f [worst_net_slew [lindex $entry 0]]] ps"
  }
  # The tile inputs over the target at SS, counted or not, for the hold
  # sessions: a delay cell beside such a pin takes its slow slew on its own
  # input, which the kit limits (run H: fix2_hold_capture_1 beside
  # u_tile6/scan_in[3], 330.4 ps at SS)
  set counted $tile_inputs
  set tile_inputs 1
  set slow_pins {}
  dict for {net_name entry} [slew_misses $slew_target] {
    foreach pin [lindex $entry 2] {
      if { [get_property [get_cells -of_objects $pin] is_macro] } {
        lappend slow_pins "[get_full_name $pin] [format %.1f [pin_slew $pin]]"
      }
    }
  }
  set tile_inputs $counted
  write_lines $build_dir/$output.slow_tile_inputs $slow_pins
  puts "step: [llength $slow_pins] tile inputs over $slew_target ps at SS, listed for the hold sessions"

  # Setup slack at SS in func of every register input within 150 ps, for
  # the hold sessions, which run at FF
  set file [open $build_dir/$output.setup w]
  foreach found [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                   -slack_max 150 -sort_by_slack] {
    puts $file "[get_full_name [$found pin]] [expr { 1e12 * [$found slack] }]"
  }
  close $file
}
destroy_wires $touched
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_fix_$session.rpt
save_stage $output
write_lines $build_dir/$output.touched $touched_names
write_lines $build_dir/$output.estimated $estimated_names
write_lines $build_dir/$output.renames [lmap rename $renames { join $rename " " }]
puts "step: [llength $touched_names] nets touched so far, [llength $estimated_names] estimated, [llength $renames] pins renamed"
