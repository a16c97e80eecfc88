# Gated branches of the fabric clock brought in line with the free flops after the tree

# The tree builder hangs the clock gates on its macro tree and balances their clock pins,
# not the flops behind them, against the register tree. Gated branches then arrive up to
# about 60 ps before or after the free flops (run 007). Each early branch gets a
# chain of buffers in front of its gate's clock pin, sized by its mean arrival at the slow
# corner; late branches are left, since a branch cannot be made faster here.

namespace eval swp {}

proc swp::clock_gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net "NULL"
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
        set net [$candidate getNet]
      }
    }
  }
  return ""
}

# clock arrival (ps, latest corner) at each clk register, by its gate
proc swp::register_arrivals {} {
  set free {}
  set gated [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/CLK]
    if {[llength [get_property $pin clocks]] == 0 || [get_name [lindex [get_property $pin clocks] 0]] ne "clk"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set gate [swp::clock_gate_of $clock_iterm]
    if {$gate eq ""} {
      lappend free $arrival
    } else {
      dict lappend gated [$gate getName] $arrival
    }
  }
  return [list $free $gated]
}

proc swp::mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / max([llength $values], 1)}]
}

proc swp::arrival_summary {label} {
  lassign [swp::register_arrivals] free gated
  set means {}
  foreach gate [dict keys $gated] {
    lappend means [swp::mean [dict get $gated $gate]]
  }
  set free [lsort -real $free]
  set means [lsort -real $means]
  puts [format "clock balance %s: free flops %d, %.1f to %.1f ps, mean %.1f; gated branches %d, means %.1f to %.1f ps" \
    $label [llength $free] [lindex $free 0] [lindex $free end] [swp::mean $free] \
    [llength $means] [lindex $means 0] [lindex $means end]]
  return [list $free $gated]
}

# a buffer between a pin and its net, placed at (x, y) for the legalizer to settle
proc swp::buffer_in_front {iterm buffer_cell x y} {
  variable balance_count
  if {![info exists balance_count]} {
    set balance_count 0
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set old_net [$iterm getNet]
  set name "clkbalance_$balance_count"
  incr balance_count
  set buffer [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block "${name}_net"]
  $new_net setSigType CLOCK
  [$buffer findITerm A] connect $old_net
  [$buffer findITerm Y] connect $new_net
  $iterm disconnect
  $iterm connect $new_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc swp::balance_gated_branches {buffer_cell step_ps} {
  lassign [swp::arrival_summary before] free gated
  # the target is the median free flop
  set target [lindex $free [expr {[llength $free] / 2}]]
  set block [ord::get_db_block]
  set inserted 0
  foreach gate_name [dict keys $gated] {
    set early [expr {$target - [swp::mean [dict get $gated $gate_name]]}]
    set count [expr {int(round($early / $step_ps))}]
    if {$count < 1} {
      continue
    }
    set gate [$block findInst $gate_name]
    set clock_iterm [$gate findITerm CLK]
    lassign [$gate getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      swp::buffer_in_front $clock_iterm $buffer_cell $x $y
      incr inserted
    }
  }
  puts "clock balance: target $target ps, $inserted buffers in front of clock gates"
  estimate_parasitics -placement
  swp::arrival_summary after
}
