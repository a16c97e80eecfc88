# SLVT share of the standard cells, held to SWP_SLVT_SHARE by turning the SLVT
# cells with the most setup slack back into their LVT twins (same footprint)

proc swp_slvt_count {} {
  set total 0
  set slvt {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      lappend slvt $inst
    }
  }
  return [list $total $slvt]
}

proc swp_hold_slvt_share {} {
  set limit $::env(SWP_SLVT_SHARE)
  lassign [swp_slvt_count] total slvt
  set allowed [expr {int(floor($limit * $total))}]
  set excess [expr {[llength $slvt] - $allowed}]
  puts [format "SLVT share: %d of %d cells, %.1f%% (limit %.0f%%)" \
    [llength $slvt] $total [expr {100.0 * [llength $slvt] / max($total, 1)}] [expr {100.0 * $limit}]]
  if {$excess <= 0} {
    return
  }

  # the output slack of each SLVT cell, most slack first
  set ranked {}
  foreach inst $slvt {
    set slack 1e30
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin_slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {$pin_slack ne "" && $pin_slack ne "INF" && $pin_slack < $slack} {
          set slack $pin_slack
        }
      }
    }
    lappend ranked [list $slack $inst]
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]

  set db [ord::get_db]
  set turned 0
  foreach entry [lrange $ranked 0 [expr {$excess - 1}]] {
    set inst [lindex $entry 1]
    set twin [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr turned
    }
  }
  lassign [swp_slvt_count] total slvt
  puts [format "SLVT share: %d SLVT cells turned to LVT, now %d of %d, %.1f%%" \
    $turned [llength $slvt] $total [expr {100.0 * [llength $slvt] / max($total, 1)}]]
}
