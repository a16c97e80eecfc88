# swp_port functional mode
set clk_period 1111
set tck_period 20000
set constraints_dir [file dirname [file normalize [info script]]]
source [file join $constraints_dir swp_port_clocks.sdc]
source [file join $constraints_dir swp_port_derates.sdc]

# Scan test is off: macro outputs are read directly and the reset synchronizers act.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off: clock gates and scan flops take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir swp_port_ports.sdc]

# test_mbist may rise while the logic runs, so it is not held here. Its only load
# is the first stage of u_mbist_sync, and like the other crossings the path to that
# stage is bounded to one fabric period, without hold.
set_input_delay {*}$fabric 0 [get_ports test_mbist]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports test_mbist]
set_false_path -hold -from [get_ports test_mbist]
