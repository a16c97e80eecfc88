name,figure,value
swp_port,bench_arb_grants_per_cycle,1
swp_port,bench_decisions_per_cycle,1
swp_port,bench_req_latency_cycles,6
swp_port,bench_rx_gbps,460.85
swp_port,bench_tx_gbps,460.85
swp_port,bench_window_end_ns,5061.7
swp_port,bench_window_start_ns,2284.2
