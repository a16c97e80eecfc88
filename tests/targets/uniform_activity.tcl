# Synthetic VCD for testing flow/scripts/ir_check.tcl: every clock pin at the clk rate,
# every other signal pin toggling once in SWP_PERIODS_PER_TOGGLE cycles. Not a workload.
#
# SWP_DB database, SWP_VCD output file; the scope in the file is swp_port_tb/dut.

set period_ps 1111
set cycles 40
set periods_per_toggle [expr {[info exists ::env(SWP_PERIODS_PER_TOGGLE)] ? $::env(SWP_PERIODS_PER_TOGGLE) : 10}]

read_db $::env(SWP_DB)
set block [ord::get_db_block]

# Pins share two identifiers, "!" for clock pins and "d" for the rest.
proc is_clock_pin {iterm} {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] eq "CLOCK"} {
    return 1
  }
  return [expr {[[$iterm getInst] isBlock] && [$mterm getName] eq "clk"}]
}

set vcd [open $::env(SWP_VCD) w]
puts $vcd "\$timescale 1ps \$end"
puts $vcd "\$scope module swp_port_tb \$end"
puts $vcd "\$scope module dut \$end"
set pins 0
foreach inst [$block getInsts] {
  set vars {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set code [expr {[is_clock_pin $iterm] ? "!" : "d"}]
    lappend vars "\$var wire 1 $code [[$iterm getMTerm] getName] \$end"
  }
  if {[llength $vars] == 0} {
    continue
  }
  puts $vcd "\$scope module [$inst getName] \$end"
  puts $vcd [join $vars \n]
  puts $vcd "\$upscope \$end"
  incr pins [llength $vars]
}
puts $vcd "\$upscope \$end"
puts $vcd "\$upscope \$end"
puts $vcd "\$enddefinitions \$end"

# values
puts $vcd "#0\n0!\n0d"
set data 0
for {set cycle 0} {$cycle < $cycles} {incr cycle} {
  set start [expr {$cycle * $period_ps}]
  puts $vcd "#[expr {$start + $period_ps / 2}]\n1!"
  if {$cycle % $periods_per_toggle == 0} {
    set data [expr {1 - $data}]
    puts $vcd "${data}d"
  }
  puts $vcd "#[expr {$start + $period_ps}]\n0!"
}
close $vcd
puts "uniform activity: $pins pins over $cycles cycles, data toggling once in $periods_per_toggle cycles, in $::env(SWP_VCD)"
