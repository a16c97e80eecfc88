# Bad input for flow/scripts/pin_contacts_run.tcl: the access points of one standard-cell pin
# that a routed wire reaches are moved one site to the east, so the wire's via on that pin no
# longer lies on an access point and the check must name the pin.
set block [ord::get_db_block]
set moved ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || [$inst getOrient] ne "R0"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    foreach ap [$block getAccessPoints] {
      if {[$ap getMPin] eq $mpin} {
        lassign [$ap getPoint] x y
        $ap setPoint [odb::new_Point [expr {$x + 54}] $y]
      }
    }
    set moved "[$inst getName]/[[$iterm getMTerm] getName]"
    break
  }
  if {$moved ne ""} {
    break
  }
}
puts "case: access points of $moved (and of its master pin) moved 54 dbu east"
