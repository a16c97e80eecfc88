# swp_port before the floorplan: scan flops in place of plain ones
source $::env(SWP_FLOW_SCRIPTS)/scan_swap.tcl
swp::swap_scan_flops
