# swp_port clocks and margins (ps, fF); the mode file sets clk_period and tck_period

# fabric clock
create_clock -name clk -period $clk_period [get_ports clk]

# test access clock
create_clock -name tck -period $tck_period [get_ports test_tck]

# uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
