# swp_port: pins that a resumed detailed route may stop on (DRT-1231)
#
# When the router takes over a routed database, its start-up marks each via of the stored
# wires as connected to a pin wherever the via's bottom (or top) enclosure touches a shape of
# a pin of the same net. A router tile then makes that pin one of its terms when the via's
# origin (or a wire end on the pin's layer) lies in the tile and on the pin's shape, and it
# stops with DRT-1231 when none of the pin's access points lies in the same tile. A via put
# down on the pin's access point is always in the same tile as that point; a via or a wire end
# anywhere else on the pin is not. Such contacts are found here, so that the nets that carry
# them can lose their wires before the router starts, and be routed again from their guides.
#
# A contact counts as safe on any access point of the pin's master pin, preferred or not
# (the router connects pins at access points other than the preferred one). The database
# gives the access points of a master pin for all its access classes together, without the
# class, so a contact on a point that only another class of the same master pin has would
# count as safe here while the router would not find it in the instance's own class.

namespace eval swp {
  # Returns a list of {pin net layer x y kind} for every contact of a stored wire on a pin
  # shape of its own net away from every access point of that pin.
  # kind is "via" (a via's origin) or "end" (a wire's end point on the pin's layer).
  proc pin_contacts {block} {
    # access points by master pin, relative to the instance's location
    set master_points [dict create]
    foreach ap [$block getAccessPoints] {
      set mpin [$ap getMPin]
      if {$mpin ne "NULL"} {
        dict lappend master_points $mpin [list {*}[lrange [$ap getPoint] 0 1] [[$ap getLayer] getName]]
      }
    }
    puts "swp pin contacts: [dict size $master_points] master pins with access points"
    set decoder [odb::new_dbWireDecoder]
    set found {}
    set nets 0
    set contacts 0
    foreach net [$block getNets] {
      if {[$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        continue
      }
      incr nets
      # the net's pin shapes by layer, and the access points of each pin
      set shapes [dict create]
      set access [dict create]
      foreach iterm [$net getITerms] {
        if {[$iterm isSpecial]} {
          continue
        }
        set inst [$iterm getInst]
        set origin [$inst getLocation]
        set points {}
        foreach mpin [[$iterm getMTerm] getMPins] {
          if {[dict exists $master_points $mpin]} {
            foreach p [dict get $master_points $mpin] {
              lappend points "[expr {[lindex $origin 0] + [lindex $p 0]}] [expr {[lindex $origin 1] + [lindex $p 1]}] [lindex $p 2]"
            }
          }
        }
        dict set access $iterm [lsort -unique $points]
        foreach geometry [$iterm getGeometries] {
          lassign $geometry layer rect
          dict lappend shapes [$layer getName] [list $iterm [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
      # the wire's points on layers with pin shapes: path points and via origins
      set points {}
      $decoder begin $wire
      set layer ""
      set last {}
      while {1} {
        set op [$decoder next]
        switch -- $op {
          0 - 1 - 2 - 3 {
            set layer [[$decoder getLayer] getName]
            set last {}
          }
          4 - 5 {
            set last [lrange [$decoder getPoint] 0 1]
            if {[dict exists $shapes $layer]} {
              lappend points [list $layer {*}$last end]
            }
          }
          6 - 7 {
            set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
            set bottom [[$via getBottomLayer] getName]
            set top [[$via getTopLayer] getName]
            if {$last eq {}} {
              error "swp pin contacts: net [$net getName]: a via without a point"
            }
            foreach cut_layer [list $bottom $top] {
              if {[dict exists $shapes $cut_layer]} {
                lappend points [list $cut_layer {*}$last via]
              }
            }
            set layer [expr {$layer eq $bottom ? $top : $bottom}]
          }
          8 - 9 - 10 - 11 {
          }
          12 {
            break
          }
          default {
            error "swp pin contacts: net [$net getName]: unknown wire code $op"
          }
        }
      }
      # a point on a pin shape of the net away from every access point of the pin
      foreach point [lsort -unique $points] {
        lassign $point layer x y kind
        foreach shape [dict get $shapes $layer] {
          lassign $shape iterm xl yl xh yh
          if {$x < $xl || $x > $xh || $y < $yl || $y > $yh} {
            continue
          }
          incr contacts
          if {"$x $y $layer" ni [dict get $access $iterm]} {
            set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            lappend found [list $pin [$net getName] $layer $x $y $kind]
          }
        }
      }
    }
    odb::delete_dbWireDecoder $decoder
    puts "swp pin contacts: $nets routed nets, $contacts wire points on pin shapes, [llength $found] away from the pin's access points"
    return $found
  }

  # Writes the contacts to a report and returns the pins, each once.
  proc report_pin_contacts {found report} {
    set out [open $report w]
    puts $out "# pin net layer x_dbu y_dbu kind (flow/scripts/pin_contacts.tcl)"
    set pins {}
    foreach contact $found {
      puts $out [join $contact " "]
      lappend pins [lindex $contact 0]
    }
    close $out
    return [lsort -unique $pins]
  }
}
