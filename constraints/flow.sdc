# swp_port constraints for placement and repair: functional clocks with the test controls free
# The flow reads a copy of this file from its results folder, so the parts are found by SWP_CONSTRAINTS.
# write_sdc drops the derates, so flow/scripts/parasitics.tcl sources them again at every stage.
set clk_period 1111
set tck_period 20000
source [file join $::env(SWP_CONSTRAINTS) swp_port_clocks.sdc]
source [file join $::env(SWP_CONSTRAINTS) swp_port_derates.sdc]
source [file join $::env(SWP_CONSTRAINTS) swp_port_ports.sdc]

# Test controls are timed as fabric inputs here, so that shift paths and the
# scan enable tree are repaired too. The mode files hold them by case analysis.
set_input_delay {*}$fabric 0 [get_ports {test_mode scan_en test_mbist}]

# test_mode selects the mode and holds one value through every mode (case analysis
# in func.sdc, shift.sdc and mbist.sdc), so its paths are not repaired here.
# Into the TAP it otherwise counts as a clk-to-tck crossing with a one-period bound.
set_false_path -from [get_ports test_mode]

# test_mbist may change while clk runs, and its only load is the first stage of
# u_mbist_sync. Like the resets, the path to that stage is bounded to one fabric
# period, without hold, so that a change reaches the stage within a cycle and takes
# effect two or three clk edges later, as the integration notes state.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports test_mbist]
set_false_path -hold -from [get_ports test_mbist]
