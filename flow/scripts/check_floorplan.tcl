# Floorplan and scan targets of swp_port, held against the placed database and the flow settings
#
# Reads SWP_DB (default 3_place.odb), SWP_FLOORPLAN_DB (default 2_floorplan.odb beside it)
# and SWP_FLOW_CONFIG (default flow/config.mk of this checkout). Exits 1 on any failure.

set script_dir [file dirname [file normalize [info script]]]
set db_path [expr {[info exists ::env(SWP_DB)] ? $::env(SWP_DB) : "3_place.odb"}]
set floorplan_path [expr {[info exists ::env(SWP_FLOORPLAN_DB)] ? $::env(SWP_FLOORPLAN_DB) \
  : [file join [file dirname $db_path] 2_floorplan.odb]}]
set config_path [expr {[info exists ::env(SWP_FLOW_CONFIG)] ? $::env(SWP_FLOW_CONFIG) \
  : [file join $script_dir .. config.mk]}]

set failures 0

proc verdict {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

read_db $db_path
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::scale}]
}

# flow settings
set config {}
set config_file [open $config_path]
foreach line [split [read $config_file] \n] {
  if {[regexp {^\s*export\s+([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set config $key $value
  }
}
close $config_file
proc setting {key} {
  if {[dict exists $::config $key]} {
    return [dict get $::config $key]
  }
  return ""
}

# outline
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set ratio [expr {$core_width / $core_height}]
verdict [expr {abs($ratio - 5.0) <= 0.2}] outline \
  [format "core %.2f x %.2f um, %.2f:1 (5:1 within 0.2)" $core_width $core_height $ratio]

# utilization at the floorplan, cells and macros over the core
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_path
set floorplan_block [[$floorplan_db getChip] getBlock]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set floorplan_core [$floorplan_block getCoreArea]
set floorplan_area [expr {[um [$floorplan_core dx]] * [um [$floorplan_core dy]]}]
set utilization [expr {100.0 * $used / $floorplan_area}]
verdict [expr {abs($utilization - 52.0) <= 2.0}] utilization \
  [format "%.1f%% of %.0f um2 at the floorplan (52%% within 2 points)" $utilization $floorplan_area]

# macros by kind
set buffers {}
set tables {}
set maps {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend buffers $inst }
    fakeram7_2048x39 { lappend tables $inst }
    fakeregfile_64x64 { lappend maps $inst }
  }
}
verdict [expr {[llength $buffers] == 8 && [llength $tables] == 2 && [llength $maps] == 1}] macro_count \
  "[llength $buffers] buffer, [llength $tables] table, [llength $maps] map macros"

# centre of the pins of one kind (rd_out, wd_in, ...) of a macro
proc pin_centre {inst prefix} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[string match "${prefix}*" [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  return [list [um [expr {$sum_x / $count}]] [um [expr {$sum_y / $count}]]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

# buffer pairs: pins facing the partner, read data toward the crossbar edge
set buffers_by_x [lsort -real -index 0 [lmap inst $buffers {list [lindex [centre $inst] 0] $inst}]]
set pair_ranges {}
set facing_ok 1
set upright_ok 1
set detail {}
for {set pair 0} {$pair < [llength $buffers_by_x] / 2} {incr pair} {
  set left [lindex $buffers_by_x [expr {2 * $pair}] 1]
  set right [lindex $buffers_by_x [expr {2 * $pair + 1}] 1]
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  lappend pair_ranges [list [um [$left_box xMin]] [um [$right_box xMax]]]
  lassign [pin_centre $left rd_out] left_pin_x left_read_y
  lassign [pin_centre $right rd_out] right_pin_x right_read_y
  if {$left_pin_x < [lindex [centre $left] 0] || $right_pin_x > [lindex [centre $right] 0]} {
    set facing_ok 0
  }
  if {$left_read_y < [lindex [pin_centre $left wd_in] 1] || $right_read_y < [lindex [pin_centre $right wd_in] 1]} {
    set upright_ok 0
  }
  lappend detail "[$left getOrient]/[$right getOrient]"
}
verdict $facing_ok buffer_pins_face_channel "pairs [join $detail { }]"
verdict $upright_ok buffer_read_pins_up "read data pins above write data pins in every buffer macro"

# table macros along the length, pins facing the middle band
set tables_ok 1
set detail {}
foreach inst $tables {
  set box [$inst getBBox]
  lassign [centre $inst] centre_x centre_y
  lassign [pin_centre $inst addr_in] pin_x pin_y
  set along [expr {[$box getDX] > [$box getDY]}]
  set core_middle [um [expr {([$core yMin] + [$core yMax]) / 2.0}]]
  set facing [expr {($centre_y > $core_middle && $pin_y < $centre_y) || ($centre_y < $core_middle && $pin_y > $centre_y)}]
  set address_end [expr {$pin_x > $centre_x}]
  if {!$along || !$facing || !$address_end} {
    set tables_ok 0
  }
  lappend detail "[$inst getName] [$inst getOrient]"
}
verdict $tables_ok table_macros "along the length, pins facing the middle band, address pins toward the buffer row: [join $detail {, }]"

set map_ok 0
if {[llength $maps] == 1 && [llength $tables] == 2} {
  set map_box [[lindex $maps 0] getBBox]
  set table_box [[lindex $tables 0] getBBox]
  set map_ok [expr {[$map_box xMin] >= [$table_box xMin] && [$map_box xMax] <= [$table_box xMax]}]
}
verdict $map_ok map_macro "map macro inside the lookup band"

# keep-outs: no row and no cell within 2 um of a macro, a partial blockage in every pair channel
set halo [expr {round(2.0 * $scale) - 1}]
set intrusions 0
foreach inst [concat $buffers $tables $maps] {
  set box [$inst getBBox]
  set keep_lx [expr {[$box xMin] - $halo}]
  set keep_ly [expr {[$box yMin] - $halo}]
  set keep_ux [expr {[$box xMax] + $halo}]
  set keep_uy [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $keep_ux && [$row_box xMax] > $keep_lx && [$row_box yMin] < $keep_uy && [$row_box yMax] > $keep_ly} {
      incr intrusions
    }
  }
}
verdict [expr {$intrusions == 0}] macro_halo "$intrusions rows reach within 2 um of a macro"

# the blockages steer global placement and are gone before detailed placement
set channel_blockages 0
foreach blockage [$floorplan_block getBlockages] {
  set box [$blockage getBBox]
  set box_x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  foreach range $pair_ranges {
    if {$box_x > [lindex $range 0] && $box_x < [lindex $range 1] && [$blockage getMaxDensity] < 100} {
      incr channel_blockages
    }
  }
}
verdict [expr {$channel_blockages == [llength $pair_ranges] && $channel_blockages > 0}] channel_blockages \
  "$channel_blockages partial blockages in [llength $pair_ranges] pair channels"

# pins: edge by interface, slices by buffer pair, layers M4 to M7
set die [$block getDieArea]
set table_lx 1e9
set table_ux -1e9
foreach inst $tables {
  set table_lx [expr {min($table_lx, [um [[$inst getBBox] xMin]])}]
  set table_ux [expr {max($table_ux, [um [[$inst getBBox] xMax]])}]
}
set buffer_ux [expr {[llength $pair_ranges] ? [lindex $pair_ranges end 1] : 0}]

proc pin_edge {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    bottom [expr {$y - [$die yMin]}] top [expr {[$die yMax] - $y}] \
    left [expr {$x - [$die xMin]}] right [expr {[$die xMax] - $x}]]
  set edge bottom
  set nearest 1e18
  foreach {name distance} $distances {
    if {$distance < $nearest} {
      set nearest $distance
      set edge $name
    }
  }
  return [list $edge [um $x] [um $y] [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]]
}

proc expected_place {name} {
  global pair_ranges table_lx table_ux buffer_ux
  if {[regexp {^(pcs_rx_data|xbar_rxd_data)\[(\d+)\]$} $name -> bus bit]} {
    set slice [expr {(511 - $bit) / 128}]
    set edge [expr {$bus eq "pcs_rx_data" ? "bottom" : "top"}]
    return [list $edge {*}[lindex $pair_ranges $slice]]
  }
  switch -glob $name {
    pcs_tx_* - pcs_fc_tx_fctbs* { return [list bottom $buffer_ux 1e9] }
    xbar_tx* { return [list top $buffer_ux 1e9] }
    pcs_fc_* - pcs_link_* { return [list bottom [expr {$table_lx - 4}] [expr {$table_ux + 4}]] }
    xbar_rxreq_* - xbar_rxgnt_* - xbar_init_* { return [list top [expr {$table_lx - 4}] [expr {$table_ux + 4}]] }
    pcs_rx_* { return [list bottom $table_lx $buffer_ux] }
    xbar_rxd_* { return [list top $table_lx $buffer_ux] }
    clk - rst_n { return [list top -1e9 1e9] }
    ahb_* - test_* - scan_* { return [list left -1e9 1e9] }
  }
  return [list unknown 0 0]
}

set misplaced {}
set wrong_layer {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name (no pin)"
    continue
  }
  lassign [pin_edge $bterm] edge x y layer
  lassign [expected_place $name] want from to
  set along [expr {$edge eq "left" || $edge eq "right" ? $y : $x}]
  if {$edge ne $want || $along < $from || $along > $to} {
    lappend misplaced [format "%s on %s at %.1f (want %s %.1f..%.1f)" $name $edge $along $want $from $to]
  }
  if {$layer ni {M4 M5 M6 M7}} {
    lappend wrong_layer "$name on $layer"
  }
  incr checked
}
verdict [expr {[llength $misplaced] == 0}] pin_sides \
  "$checked signal pins, [llength $misplaced] off their edge or slice [lrange $misplaced 0 4]"
verdict [expr {[llength $wrong_layer] == 0}] pin_layers "[llength $wrong_layer] pins outside M4..M7 [lrange $wrong_layer 0 4]"

# scan: every flop but the reset synchronizers' is a scan flop, enabled from scan_en
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follows buffers back from a net to the port or cell output that drives it.
proc source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "undriven"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "too deep"
}

set scan_flops 0
set plain_flops {}
set enable_faults 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* $master_name]} {
    continue
  }
  if {![string match SDF* $master_name]} {
    lappend plain_flops "[$inst getName] ($master_name)"
    continue
  }
  incr scan_flops
  if {[source_of [[$inst findITerm SE] getNet]] ne "port scan_en"} {
    incr enable_faults
  }
}
set allowed_plain 0
foreach entry $plain_flops {
  if {[string match *DFFASRHQN* $entry] && [string match *reset_sync* $entry]} {
    incr allowed_plain
  }
}
verdict [expr {$scan_flops > 0 && [llength $plain_flops] == $allowed_plain}] scan_flops \
  "$scan_flops scan flops, [llength $plain_flops] plain ($allowed_plain in reset synchronizers) [lrange $plain_flops 0 3]"
verdict [expr {$enable_faults == 0}] scan_enable "$enable_faults scan flops with SE not driven from scan_en"
# Scan inputs and outputs reached from a net through buffers and inverters.
proc scan_links {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Walks each chain from scan_in[i] to scan_out[i].
set chain_faults {}
set visited [dict create]
set chain_lengths {}
for {set chain 0} {$chain < 17} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set last ""
  set ended ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    set links [scan_links $net]
    set flops [lsearch -all -inline -index 0 $links flop]
    set ports [lsearch -all -inline -index 0 $links port]
    if {[llength $flops] > 1} {
      lappend chain_faults "chain $chain forks after $length flops"
      break
    }
    if {[llength $flops] == 1} {
      set inst [lindex $flops 0 1]
      if {[dict exists $visited $inst]} {
        lappend chain_faults "chain $chain meets [$inst getName] twice"
        break
      }
      dict set visited $inst $chain
      set last $inst
      incr length
      set net [[$inst findITerm QN] getNet]
      continue
    }
    set ended [lindex $ports 0 1]
    break
  }
  lappend chain_lengths $length
  if {$ended ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends at '$ended' after $length flops"
  } elseif {$last ne "" && [regexp {sync.*[./]stage} [$last getName]]} {
    lappend chain_faults "chain $chain ends on the first stage [$last getName]"
  }
}
verdict [expr {[llength $chain_faults] == 0 && [dict size $visited] == $scan_flops}] scan_chains \
  "[dict size $visited] of $scan_flops scan flops on 17 chains of [join $chain_lengths /] [lrange $chain_faults 0 2]"

# routing layers: signals M2 to M7, M8 and M9 for supplies only
verdict [expr {[setting MAX_ROUTING_LAYER] eq "M7" && [setting MIN_ROUTING_LAYER] in {M1 M2}}] routing_layers \
  "flow routes signals on [setting MIN_ROUTING_LAYER]..[setting MAX_ROUTING_LAYER] (M7 at most)"

set upper_signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {[catch {$decoder getLayer} layer] == 0 && $layer ne "NULL" && [$layer getName] in {M8 M9}} {
      incr upper_signal
    }
  }
}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict set supply_layers [[$shape getTechLayer] getName] 1
      }
    }
  }
}
set mesh_ok [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]}]
verdict [expr {$upper_signal == 0 && $mesh_ok}] upper_layers_power \
  "$upper_signal signal shapes on M8/M9, supply layers [lsort [dict keys $supply_layers]]"

puts [expr {$failures ? "CHECK FAIL: $failures failures" : "CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
