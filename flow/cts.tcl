# swp_port before the clock tree: macro clock pins off the net
# The tree builder puts the memories on a tree of their own and clocks them well before
# the flops next to them, so their clock pins are taken off here and hung on the register
# tree in flow/post_cts.tcl.
source $::env(SWP_FLOW_SCRIPTS)/clock_pins.tcl
swp::detach_macro_clock_pins

# sinks listed for the check after the tree (swp::reconnect_orphan_clock_sinks)
swp::record_clock_sinks
