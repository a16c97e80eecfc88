# macro clock pins taken off the clock net before the tree and hung on it after

# sourced before and after the tree in one session, so the list survives a second reading
namespace eval swp {
  if {![info exists macro_clock_pins]} {
    variable macro_clock_pins {}
  }
}

proc swp::macro_clock_iterms {} {
  set iterms {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[regexp {^(clk|wclk|rclk)$} [[$iterm getMTerm] getName]]} {
        lappend iterms $iterm
      }
    }
  }
  return $iterms
}

proc swp::detach_macro_clock_pins {} {
  variable macro_clock_pins
  set macro_clock_pins {}
  foreach iterm [swp::macro_clock_iterms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "swp: macro clock pin [$iterm getName] is not connected"
    }
    lappend macro_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
  puts "swp: [llength $macro_clock_pins] macro clock pins taken off the clock net"
}

# A leaf net of the register tree qualifies when every driver up to the clock port is a
# buffer or an inverter pair, so that no clock gate lies in front of the memory.
proc swp::ungated_from_root {net root_name} {
  set inverters 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[$net getName] eq $root_name} {
      return [expr {$inverters % 2 == 0}]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if {[string match BUF* $name]} {
    } elseif {[string match INV* $name]} {
      incr inverters
    } else {
      return 0
    }
    set input {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return 0
    }
    set net $input
  }
  return 0
}

proc swp::attach_macro_clock_pins {} {
  variable macro_clock_pins
  set block [ord::get_db_block]

  # leaf nets of the ungated register tree with their driver's location
  set leaves {}
  foreach pin_entry $macro_clock_pins {
    dict set roots [lindex $pin_entry 2] 1
  }
  foreach root [dict keys $roots] {
    foreach net [$block getNets] {
      if {[$net getName] eq $root} {
        continue
      }
      set driver {}
      set flops 0
      set iterms [$net getITerms]
      if {[llength $iterms] < 2} {
        continue
      }
      # A leaf that drives only clock gates arrives up to 90 ps before the registers,
      # so clock gates do not count as registers here.
      foreach iterm $iterms {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
          incr flops
        }
      }
      if {$driver eq "" || $flops == 0} {
        continue
      }
      # clock tree buffers only, by the tree builder's names
      if {![string match clkbuf* [[$driver getInst] getName]]
          || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      if {![swp::ungated_from_root $net $root]} {
        continue
      }
      lassign [$driver getAvgXY] found x y
      lappend leaves [list $net $x $y $root]
    }
  }
  if {[llength $leaves] == 0} {
    error "swp: no ungated leaf net of the register tree found"
  }

  # Each pin goes to the nearest leaf of its own clock, on a buffer of its own that the
  # leaf's parent net drives, so that it arrives with the leaf's registers without loading
  # them. Hung on the leaf itself, the table macro's two clock pins made their leaf on run
  # j's tree (estimated, SS) about 17 ps later than its neighbours, and the port registers on
  # it (u_ahb_regs.word[10] and six more) the latest of all, which on run f's routed first
  # pass broke the port-skew limit (59.4 ps against 55.55). On run j's placement (run 034,
  # estimated, SS) the buffers took the latest port register from 683.7 to 674.6 ps against
  # a mean of 641 ps, and the macros' clocks from 657 to 736 ps to 656 to 678 ps: on run j
  # the two table macros were at 731 and 736 ps, behind buffers that the far-load step
  # (clock_far_loads.tcl) put half way to their outlines' centres.
  set groups [dict create]
  foreach pin_entry $macro_clock_pins {
    lassign $pin_entry inst_name pin_name root
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set best ""
    set best_distance 1e30
    set pin_box [$iterm getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    foreach leaf $leaves {
      lassign $leaf net x y leaf_root
      if {$leaf_root ne $root} {
        continue
      }
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "swp: no leaf net of $root near $inst_name/$pin_name"
    }
    dict lappend groups [list $inst_name [$best getName]] [list $iterm $px $py]
    puts [format "swp: %s/%s by %s, %.1f um from its driver" $inst_name $pin_name [$best getName] \
      [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }

  set count 0
  dict for {key pins} $groups {
    lassign $key inst_name leaf_name
    set leaf [$block findNet $leaf_name]
    set leaf_driver ""
    foreach candidate [$leaf getITerms] {
      if {[$candidate isOutputSignal]} {
        set leaf_driver [$candidate getInst]
      }
    }
    set parent [[$leaf_driver findITerm A] getNet]
    if {$parent eq "NULL"} {
      error "swp: leaf driver [$leaf_driver getName] has no input net"
    }
    # at the pins' centre, for the legalizer to settle next to the macro
    set sx 0
    set sy 0
    foreach pin $pins {
      lassign $pin iterm px py
      incr sx $px
      incr sy $py
    }
    set cx [expr {$sx / [llength $pins]}]
    set cy [expr {$sy / [llength $pins]}]
    set name "clkmacro_$count"
    incr count
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
      [lindex $pin 0] connect $net
    }
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    puts [format "swp: %s on %s (parent of %s) drives %d clock pins of %s" $name [$parent getName] \
      $leaf_name [llength $pins] $inst_name]
  }
}

# The same arrangement on a database whose tree was built before it (run j and earlier,
# for the ECO stage): each macro's clock pins leave the register leaf that they hang on,
# or the far-load buffer behind it, for a buffer of their own on that leaf's parent net.
# Buffers that then drive nothing are removed. Macros already on such a buffer are left.
proc swp::rehang_macro_clock_pins {} {
  set block [ord::get_db_block]
  set groups [dict create]
  set already 0
  foreach iterm [swp::macro_clock_iterms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "swp: macro clock pin [$iterm getName] is not connected"
    }
    if {[string match clkmacro_* [$net getName]]} {
      incr already
      continue
    }
    # up through buffers to the register leaf
    set leaf $net
    for {set depth 0} {$depth < 4 && ![string match clknet_leaf_* [$leaf getName]]} {incr depth} {
      set driver ""
      foreach candidate [$leaf getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "swp: no register leaf above [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      set leaf [[$driver findITerm A] getNet]
    }
    if {![string match clknet_leaf_* [$leaf getName]]} {
      error "swp: no register leaf above [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict lappend groups [list [[$iterm getInst] getName] [$leaf getName]] $iterm
  }

  set count 0
  while {[$block findInst "clkmacro_$count"] ne "NULL"} {
    incr count
  }
  set old_nets {}
  dict for {key iterms} $groups {
    lassign $key inst_name leaf_name
    set leaf [$block findNet $leaf_name]
    set leaf_driver ""
    foreach candidate [$leaf getITerms] {
      if {[$candidate isOutputSignal]} {
        set leaf_driver [$candidate getInst]
      }
    }
    set parent [[$leaf_driver findITerm A] getNet]
    set sx 0
    set sy 0
    foreach iterm $iterms {
      set box [$iterm getBBox]
      incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend old_nets [[$iterm getNet] getName]
    }
    set name "clkmacro_$count"
    incr count
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    puts [format "swp: %s on %s (parent of %s) drives %d clock pins of %s" $name [$parent getName] \
      $leaf_name [llength $iterms] $inst_name]
  }

  # buffers left without loads, and their nets
  set removed 0
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    while {$net ne "NULL" && ![string match clknet_leaf_* [$net getName]]} {
      set loads 0
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        } else {
          incr loads
        }
      }
      if {$loads > 0 || $driver eq ""} {
        break
      }
      set above [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set net $above
    }
  }
  puts "swp: [dict size $groups] macro clock buffers added, $removed buffers left without loads removed, $already macro pins already on their own buffer"
  return [dict size $groups]
}

# The tree builder of this OpenROAD can leave a sink of the root net unconnected: on run
# s1 the clock gate u_rx_side.u_queue.g_packet[37].u_gate.u_cell lost its CLK pin, which
# stopped the next step with STA-2204. The sinks of each root are listed before the
# tree, and a sink found unconnected after it joins the leaf net of the nearest sink of
# the same master kind (clock gate or register) that hangs on the same root's tree.
proc swp::record_clock_sinks {} {
  variable clock_sinks
  set clock_sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || !([$master isSequential] || [string match ICG* [$master getName]])} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend clock_sinks [list [$inst getName] [[$iterm getNet] getName]]
  }
  puts "swp: [llength $clock_sinks] clock sinks recorded before the tree"
}

proc swp::reconnect_orphan_clock_sinks {} {
  variable clock_sinks
  set block [ord::get_db_block]
  set orphans {}
  set kinds [dict create]
  foreach entry $clock_sinks {
    lassign $entry name root
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm CLK]
    set gate [string match ICG* [[$inst getMaster] getName]]
    if {[$iterm getNet] eq "NULL"} {
      lappend orphans [list $inst $iterm $root $gate]
    } else {
      dict lappend kinds [list $root $gate] $iterm
    }
  }
  if {[llength $orphans] > 16} {
    error "swp: [llength $orphans] clock sinks left unconnected by the tree"
  }
  foreach orphan $orphans {
    lassign $orphan inst iterm root gate
    lassign [[$inst getBBox] xMin] x
    set y [[$inst getBBox] yMin]
    set best ""
    set best_distance 1e30
    foreach other [dict get $kinds [list $root $gate]] {
      set box [[$other getInst] getBBox]
      set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
      if {$distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "swp: no connected sink of $root near [$inst getName]"
    }
    set net [$best getNet]
    $iterm connect $net
    puts [format "swp: %s/CLK was left unconnected by the tree, joined to %s of %s, %.1f um away" \
      [$inst getName] [$net getName] [[$best getInst] getName] \
      [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
  puts "swp: [llength $orphans] clock sinks reconnected after the tree"
}
