# Clock-pin slew and port-register clock spread at TT, estimated wires
# The flow loads only the SS and FF views; the sign-off holds clock-pin slew to 60 ps at TT
# and port registers to 5% of the period about their mean clock. This reads a tree's
# database (SWP_DB) and SDC (SWP_SDC) with the platform's TT views in a session of its
# own, places estimated wires and prints both figures. A report, not a check: it judges
# nothing, and the sign-off's extracted figures are the ones that count.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach file [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                  OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib \
                  SIMPLE_${vt}_TT_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$file
  }
}
# the macros' views have one corner
foreach macro {fakeram_256x128 fakeram7_2048x39 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(SWP_DB)
read_sdc $::env(SWP_SDC)
set_propagated_clock [all_clocks]
source $::env(SWP_FLOW_SCRIPTS)/parasitics.tcl
estimate_parasitics -placement

set limit_ps 60
set over 0
set worst 0
set worst_pin ""
set count 0
set by_net [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  incr count
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    continue
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit_ps} {
    incr over
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] [format %.1f $slew]
  }
}
if {$count == 0} {
  error "clock report: no clock pins found"
}
puts [format "clock report TT: %d clock pins, %d over %d ps, worst %.1f ps at %s" \
  $count $over $limit_ps $worst $worst_pin]
dict for {net slews} $by_net {
  puts [format "clock report TT:   %s: %d pins over, worst %.1f ps" $net [llength $slews] \
    [lindex [lsort -real $slews] end]]
}

# registers on paths from functional inputs or to outputs (scan, test and TAP ports aside)
set registers [dict create]
foreach port [all_inputs] {
  set name [get_name $port]
  if {$name in {clk tck} || [string match scan* $name] || [string match t* $name]} {
    continue
  }
  foreach inst [get_fanout -from $port -endpoints_only -flat -only_cells] {
    dict set registers [get_full_name $inst] $inst
  }
}
foreach port [all_outputs] {
  foreach inst [get_fanin -to $port -startpoints_only -flat -only_cells] {
    dict set registers [get_full_name $inst] $inst
  }
}
set arrivals {}
dict for {name inst} $registers {
  if {[string match ICG* [get_property $inst ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[string match */CLK [get_full_name $pin]]} {
      set clocks [get_property $pin clocks]
      if {[llength $clocks] > 0 && [get_name [lindex $clocks 0]] eq "clk"} {
        lappend arrivals [list [get_property $pin arrival_max_rise] $name]
      }
    }
  }
}
if {[llength $arrivals] == 0} {
  error "clock report: no port registers found"
}
set arrivals [lsort -real -index 0 $arrivals]
set sum 0.0
foreach entry $arrivals {
  set sum [expr {$sum + [lindex $entry 0]}]
}
set mean [expr {$sum / [llength $arrivals]}]
puts [format "clock report TT: %d port registers, mean clock %.1f ps, earliest %.1f ps (%s), latest %.1f ps (%s): %.1f ps under and %.1f ps over the mean" \
  [llength $arrivals] $mean [lindex $arrivals 0 0] [lindex $arrivals 0 1] \
  [lindex $arrivals end 0] [lindex $arrivals end 1] \
  [expr {$mean - [lindex $arrivals 0 0]}] [expr {[lindex $arrivals end 0] - $mean}]]
