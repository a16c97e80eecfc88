# swp_port detailed routing, second step: the repair passes on the saved first pass
# Runs with the flow's environment (make route-repair). Reads 5_2_route_first.odb,
# which the route stage wrote after the router's first pass, and writes 5_2_route.odb.
# The router finds every net already routed, so its first three passes route only
# what has no wire, and the passes after them rip up and reroute around violations.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_first.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set end_iter [expr {[env_var_exists_and_non_empty SWP_REPAIR_END_ITER] ? $::env(SWP_REPAIR_END_ITER) : 64}]
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_repair.log -droute_end_iter $end_iter \
  -drc_report_iter_step 5 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "swp route repair: $violations routing violations"

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed -verbose]} {
  error "swp route repair: the design is not fully routed"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
