# Useful skew at capture registers that have time to give downstream
#
# Registers that the port budgets bind (input and output registers) are clocked near the
# mean register arrival, and most other registers earlier. A path from a port register into
# the core then loses that difference: on run s1's tree (estimated, SS) the ingress header
# parse launched at crc_bytes[4] at 659.9 ps and captured at parse_field[10] at 579.8 ps,
# with 745 ps of slack on every path from parse_field and 66 ps of hold into it, and missed
# setup by 26.0 ps; after the router's first pass the same pair was 138 ps apart (-170.2 ps,
# run 046). This delays the clock of such capture registers by a buffer on their clock
# pins, one buffer for the registers that a leaf net drives, and repeats while they still
# miss and still have room: setup from them, and hold into them at the fast corner.
namespace eval swp {
  # the worst setup slack (ns) of the paths that start at pin, or a large figure without any
  proc useful_skew_slack_from {pin} {
    set paths [find_timing_paths -path_delay max -from $pin -group_path_count 1]
    if {[llength $paths] == 0} { return 1e3 }
    return [slack_ns [lindex $paths 0]]
  }

  # Slack comes in the library's time unit (ps for this kit), the arguments below in ns.
  proc slack_ns {path_end} {
    return [expr {[sta::time_ui_sta [get_property $path_end slack]] * 1e9}]
  }

  # the worst hold slack (ns) of the paths that end at the functional data pin of inst
  # Scan hops into SI are left out: the hold repair pads them, and a hop's setup is a wire.
  proc useful_skew_hold_into {inst} {
    set pins {}
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin lib_pin_name] eq "D"} { lappend pins $pin }
    }
    if {[llength $pins] == 0} { return 1e3 }
    set paths [find_timing_paths -path_delay min -to $pins -group_path_count 1]
    if {[llength $paths] == 0} { return 1e3 }
    return [slack_ns [lindex $paths 0]]
  }

  # buffer_cell: the clock buffer put in front of the chosen clock pins
  # endpoints: how many of the worst failing setup endpoints are looked at in a round
  # delay, hold_cost: one buffer's delay at the slow corner and its cost to hold at the
  #   fast corner (ns), each with the margin (ns) that must remain after it
  # rounds: buffers that one register may get in a chain
  # Returns the count of buffers inserted.
  proc delay_capture_clocks {buffer_cell endpoints delay out_margin hold_cost hold_margin rounds} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inserted 0
    set inputs [all_inputs -no_clocks]
    set outputs [all_outputs]
    set port_regs [dict create]
    for {set round 1} {$round <= $rounds} {incr round} {
      estimate_parasitics_for_skew
      set groups [dict create]
      set seen [dict create]
      set looked 0
      # endpoint pins first: a later find_timing_paths frees these path ends
      set ends {}
      foreach path_end [find_timing_paths -path_delay max -group_path_count $endpoints \
                          -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
        set pin [get_property $path_end endpoint]
        if {![$pin is_top_level_port]} {
          lappend ends $pin
        }
      }
      foreach pin $ends {
        set inst [get_cells -of_objects $pin]
        set inst_name [get_full_name $inst]
        if {[dict exists $seen $inst_name]} { continue }
        dict set seen $inst_name 1
        set clk_pin {}
        foreach p [get_pins -of_objects $inst] {
          if {[get_property $p lib_pin_name] eq "CLK"} { lappend clk_pin $p }
        }
        if {[llength $clk_pin] != 1 || [get_property $pin lib_pin_name] ni {D SI}} { continue }
        incr looked
        # port registers keep their place in the port budgets
        if {![dict exists $port_regs $inst_name]} {
          set is_port_reg [expr {[llength [find_timing_paths -path_delay max -from $inputs -to $pin -group_path_count 1]] > 0
                                 || [llength [find_timing_paths -path_delay max -from $clk_pin -to $outputs -group_path_count 1]] > 0}]
          dict set port_regs $inst_name $is_port_reg
        }
        if {[dict get $port_regs $inst_name]} { continue }
        set out_slack [useful_skew_slack_from $clk_pin]
        set hold_slack [useful_skew_hold_into $inst]
        if {$out_slack - $delay < $out_margin || $hold_slack - $hold_cost < $hold_margin} {
          puts [format "swp useful skew: round %d, %s kept (setup from it %.1f ps, hold into it %.1f ps)" \
            $round $inst_name [expr {$out_slack * 1e3}] [expr {$hold_slack * 1e3}]]
          continue
        }
        set net [get_nets -of_objects $clk_pin]
        dict lappend groups [get_full_name $net] $clk_pin
      }
      set added 0
      dict for {net_name pins} $groups {
        set sx 0
        set sy 0
        foreach p $pins {
          set box [[sta::sta_to_db_inst [get_cells -of_objects $p]] getBBox]
          set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2}]
          set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2}]
        }
        set n [llength $pins]
        incr inserted
        incr added
        set bname "clkskew_${inserted}"
        puts [format "swp useful skew: round %d, %s before %d clock pins of %s (%s)" \
          $round $bname $n $net_name [get_full_name [lindex $pins 0]]]
        insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
          -location [list [expr {double($sx) / $n / $dbu}] [expr {double($sy) / $n / $dbu}]] \
          -buffer_name $bname -net_name "${bname}_net"
      }
      puts "swp useful skew: round $round looked at $looked registers, $added buffers"
      if {$added == 0} { break }
    }
    estimate_parasitics_for_skew
    puts "swp useful skew: $inserted buffers in all"
    return $inserted
  }

  # estimated wires on a placed database, the loaded extraction on a routed one
  proc estimate_parasitics_for_skew {} {
    if {![info exists ::swp::skew_spef_loaded] || !$::swp::skew_spef_loaded} {
      estimate_parasitics -placement
    }
  }
}
