# swp_port after global routing: congestion map for the run records
gui::dump_heatmap Routing $::env(REPORTS_DIR)/congestion_map.csv
