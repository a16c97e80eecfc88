# Delay cells at the hold endpoints that repair_timing -hold leaves (RSZ-0064)
#
# On run s2_eco_vt's ECO the hold repair inserted 22 buffers without moving the last
# endpoint, u_tx_side.u_tx_egress.in_bytes_q[3]/D from the input port xbar_txd_bytes[3]
# (-2.7 ps at FF). Here each endpoint still under the margin gets one delay cell right in
# front of its data pin (insert_buffer -load_pins), the smallest of the list that brings
# hold to the margin while setup at the same pin keeps setup_guard; a pin where none does
# is reported and left. Slack figures are in ns; the kit's library unit is ps.
namespace eval swp {
  variable hold_pad_count 0
  proc hold_pad_slack_ns {path_end} {
    return [expr {[sta::time_ui_sta [get_property $path_end slack]] * 1e9}]
  }

  # the worst slack (ns) of the paths of one kind into pin, or a large figure without any
  # find_timing_paths gives one path for each path group (clk, and "path delay" for the
  # set_max_delay paths), in no order of slack, so the least is taken.
  proc hold_pad_worst {kind pin} {
    set worst 1e3
    foreach path [find_timing_paths -path_delay $kind -to $pin -group_path_count 1] {
      set worst [expr {min($worst, [hold_pad_slack_ns $path])}]
    }
    return $worst
  }

  # cells: delay cells, smallest delay first; margin, setup_guard: ns; max_endpoints: the
  # most endpoints looked at. Returns the number of cells inserted.
  proc pad_hold_endpoints {cells margin setup_guard max_endpoints} {
    set db [ord::get_db]
    set dbu [[$db getTech] getDbUnitsPerMicron]
    set paths [find_timing_paths -path_delay min -slack_max [expr {$margin * 1e-9 / [sta::time_ui_sta 1]}] \
      -group_path_count $max_endpoints -endpoint_path_count 1]
    set pins {}
    foreach path $paths {
      set pin [get_property $path endpoint]
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      lappend pins [get_full_name $pin]
    }
    set pins [lsort -unique $pins]
    puts "swp hold pad: [llength $pins] endpoints under [format %.1f [expr {$margin * 1e3}]] ps of hold"
    set inserted 0
    foreach name $pins {
      set pin [get_pins $name]
      set hold [hold_pad_worst min $pin]
      set setup [hold_pad_worst max $pin]
      if {$hold >= $margin} {
        continue
      }
      set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
      set x [expr {double([$box xMin]) / $dbu}]
      set y [expr {double([$box yMin]) / $dbu}]
      set bname "holdpad_[incr ::swp::hold_pad_count]"
      set iterm [sta::sta_to_db_pin $pin]
      set old_net [$iterm getNet]
      insert_buffer -buffer_cell [lindex $cells 0] -load_pins [list $pin] -location [list $x $y] \
        -buffer_name $bname -net_name "${bname}_net"
      # insert_buffer may append a number to the name: the cell is the pin's new driver
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {[[$inst getMaster] getName] ne [lindex $cells 0]} {
        error "swp hold pad: no [lindex $cells 0] in front of $name"
      }
      set chosen ""
      foreach cell $cells {
        $inst swapMaster [$db findMaster $cell]
        set h [hold_pad_worst min $pin]
        set s [hold_pad_worst max $pin]
        if {$s < $setup_guard} {
          break
        }
        set chosen $cell
        if {$h >= $margin} {
          break
        }
      }
      if {$chosen eq ""} {
        puts [format "swp hold pad: %s hold %.1f ps, setup %.1f ps: no delay cell fits, left" \
          $name [expr {$hold * 1e3}] [expr {$setup * 1e3}]]
        # undone by hand: remove_buffers with a name that matches nothing strips every buffer
        set new_net [$iterm getNet]
        $iterm disconnect
        $iterm connect $old_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $new_net
        continue
      }
      $inst swapMaster [$db findMaster $chosen]
      incr inserted
      puts [format "swp hold pad: %s %s, hold %.1f to %.1f ps, setup %.1f to %.1f ps" $name $chosen \
        [expr {$hold * 1e3}] [expr {[hold_pad_worst min $pin] * 1e3}] \
        [expr {$setup * 1e3}] [expr {[hold_pad_worst max $pin] * 1e3}]]
    }
    puts "swp hold pad: $inserted delay cells"
    return $inserted
  }
}
