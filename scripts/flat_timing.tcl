# Flat timing of tsu with its eight tiles

set platform_dir [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]/platforms/asap7
set start_time [clock seconds]

# Limits of the specification, in ps
set skew_limit 100.0
set boundary_early 0.0
set boundary_late 25.0

set corner_process {slow SS fast FF}
set mode_clocks {func {clk} shift {shift_phase0 shift_phase1 shift_phase2 shift_phase3}
  capture {capture_phase0 capture_phase1 capture_phase2 capture_phase3}}
set boundary_modes {func capture}
set boundary_pins {^(node|req|retire|hit|spill|fill)_}

# The kit's Liberty files give a few timing groups on output pins, which
# the reader skips. Every other line from the tools stops the run.
set liberty_lines {{^Warning 1212: \S+asap7sc7p5t_\S+ line \d+, timing group from output port\.$}}

set failures {}
set judged {}
proc judge { name ok detail } {
  global failures judged
  puts "check: [format %-36s $name] [expr { $ok ? "pass" : "FAIL" }]  $detail"
  lappend judged $name
  if { !$ok } {
    lappend failures $name
  }
}

proc step { text } {
  global start_time
  puts "step: \[[expr { [clock seconds] - $start_time }] s\] $text"
}

proc need { path } {
  if { ![file exists $path] } {
    error "missing $path"
  }
  return $path
}

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

# Run a tool command and stop on any line of its output that no pattern
# in allowed matches. Returns the output.
proc run_quiet { what command { allowed {} } } {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $command } message]
  set text [sta::redirect_string_end]
  if { $failed } {
    error "$what failed: $message"
  }
  set unknown {}
  foreach line [split $text "\n"] {
    if { [string trim $line] eq "" } {
      continue
    }
    set known 0
    foreach pattern $allowed {
      if { [regexp $pattern $line] } {
        set known 1
        break
      }
    }
    if { !$known } {
      lappend unknown $line
    }
  }
  if { [llength $unknown] > 0 } {
    foreach line $unknown {
      puts "unknown: $line"
    }
    error "$what printed [llength $unknown] lines that the script cannot read, first: [lindex $unknown 0]"
  }
  return $text
}

# Clock pins of the scan registers that own the given pins, one a register,
# among the registers under one of the instances in within. An empty within
# takes the top's own registers. Only scan flops count, so that the
# shift_phase registers, which the clock network reaches, are left out.
proc register_clock_pins { pins within } {
  array set found {}
  foreach pin $pins {
    if { [get_property $pin is_port] } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if { ![string match SDF* [get_property $cell ref_name]] } {
      continue
    }
    set name [get_full_name $cell]
    set inside 0
    foreach instance $within {
      if { [string match $instance/* $name] } {
        set inside 1
      }
    }
    if { [llength $within] == 0 ? [regexp {^u_tile[0-9]+/} $name] : !$inside } {
      continue
    }
    if { [info exists found($name)] } {
      continue
    }
    set found($name) ""
    foreach candidate [get_pins -of_objects $cell] {
      if { [get_property $candidate is_clock] } {
        set found($name) $candidate
      }
    }
    if { $found($name) eq "" } {
      error "register $name has no clock pin"
    }
  }
  return [lmap name [array names found] { set found($name) }]
}

proc arrival { pin } {
  set value [get_property $pin arrival_max_rise]
  if { ![string is double -strict $value] || abs($value) > 1e20 } {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# Mean, earliest and latest clock arrival over the given pins
proc arrival_summary { clock_pins } {
  set sum 0.0
  set values {}
  foreach pin $clock_pins {
    set value [arrival $pin]
    set sum [expr { $sum + $value }]
    lappend values $value
  }
  return [list [expr { $sum / [llength $clock_pins] }] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Units that hold the given register clock pins, with their counts
proc unit_counts { clock_pins } {
  array set count {}
  foreach pin $clock_pins {
    incr count([lindex [split [get_full_name $pin] /] 0])
  }
  return [join [lmap unit [lsort [array names count]] { string cat "$unit $count($unit)" }] ", "]
}

# Loads of the net that a driver pin or input port drives, across the hierarchy
proc load_count { driver is_port } {
  if { $is_port } {
    set net [get_nets -quiet [get_full_name $driver]]
  } else {
    # Ask the pin for its net, since get_nets stops the program on an open pin
    set net [$driver net]
  }
  if { [llength $net] == 0 || $net eq "NULL" } {
    return 0
  }
  return [llength [sta::net_load_pins $net]]
}

set mode [setting MODE ""]
set corner [setting CORNER ""]
if { ![dict exists $mode_clocks $mode] || ![dict exists $corner_process $corner] } {
  puts "flat_timing: FAIL (set MODE to func, shift or capture and CORNER to slow or fast)"
  exit 1
}
set process [dict get $corner_process $corner]
puts "flat_timing: $mode $corner ($process)"

if { [catch {
  set design [setting DESIGN tsu]
  set tile_cell [setting TILE_CELL tsu_tile]
  set tile_count [setting TILE_COUNT 8]
  set top_spef [need [setting TOP_SPEF_DIR build/signoff/tsu/parasitics]/$process.spef]
  set tile_spef [need [setting TILE_SPEF_DIR build/signoff/tsu_tile/parasitics]/$process.spef]
  set top_netlist [need [setting TOP_NETLIST build/signoff/tsu/layout/final.v]]
  set tile_netlist [need [setting TILE_NETLIST build/signoff/tsu_tile/layout/final.v]]
  set sdc [need [setting SDC constraints/$design/$mode.sdc]]

  # Read the cells of the corner and both netlists
  step "read the $process Liberty files"
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
      set library [need $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib.gz]
      run_quiet "reading $library" { read_liberty $library } $liberty_lines
    }
    set library [need $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib]
    run_quiet "reading $library" { read_liberty $library } $liberty_lines
  }
  step "read $tile_netlist and $top_netlist"
  run_quiet "reading $tile_netlist" { read_verilog $tile_netlist }
  run_quiet "reading $top_netlist" { read_verilog $top_netlist }
  run_quiet "linking $design" { link_design $design }

  # Find the tiles and their columns: tile n sits in column n / 2
  set tiles {}
  array set column_tiles {}
  foreach cell [get_cells -quiet *] {
    if { [get_property $cell ref_name] ne $tile_cell } {
      continue
    }
    set name [get_full_name $cell]
    if { ![regexp {^u_tile([0-9]+)$} $name -> number] } {
      error "tile instance $name is not named u_tile<n>"
    }
    lappend tiles $name
    lappend column_tiles([expr { $number / 2 }]) $name
  }
  set tiles [lsort -dictionary $tiles]
  if { [llength $tiles] != $tile_count } {
    error "$top_netlist holds [llength $tiles] instances of $tile_cell, expected $tile_count"
  }
  set columns [lsort -integer [array names column_tiles]]

  # Annotate the top and every copy of the tile
  step "read $top_spef"
  run_quiet "reading $top_spef" { read_spef $top_spef }
  foreach tile $tiles {
    step "read $tile_spef for $tile"
    run_quiet "reading $tile_spef for $tile" { read_spef -path $tile $tile_spef }
  }

  # Read the mode's constraints as sign-off does, with the tree built
  set ::SIGNOFF_MODE $mode
  set ::SIGNOFF_CORNER $process
  set ::SIGNOFF_ROLE $corner
  set ::clock_tree_built 1
  # A set_max_delay to an internal pin draws Warning 1551 (not a valid
  # endpoint), and the timer then times the pin as an internal path
  # endpoint under the bound. Each such pin is read from the warning and
  # must then be an endpoint of a path under set_max_delay, with its slack
  # met (the section "path delay endpoints" below).
  step "read $sdc"
  set endpoint_warning {^Warning 1551: \S+ line \d+, '([^']+)' is not a valid endpoint\.$}
  set sdc_text [run_quiet "reading $sdc" { read_sdc $sdc } [list $endpoint_warning]]
  set internal_endpoints {}
  foreach line [split $sdc_text "\n"] {
    if { [regexp $endpoint_warning $line -> pin_name] } {
      lappend internal_endpoints $pin_name
    }
  }
  set_propagated_clock [all_clocks]

  # In shift, hold scan_en at 1 on the scan flops' SE pins rather than at
  # the port, as the implementation flow's shift sessions do. The kit's
  # clock gate model passes no rising edge with SE held at 1, so with the
  # port held every register behind a clock gate went untimed here, while
  # sign-off times them. The gates' SE pins are left free and pass both
  # edges; every scan flop still selects its scan input.
  if { $mode eq "shift" } {
    set se_pins {}
    foreach cell [get_cells -hierarchical -filter "ref_name=~SDF*"] {
      lappend se_pins {*}[get_pins -of_objects $cell -filter "lib_pin_name==SE"]
    }
    if { [llength $se_pins] == 0 } {
      error "no scan flop to hold in shift"
    }
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 $se_pins
    step "scan_en held at 1 on [llength $se_pins] scan flop SE pins, not at the port"
  }
  foreach clock [dict get $mode_clocks $mode] {
    if { [llength [get_clocks -quiet $clock]] != 1 } {
      error "$sdc defines no clock $clock"
    }
  }

  # Name every driver without parasitics. A driver whose net has no load
  # (a tree's dummy load, an unused input port) has no wire to extract and
  # is listed apart.
  step "check the parasitic annotation"
  set annotation [run_quiet "reporting the parasitic annotation" { report_parasitic_annotation -report_unannotated } \
    {{^Found \d+ (partially )?unannotated drivers\.$} {^ \S+$} {^  \S+$}}]
  set section ""
  array set drivers {missing {} partial {}}
  array set found {}
  array set loads {}
  foreach line [split $annotation "\n"] {
    if { [regexp {^Found (\d+) unannotated drivers\.$} $line -> count] } {
      set section missing
      set found(missing) $count
    } elseif { [regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count] } {
      set section partial
      set found(partial) $count
    } elseif { [regexp {^ (\S+)$} $line -> name] } {
      if { $section eq "" } {
        error "driver $name listed before any section of the annotation report"
      }
      lappend drivers($section) $name
    } elseif { [regexp {^  (\S+)$} $line -> name] } {
      if { $section eq "" || [llength $drivers($section)] == 0 } {
        error "load $name listed before its driver in the annotation report"
      }
      lappend loads([lindex $drivers($section) end]) $name
    }
  }
  foreach section {missing partial} {
    if { ![info exists found($section)] } {
      error "the annotation report has no count of $section drivers"
    }
    if { [llength $drivers($section)] != $found($section) } {
      error "the annotation report counts $found($section) $section drivers and lists [llength $drivers($section)]"
    }
  }
  set unloaded {}
  set missing {}
  foreach name $drivers(missing) {
    set pin [get_pins -quiet $name]
    set is_port 0
    if { [llength $pin] == 0 } {
      set pin [get_ports -quiet $name]
      set is_port 1
    }
    if { [llength $pin] != 1 } {
      error "cannot find the unannotated driver $name"
    }
    if { [load_count $pin $is_port] == 0 } {
      lappend unloaded $name
    } else {
      lappend missing $name
      puts "parasitics: missing on the net of $name"
    }
  }
  foreach name $drivers(partial) {
    set unannotated [expr { [info exists loads($name)] ? " (loads [join $loads($name) {, }])" : "" }]
    puts "parasitics: partly missing on the net of $name$unannotated"
  }
  foreach name $unloaded {
    puts "parasitics: no load on $name"
  }
  step "[llength $unloaded] drivers without parasitics drive no load, first: [lrange $unloaded 0 2]"
  set bad [concat $missing $drivers(partial)]
  judge "parasitics" [expr { [llength $bad] == 0 }] \
    "[llength $missing] drivers without parasitics, [llength $drivers(partial)] partly without[expr { \
      [llength $bad] > 0 ? ", first [lrange $bad 0 2]" : "" }]"

  # Slack across the hierarchy, in ps
  step "time the design"
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set setup_tns [total_negative_slack -max]
  set hold_tns [total_negative_slack -min]
  set setup_detail [format "worst %.1f ps, total %.1f ps" $setup $setup_tns]
  if { $corner eq "slow" } {
    judge "setup" [expr { $setup >= 0 }] $setup_detail
  } else {
    step "setup at the fast corner, not judged: $setup_detail"
  }
  judge "hold" [expr { $hold >= 0 }] [format "worst %.1f ps, total %.1f ps" $hold $hold_tns]
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
  # The worst hold path in full, with each clock path's cells, so that a
  # miss shows which part of the tree the two registers do not share
  if { $hold < 0 } {
    report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields {slew cap} -digits 1
  }

  # The pins that the constraints bound by set_max_delay, which the timer
  # warned are no valid endpoint, must each end a path under that bound
  if { [llength $internal_endpoints] > 0 } {
    set untimed {}
    set worst ""
    foreach pin_name $internal_endpoints {
      set pin [get_pins $pin_name]
      set bounded {}
      foreach path_end [sta::find_timing_paths -to $pin -path_delay max -group_path_count 10 -endpoint_path_count 10] {
        if { [$path_end is_path_delay] } {
          lappend bounded [sta::time_sta_ui [$path_end slack]]
        }
      }
      if { [llength $bounded] == 0 } {
        lappend untimed $pin_name
        continue
      }
      set slack [tcl::mathfunc::min {*}$bounded]
      if { $worst eq "" || $slack < [lindex $worst 0] } {
        set worst [list $slack $pin_name]
      }
    }
    if { [llength $untimed] > 0 } {
      judge "path delay endpoints" 0 "[llength $untimed] of [llength $internal_endpoints] pins bounded by\
        set_max_delay end no path under it, first [lindex $untimed 0]"
    } else {
      judge "path delay endpoints" [expr { [lindex $worst 0] >= 0 }] [format "%d pins bounded by set_max_delay,\
        each timed as an internal path endpoint, worst slack %.1f ps at %s" [llength $internal_endpoints] {*}$worst]
    }
  }

  # Every register of the mode's clocks must see the clock's rising edge
  step "check the rising clock edge at every register of [join [dict get $mode_clocks $mode] {, }]"
  set unreached 0
  foreach clock [dict get $mode_clocks $mode] {
    set pins [all_registers -clock [get_clocks $clock] -clock_pins]
    if { [llength $pins] == 0 } {
      error "no register on $clock"
    }
    set without {}
    foreach pin $pins {
      if { [get_property $pin arrival_max_rise] < -1e20 } {
        lappend without [get_full_name $pin]
      }
    }
    incr unreached [llength $without]
    if { [llength $without] == 0 } {
      judge "rising edge $clock" 1 "all [llength $pins] registers"
    } else {
      judge "rising edge $clock" 0 "[llength $without] of [llength $pins] registers get none, so their checks\
        are not timed, first [lrange $without 0 1]"
    }
  }

  # With scan_en held at 1, the kit's clock gate model enables a conditional
  # arc that carries only the falling edge and drops the default arc, so the
  # registers behind clock gates see no rising edge. Release scan_en to
  # measure the tree, since the gates pass both edges with SE high.
  set released ""
  if { $unreached > 0 && $mode eq "shift" } {
    step "release scan_en to measure the clock arrivals behind clock gates"
    unset_case_analysis [get_ports scan_en]
    set released ", scan_en released"
  }

  # Skew through the hierarchy: spread of the clock arrivals over every
  # register of the clock, top and tiles together
  step "measure the skew of [join [dict get $mode_clocks $mode] {, }]"
  foreach clock [dict get $mode_clocks $mode] {
    set arrivals {}
    set top_count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      lappend arrivals [list [arrival $pin] [get_full_name $pin]]
      if { ![regexp {^u_tile[0-9]+/} [get_full_name $pin]] } {
        incr top_count
      }
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    set spread [expr { $latest - $earliest }]
    judge "skew $clock" [expr { $spread <= $skew_limit }] \
      [format "%d registers (%d in the top), arrivals %.1f to %.1f ps, spread %.1f ps, limit %.0f ps%s" \
        [llength $arrivals] $top_count $earliest $latest $spread $skew_limit $released]
    step "$clock earliest at $earliest_pin, latest at $latest_pin"
  }

  # Boundary offset of each column: the mean clock arrival of the top's
  # registers that exchange data with the column's tiles, less that of the
  # column's tile registers that they feed or are fed by
  if { $mode in $boundary_modes } {
    foreach column $columns {
      step "find the boundary registers of column $column"
      set inputs {}
      set outputs {}
      foreach tile $column_tiles($column) {
        foreach pin [get_pins -of_objects [get_cells $tile]] {
          if { ![regexp $boundary_pins [get_property $pin lib_pin_name]] } {
            continue
          }
          if { [get_property $pin direction] eq "input" } {
            lappend inputs $pin
          } else {
            lappend outputs $pin
          }
        }
      }
      if { [llength $inputs] == 0 || [llength $outputs] == 0 } {
        error "column $column has no boundary pins"
      }
      set top_side [register_clock_pins [concat \
        [get_fanin -to $inputs -startpoints_only -flat] \
        [get_fanout -from $outputs -endpoints_only -flat]] {}]
      set tile_side [register_clock_pins [concat \
        [get_fanout -from $inputs -endpoints_only -flat] \
        [get_fanin -to $outputs -startpoints_only -flat]] $column_tiles($column)]
      if { [llength $top_side] == 0 || [llength $tile_side] == 0 } {
        error "column $column: no boundary registers found, top [llength $top_side], tiles [llength $tile_side]"
      }
      step "column $column top registers: [unit_counts $top_side]"
      step "column $column tile registers: [unit_counts $tile_side]"
      lassign [arrival_summary $top_side] top_mean top_earliest top_latest
      lassign [arrival_summary $tile_side] tile_mean tile_earliest tile_latest
      step [format "column %d arrivals: top registers %.1f to %.1f ps, tile registers %.1f to %.1f ps" \
        $column $top_earliest $top_latest $tile_earliest $tile_latest]
      set offset [expr { $top_mean - $tile_mean }]
      judge "boundary column $column" [expr { $offset >= $boundary_early && $offset <= $boundary_late }] \
        [format "%d tile registers at %.1f ps, %d top registers at %.1f ps, offset %.1f ps, limit %.0f to %.0f ps" \
          [llength $tile_side] $tile_mean [llength $top_side] $top_mean $offset $boundary_early $boundary_late]
    }
  }

  # Every section of the report must be there
  set sections [list parasitics hold]
  if { $corner eq "slow" } {
    lappend sections setup
  }
  foreach clock [dict get $mode_clocks $mode] {
    lappend sections "rising edge $clock" "skew $clock"
  }
  if { $mode in $boundary_modes } {
    foreach column $columns {
      lappend sections "boundary column $column"
    }
  }
  if { [llength $internal_endpoints] > 0 } {
    lappend sections "path delay endpoints"
  }
  foreach section $sections {
    if { [lsearch -exact $judged $section] < 0 } {
      error "the report has no section '$section'"
    }
  }
} message] } {
  puts "flat_timing: $mode $corner FAIL ($message)"
  exit 1
}

step "done"
if { [llength $failures] > 0 } {
  puts "flat_timing: $mode $corner FAIL ([join $failures {, }])"
  exit 1
}
puts "flat_timing: $mode $corner PASS"
