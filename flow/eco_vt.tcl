# swp_port threshold-voltage ECO on a routed database (make eco-vt)
# Reads 6_vt_start.odb, .sdc and .spef of its variant (a copy of another variant's final
# database and extraction), swaps flavours on the paths that miss setup and then on those
# that miss hold (flow/scripts/vt_swap.tcl), and writes 6_1_fill.odb and .sdc, from which
# the flow's final report and GDS follow. No cell moves and no wire changes, so the
# extraction of the start database stays valid for the swapped one.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_vt_start.odb 6_vt_start.sdc
set_propagated_clock [all_clocks]
# SWP_VT_SPEF_DIR: sign-off's parasitics of the start database, one file for each corner
# (SS.spef for slow, FF.spef for fast), in place of the flow's own extraction
if {[env_var_exists_and_non_empty SWP_VT_SPEF_DIR]} {
  set corner_files {slow SS fast FF typ TT}
  foreach corner $::env(CORNERS) {
    set spef $::env(SWP_VT_SPEF_DIR)/[dict get $corner_files $corner].spef
    if {![file exists $spef]} {
      error "swp eco vt: no parasitics for corner $corner in $::env(SWP_VT_SPEF_DIR)"
    }
    puts "swp eco vt: corner $corner parasitics from $spef"
    read_spef -corner $corner $spef
  }
} else {
  read_spef $::env(RESULTS_DIR)/6_vt_start.spef
}
# SWP_VT_SDC=1 reads the project's constraints again, so that the port budgets count from the
# mean register arrival of this tree at these parasitics, as in sign-off (see flow/eco.tcl)
if {[env_var_exists_and_non_empty SWP_VT_SDC]} {
  set ::clock_tree_built 1
  source $::env(SWP_FLOW_SDC)
  source [file join $::env(SWP_CONSTRAINTS) swp_port_derates.sdc]
  set_propagated_clock [all_clocks]
}

proc swp_vt_timing {label} {
  puts "swp eco vt $label:"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

source $::env(SWP_FLOW_SCRIPTS)/vt_swap.tcl
source $::env(SWP_FLOW_SCRIPTS)/vt_share.tcl
swp_vt_timing before

# Setup first, with 10 ps of hold kept at every swapped cell; then hold, with 20 ps of setup
# kept, so that the hold swaps do not reopen what the setup swaps closed.
set setup_guard [expr {[env_var_exists_and_non_empty SWP_VT_HOLD_GUARD] ? $::env(SWP_VT_HOLD_GUARD) : 0.010}]
set hold_guard [expr {[env_var_exists_and_non_empty SWP_VT_SETUP_GUARD] ? $::env(SWP_VT_SETUP_GUARD) : 0.020}]
# SWP_VT_SETUP_TARGET (ps): the setup slack that the swaps aim at, above 0 to leave room for
# the difference between this session's timing and sign-off's
set setup_target [expr {[env_var_exists_and_non_empty SWP_VT_SETUP_TARGET] ? $::env(SWP_VT_SETUP_TARGET) : 0}]
for {set round 1} {$round <= 6} {incr round} {
  if {[swp::vt_round max 500 $setup_guard $setup_target] == 0} {
    break
  }
}
swp_vt_timing "after setup swaps"
# The hold rounds are off unless SWP_VT_HOLD_ROUNDS is set: on run s2_eco they swapped 17
# cells on 7 hold endpoints and took setup to -1478 ps over the design, for a cause not yet
# found (the guard reads setup only at the swapped cells' own pins).
set hold_rounds [expr {[env_var_exists_and_non_empty SWP_VT_HOLD_ROUNDS] ? $::env(SWP_VT_HOLD_ROUNDS) : 0}]
for {set round 1} {$round <= $hold_rounds} {incr round} {
  if {[swp::vt_round min 500 $hold_guard 0] == 0} {
    break
  }
}
if {$hold_rounds > 0} {
  swp_vt_timing "after hold swaps"
}

lassign [swp_slvt_count] total slvt
puts [format "swp eco vt: SLVT %d of %d cells (%.1f%%)" [llength $slvt] $total [expr {100.0 * [llength $slvt] / $total}]]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
