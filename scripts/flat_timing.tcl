# Flat timing of tsu with its eight tiles

set platform_dir [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]/platforms/asap7

# Limits of the specification, in ps
set skew_limit 100.0
set boundary_early 0.0
set boundary_late 25.0

set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
set corner_process {slow SS fast FF}
set mode_clocks {func {clk} shift {shift_phase0 shift_phase1 shift_phase2 shift_phase3}
  capture {capture_phase0 capture_phase1 capture_phase2 capture_phase3}}
set boundary_modes {func capture}
set boundary_pins {^(node|req|retire|hit|spill|fill)_}

set failures {}
proc judge { name ok detail } {
  global failures
  puts "check: [format %-36s $name] [expr { $ok ? "pass" : "FAIL" }]  $detail"
  if { !$ok } {
    lappend failures $name
  }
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

# Clock pins of the scan registers that own the given pins, one a register.
# Under is the instance that the registers must lie in, or empty for the
# top's own registers. Only scan flops count, so that the shift_phase
# registers, which the clock network reaches, are left out.
proc register_clock_pins { pins under } {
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
    if { $under eq "" ? [regexp {^u_tile[0-9]+/} $name] : ![string match $under/* $name] } {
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

proc mean_arrival { clock_pins } {
  set sum 0.0
  foreach pin $clock_pins {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $sum / [llength $clock_pins] }]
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
  # A test of the script before the top is routed can leave out the top's
  # parasitics. Such a run never passes.
  set without_top_spef [expr { [setting FLAT_TIMING_TEST_WITHOUT_TOP_SPEF 0] eq "1" }]
  if { !$without_top_spef } {
    set top_spef [need [setting TOP_SPEF_DIR build/signoff/tsu/parasitics]/$process.spef]
  }
  set tile_spef [need [setting TILE_SPEF_DIR build/signoff/tsu_tile/parasitics]/$process.spef]
  set top_netlist [need [setting TOP_NETLIST build/signoff/tsu/layout/final.v]]
  set tile_netlist [need [setting TILE_NETLIST build/signoff/tsu_tile/layout/final.v]]

  # Read the cells of the corner and both netlists
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
      read_liberty [need $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib.gz]
    }
    read_liberty [need $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib]
  }
  read_verilog $tile_netlist
  read_verilog $top_netlist
  link_design tsu
  foreach tile $tiles {
    if { [llength [get_cells -quiet $tile]] != 1 } {
      error "no instance $tile in $top_netlist"
    }
  }

  # Annotate the top and every copy of the tile
  if { $without_top_spef } {
    puts "step: top parasitics left out for a test run"
    lappend failures "test run without top parasitics"
  } else {
    puts "step: read $top_spef"
    read_spef $top_spef
  }
  foreach tile $tiles {
    puts "step: read $tile_spef for $tile"
    read_spef -path $tile $tile_spef
  }

  # Read the mode's constraints as sign-off does, with the tree built
  set ::SIGNOFF_MODE $mode
  set ::SIGNOFF_CORNER $process
  set ::SIGNOFF_ROLE $corner
  set ::clock_tree_built 1
  sta::redirect_string_begin
  set sdc_failed [catch { read_sdc [need constraints/tsu/$mode.sdc] } sdc_message]
  set sdc_report [sta::redirect_string_end]
  puts -nonewline $sdc_report
  if { $sdc_failed } {
    error "reading constraints/tsu/$mode.sdc failed: $sdc_message"
  }
  set misses [regexp -all -inline -line {^Warning.*(?:not found|matches nothing).*$} $sdc_report]
  if { [llength $misses] > 0 } {
    error "[llength $misses] constraints match nothing, first: [lindex $misses 0]"
  }
  set_propagated_clock [all_clocks]

  # Stop on nets without parasitics
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  puts -nonewline $annotation
  if { ![regexp {Found (\d+) unannotated drivers} $annotation -> missing]
       || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
    error "cannot read the parasitic annotation report"
  }
  if { $without_top_spef } {
    puts "step: parasitics not judged: $missing drivers without parasitics, $partial partly without"
  } else {
    judge "parasitics" [expr { $missing == 0 && $partial == 0 }] \
      "$missing drivers without parasitics, $partial partly without"
  }

  # Slack across the hierarchy, in ps
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set setup_tns [total_negative_slack -max]
  set hold_tns [total_negative_slack -min]
  set setup_detail [format "worst %.1f ps, total %.1f ps" $setup $setup_tns]
  if { $corner eq "slow" } {
    judge "setup" [expr { $setup >= 0 }] $setup_detail
  } else {
    puts "step: setup at the fast corner, not judged: $setup_detail"
  }
  judge "hold" [expr { $hold >= 0 }] [format "worst %.1f ps, total %.1f ps" $hold $hold_tns]
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end

  # Spread of the clock arrivals at every register of a clock, top and tiles together
  foreach clock [dict get $mode_clocks $mode] {
    set arrivals {}
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      lappend arrivals [get_property $pin arrival_max_rise]
      incr count
    }
    if { $count == 0 } {
      error "no register on $clock"
    }
    set arrivals [lsort -real $arrivals]
    set spread [expr { [lindex $arrivals end] - [lindex $arrivals 0] }]
    judge "skew $clock" [expr { $spread <= $skew_limit }] \
      [format "%d registers, arrivals %.1f to %.1f ps, spread %.1f ps, limit %.0f ps" \
        $count [lindex $arrivals 0] [lindex $arrivals end] $spread $skew_limit]
  }

  # Clock offset at each tile's boundary, as the mean arrival of the top's
  # boundary registers less that of the tile's, on both directions of data
  if { $mode in $boundary_modes } {
    foreach tile $tiles {
      set inputs {}
      set outputs {}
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
      if { [llength $inputs] == 0 || [llength $outputs] == 0 } {
        error "$tile has no boundary pins"
      }
      set top_side [register_clock_pins [concat \
        [get_fanin -to $inputs -startpoints_only -flat] \
        [get_fanout -from $outputs -endpoints_only -flat]] ""]
      set tile_side [register_clock_pins [concat \
        [get_fanout -from $inputs -endpoints_only -flat] \
        [get_fanin -to $outputs -startpoints_only -flat]] $tile]
      if { [llength $top_side] == 0 || [llength $tile_side] == 0 } {
        error "$tile: no boundary registers found, top [llength $top_side], tile [llength $tile_side]"
      }
      set top_mean [mean_arrival $top_side]
      set tile_mean [mean_arrival $tile_side]
      set offset [expr { $top_mean - $tile_mean }]
      judge "boundary $tile" [expr { $offset >= $boundary_early && $offset <= $boundary_late }] \
        [format "%d tile registers at %.1f ps, %d top registers at %.1f ps, offset %.1f ps, limit %.0f to %.0f ps" \
          [llength $tile_side] $tile_mean [llength $top_side] $top_mean $offset $boundary_early $boundary_late]
    }
  }
} message] } {
  puts "flat_timing: $mode $corner FAIL ($message)"
  exit 1
}

if { [llength $failures] > 0 } {
  puts "flat_timing: $mode $corner FAIL ([join $failures {, }])"
  exit 1
}
puts "flat_timing: $mode $corner PASS"
