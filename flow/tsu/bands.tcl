# tsu bands

# Units by band, as instance name patterns. Generate indices stand in
# brackets, which the patterns match with ?. Each tile's copy of the two
# reset registers goes in the channel on the west side of its column, where
# the tile's reset pins are, and column 0's in the west band. The register
# that resets the top's own logic goes in the middle channel, amid its
# fan-out: from the west band its wire to the east band's link ends took
# over a clk cycle at SS. The spill arbiter's own gates route fills to the
# rows and go with the link end.
set band_units {
  south    {u_node_retime*}
  middle   {u_spill_arbiter/gen_row?0?.* u_clk_mux_col* u_ring_clk_mux_col*
            u_*_reset_sync/top_reset_n*}
  north    {u_request_merge/* u_hit_broadcast/* u_spill_arbiter/gen_row?1?.*}
  west     {u_ring_master/* u_shift_phase/* u_clk_mux_top/* u_ring_clk_mux_top/*
            u_*_reset_sync/u_sync/* u_*_reset_sync/gen_tile?0?.* u_*_reset_sync/gen_tile?1?.*}
  east     {u_spill_arbiter/u_spill_link_end/* u_spill_arbiter/u_fill_link_end/*
            u_spill_arbiter/_*}
  channel1 {u_*_reset_sync/gen_tile?2?.* u_*_reset_sync/gen_tile?3?.*}
  channel2 {u_*_reset_sync/gen_tile?4?.* u_*_reset_sync/gen_tile?5?.*}
  channel3 {u_*_reset_sync/gen_tile?6?.* u_*_reset_sync/gen_tile?7?.*}
}

# Find the cells of a band, and stop on a pattern that matches nothing
proc band_insts {band} {
  global band_units
  set insts {}
  foreach pattern [dict get $band_units $band] {
    set matched 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
        lappend insts $inst
        incr matched
      }
    }
    if {$matched == 0} {
      error "band $band: no cell matches $pattern"
    }
  }
  return $insts
}

# Sum the cell area of the units that a band holds, with every flop
# counted as the scan flop it becomes
proc band_cell_area {band} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [band_insts $band] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
      set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

