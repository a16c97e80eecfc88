# swp_port bump landings on the M9 straps, after the grid is built
source $::env(SWP_FLOW_SCRIPTS)/geometry.tcl
swp::compute_zones
swp::compute_bumps

# Bump landings become supply pins on M9, one rectangle on the strap of the bump's
# rail under each bump, so the bumps stay in the database and the abstract.
set block [ord::get_db_block]
set m9 [[[ord::get_db] getTech] findLayer M9]
set bump_list {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  dict set bterms $net_name $bterm
}
# The landing goes on the rail's M9 strap nearest to the one that the bump's pair should
# have (its rail's side of the bump column), with the strap's own x range. Computed from
# the column alone, run f's landings stood 1 um off the straps that pdngen drew, and each
# landing and its strap made M9 3 um wide, against the deck's 2 um (M9.W.5, sign-off of run f).
proc swp::m9_straps {net} {
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9" || [$box getDY] <= [$box getDX]} {
        continue
      }
      lappend straps [list [$box xMin] [$box xMax]]
    }
  }
  return [lsort -unique $straps]
}
foreach net_name {VDD VSS} {
  dict set straps $net_name [swp::m9_straps [$block findNet $net_name]]
  if {[llength [dict get $straps $net_name]] == 0} {
    error "bumps: no M9 strap of $net_name in the grid"
  }
}
set row_index 0
set worst_shift 0.0
foreach y $swp::bump_rows {
  set column_index 0
  foreach x $swp::bump_columns {
    set net_name [expr {($row_index + $column_index) % 2 == 0 ? "VDD" : "VSS"}]
    set nominal_x [expr {$net_name eq "VDD" ? $x - ($swp::m9_spacing + $swp::m9_width) / 2 : $x + ($swp::m9_spacing + $swp::m9_width) / 2}]
    set best ""
    foreach strap [dict get $straps $net_name] {
      set centre [expr {([lindex $strap 0] + [lindex $strap 1]) / 2.0 / [$block getDbUnitsPerMicron]}]
      if {$best eq "" || abs($centre - $nominal_x) < abs([lindex $best 2] - $nominal_x)} {
        set best [list {*}$strap $centre]
      }
    }
    lassign $best strap_lx strap_ux strap_x
    # the strap must lie under the bump's footprint
    if {abs($strap_x - $x) > $swp::bump_size / 2 - $swp::m9_width / 2} {
      error [format "bumps: no %s strap under the bump at (%.3f, %.3f); nearest at x %.3f" $net_name $x $y $strap_x]
    }
    set worst_shift [expr {max($worst_shift, abs($strap_x - $nominal_x))}]
    set bpin [odb::dbBPin_create [dict get $bterms $net_name]]
    odb::dbBox_create $bpin $m9 \
      $strap_lx [swp::dbu [expr {$y - $swp::bump_size / 2}]] \
      $strap_ux [swp::dbu [expr {$y + $swp::bump_size / 2}]]
    $bpin setPlacementStatus FIRM
    lappend bump_list [list $net_name $x $y $strap_x]
    incr column_index
  }
  incr row_index
}

# bump table for the IR sources
set bump_file [open $::env(RESULTS_DIR)/bumps.csv w]
puts $bump_file "net,bump_x_um,bump_y_um,m9_strap_x_um"
foreach bump $bump_list {
  lassign $bump net_name x y strap_x
  puts $bump_file [format "%s,%.3f,%.3f,%.3f" $net_name $x $y $strap_x]
}
close $bump_file
puts "bumps: [llength $bump_list] written to $::env(RESULTS_DIR)/bumps.csv"
puts [format "bumps: landings on the nearest strap, at most %.3f um from the column's pair" $worst_shift]
