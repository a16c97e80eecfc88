# Scan chain map, traced from the database
#
# Each chain is followed from its scan_in port through buffers and inverters
# to the next scan flop's SI, then from that flop's QN, until scan_out, so
# repair buffers and resized cells are read as they are. A row's inverting
# column is 1 when the bit is inverted between the previous element's output
# and this element's output. The last row of a chain is its scan_out port.
# Usage, on any stitched database:
#   read_db 6_final.odb
#   source scan_chains.tcl
#   swp::write_scan_chains scan_chains.tsv

namespace eval swp {}

proc swp::cell_base {inst} {
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} base
  return $base
}

proc swp::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock port and inversion count of a clock pin, through gates, buffers and inverters
proc swp::clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      error "scan chains: [[$iterm getInst] getName] has an open clock"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "scan chains: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set base [cell_base $inst]
    if {[string match ICG* $base]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKBUF)} $base]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $base]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      error "scan chains: clock of [[$iterm getInst] getName] passes $base [$inst getName]"
    }
  }
  error "scan chains: clock of [[$iterm getInst] getName] is too deep"
}

# clock edge of a scan flop
proc swp::scan_edge {inst} {
  set base [cell_base $inst]
  lassign [clock_source [$inst findITerm CLK]] port inverted
  return [expr {[string match SDFL* $base] != $inverted ? "fall" : "rise"}]
}

# Next scan input after a net: {iterm-or-bterm inverted}, through buffers and inverters.
proc swp::next_scan_input {start} {
  set found {}
  set pending [list [list $start 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list $bterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set base [cell_base $inst]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $base] && $pin eq "SI"} {
        lappend found [list $iterm $inverted]
      } elseif {[regexp {^(BUF|HB)} $base]} {
        lappend pending [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[regexp {^INV} $base]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan chains: [llength $found] scan inputs follow net [$start getName]"
  }
  return [lindex $found 0]
}

# Trace every chain; returns {chain {{instance inverting cell edge clock} ...}}.
proc swp::trace_scan_chains {} {
  set block [ord::get_db_block]
  set chains [dict create]
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$net eq "NULL"} {
      error "scan chains: scan_in\[$chain\] is open"
    }
    set rows {}
    set visited [dict create]
    while 1 {
      lassign [next_scan_input $net] target inverted
      if {[string match *dbBTerm* $target]} {
        lappend rows [list [$target getName] $inverted port - -]
        break
      }
      set inst [$target getInst]
      if {[dict exists $visited $inst]} {
        error "scan chains: chain $chain loops at [$inst getName]"
      }
      dict set visited $inst 1
      set base [cell_base $inst]
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm QN] getNet]
      set clock [lindex [clock_source [$inst findITerm CLK]] 0]
      lappend rows [list [$inst getName] $inverted $base [scan_edge $inst] $clock]
    }
    if {[lindex $rows end 0] ne "scan_out\[$chain\]"} {
      error "scan chains: chain $chain ends at [lindex $rows end 0]"
    }
    dict set chains $chain $rows
  }
  return $chains
}

proc swp::write_scan_chains {map_file} {
  set chains [trace_scan_chains]
  set map [open $map_file w]
  puts $map "chain\tposition\tinstance\tinverting\tcell\tedge\tclock"
  set flops 0
  dict for {chain rows} $chains {
    puts "scan chains: chain $chain has [expr {[llength $rows] - 1}] flops"
    set position 0
    foreach row $rows {
      lassign $row name inverted cell edge clock
      puts $map "$chain\t$position\t$name\t$inverted\t$cell\t$edge\t$clock"
      if {$cell ne "port"} {
        incr flops
      }
      incr position
    }
  }
  close $map

  # every scan flop sits in a chain
  set scan_flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [cell_base $inst]]} {
      incr scan_flops
    }
  }
  if {$scan_flops != $flops} {
    error "scan chains: [expr {$scan_flops - $flops}] of $scan_flops scan flops are in no chain"
  }
  puts "scan chains: [dict size $chains] chains, $flops flops, map in $map_file"
  return $flops
}
