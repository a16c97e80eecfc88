# swp_port macro placement: lookup band, buffer row of four slice pairs, map beside the table registers
source $::env(SWP_FLOW_SCRIPTS)/geometry.tcl
swp::compute_zones

namespace eval swp {
  variable site_width 0.054
  variable row_height 0.270
}

proc swp::macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command swp::by_name $found]
}

proc swp::by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Index that follows a word in an instance path, as in g_bank[1] or u_table_0.
proc swp::path_index {inst word} {
  if {[regexp -nocase "${word}\[^0-9/\]*(\\d+)" [$inst getName] -> index]} {
    return $index
  }
  return -1
}

# Places a macro with its lower left corner near (x, y), then shifts it by less
# than a track so that its pins sit on the M5 and M4 tracks.
proc swp::put {inst x y orient} {
  variable site_width
  variable row_height
  variable core_lx
  variable core_ly
  set x [expr {$core_lx + round(($x - $core_lx) / $site_width) * $site_width}]
  set y [expr {$core_ly + round(($y - $core_ly) / $row_height) * $row_height}]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]

  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      break
    }
  }
  set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set x [expr {$x + [snap $pin_x 0.048 0.012] - $pin_x}]
  set y [expr {$y + [snap $pin_y 0.048 0.012] - $pin_y}]
  $inst setLocation [dbu $x] [dbu $y]

  # whole tracks back inside the core where the rounding crossed its edge
  variable core_ux
  variable core_uy
  set box [$inst getBBox]
  set width [expr {[um [$box xMax]] - [um [$box xMin]]}]
  set height [expr {[um [$box yMax]] - [um [$box yMin]]}]
  while {$x + $width > $core_ux} {
    set x [expr {$x - 0.048}]
  }
  while {$x < $core_lx} {
    set x [expr {$x + 0.048}]
  }
  while {$y + $height > $core_uy} {
    set y [expr {$y - 0.048}]
  }
  while {$y < $core_ly} {
    set y [expr {$y + 0.048}]
  }
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts "macro [$inst getName] $orient at [format {%.3f %.3f %.3f %.3f} [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]"
}

# Table macros along the top and bottom edges of the lookup band, pins facing the
# middle band. MXR90 turns the pin edge down and R270 turns it up; both bring the
# address pins to the buffer row end, next to the slice 0 input register that holds
# the DLID, and the read data pins to the far end, where the table registers sit.
set tables [swp::macros_of $swp::table_master]
if {[llength $tables] != 2} {
  error "expected two $swp::table_master macros, found [llength $tables]"
}
set table_x [expr {$swp::lookup_lx + $swp::lookup_margin / 2}]
swp::put [lindex $tables 0] $table_x [expr {$swp::core_uy - $swp::table_depth}] MXR90
swp::put [lindex $tables 1] $table_x $swp::core_ly R270

# Buffer macros: bank 0 on the left of each pair and bank 1 on the right, pins facing
# the channel between them. MX brings the read data pins up to the crossbar edge and
# the write data pins down to the PCS edge; R180 adds the mirror about y to face right.
set buffers [swp::macros_of $swp::buffer_master]
if {[llength $buffers] != 8} {
  error "expected eight $swp::buffer_master macros, found [llength $buffers]"
}
set buffer_y [expr {($swp::core_ly + $swp::core_uy - $swp::buffer_height) / 2}]
set position 0
foreach inst $buffers {
  set bank [swp::path_index $inst bank]
  set slice [swp::path_index $inst slice]
  if {$bank < 0 || $slice < 0} {
    puts "WARNING: no bank or slice index in [$inst getName], placed by name order"
    set bank [expr {$position / 4}]
    set slice [expr {$position % 4}]
  }
  set pair_lx [lindex $swp::pair_lx $slice]
  if {$bank == 0} {
    swp::put $inst $pair_lx $buffer_y R180
  } else {
    swp::put $inst [expr {$pair_lx + $swp::buffer_width + $swp::pair_channel}] $buffer_y MX
  }
  incr position
}

# map macro at the read data end of the lookup band, beside the table registers,
# pins facing them
set maps [swp::macros_of $swp::map_master]
if {[llength $maps] != 1} {
  error "expected one $swp::map_master macro, found [llength $maps]"
}
lassign [swp::master_size $swp::map_master] map_width map_height
set map_x [expr {$swp::lookup_lx + $swp::lookup_margin}]
set map_y [expr {($swp::core_ly + $swp::core_uy - $map_height) / 2}]
swp::put [lindex $maps 0] $map_x $map_y MY

# Channels of the buffer pairs take the hold buffers of some 530 macro pins each,
# so the placer may fill them to half only.
foreach pair_lx $swp::pair_lx {
  set channel_lx [expr {$pair_lx + $swp::buffer_width}]
  set channel_ux [expr {$channel_lx + $swp::pair_channel}]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [swp::dbu $channel_lx] [swp::dbu $buffer_y] \
    [swp::dbu $channel_ux] [swp::dbu [expr {$buffer_y + $swp::buffer_height}]]]
  $blockage setMaxDensity 50
  puts "channel blockage [format {%.2f %.2f} $channel_lx $channel_ux] at 50%"
}

# Every macro is now fixed. The flow calls rtl_macro_placer next, which measures a
# turned macro against the core unturned and stops (MPL-0006), so that call is skipped.
proc rtl_macro_placer {args} {
  puts "rtl_macro_placer skipped: every macro is placed by [file tail $::env(MACRO_PLACEMENT_TCL)]"
}
