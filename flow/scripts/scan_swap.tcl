# Scan flops in place of plain flops, on the database before placement
#
# ASAP7 scan flops drive QN only, and next state is !(SE ? SI : D), so a DFFHQN
# becomes an SDFH with the same D, CLK and QN nets and the function is kept with
# SE low. Chains therefore invert at every stage. The kit has no scan flop with
# an asynchronous reset, so the two flops of each reset synchronizer stay as
# they are and out of the chains.

namespace eval swp {
  variable scan_twin {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFHQx4  SDFHx4
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
    DFFLQx4  SDFLx4
  }
  variable reset_sync_pattern {*reset_sync*}
}

# base name and threshold voltage suffix of a kit cell
proc swp::split_cell_name {master_name} {
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> base suffix]} {
    return {}
  }
  return [list $base $suffix]
}

proc swp::swap_scan_flops {} {
  variable scan_twin
  variable reset_sync_pattern

  set db [ord::get_db]
  set block [ord::get_db_block]

  set scan_enable_port [$block findBTerm scan_en]
  if {$scan_enable_port eq "NULL"} {
    error "scan swap: no port scan_en"
  }
  set scan_enable [$scan_enable_port getNet]
  if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable
  }

  set swapped 0
  set inverters 0
  set kept {}
  set refused {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set parts [split_cell_name $master_name]
    if {$parts eq ""} {
      continue
    }
    lassign $parts base suffix
    if {![string match DFF* $base]} {
      continue
    }
    set name [$inst getName]

    # asynchronous set or reset: reset synchronizers only
    if {![dict exists $scan_twin $base]} {
      if {[string match $reset_sync_pattern $name]} {
        lappend kept "$name ($master_name)"
      } else {
        lappend refused "$name ($master_name)"
      }
      continue
    }

    set twin_name "[dict get $scan_twin $base]$suffix"
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "scan swap: no master $twin_name for $name"
    }

    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set output_pin [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]
    set output [[$inst findITerm $output_pin] getNet]
    set placed [$inst isPlaced]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]

    # swapMaster needs equal pin lists, so the flop is built again under its own name
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    if {$placed} {
      $flop setLocation $x $y
      $flop setOrient $orient
      $flop setPlacementStatus PLACED
    }
    [$flop findITerm D] connect $data
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SE] connect $scan_enable

    # a Q flop gets an inverter behind its QN
    if {$output_pin eq "Q"} {
      set inverted [odb::dbNet_create $block "${name}_scan_qn"]
      [$flop findITerm QN] connect $inverted
      set inverter [odb::dbInst_create $block [$db findMaster "INVx2$suffix"] "${name}_scan_inv"]
      [$inverter findITerm A] connect $inverted
      [$inverter findITerm Y] connect $output
      set output $inverted
      incr inverters
    } elseif {$output eq "NULL"} {
      set output [odb::dbNet_create $block "${name}_qn"]
      [$flop findITerm QN] connect $output
    } else {
      [$flop findITerm QN] connect $output
    }

    # SI waits on the flop's own output until the chains are stitched
    [$flop findITerm SI] connect $output
    incr swapped
  }

  puts "scan swap: $swapped flops replaced by scan flops, $inverters with an output inverter"
  foreach entry $kept {
    puts "scan swap: kept $entry, reset synchronizer"
  }
  if {[llength $refused] > 0} {
    foreach entry $refused {
      puts "scan swap: $entry has no scan twin"
    }
    error "scan swap: [llength $refused] flops outside the reset synchronizers cannot be scanned"
  }
  return $swapped
}
