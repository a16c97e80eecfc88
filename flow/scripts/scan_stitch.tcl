# Scan chains stitched by location, on the globally placed database
#
# Flops of the clk tree fill sixteen chains, one horizontal band of the core
# each, and flops of the test_tck tree fill chain 16. A chain leaves its scan_in
# pin along one half of its band, turns at the far end and comes back along the
# other half to its scan_out pin, in columns walked up and down, so every hop is
# short and both ends are on the side of the core where the scan pins are.
# Falling-edge flops lead their chain. A falling-edge flop behind a rising-edge
# one would take that flop's new value and lose its captured one; in front, the
# path is half a cycle of the shift clock and needs no lockup latch. A
# synchronizer's first stage is always followed by its own second stage, so it
# never ends a chain. The chain map is traced from the finished connections.

source [file join [file dirname [info script]] scan_chains.tcl]

namespace eval swp {
  variable chain_clocks {clk {0 15} test_tck {16 16}}
  variable first_stage_pattern {*sync.stage*}
}

# second stage of a synchronizer: the one flop that the first stage's output reaches
proc swp::second_stage_of {first} {
  set found {}
  set nets [list [[$first findITerm QN] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match SDF* [cell_base $inst]]} {
          if {[[$iterm getMTerm] getName] eq "D" && $inst ne $first} {
            lappend found $inst
          }
        } elseif {![[$inst getMaster] isSequential]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    error "scan stitch: synchronizer stage [$first getName] feeds [llength $found] flops"
  }
  return [lindex $found 0]
}

proc swp::center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc swp::pin_center {bterm} {
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      return [center [$bpin getBBox]]
    }
  }
  return {}
}

# Orders units {x y members} as a loop: out along one half of the group and back
# along the other, each half in columns about as wide as it is high.
proc swp::loop_order {units near_left out_low} {
  set count [llength $units]
  if {$count < 2} {
    return $units
  }
  set by_y [lsort -integer -index 1 $units]
  set half [expr {($count + 1) / 2}]
  set low [lrange $by_y 0 [expr {$half - 1}]]
  set high [lrange $by_y $half end]
  set column_width [expr {max(1, ([lindex $by_y end 1] - [lindex $by_y 0 1]) / 2)}]

  set lanes {}
  foreach lane [list $low $high] outward [list $out_low [expr {!$out_low}]] {
    set columns [dict create]
    foreach unit $lane {
      dict lappend columns [expr {[lindex $unit 0] / $column_width}] $unit
    }
    set keys [lsort -integer [dict keys $columns]]
    if {$near_left != $outward} {
      set keys [lreverse $keys]
    }
    set ordered {}
    set upward 1
    foreach key $keys {
      set column [lsort -integer -index 1 [dict get $columns $key]]
      if {!$upward} {
        set column [lreverse $column]
      }
      lappend ordered {*}$column
      set upward [expr {!$upward}]
    }
    lappend lanes $ordered
  }
  if {$out_low} {
    return [concat [lindex $lanes 0] [lindex $lanes 1]]
  }
  return [concat [lindex $lanes 1] [lindex $lanes 0]]
}

# A port net that only a tie or buffers drove goes away with its drivers.
proc swp::remove_orphan {net} {
  if {[$net getBTermCount] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set base [cell_base $inst]
    if {![regexp {^(TIELO|TIEHI|BUF|HB)} $base]} {
      error "scan stitch: scan_out was driven by $base [$inst getName]"
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_orphan $input
    }
  }
  odb::dbNet_destroy $net
}

proc swp::stitch_scan_chains {map_file} {
  variable chain_clocks
  variable first_stage_pattern

  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]

  # scan flops by clock port and edge
  set flop_edge [dict create]
  set flop_clock [dict create]
  set domain_flops [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [cell_base $inst]]} {
      continue
    }
    set port [lindex [clock_source [$inst findITerm CLK]] 0]
    if {![dict exists $chain_clocks $port]} {
      error "scan stitch: [$inst getName] is clocked from port $port, which has no chain"
    }
    dict set flop_edge $inst [scan_edge $inst]
    dict set flop_clock $inst $port
    dict lappend domain_flops $port $inst
  }

  # synchronizer pairs travel as one unit, placed at the second stage
  set follower [dict create]
  set leader [dict create]
  foreach inst [dict keys $flop_edge] {
    if {![string match $first_stage_pattern [$inst getName]]} {
      continue
    }
    set second [second_stage_of $inst]
    if {[dict get $flop_clock $second] ne [dict get $flop_clock $inst]
        || [dict get $flop_edge $second] ne [dict get $flop_edge $inst]} {
      error "scan stitch: synchronizer stages [$inst getName] and [$second getName] differ in clock"
    }
    dict set follower $second $inst
    dict set leader $inst $second
  }

  # scan pins and the side of the core that they are on
  set core [$block getCoreArea]
  set pins_x {}
  set chain_y [dict create]
  dict for {port range} $chain_clocks {
    lassign $range first_chain last_chain
    for {set chain $first_chain} {$chain <= $last_chain} {incr chain} {
      foreach direction {in out} {
        set bterm [$block findBTerm "scan_${direction}\[$chain\]"]
        if {$bterm eq "NULL"} {
          error "scan stitch: no port scan_${direction}\[$chain\]"
        }
        set location [pin_center $bterm]
        if {$location eq ""} {
          set location [list [$core xMin] [expr {[$core yMin] + $chain}]]
        }
        lappend pins_x [lindex $location 0]
        dict set chain_y $chain $direction [lindex $location 1]
      }
    }
  }
  set near_left [expr {[tcl::mathop::+ {*}$pins_x] / [llength $pins_x] < ([$core xMin] + [$core xMax]) / 2}]

  # bands of equal flop count, matched to the chains' pins from bottom to top
  set chains [dict create]
  dict for {port range} $chain_clocks {
    if {![dict exists $domain_flops $port]} {
      error "scan stitch: no scan flop is clocked from $port"
    }
    set units {}
    set flop_total 0
    foreach inst [dict get $domain_flops $port] {
      if {[dict exists $leader $inst]} {
        continue
      }
      set members [list $inst]
      if {[dict exists $follower $inst]} {
        set members [list [dict get $follower $inst] $inst]
      }
      lappend units [concat [center [$inst getBBox]] [list $members]]
      incr flop_total [llength $members]
    }

    lassign $range first_chain last_chain
    set chain_count [expr {$last_chain - $first_chain + 1}]
    set pin_order {}
    for {set chain $first_chain} {$chain <= $last_chain} {incr chain} {
      lappend pin_order [list $chain [expr {[dict get $chain_y $chain in] + [dict get $chain_y $chain out]}]]
    }
    set by_y [lsort -integer -index 1 $units]
    set taken 0
    set band 0
    foreach entry [lsort -integer -index 1 $pin_order] {
      set chain [lindex $entry 0]
      incr band
      set target [expr {($flop_total * $band + $chain_count - 1) / $chain_count}]
      set members {}
      while {$taken < $target && [llength $by_y] > 0} {
        set by_y [lassign $by_y unit]
        lappend members $unit
        incr taken [llength [lindex $unit 2]]
      }
      set out_low [expr {[dict get $chain_y $chain in] <= [dict get $chain_y $chain out]}]
      set falling {}
      set rising {}
      foreach unit [loop_order $members $near_left $out_low] {
        foreach inst [lindex $unit 2] {
          if {[dict get $flop_edge $inst] eq "fall"} {
            lappend falling $inst
          } else {
            lappend rising $inst
          }
        }
      }
      dict set chains $chain [concat $falling $rising]
    }
  }

  # stitch
  set wire_total 0
  foreach chain [lsort -integer [dict keys $chains]] {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous_net [$scan_in getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous_net
    }
    set previous_point [pin_center $scan_in]
    foreach inst [dict get $chains $chain] {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous_net
      set previous_net [[$inst findITerm QN] getNet]

      set point [center [$inst getBBox]]
      if {$previous_point ne ""} {
        incr wire_total [expr {abs([lindex $point 0] - [lindex $previous_point 0]) + abs([lindex $point 1] - [lindex $previous_point 1])}]
      }
      set previous_point $point
    }

    # the last flop drives scan_out in place of the tie
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
      $scan_out disconnect
      remove_orphan $old_net
    }
    $scan_out connect $previous_net
    set end_point [pin_center $scan_out]
    if {$end_point ne ""} {
      incr wire_total [expr {abs([lindex $end_point 0] - [lindex $previous_point 0]) + abs([lindex $end_point 1] - [lindex $previous_point 1])}]
    }
  }
  puts "scan stitch: [dict size $flop_edge] flops in [dict size $chains] chains,\
    [format %.0f [expr {double($wire_total) / $micron}]] um of hops from pin to pin"

  # the map is read back from the connections just made
  return [write_scan_chains $map_file]
}
