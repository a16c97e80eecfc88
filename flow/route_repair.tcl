# swp_port detailed routing in steps, within a time budget
# Runs with the flow's environment (make route-steps from the global route, make route-repair
# from a routed database). Reads SWP_REPAIR_FROM (5_2_route_first.odb by default) and writes
# the checkpoint 5_2_route_repair.odb and, when every net is routed, 5_2_route.odb.

source $::env(SCRIPTS_DIR)/load.tcl
set start_db [expr {[env_var_exists_and_non_empty SWP_REPAIR_FROM] ? $::env(SWP_REPAIR_FROM) : "5_2_route_first.odb"}]
load_design $start_db 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Time budget of this session in hours, so that the database is written inside the window
set budget_hours [expr {[env_var_exists_and_non_empty SWP_REPAIR_HOURS] ? $::env(SWP_REPAIR_HOURS) : 3.5}]
set budget [expr {$budget_hours * 3600}]
set session_start [clock seconds]

# Standard-cell pins without a stored access point
# The router reuses the access points that the first pass stored in the database. A pin
# without one stops the router with DRT-1231, so such a database gets a fresh pin access.
set bare_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$iterm isSpecial]} {
      continue
    }
    if {[llength [$iterm getPrefAccessPoints]] == 0} {
      incr bare_pins
      if {$bare_pins <= 20} {
        puts "swp route repair: no access point on [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
set pin_access_args [expr {$bare_pins == 0 ? "-no_pin_access" : ""}]
puts "swp route repair: $bare_pins pins without an access point"

# Nets whose pins the router could not reach from their stored access points (DRT-1231
# in an earlier round) lose their wires and are routed again from their guides.
if {[env_var_exists_and_non_empty SWP_REPAIR_CLEAR_PINS]} {
  foreach name [split [string trim $::env(SWP_REPAIR_CLEAR_PINS)] " "] {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "swp route repair: no pin $name"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "swp route repair: wires of [$net getName] cleared for $name"
  }
}

# Nets without wires
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "swp route repair: $unrouted nets without wires"

detailed_route -single_step_dr {*}$pin_access_args -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_repair.log

# A step that stops with an error (DRT-1231) ends the session; the steps before it
# are kept in the checkpoint, and the pin that it names goes to SWP_REPAIR_CLEAR_PINS.
set ::swp_step_failed 0
proc swp_repair_step {step} {
  set start [clock seconds]
  if {[catch {drt::step_dr {*}$step} message]} {
    puts "swp route repair: step {$step} stopped: $message"
    set ::swp_step_failed 1
    return [expr {[clock seconds] - $start}]
  }
  set seconds [expr {[clock seconds] - $start}]
  puts "swp route repair: step {$step} left [drt::detailed_route_num_drvs] violations in $seconds s"
  return $seconds
}

# Violations are not kept in the database, so one pass over every tile finds them again.
# It reroutes only nets without wires and keeps every other wire. The first two steps of
# a run visit every tile whatever its violations, so when every net has wires an empty
# step takes the first place, and the tiles without violations are skipped from the
# third step on. Large tiles make the check cheaper, since each tile checks a 2 um margin.
# From the global route (SWP_ROUTE_FROM_GUIDES), the first step is the router's own first
# pass, and the repair steps follow in the same session, so that no routed net is taken
# over from a database (where DRT-1231 stopped run e's repair on pins of unchanged nets).
set seed_size [expr {[env_var_exists_and_non_empty SWP_REPAIR_SEED_SIZE] ? $::env(SWP_REPAIR_SEED_SIZE) : 21}]
if {[env_var_equals SWP_ROUTE_FROM_GUIDES 1]} {
  set seed_seconds [swp_repair_step {7 0 3 8 0 8 0.95 1 1}]
} else {
  if {$unrouted == 0} {
    swp_repair_step {7 0 8 8 32 16 0.95 0 0}
  }
  set seed_seconds [swp_repair_step [list $seed_size 0 1 8 0 8 0.95 3 1]]
}

# Repair steps: argument order is size, offset, maze iterations, route shape cost,
# marker cost, fixed shape cost, marker decay, ripup mode (0 violations, 2 near
# violations), follow guides. Costs follow the router's own schedule from its fourth pass.
set steps {
  {14  0 8  8 32  16 0.95 0 0}
  {14 -7 8  8 32  16 0.95 0 0}
  {7  -3 8  8 32  16 0.95 0 0}
  {7  -5 8 16 32  24 0.95 0 0}
  {7  -1 8 16 32  24 0.95 0 0}
  {7  -4 8 16 32  32 0.95 0 0}
  {7  -2 8 32 32  32 0.95 0 0}
  {7  -6 8 32 32  80 0.95 0 0}
  {7  -3 8  8 32  80 0.95 2 0}
  {7   0 8 32 32  80 0.95 0 0}
  {5  -2 8 64 64 160 0.95 0 0}
  {7  -4 8  8 32 400 0.95 2 0}
  {7  -1 8 64 64 400 0.95 0 0}
}
if {[env_var_exists_and_non_empty SWP_REPAIR_STEPS]} {
  set steps $::env(SWP_REPAIR_STEPS)
}

# A step cannot be stopped once started, so the next one starts only when the last
# one's time still fits in the budget, with 15 minutes kept for writing.
set last_seconds $seed_seconds
foreach step $steps {
  if {$::swp_step_failed} {
    break
  }
  set violations [drt::detailed_route_num_drvs]
  if {$violations == 0} {
    break
  }
  set elapsed [expr {[clock seconds] - $session_start}]
  if {$elapsed + $last_seconds + 900 > $budget} {
    puts "swp route repair: budget reached after $elapsed s with $violations violations"
    break
  }
  set last_seconds [swp_repair_step $step]
}
# After a failed step the router may not hand its wires back; the checkpoint is then
# written only if it does.
if {[catch {drt::step_end} message]} {
  error "swp route repair: the router's wires could not be written back ($message); no checkpoint"
}
set violations [expr {$::swp_step_failed ? "unknown" : [drt::detailed_route_num_drvs]}]
puts "swp route repair: $violations routing violations"

# checkpoint for a later session (SWP_REPAIR_FROM=5_2_route_repair.odb)
orfs_write_db $::env(RESULTS_DIR)/5_2_route_repair.odb

if {$::swp_step_failed} {
  error "swp route repair: a step stopped with an error; the checkpoint holds the steps before it"
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed -verbose]} {
  error "swp route repair: the design is not fully routed"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
