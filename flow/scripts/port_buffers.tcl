# A port whose net meets logic with no buffer between (the scan stitch joins chain ends
# to the scan ports directly) gets a buffer of its own, started at the port and left for
# the next legalization. An input's loads move behind the buffer. An output moves behind
# it away from the driver's other loads, so functional paths gain no delay.
namespace eval swp {
  proc buffer_bare_ports {master_name prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "port buffers: no master $master_name"
    }
    set core [$block getCoreArea]
    set count 0
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set bare 0
      foreach iterm [$net getITerms] {
        set cell [[$iterm getInst] getMaster]
        if {![$cell isBlock] && ![regexp {^(BUF|INV|HB|CKINV)} [$cell getName]]} {
          set bare 1
        }
      }
      if {!$bare} {
        continue
      }
      set name [$bterm getName]
      set inst [odb::dbInst_create $block $master "${prefix}_buffer_$count"]
      set inner [odb::dbNet_create $block "${prefix}_net_$count"]
      if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
          $iterm disconnect
          $iterm connect $inner
        }
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $inner
      } else {
        $bterm disconnect
        $bterm connect $inner
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $inner
      }
      set box [$bterm getBBox]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      puts "port buffer [$inst getName] on $name ([$bterm getIoType])"
      incr count
    }
    puts "port buffers: $count added"
  }
}
