# Zones of the swp_port floorplan, from the core box and the macro sizes (um)

namespace eval swp {
  variable table_master fakeram7_2048x39
  variable buffer_master fakeram_256x128
  variable map_master fakeregfile_64x64

  # zone widths along the tile
  variable control_width 30.0
  variable lookup_margin 4.0
  variable pair_channel 14.0
  variable pair_gap 2.0

  # Bumps sit on a 50 um grid in two rows, VDD and VSS alternating along each row
  # and between the rows. M9 strap pairs repeat eight times per bump column, and
  # one pair is centred on each column, so every bump lands on a strap of its own rail.
  variable bump_pitch 50.0
  variable bump_size 16.0
  variable m9_width 2.0
  variable m9_spacing 1.0
  variable m9_pitch 6.25
}

proc swp::um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc swp::dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc swp::master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

proc swp::snap {value pitch {offset 0.0}} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# Sets the zone bounds in the swp namespace. The tile runs along x with the
# PCS edge at the bottom, the crossbar edge at the top and test on the left.
proc swp::compute_zones {} {
  variable core_lx
  variable core_ly
  variable core_ux
  variable core_uy
  variable die_ux
  variable die_uy
  variable control_width
  variable lookup_margin
  variable pair_channel
  variable pair_gap
  variable lookup_lx
  variable lookup_ux
  variable buffer_lx
  variable buffer_ux
  variable transmit_lx
  variable pair_width
  variable pair_lx
  variable table_length
  variable table_depth
  variable buffer_width
  variable buffer_height

  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_lx [um [$core xMin]]
  set core_ly [um [$core yMin]]
  set core_ux [um [$core xMax]]
  set core_uy [um [$core yMax]]
  set die_ux [um [$die xMax]]
  set die_uy [um [$die yMax]]

  # table macros lie along the length, so their height becomes the length
  lassign [master_size $swp::table_master] table_depth table_length
  lassign [master_size $swp::buffer_master] buffer_width buffer_height

  set lookup_lx [expr {$core_lx + $control_width}]
  set lookup_ux [expr {$lookup_lx + $table_length + $lookup_margin}]

  set pair_width [expr {2 * $buffer_width + $pair_channel}]
  set buffer_lx [expr {$lookup_ux + $lookup_margin}]
  set pair_lx {}
  for {set pair 0} {$pair < 4} {incr pair} {
    lappend pair_lx [expr {$buffer_lx + $pair * ($pair_width + $pair_gap)}]
  }
  set buffer_ux [expr {[lindex $pair_lx 3] + $pair_width}]
  set transmit_lx [expr {$buffer_ux + $lookup_margin}]
}

# Bump rows across the depth and bump columns along the length, in die coordinates.
proc swp::compute_bumps {} {
  variable bump_pitch
  variable bump_rows
  variable bump_columns
  variable die_ux
  variable die_uy
  set bump_rows [list [expr {$die_uy / 2 - $bump_pitch / 2}] [expr {$die_uy / 2 + $bump_pitch / 2}]]
  set bump_columns {}
  for {set x [expr {$bump_pitch / 2}]} {$x < $die_ux} {set x [expr {$x + $bump_pitch}]} {
    lappend bump_columns $x
  }
}
