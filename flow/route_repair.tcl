# swp_port detailed routing in steps, within a time budget
# Runs with the flow's environment (make route-steps from the global route, make route-repair
# from a routed database). Reads SWP_REPAIR_FROM (5_2_route_first.odb by default) and writes
# the checkpoint 5_2_route_repair.odb and, when every net is routed, 5_2_route.odb.

source $::env(SCRIPTS_DIR)/load.tcl
set start_db [expr {[env_var_exists_and_non_empty SWP_REPAIR_FROM] ? $::env(SWP_REPAIR_FROM) : "5_2_route_first.odb"}]
load_design $start_db 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Time budget of this session in hours, so that the database is written inside the window
set budget_hours [expr {[env_var_exists_and_non_empty SWP_REPAIR_HOURS] ? $::env(SWP_REPAIR_HOURS) : 3.5}]
set budget [expr {$budget_hours * 3600}]

source $::env(SWP_FLOW_SCRIPTS)/route_steps.tcl
set violations [swp::route_in_steps $::env(REPORTS_DIR)/5_route_repair_drc.rpt $::env(RESULTS_DIR)/maze_repair.log \
  $budget [env_var_equals SWP_ROUTE_FROM_GUIDES 1]]

# checkpoint for a later session (SWP_REPAIR_FROM=5_2_route_repair.odb)
orfs_write_db $::env(RESULTS_DIR)/5_2_route_repair.odb

if {$::swp::step_failed} {
  error "swp route repair: a step stopped with an error; the checkpoint holds the steps before it"
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed -verbose]} {
  error "swp route repair: the design is not fully routed"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
