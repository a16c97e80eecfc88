# swp_port after the clock tree: macro clock pins, port budgets and timing repair

source $::env(SWP_FLOW_SCRIPTS)/clock_pins.tcl
swp::reconnect_orphan_clock_sinks
swp::attach_macro_clock_pins

# Registers more than 70 um from their clock driver get a buffer half way to them. On
# run f's tree (estimated, SS) this took the worst register clock slew from 139.7 to
# 85.3 ps and the clock pins over 60 ps from 117 to 86, with 13 buffers.
# (insert_buffer stops with EST-0104 unless the parasitics are estimated first)
source $::env(SWP_FLOW_SCRIPTS)/clock_far_loads.tcl
# The tree builder's buffers more than 20 um from the centre of their loads move there
# first: on run k's tree this took the clock pins over 60 ps at TT from 60 to none
# (worst 80.8 to 47.5 ps, estimated), with 38 buffers moved (run 036).
swp::center_clock_leaf_drivers 20
estimate_parasitics -placement
swp::buffer_far_clock_loads $::env(CTS_BUF_LIST) 70

# A shift path has about 15 ps of hold room at FF, less than the derates on the clock
# path that two flops on different leaves do not share, so the clk chains are stitched
# again leaf by leaf. On run d's tree this took the FF hold misses before repair from
# 11,165 to 3,471 and the SI misses from 8,671 to 1,037 (SI TNS -126.6 to -16.0 ns),
# and the SI nets' HPWL from 136 to 225 mm.
source $::env(SWP_FLOW_SCRIPTS)/scan_restitch.tcl
swp::restitch_scan_chains clk $::env(RESULTS_DIR)/scan_chains.tsv

# chain ends reach the scan ports directly
source $::env(SWP_FLOW_SCRIPTS)/port_buffers.tcl
swp::buffer_bare_ports $::env(SWP_PORT_BUFFER) scan_port

# The port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
source $::env(SWP_FLOW_SDC)
source [file join $::env(SWP_CONSTRAINTS) swp_port_derates.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# early gated branches brought in line with the free flops
source $::env(SWP_FLOW_SCRIPTS)/clock_balance.tcl
swp::balance_gated_branches BUFx4_ASAP7_75t_L 20

# The port budgets refer to the mean register arrival, which the balance has moved.
source $::env(SWP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The restitch leaves the scan-enable buffering as placement made it, and run e's first
# sign-off found 374 scan-enable pins over the slew limit.
repair_design
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Capture registers of the worst setup paths, with time to give downstream and hold room,
# get their clock later by a buffer (flow/scripts/useful_skew.tcl), with the buffer's delays
# as measured in the ECO stage (flow/eco.tcl). On run s1's tree (estimated, SS) the first
# version, which read the margins in ps and so held only to positive slack, took
# parse_field[10] from -26.0 to +0.1 ps and TNS from -282.5 to -203.2 ps with 10 buffers.
source $::env(SWP_FLOW_SCRIPTS)/useful_skew.tcl
swp::delay_capture_clocks BUFx4_ASAP7_75t_L 300 0.024 0.1 0.016 -0.01 5

# setup first on the worst endpoints, then hold at the fast corner with the written margin
repair_timing_helper -setup -skip_last_gasp -repair_tns $::env(SWP_CTS_TNS_PERCENT)

# Hold repair may use the HB delay cells, which DONT_USE_CELLS bars with the other *xp*
# cells. On a trial tree of run c's placement they left 335 hold misses, against 1,946
# with buffers only (run 011).
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells
repair_timing_helper -hold
set_dont_use $hold_cells

source $::env(SWP_FLOW_SCRIPTS)/vt_share.tcl
swp_hold_slvt_share

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
