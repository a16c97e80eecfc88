# swp_port after global placement: scan chains stitched by location
source $::env(SWP_FLOW_SCRIPTS)/scan_stitch.tcl
swp::stitch_scan_chains $::env(RESULTS_DIR)/scan_chains.tsv

# the arbiter's grant flops, fixed for global placement (pre_global_place.tcl), move again
if {[info exists ::swp_anchored_insts]} {
  set block [ord::get_db_block]
  foreach name $::swp_anchored_insts {
    [$block findInst $name] setPlacementStatus PLACED
  }
  puts "swp anchor: [llength $::swp_anchored_insts] grant flops freed"
}
