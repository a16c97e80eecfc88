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
set row_index 0
foreach y $swp::bump_rows {
  set column_index 0
  foreach x $swp::bump_columns {
    set net_name [expr {($row_index + $column_index) % 2 == 0 ? "VDD" : "VSS"}]
    set strap_x [expr {$net_name eq "VDD" ? $x - ($swp::m9_spacing + $swp::m9_width) / 2 : $x + ($swp::m9_spacing + $swp::m9_width) / 2}]
    set bpin [odb::dbBPin_create [dict get $bterms $net_name]]
    odb::dbBox_create $bpin $m9 \
      [swp::dbu [expr {$strap_x - $swp::m9_width / 2}]] [swp::dbu [expr {$y - $swp::bump_size / 2}]] \
      [swp::dbu [expr {$strap_x + $swp::m9_width / 2}]] [swp::dbu [expr {$y + $swp::bump_size / 2}]]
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
