# swp_port scan shift mode, both clock ports at the 100 MHz shift clock
set clk_period 10000
set tck_period 10000
set constraints_dir [file dirname [file normalize [info script]]]
source [file join $constraints_dir swp_port_clocks.sdc]
source [file join $constraints_dir swp_port_derates.sdc]

# Scan mode: macro outputs bypassed, reset synchronizers transparent.
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop takes its scan input, every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The tester holds memory BIST off during scan.
set_case_analysis 0 [get_ports test_mbist]

source [file join $constraints_dir swp_port_ports.sdc]
