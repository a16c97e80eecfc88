# swp_port memory BIST mode, March test at the fabric clock
set clk_period 1111
set tck_period 20000
set constraints_dir [file dirname [file normalize [info script]]]
source [file join $constraints_dir swp_port_clocks.sdc]
source [file join $constraints_dir swp_port_derates.sdc]

# Scan test is off: macro outputs are read directly and the reset synchronizers act.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off: clock gates and scan flops take their functional inputs.
set_case_analysis 0 [get_ports scan_en]
# The BIST engine owns the memories.
set_case_analysis 1 [get_ports test_mbist]

source [file join $constraints_dir swp_port_ports.sdc]
