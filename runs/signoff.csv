name,figure,value
swp_port,bench_arb_grants_per_cycle,1
swp_port,bench_decisions_per_cycle,1
swp_port,bench_req_latency_cycles,6
swp_port,bench_rx_gbps,460.85
swp_port,bench_tx_gbps,460.85
swp_port,bench_window_end_ns,5061.7
swp_port,bench_window_start_ns,2284.2
swp_port,cell_area_um2,26089.3
swp_port,core_area_um2,80778.4
swp_port,die_area_um2,84126.4
swp_port,excepted_endpoints,8340
swp_port,exceptions,15
swp_port,hold_slack_ns,-0.075899
swp_port,max_delays_ns,11.111
swp_port,period_ns,1.111
swp_port,power_mw,112.857
swp_port,setup_slack_ns,-0.087143
swp_port,synth_cells,154460
swp_port,timed_endpoints,214492
swp_port,wire_length_um,1.37821e+06
