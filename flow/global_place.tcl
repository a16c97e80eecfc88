# swp_port after global placement: scan chains stitched by location
source $::env(SWP_FLOW_SCRIPTS)/scan_stitch.tcl
swp::stitch_scan_chains $::env(RESULTS_DIR)/scan_chains.tsv
