# Timing summary of swp_port: WNS, TNS, hold and the worst setup and hold paths with their logic depth
# Runs on SWP_DB and SWP_SDC with the flow's environment (make report-place, make report-routed).

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(SWP_DB)] [file tail $::env(SWP_SDC)]

# a routed database reads the flow's extraction, one file for both corners
if {[env_var_exists_and_non_empty SWP_SPEF]} {
  read_spef $::env(SWP_SPEF)
} else {
  estimate_parasitics -placement
}

set path_count [expr {[info exists ::env(SWP_PATHS)] ? $::env(SWP_PATHS) : 30}]

report_design_area
source $::env(SWP_FLOW_SCRIPTS)/vt_share.tcl
lassign [swp_slvt_count] total slvt
puts [format "cells %d, SLVT %d (%.1f%%)" $total [llength $slvt] [expr {100.0 * [llength $slvt] / $total}]]

# worst over both corners: setup comes from the slow one, hold from the fast one
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# cells between start and end of a path, counted at their output pins; a path
# from a register also passes its clock-to-output arc, which is not a level
proc logic_levels {path_end} {
  set outputs 0
  foreach point [get_property $path_end points] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr outputs
    }
  }
  set start [get_property $path_end startpoint]
  if {![$start is_top_level_port]} {
    incr outputs -1
  }
  return $outputs
}

puts [format "%-9s %-6s %-70s %s" slack levels startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
  puts [format "%-9.1f %-6d %-70s %s" [get_property $path_end slack] [logic_levels $path_end] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

puts [format "%-9s %-6s %-70s %s" "hold" levels startpoint endpoint]
foreach path_end [find_timing_paths -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  puts [format "%-9.1f %-6d %-70s %s" [get_property $path_end slack] [logic_levels $path_end] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
