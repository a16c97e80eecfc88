# Takes 100 buffers off both rails, as a repair step that skips global_connect leaves them.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      $iterm disconnect
    }
  }
  if {[incr count] == 100} {
    break
  }
}
puts "supply_floating: $count buffers off the rails"
