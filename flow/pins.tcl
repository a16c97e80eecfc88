# swp_port pin placement: each interface on its edge, each data slice beside its buffer pair
source $::env(SWP_FLOW_SCRIPTS)/geometry.tcl
swp::compute_zones

namespace eval swp {
  # vertical layers for the long edges, horizontal ones for the short edge
  variable edge_layers {bottom {M5 M7} top {M5 M7} left {M4 M6}}
  variable track_pitch {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
  variable track_offset {M4 0.012 M5 0.012 M6 0.016 M7 0.016}
  variable pin_depth 0.4
  variable pin_width {M4 0.024 M5 0.024 M6 0.032 M7 0.032}
  variable used_tracks {}
}

# bits high down to low of a bus
proc swp::bus_bits {name high low} {
  set names {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Spreads pins evenly over [from, to] along an edge, alternating the edge's two
# layers, each pin on a free track of its layer.
proc swp::place_span {pins edge from to} {
  variable edge_layers
  variable track_pitch
  variable track_offset
  variable pin_depth
  variable pin_width
  variable used_tracks
  variable die_ux
  variable die_uy

  set count [llength $pins]
  if {$count == 0} {
    return
  }
  set layers [dict get $edge_layers $edge]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % 2}]]
    set pitch [dict get $track_pitch $layer]
    set offset [dict get $track_offset $layer]
    set along [snap [expr {$from + ($index + 0.5) * $step}] $pitch $offset]
    while {[dict exists $used_tracks "$edge $layer $along"]} {
      set along [expr {$along + $pitch}]
    }
    dict set used_tracks "$edge $layer $along" 1
    set width [dict get $pin_width $layer]
    switch $edge {
      bottom {
        set location [list $along [expr {$pin_depth / 2}]]
        set size [list $width $pin_depth]
      }
      top {
        set location [list $along [expr {$die_uy - $pin_depth / 2}]]
        set size [list $width $pin_depth]
      }
      left {
        set location [list [expr {$pin_depth / 2}] $along]
        set size [list $pin_depth $width]
      }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
    incr index
  }
}

# signal ports matching any of the patterns, bus bits most significant first
proc swp::ports_like {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary -decreasing $names]
}

# receive data, one 128-bit slice under and over each buffer pair
for {set slice 0} {$slice < 4} {incr slice} {
  set high [expr {511 - 128 * $slice}]
  set low [expr {$high - 127}]
  set pair_lx [lindex $swp::pair_lx $slice]
  set pair_ux [expr {$pair_lx + $swp::pair_width}]
  swp::place_span [swp::bus_bits pcs_rx_data $high $low] bottom $pair_lx $pair_ux
  swp::place_span [swp::bus_bits xbar_rxd_data $high $low] top $pair_lx $pair_ux
}

# receive framing and read control at the buffer row end of the lookup band
set lookup_mid [expr {($swp::lookup_lx + $swp::lookup_ux) / 2}]
swp::place_span [swp::ports_like pcs_rx_valid pcs_rx_sop pcs_rx_eop pcs_rx_bytes* pcs_rx_err] bottom [expr {$swp::lookup_ux - 24}] $swp::lookup_ux
swp::place_span [swp::ports_like xbar_rxd_valid xbar_rxd_sop xbar_rxd_eop xbar_rxd_bytes* xbar_rxd_bad] top [expr {$swp::lookup_ux - 12}] $swp::lookup_ux

# requests and grants above the lookup band, credits and link below it
set request_pins [swp::ports_like xbar_rxreq_* xbar_rxgnt_* xbar_init_*]
swp::place_span $request_pins top $lookup_mid [expr {$swp::lookup_ux - 14}]
set credit_pins [swp::ports_like pcs_fc_rx_* pcs_fc_tx_fccl* pcs_link_*]
swp::place_span $credit_pins bottom $swp::lookup_lx [expr {$swp::lookup_ux - 26}]

# transmit zone: crossbar data and descriptors on top, PCS data and our FCTBS at the bottom
set transmit_top [swp::ports_like xbar_tx*]
set transmit_bottom [swp::ports_like pcs_tx_* pcs_fc_tx_fctbs*]
set transmit_ux [expr {$swp::core_ux - 1.0}]
swp::place_span $transmit_top top $swp::transmit_lx $transmit_ux
swp::place_span $transmit_bottom bottom $swp::transmit_lx $transmit_ux

# clock and reset in the middle of the inner edge, between buffer pairs 1 and 2
set middle [expr {[lindex $swp::pair_lx 2] - $swp::pair_gap / 2}]
swp::place_span {clk rst_n} top [expr {$middle - 0.5}] [expr {$middle + 0.5}]

# configuration and test on the short edge, AHB above the test pins
set test_pins [swp::ports_like test_* scan_*]
set ahb_pins [swp::ports_like ahb_*]
set edge_mid [expr {($swp::core_ly + $swp::core_uy) / 2}]
swp::place_span $test_pins left [expr {$swp::core_ly + 2}] [expr {$edge_mid - 4}]
swp::place_span $ahb_pins left [expr {$edge_mid + 2}] [expr {$swp::core_uy - 2}]
