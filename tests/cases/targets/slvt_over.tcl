# Turns LVT and RVT logic cells into their SLVT twins until 30% of the logic cells are SLVT.
set block [ord::get_db_block]
set db [ord::get_db]
set logic {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {[regexp {_SL$} [$master getName]]} {
    incr slvt
  } else {
    lappend logic $inst
  }
}
set total [expr {[llength $logic] + $slvt}]
set wanted [expr {int(ceil(0.30 * $total))}]
foreach inst $logic {
  if {$slvt >= $wanted} {
    break
  }
  set twin [$db findMaster [regsub {_(L|R)$} [[$inst getMaster] getName] _SL]]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt
  }
}
puts "slvt_over: $slvt of $total logic cells SLVT after the edit"
