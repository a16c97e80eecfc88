# swp_port before global placement: the arbiter's grant register held beside the arbiter core
#
# The arbiter's core (entry tables, tokens, current VL) sits near the AHB registers
# that configure it, its queues near the transmit zone. grant_queue_q feeds the core's
# eligibility in the same cycle (rtl/swp_vl_arbiter.sv: eligible), and the queues'
# pop logic. Synthesis used to merge it with the pin copy xbar_txreq_credit, which the
# placer put between the two (run j: x 75 to 199 um); kept apart (run 040), it followed
# its queue-side loads to x 391 to 408 um, and the grant loop from the core to the
# register and back crossed the tile twice: -388 ps before the placement repair and
# -189 ps after it (run 041, variant p). The five flops are fixed beside the core
# for global placement only, so that the logic between them and the core stays there;
# global_place.tcl frees them again for legalisation and repair.
source $::env(SWP_FLOW_SCRIPTS)/geometry.tcl
swp::compute_zones

namespace eval swp {
  # anchor: the core's flops lay at x 31 to 108 um, y 74 to 105 um (runs j and p)
  variable grant_anchor_dx 80.0
  variable grant_anchor_dy 28.0
  variable grant_pattern {^u_tx_side\.u_vl_arbiter\.grant_queue\\?\[}
}

proc swp::anchor_grant_register {} {
  variable grant_pattern
  variable lookup_lx
  variable core_uy
  set block [ord::get_db_block]
  set x [dbu [expr {$lookup_lx + $swp::grant_anchor_dx}]]
  set y [dbu [expr {$core_uy - $swp::grant_anchor_dy}]]
  set row [[[lindex [$block getRows] 0] getSite] getHeight]
  set anchored {}
  foreach inst [$block getInsts] {
    if {[regexp $grant_pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend anchored [$inst getName]
      set y [expr {$y - $row}]
    }
  }
  if {[llength $anchored] == 0} {
    error "swp anchor: no flop matches $grant_pattern"
  }
  set ::swp_anchored_insts $anchored
  puts "swp anchor: [llength $anchored] grant flops fixed at x [format %.1f [um $x]] um for global placement"
}

swp::anchor_grant_register
