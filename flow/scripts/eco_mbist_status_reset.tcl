# Functional ECO: the MBIST status count resets to 000
#
# For a layout synthesized from RTL before the status count's reset value became a
# constant (variant s2 and its ECO variant). Each of the three status flops gets an AND
# gate in front of its functional D pin, with the fabric reset (1 in operation) on the
# other input, so that the flop loads 0 in reset and the old next-state logic otherwise.
# The old reset term stays in that logic, unused while the reset is low.

namespace eval swp {

proc eco_mbist_status_reset {{and_cell AND2x2_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  set and_master [[ord::get_db] findMaster $and_cell]
  if {$and_master eq "NULL"} {
    error "swp eco: no cell $and_cell"
  }

  set flops {}
  foreach bit {0 1 2} {
    set flop [$block findInst "u_mbist.mbist_status\\\[$bit\\\]\$_DFFE_PP_"]
    if {$flop eq "NULL"} {
      error "swp eco: no status flop for bit $bit"
    }
    set data [$flop findITerm D]
    set driver_inst ""
    foreach iterm [[$data getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_inst [[$iterm getInst] getName]
      }
    }
    if {[string match eco_mbist_status_reset* $driver_inst]} {
      error "swp eco: [$flop getName] already has its reset gate"
    }
    lappend flops $flop
  }

  # The synchronizer's QN and the test_mode bypass meet in one gate, whose output is
  # the active-high reset. Through its buffer tree, a net behind an odd number of
  # inverters is the fabric reset at the polarity that the gate needs.
  set synced [$block findInst "u_reset_sync.synced\$_DFF_PN0_"]
  if {$synced eq "NULL"} {
    error "swp eco: no reset synchronizer flop"
  }
  set synced_loads {}
  foreach iterm [[[$synced findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend synced_loads [$iterm getInst]
    }
  }
  if {[llength $synced_loads] != 1} {
    error "swp eco: the synchronizer drives [llength $synced_loads] cells, expected the reset gate alone"
  }
  set reset_gate [lindex $synced_loads 0]
  foreach iterm [$reset_gate getITerms] {
    if {[$iterm isOutputSignal]} {
      set root [$iterm getNet]
    }
  }
  puts "swp eco: active-high reset [$root getName] from [$reset_gate getName] ([[$reset_gate getMaster] getName])"

  # buffer tree, polarity counted in inverters
  set candidates {}
  set frontier [list [list $root 0]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach entry $frontier {
      lassign $entry net inversions
      if {$inversions % 2 == 1} {
        lappend candidates $net
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
          set output [$inst findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$inversions + [string match INV* $master]}]]
          }
        }
      }
    }
    set frontier $next
  }
  if {[llength $candidates] == 0} {
    error "swp eco: no fabric reset net of the needed polarity"
  }

  # the candidate driven nearest to the three flops
  set x 0
  set y 0
  foreach flop $flops {
    lassign [$flop getLocation] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
  }
  set x [expr {$x / 3}]
  set y [expr {$y / 3}]
  set best ""
  set best_distance 0
  foreach net $candidates {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  puts "swp eco: fabric reset [$best getName], driver [expr {$best_distance / 1000.0}] um from the flops"

  foreach flop $flops bit {0 1 2} {
    set data [$flop findITerm D]
    set old_net [$data getNet]
    set gate [odb::dbInst_create $block $and_master eco_mbist_status_reset_$bit]
    set new_net [odb::dbNet_create $block eco_mbist_status_d_$bit]
    $new_net setSigType SIGNAL
    $data disconnect
    [$gate findITerm A] connect $old_net
    [$gate findITerm B] connect $best
    [$gate findITerm Y] connect $new_net
    $data connect $new_net
    $gate setLocation {*}[$flop getLocation]
    $gate setPlacementStatus PLACED
    puts "swp eco: [$flop getName] D from [$gate getName] ([$old_net getName] and [$best getName])"
  }
}

}
