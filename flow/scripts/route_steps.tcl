# swp_port detailed routing in steps, within a time budget (flow/route_repair.tcl, flow/eco.tcl)

namespace eval swp {
  variable step_failed 0

  # A step that stops with an error (DRT-1231) ends the session; the steps before it
  # are kept in the checkpoint, and the pin that it names goes to SWP_REPAIR_CLEAR_PINS.
  proc repair_step {step} {
    set start [clock seconds]
    if {[catch {drt::step_dr {*}$step} message]} {
      puts "swp route steps: step {$step} stopped: $message"
      set ::swp::step_failed 1
      return [expr {[clock seconds] - $start}]
    }
    set seconds [expr {[clock seconds] - $start}]
    puts "swp route steps: step {$step} left [drt::detailed_route_num_drvs] violations in $seconds s"
    return $seconds
  }

  # Routes in steps until no violation is left or the budget would be passed, and hands the
  # wires back to the database. Returns the count of violations, or "unknown" after a failed step.
  proc route_in_steps {drc_report maze_log budget_seconds from_guides} {
    set block [ord::get_db_block]
    set start [clock seconds]
    set ::swp::step_failed 0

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
            puts "swp route steps: no access point on [$inst getName]/[[$iterm getMTerm] getName]"
          }
        }
      }
    }
    set pin_access_args [expr {$bare_pins == 0 ? "-no_pin_access" : ""}]
    # SWP_REPAIR_PIN_ACCESS=1 computes pin access afresh even when every pin has a stored
    # access point (a trial against DRT-1231 on a resumed database).
    if {[env_var_equals SWP_REPAIR_PIN_ACCESS 1]} {
      set pin_access_args ""
    }
    puts "swp route steps: $bare_pins pins without an access point"

    # Nets whose pins the router could not reach from their stored access points (DRT-1231
    # in an earlier round) lose their wires and are routed again from their guides.
    if {[env_var_exists_and_non_empty SWP_REPAIR_CLEAR_PINS]} {
      foreach name [split [string trim $::env(SWP_REPAIR_CLEAR_PINS)] " "] {
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          error "swp route steps: no pin $name"
        }
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        puts "swp route steps: wires of [$net getName] cleared for $name"
      }
    }

    # On a routed database, the nets whose stored wires touch a pin away from its access
    # points (flow/scripts/pin_contacts.tcl) lose their wires too, since the router would
    # stop on those pins with DRT-1231; SWP_REPAIR_PIN_CONTACTS=0 leaves them.
    if {!$from_guides && ![env_var_equals SWP_REPAIR_PIN_CONTACTS 0]} {
      source $::env(SWP_FLOW_SCRIPTS)/pin_contacts.tcl
      set contacts [swp::pin_contacts $block]
      set pins [swp::report_pin_contacts $contacts [file rootname $drc_report]_pin_contacts.txt]
      set cleared 0
      foreach name $pins {
        set net [[$block findITerm $name] getNet]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
      puts "swp route steps: [llength $pins] pins touched away from their access points, wires of $cleared nets cleared"
    }

    # Nets without wires
    set unrouted 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] eq "NULL"
          && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
      }
    }
    puts "swp route steps: $unrouted nets without wires"

    detailed_route -single_step_dr {*}$pin_access_args -verbose 1 \
      -output_drc $drc_report \
      -output_maze $maze_log

    # Violations are not kept in the database, so one pass over every tile finds them again.
    # It reroutes only nets without wires and keeps every other wire. The first two steps of
    # a run visit every tile whatever its violations, so when every net has wires an empty
    # step takes the first place, and the tiles without violations are skipped from the
    # third step on. Large tiles make the check cheaper, since each tile checks a 2 um margin.
    # From the global route (SWP_ROUTE_FROM_GUIDES), the first step is the router's own first
    # pass, and the repair steps follow in the same session, so that no routed net is taken
    # over from a database (where DRT-1231 stopped run e's repair on pins of unchanged nets).
    set seed_size [expr {[env_var_exists_and_non_empty SWP_REPAIR_SEED_SIZE] ? $::env(SWP_REPAIR_SEED_SIZE) : 21}]
    if {$from_guides} {
      set seed_seconds [repair_step {7 0 3 8 0 8 0.95 1 1}]
    } else {
      if {$unrouted == 0} {
        repair_step {7 0 8 8 32 16 0.95 0 0}
      }
      set seed_seconds [repair_step [list $seed_size 0 1 8 0 8 0.95 3 1]]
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
    # one's time still fits in the budget, with 15 minutes kept for writing. The first
    # repair step visits only tiles with violations and rips up only their nets, so the
    # first pass's time overstates it; SWP_REPAIR_STEP_ESTIMATE (seconds) stands in for it.
    set last_seconds $seed_seconds
    if {[env_var_exists_and_non_empty SWP_REPAIR_STEP_ESTIMATE]} {
      set last_seconds $::env(SWP_REPAIR_STEP_ESTIMATE)
    }
    foreach step $steps {
      if {$::swp::step_failed} {
        break
      }
      set violations [drt::detailed_route_num_drvs]
      if {$violations == 0} {
        break
      }
      set elapsed [expr {[clock seconds] - $start}]
      if {$elapsed + $last_seconds + 900 > $budget_seconds} {
        puts "swp route steps: budget reached after $elapsed s with $violations violations"
        break
      }
      set last_seconds [repair_step $step]
    }
    # After a failed step the router may not hand its wires back; the checkpoint is then
    # written only if it does.
    if {[catch {drt::step_end} message]} {
      error "swp route steps: the router's wires could not be written back ($message); no checkpoint"
    }
    set violations [expr {$::swp::step_failed ? "unknown" : [drt::detailed_route_num_drvs]}]
    puts "swp route steps: $violations routing violations"
    return $violations
  }
}
