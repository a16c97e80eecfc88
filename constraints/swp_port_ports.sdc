# swp_port interfaces and crossings (ps, fF); sourced after the clocks and the mode's case analysis

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival clk]
set test_access [at_mean_arrival tck]

# PCS edge
set pcs_inputs [get_ports pcs_* -filter "direction == input"]
set pcs_outputs [get_ports pcs_* -filter "direction == output"]
set_input_delay {*}$fabric -max 400 $pcs_inputs
set_input_delay {*}$fabric -min 0 $pcs_inputs
set_output_delay {*}$fabric -max 400 $pcs_outputs
set_output_delay {*}$fabric -min 0 $pcs_outputs

# crossbar edge
set xbar_inputs [get_ports xbar_* -filter "direction == input"]
set xbar_outputs [get_ports xbar_* -filter "direction == output"]
set_input_delay {*}$fabric -max 600 $xbar_inputs
set_input_delay {*}$fabric -min 0 $xbar_inputs
set_output_delay {*}$fabric -max 600 $xbar_outputs
set_output_delay {*}$fabric -min 0 $xbar_outputs

# AHB-Lite
set ahb_inputs [get_ports ahb_* -filter "direction == input"]
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$fabric -max 550 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 550 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# TAP, a quarter of the test clock period outside
set tap_inputs [get_ports {test_tms test_tdi}]
set_input_delay {*}$test_access -max [expr {$tck_period / 4}] $tap_inputs
set_input_delay {*}$test_access -min 0 $tap_inputs
set_output_delay {*}$test_access -max [expr {$tck_period / 4}] [get_ports test_tdo]
set_output_delay {*}$test_access -min 0 [get_ports test_tdo]

# scan chains, sixteen on clk and the last one on tck, a quarter period outside
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend clk_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$fabric -max [expr {$clk_period / 4}] $clk_scan_inputs
set_input_delay {*}$fabric -min 0 $clk_scan_inputs
set_output_delay {*}$fabric -max [expr {$clk_period / 4}] $clk_scan_outputs
set_output_delay {*}$fabric -min 0 $clk_scan_outputs
set_input_delay {*}$test_access -max [expr {$tck_period / 4}] [get_ports {scan_in[16]}]
set_input_delay {*}$test_access -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$test_access -max [expr {$tck_period / 4}] [get_ports {scan_out[16]}]
set_output_delay {*}$test_access -min 0 [get_ports {scan_out[16]}]

# clk and tck are asynchronous. Every crossing goes through a swp_sync first stage,
# so only the path up to that stage is bounded, to one fabric period, and hold is not checked.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks tck]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# The resets assert asynchronously and are released through swp_reset_sync, so the pin
# carries no clock. Their path to the synchronizer is bounded to one fabric period, without hold.
set async_inputs [get_ports {rst_n test_trst_n}]
set_max_delay -ignore_clock_latency $clk_period -from $async_inputs
set_false_path -hold -from $async_inputs
