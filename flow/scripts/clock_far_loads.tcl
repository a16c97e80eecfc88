# Clock nets with a few registers far from their driver
#
# On run f's tree, five gated leaves of the receive queue (g_newest[0] to [4]) each had
# four registers 125 um from the rest of their group. The tree builder reached them
# through its own long-wire buffers (wire33140 to wire33144), each driving a 125 um net,
# and those registers' clock pins read 134.9 ps of slew at TT after the router's first
# pass, against 60 ps (run 024); repair_clock_nets with a shorter wire length does not
# touch these nets. This gives the far registers of such a net a buffer of their own,
# half way between the driver and the registers' centre, so that each half of the long
# wire is driven by a buffer (a buffer at the registers' centre still saw 122 ps at its
# input at SS on run f's tree, estimated).
namespace eval swp {
  # max_um: a load further than this from its driver (Manhattan, um) counts as far
  proc buffer_far_clock_loads {buffer_cell max_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set nets {}
    foreach pin [get_pins -hierarchical */CLK] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} { dict set nets [get_full_name $net] $net }
    }
    set buffered 0
    set moved 0
    dict for {name net} $nets {
      set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $drivers] != 1} { continue }
      set drv_inst [sta::sta_to_db_inst [get_cells -of_objects $drivers]]
      set drv_box [$drv_inst getBBox]
      set dx [expr {([$drv_box xMin] + [$drv_box xMax]) / 2}]
      set dy [expr {([$drv_box yMin] + [$drv_box yMax]) / 2}]
      set far {}
      set sx 0
      set sy 0
      foreach load [get_pins -of_objects $net -filter "direction==input"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
        set box [$inst getBBox]
        set lx [expr {([$box xMin] + [$box xMax]) / 2}]
        set ly [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($lx - $dx) + abs($ly - $dy) > $max_um * $dbu} {
          lappend far $load
          incr sx $lx
          incr sy $ly
        }
      }
      if {[llength $far] == 0} { continue }
      set n [llength $far]
      set cx [expr {(double($sx) / $n + $dx) / 2.0 / $dbu}]
      set cy [expr {(double($sy) / $n + $dy) / 2.0 / $dbu}]
      incr buffered
      incr moved $n
      set bname "clkfar_$buffered"
      puts [format "swp clock far loads: %s drives %d of its loads over %.0f um away; %s at (%.1f, %.1f)" \
        $name $n $max_um $bname $cx $cy]
      insert_buffer -buffer_cell $buffer_cell -load_pins $far -location [list $cx $cy] \
        -buffer_name $bname -net_name "${bname}_net"
    }
    puts "swp clock far loads: $buffered buffers for $moved clock pins over $max_um um from their driver"
    return $buffered
  }
  # Leaf buffers of the tree that stand away from the registers they drive. On run k's
  # tree the last gated leaves of the receive queue's g_newest[0] to [4] each had their
  # buffer about 30 to 55 um west of all of their 10 to 13 registers, and all 60 clock pins
  # over 60 ps at TT (estimated; worst 80.8 ps) were theirs (run 036). Moving such a buffer
  # to its loads' centre puts the long wire in front of it, where it drives one pin.
  # min_um: distance (Manhattan, um) from the loads' centre beyond which a buffer moves
  proc center_clock_leaf_drivers {min_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set nets {}
    foreach pin [get_pins -hierarchical */CLK] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} { dict set nets [get_full_name $net] $net }
    }
    set moved 0
    dict for {name net} $nets {
      set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $drivers] != 1} { continue }
      set drv_inst [sta::sta_to_db_inst [get_cells -of_objects $drivers]]
      # the tree builder's own buffers only: its long-wire buffers (wire*) and the flow's
      # far-load buffers stand half way on purpose
      if {![string match BUF* [[$drv_inst getMaster] getName]]
          || ![string match clkbuf_* [$drv_inst getName]]} { continue }
      set drv_box [$drv_inst getBBox]
      set dx [expr {([$drv_box xMin] + [$drv_box xMax]) / 2}]
      set dy [expr {([$drv_box yMin] + [$drv_box yMax]) / 2}]
      set sx 0
      set sy 0
      set n 0
      set macro 0
      foreach load [get_pins -of_objects $net -filter "direction==input"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
        if {[[$inst getMaster] isBlock]} { set macro 1 }
        set box [$inst getBBox]
        incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
        incr n
      }
      if {$n == 0 || $macro} { continue }
      set cx [expr {$sx / $n}]
      set cy [expr {$sy / $n}]
      set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
      if {$distance <= $min_um * $dbu} { continue }
      $drv_inst setLocation [expr {$cx - [$drv_box getDX] / 2}] [expr {$cy - [$drv_box getDY] / 2}]
      incr moved
      puts [format "swp clock leaf drivers: %s moved %.1f um to the centre of its %d loads" \
        [$drv_inst getName] [expr {double($distance) / $dbu}] $n]
    }
    puts "swp clock leaf drivers: $moved buffers moved"
    return $moved
  }
}
