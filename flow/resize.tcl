# swp_port after repair_design: setup repair on the placed netlist, then the SLVT share
# The stock place stage repairs only slew and load, and the placed timing is judged here,
# so setup is repaired now with the placement's parasitics and legalized by the next step.
# At this size a full TNS pass takes hours, so the worst 10% of endpoints are worked on;
# the rest is left to the repair after the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp -repair_tns 10

source $::env(SWP_FLOW_SCRIPTS)/vt_share.tcl
swp_hold_slvt_share

# repair buffers join the supply nets
global_connect
