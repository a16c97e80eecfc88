# swp_port threshold-voltage swaps on a routed database (flow/eco_vt.tcl)
# A cell changes only its flavour (_R, _L, _SL: the same footprint and pin shapes), so no wire
# changes. Setup: cells on paths that miss setup go one flavour faster (R to L, L to SL) while
# the hold slack at their pins keeps a guard. Hold: cells on paths that miss hold go one
# flavour slower (SL to L, L to R) while the setup slack at their pins keeps a guard.

namespace eval swp {
  variable vt_order {R L SL}

  proc vt_ns {value} {
    return [expr {[sta::time_ui_sta $value] * 1e9}]
  }

  # the master of inst in the flavour step steps faster (positive) or slower (negative),
  # or "" when there is none
  proc vt_step_master {inst step} {
    variable vt_order
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem flavour]} {
      return ""
    }
    set index [expr {[lsearch -exact $vt_order $flavour] + $step}]
    if {$index < 0 || $index >= [llength $vt_order]} {
      return ""
    }
    set master [[ord::get_db] findMaster $stem[lindex $vt_order $index]]
    if {$master eq "NULL"} {
      return ""
    }
    return $master
  }

  # worst slack (ns) over a cell's signal pins, max (setup) or min (hold)
  proc vt_inst_slack {inst kind} {
    set worst 1e3
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        continue
      }
      set slack [get_property $pin slack_$kind]
      if {$slack eq "" || [string match *INF* $slack] || abs($slack) > 1e20} {
        continue
      }
      set worst [expr {min($worst, [vt_ns $slack])}]
    }
    return $worst
  }

  # the data-path cells of a path (not the clock network, not macros)
  proc vt_path_insts {path_end} {
    set insts {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL" || $inst eq "" || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[get_property $pin is_clock] || [string match clk* [$inst getName]] || [string match delaybuf* [$inst getName]]} {
        continue
      }
      if {[lsearch -exact $insts $inst] < 0} {
        lappend insts $inst
      }
    }
    return $insts
  }

  # One round: for the worst count endpoints that miss (kind max or min), step their path cells
  # one flavour (faster for max, slower for min) where the other check's slack at the cell stays
  # above guard (ns); a swap that takes the other check at the cell below guard is undone.
  # Returns the number of swaps kept.
  # target: the slack (in the library's unit, ps) below which a path counts as missing
  proc vt_round {kind count guard {target 0}} {
    set step [expr {$kind eq "max" ? 1 : -1}]
    set other [expr {$kind eq "max" ? "min" : "max"}]
    set paths [find_timing_paths -path_delay $kind -group_path_count $count -endpoint_path_count 1 \
                 -slack_max $target -sort_by_slack]
    # The paths' cells are gathered before any swap, since a swap updates the timing and the
    # path objects found before it are no longer valid.
    set candidates {}
    set seen [dict create]
    foreach path_end $paths {
      foreach inst [vt_path_insts $path_end] {
        set name [$inst getName]
        if {![dict exists $seen $name]} {
          dict set seen $name 1
          lappend candidates $inst
        }
      }
    }
    set endpoints [llength $paths]
    set kept 0
    set undone 0
    foreach inst $candidates {
      set master [vt_step_master $inst $step]
      if {$master eq ""} {
        continue
      }
      if {[vt_inst_slack $inst $other] < $guard} {
        continue
      }
      set old [$inst getMaster]
      set own_before [vt_inst_slack $inst $kind]
      $inst swapMaster $master
      if {[vt_inst_slack $inst $other] < $guard || [vt_inst_slack $inst $kind] < $own_before - 1e-4} {
        $inst swapMaster $old
        incr undone
      } else {
        puts "swp vt swap: [$inst getName] [$old getName] to [$master getName]"
        incr kept
      }
    }
    puts "swp vt swap: $kind round, $endpoints endpoints, [llength $candidates] cells, $kept swapped, $undone undone"
    return $kept
  }
}
