# swp_port ECO on the routed database: the setup and hold misses left after routing
# Runs with the flow's environment (make eco, or make eco-repair then make eco-route); reads
# 6_eco_start.odb of the ECO variant, writes 6_1_fill.odb and .sdc, from which the flow's
# final report and GDS follow.

# SWP_ECO_STEP splits the stage into sessions: "extract" (the start database's parasitics),
# "repair" (the repairs up to 6_eco_placed.odb, without the router) and "route" (from
# 6_eco_placed.odb, the router and what follows), so that the repairs can run beside other
# work and the router, which needs most of the machine's memory, later on its own.
# Unset, one session does the repairs and the routing.
set eco_step [expr {[info exists ::env(SWP_ECO_STEP)] && $::env(SWP_ECO_STEP) ne "" ? $::env(SWP_ECO_STEP) : "all"}]
if {[lsearch -exact {all extract repair route} $eco_step] < 0} {
  error "swp eco: unknown SWP_ECO_STEP $eco_step"
}

source $::env(SCRIPTS_DIR)/load.tcl
# SWP_ECO_ROUTE_FROM resumes the route session from an earlier one's database (a copy of its
# 6_1_fill.odb), whose fillers come out before the router.
set route_from [expr {[env_var_exists_and_non_empty SWP_ECO_ROUTE_FROM] ? $::env(SWP_ECO_ROUTE_FROM) : "6_eco_placed.odb"}]
if {$eco_step eq "route"} {
  load_design $route_from 6_eco_start.sdc
  if {$route_from ne "6_eco_placed.odb"} {
    remove_fillers
  }
} else {
  load_design 6_eco_start.odb 6_eco_start.sdc
}
# The flow's stage scripts set the dont-use list each for itself, and loading a database
# does not, so without this line the ECO's repairs could use every cell: run s2's ECO
# (run 048) put 19 HB1xp67 delay cells in as long-wire and slew buffers (wire37283 drove
# 30 fF of routed wire at 728 ps of slew, -165 ps of setup after the route).
set_dont_use $::env(DONT_USE_CELLS)

proc swp_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
}

# Extraction rewrites every routed wire in the database in its own order, and detailed_route
# then breaks nets that it takes over as routed (DRT-0206 on nets the ECO never touched).
# The start database is therefore extracted in a session of its own, which ends here.
if {$eco_step eq "extract"} {
  swp_extract 6_eco_before
  exit
}

set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc swp_timing {label} {
  puts "swp eco $label:"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

if {$eco_step ne "route"} {
# Extracted parasitics for the repair: sign-off's for each corner when SWP_ECO_SPEF_DIR
# is set, otherwise this stage's own extraction. They cannot be mixed with estimates
# (EST-0104), so the nets that the repair creates are timed without wires until
# the final extraction.
if {[env_var_exists_and_non_empty SWP_ECO_SPEF_DIR]} {
  set corner_files {slow SS WC SS fast FF BC FF typ TT TC TT}
  set corners [expr {[env_var_exists_and_non_empty CORNERS] ? $::env(CORNERS) : $::env(CORNER)}]
  foreach corner $corners {
    set spef $::env(SWP_ECO_SPEF_DIR)/$corner.spef
    if {![file exists $spef] && [dict exists $corner_files $corner]} {
      set spef $::env(SWP_ECO_SPEF_DIR)/[dict get $corner_files $corner].spef
    }
    if {![file exists $spef]} {
      error "swp eco: no parasitics for corner $corner in $::env(SWP_ECO_SPEF_DIR)"
    }
    puts "swp eco: corner $corner parasitics from $spef"
    if {[env_var_exists_and_non_empty CORNERS]} {
      read_spef -corner $corner $spef
    } else {
      read_spef $spef
    }
  }
} else {
  read_spef $::env(RESULTS_DIR)/6_eco_before.spef
}
swp_timing before

# SWP_ECO_SDC=1 reads the project's constraints again on these parasitics, so that the port
# budgets count from the mean register arrival of this tree as sign-off computes it at
# each corner. The start SDC holds the reference register that the tree step chose on
# estimated wires: on run s2_eco_vt it was start_fifo[6][15], where sign-off's SS timing
# took g_packet[267].value[34], and the flow read 0.0 ps of setup where sign-off read -8.4.
if {[env_var_exists_and_non_empty SWP_ECO_SDC]} {
  set ::clock_tree_built 1
  source $::env(SWP_FLOW_SDC)
  source [file join $::env(SWP_CONSTRAINTS) swp_port_derates.sdc]
  set_propagated_clock [all_clocks]
  swp_timing "with the constraints read again"
}

# Each net's pins and their cells' places and orientations, so that the nets that the repair touches
# can be found and rerouted.
proc swp_net_shapes {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

proc swp_inst_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

remove_fillers
set nets_before [swp_net_shapes]
set places_before [swp_inst_places]

# SWP_ECO_CLOCK_SLEW_PS: clock nets with a clock pin over this slew (the worst of the loaded
# corners) lose their wires and are routed again, with clock layers as the flow sets them at
# the floorplan (MIN_CLK_ROUTING_LAYER up). On run s2_eco_vt, sign-off's clock-pin slew of
# 103 ps at TT was on the leaf net clknet_2_0__leaf_u_rx_side.u_queue.g_slot[23].gated_clk:
# a BUFx12 at 39 ps drove 8 sinks within 27 x 21 um over 142 um of wire (a 25 um M3 run
# 20 um below the sinks), 4.3 kohm in all, and the far sinks read 109 ps at SS.
set clock_reroute {}
if {[env_var_exists_and_non_empty SWP_ECO_CLOCK_SLEW_PS]} {
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set clock_slews [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $::env(SWP_ECO_CLOCK_SLEW_PS)} {
      dict lappend clock_slews [get_full_name [get_nets -of_objects $pin]] [format %.1f $slew]
    }
  }
  dict for {name slews} $clock_slews {
    puts "swp eco: clock net $name rerouted, [llength $slews] pins over $::env(SWP_ECO_CLOCK_SLEW_PS) ps, worst [lindex [lsort -real $slews] end] ps"
    lappend clock_reroute [sta::sta_to_db_net [get_nets $name]]
  }
}

global_route -start_incremental

# RTL changes made after this layout's synthesis, as functional ECOs
# (SWP_ECO_FUNCTIONAL lists them by name, flow/scripts/eco_NAME.tcl)
if {[env_var_exists_and_non_empty SWP_ECO_FUNCTIONAL]} {
  foreach change $::env(SWP_ECO_FUNCTIONAL) {
    source $::env(SWP_FLOW_SCRIPTS)/eco_$change.tcl
    swp::eco_$change
  }
}

source $::env(SWP_FLOW_SCRIPTS)/port_buffers.tcl
swp::buffer_bare_ports $::env(SWP_PORT_BUFFER) eco_port

# Macro clock pins on buffers of their own, as the tree step hangs them from commit
# b6c6c25 on (flow/scripts/clock_pins.tcl); a no-op on a tree built that way. On run j's
# tree (estimated, SS) this took the latest port register from 683.7 to 674.6 ps and the
# macros' clocks from 657-736 ps to 652-676 ps, and removed the two far-load buffers that
# stood in front of the table macros.
source $::env(SWP_FLOW_SCRIPTS)/clock_pins.tcl
swp::rehang_macro_clock_pins

# Clock buffers away from their loads move to the loads' centre, as after the tree from
# run 036 on (flow/scripts/clock_far_loads.tcl); they are then legalized with the new cells.
source $::env(SWP_FLOW_SCRIPTS)/clock_far_loads.tcl
swp::center_clock_leaf_drivers 20

# slew, capacitance and fanout, on the extracted parasitics (the scan-enable branches that
# the restitch lengthened)
# SWP_ECO_SLEW_MARGIN (percent) leaves room for the wires of the nets that the ECO creates,
# which are timed without wires until the final extraction.
if {[env_var_exists_and_non_empty SWP_ECO_SLEW_MARGIN]} {
  repair_design -verbose -slew_margin $::env(SWP_ECO_SLEW_MARGIN)
} else {
  repair_design -verbose
}

# Capture registers of the worst setup paths, with time to give downstream and hold room,
# get their clock later by a buffer (flow/scripts/useful_skew.tcl). The new nets are timed
# without wires here, as the other new nets of the repair are.
# One BUFx4 on a leaf measured 23 to 25 ps at SS and 15 to 16 ps at FF on run s2's ECO, so a
# register takes a buffer while its hold room at D stays above -10 ps after it; the hold
# repair below pads what is left, at its 10 ps margin.
source $::env(SWP_FLOW_SCRIPTS)/useful_skew.tcl
set ::swp::skew_spef_loaded 1
swp::delay_capture_clocks BUFx4_ASAP7_75t_L 300 0.024 0.1 0.016 -0.01 5
swp_timing "after useful skew"

# setup on the worst endpoints, then hold at the written margin
# Setup is repaired by sizing alone. A database read from disk has no global routes in memory,
# so rebuffering cannot follow them (RSZ-0074). Pin swaps are left out because each trial
# reconnects pins, and that drops the routed wires of both nets even when the swap is undone.
repair_timing -setup -skip_last_gasp -repair_tns $::env(SWP_ECO_TNS_PERCENT) \
  -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffering -skip_buffer_removal -skip_gate_cloning \
  -skip_pin_swap -verbose
# hold may use the HB delay cells, as after the tree (flow/post_cts.tcl)
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# The hold repair may also resize a driver into a delay cell, judged on a net that has no
# wire yet, where a delay cell would then drive the routed wire. Such cells get their old
# master back; only inserted delay cells stay. The hold misses that a restored cell reopens
# go to a further round of the repair, up to three rounds.
for {set round 1} {$round <= 3} {incr round} {
  set masters_before_hold [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before_hold [$inst getName] [[$inst getMaster] getName]
  }
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  set_dont_use $hold_cells
  set restored 0
  dict for {name master} $masters_before_hold {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [string match HB* [[$inst getMaster] getName]] && ![string match HB* $master]} {
      puts "swp eco: $name back from [[$inst getMaster] getName] to $master"
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr restored
    }
  }
  puts "swp eco: hold round $round, $restored cells back from delay cells"
  if {$restored == 0} {
    break
  }
}
swp_timing "after hold repair"

# SWP_ECO_HOLD_PAD=1: a delay cell in front of each data pin that the repair left under the
# hold margin, where setup allows (flow/scripts/hold_pad.tcl)
if {[env_var_exists_and_non_empty SWP_ECO_HOLD_PAD]} {
  source $::env(SWP_FLOW_SCRIPTS)/hold_pad.tcl
  swp::pad_hold_endpoints {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R} \
    [expr {$::env(HOLD_SLACK_MARGIN) * 1e-3}] 0.010 200
  swp_timing "after the delay cells"
}

# Only new, resized and moved cells move in legalization; the rest stay where they were routed.
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name]
      && [lindex [dict get $places_before $name] 0] eq [[$inst getMaster] getName]
      && [lindex [dict get $places_before $name] 1] eq [$inst getLocation]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
set locked_placement [catch {detailed_placement} message]
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
# Where a new cell finds no gap among the fixed ones, the neighbours may move too; their
# nets are then rerouted with the rest.
if {$locked_placement} {
  puts "swp eco: legalization among fixed cells failed ($message); legalizing with neighbours free"
  detailed_placement
}
check_placement -verbose

# wires of every net whose pins changed or moved are rerouted
set nets_after [swp_net_shapes]
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "swp eco: $rerouted nets changed"
foreach net $clock_reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "swp eco: [llength $clock_reroute] clock nets to route again, $rerouted nets in all"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Nets without wires are the ones detailed_route routes; it keeps the others as they are.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "swp eco: $unrouted nets to route"

# saved before the router, so that a later round can start from here
orfs_write_db $::env(RESULTS_DIR)/6_eco_placed.odb
if {$eco_step eq "repair"} {
  exit
}
}
# (end of the repairs, which the route session skips)

# The router takes the untouched nets over as routed and routes the rest in steps
# (flow/scripts/route_steps.tcl), within SWP_ECO_ROUTE_HOURS.
source $::env(SWP_FLOW_SCRIPTS)/route_steps.tcl
set route_hours [expr {[env_var_exists_and_non_empty SWP_ECO_ROUTE_HOURS] ? $::env(SWP_ECO_ROUTE_HOURS) : 3.0}]
set violations [swp::route_in_steps $::env(REPORTS_DIR)/6_eco_drc.rpt $::env(RESULTS_DIR)/eco_maze.log \
  [expr {$route_hours * 3600}] 0]
puts "swp eco: $violations routing violations"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed -verbose]} {
  error "swp eco: the design is not fully routed"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# The database is written, so extraction may now reorder its wires.
swp_extract 6_eco_after
read_spef $::env(RESULTS_DIR)/6_eco_after.spef
swp_timing after

# A database that the router left with violations is still written, so that its
# figures can be read and a later round can start from it; the stage fails.
if {$::swp::step_failed || $violations != 0} {
  error "swp eco: detailed_route left $violations violations, see $::env(REPORTS_DIR)/6_eco_drc.rpt"
}
