# Tile columns of the top

# Column of a top cell by its centre. Column k holds tiles 2k and 2k+1, and
# its share of the top reaches halfway across the channels on either side.
# The column's clock branch serves every top register in that share.
proc top_column { inst } {
  set block [ord::get_db_block]
  set x [expr { ([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2 }]
  set column 0
  for {set next 1} {$next < 4} {incr next} {
    set west [[[$block findInst u_tile[expr { 2 * $next - 2 }]] getBBox] xMax]
    set east [[[$block findInst u_tile[expr { 2 * $next }]] getBBox] xMin]
    if { $x >= ($west + $east) / 2 } {
      set column $next
    }
  }
  return $column
}

# The cell that hangs a register on its clock root: the register itself, or
# the clock gate or buffer next to the root on its clock path. The clock
# tree stage hands this cell to a column branch by its place, and the
# register follows it.
proc branch_sink { inst } {
  set sink $inst
  while { 1 } {
    set pin [expr { [regexp {^(BUF|HB[0-9]|INV)} [[$sink getMaster] getName]] ? "A" : "CLK" }]
    set driver ""
    foreach iterm [[[$sink findITerm $pin] getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![regexp {^(ICG|BUF|HB[0-9]|INV)} [[$driver getMaster] getName]] } {
      return $sink
    }
    set sink $driver
  }
}

# Scan stitching records the column branch that it assumed for each cell
# that hangs a register on a clock root, and for each lockup latch the
# column of the register that launches into it. The clock tree stage hangs
# the cell on that branch, so that a chain step that stitching kept on one
# branch stays on one branch, however far detailed placement moved the
# cell. A lockup latch placed beside a register near a column's edge
# otherwise went to the next column's branch by its own centre (the
# closing run's chain 4).
proc record_column { inst column } {
  set property [odb::dbIntProperty_find $inst tsu_column]
  if { $property eq "NULL" } {
    odb::dbIntProperty_create $inst tsu_column $column
  } elseif { [$property getValue] != $column } {
    error "[$inst getName] is on column [$property getValue] and column $column"
  }
}

# Column branch of a clock sink: the one that stitching recorded, else the
# column of its centre
proc sink_column { inst } {
  set property [odb::dbIntProperty_find $inst tsu_column]
  if { $property ne "NULL" } {
    return [$property getValue]
  }
  return [top_column $inst]
}
