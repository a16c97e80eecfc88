# Static IR drop of swp_port per rail at 1.25 times the peak workload's power, fed at the bumps
#
# Reads SWP_DB, SWP_ACTIVITY and SWP_ACTIVITY_SCOPE (or SWP_ACTIVITY_DEFAULT in bring-up), and
# optionally SWP_SDC, SWP_SPEF, SWP_BUMPS and SWP_IR_OUT. Exits 1 on a failure or an estimate.

set script_dir [file dirname [file normalize [info script]]]
set project_dir [file normalize [file join $script_dir .. ..]]
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set db_path [setting SWP_DB ""]
set stem [file rootname $db_path]
set sdc_path [setting SWP_SDC [file join $project_dir constraints func.sdc]]
set spef_path [setting SWP_SPEF [expr {[file exists $stem.spef] ? "$stem.spef" : ""}]]
set bumps_path [setting SWP_BUMPS [file join [file dirname $db_path] bumps.csv]]
set activity_path [setting SWP_ACTIVITY ""]
set activity_scope [setting SWP_ACTIVITY_SCOPE ""]
set default_activity [setting SWP_ACTIVITY_DEFAULT ""]
set out_dir [file normalize [setting SWP_IR_OUT .]]
set platform_dir [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set ::env(PLATFORM_DIR) $platform_dir
set ::env(SWP_CONSTRAINTS) [setting SWP_CONSTRAINTS [file join $project_dir constraints]]

# The SS corner's supply (0.63 V) is the reference of the percentages. Static
# drop is linear in the sink currents for fixed sources, so the analysis runs
# at the workload's own power and every drop is scaled by 1.25.
set supply 0.63
set power_scale 1.25
set limit_pct 3.0
set min_annotated_pct 95.0
set total_tolerance_pct 1.0

# The requirement's figures for the macros (W), in place of their typical-only Liberty power
set macro_power {fakeram_256x128 0.004 fakeram7_2048x39 0.003 fakeregfile_64x64 0.001}

proc stop {reason} {
  puts "FAIL ir_drop: $reason"
  puts "IR FAIL"
  exit 1
}

if {$db_path eq "" || ![file exists $db_path]} {
  stop "no database (SWP_DB '$db_path')"
}
if {$activity_path eq "" && $default_activity eq ""} {
  stop "no activity file of the peak workload (SWP_ACTIVITY); the drop is not estimated without one"
}
if {$activity_path ne "" && ![file exists $activity_path]} {
  stop "activity file $activity_path not found"
}
if {![file exists $bumps_path]} {
  stop "no bump table $bumps_path"
}
file mkdir $out_dir

read_db $db_path
set block [ord::get_db_block]

# Every cell must be placed, or its current never reaches the grid.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  stop "$unplaced of [llength [$block getInsts]] instances are not placed"
}

# Every supply pin must be on its rail, or its current is left out.
set floating 0
set floating_cells {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne ($type eq "POWER" ? "VDD" : "VSS")} {
      incr floating
      dict set floating_cells [$inst getName] 1
    }
  }
}
if {$floating > 0} {
  stop "$floating supply pins of [dict size $floating_cells] cells are not on VDD or VSS (global_connect missing), [lrange [dict keys $floating_cells] 0 2]"
}

# bumps: every row must land on an M9 pin of its rail's block pin
set bump_file [open $bumps_path]
set header [gets $bump_file]
set bumps {}
while {[gets $bump_file line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend bumps [split [string map {" " ""} $line] ,]
  }
}
close $bump_file
if {$header ne "net,bump_x_um,bump_y_um,m9_strap_x_um"} {
  stop "$bumps_path does not start with net,bump_x_um,bump_y_um,m9_strap_x_um"
}

source [file join $script_dir geometry.tcl]
set bump_size $swp::bump_size

proc lands_on_pin {block net_name x y} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    return 0
  }
  set point_x [swp::dbu $x]
  set point_y [swp::dbu $y]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M9" && [$box xMin] <= $point_x && $point_x <= [$box xMax] \
        && [$box yMin] <= $point_y && $point_y <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

# One square source per bump, the bump's footprint centred on it; the solver
# feeds the rail's M9 nodes inside it, which lie on the strap under the bump.
set strays {}
foreach net_name {VDD VSS} {
  set voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set source_file [open [file join $out_dir [string tolower $net_name]_sources.loc] w]
  set count 0
  foreach bump $bumps {
    lassign $bump bump_net x y strap_x
    if {$bump_net ne $net_name} {
      continue
    }
    if {![lands_on_pin $block $net_name $strap_x $y]} {
      lappend strays "$net_name ($x, $y)"
    }
    puts $source_file [format "%.3f,%.3f,%.3f,%.3f" $x $y $bump_size $voltage]
    incr count
  }
  close $source_file
  dict set bump_count $net_name $count
  if {$count == 0} {
    stop "no $net_name bump in $bumps_path"
  }
}
if {[llength $strays] > 0} {
  stop "[llength $strays] bumps of $bumps_path have no M9 pin of their rail under them: [lrange $strays 0 3]"
}

# Every macro must have a figure of its own.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_power $master]} {
    stop "macro [$inst getName] ($master) has no stated power"
  }
  dict set macros [$inst getName] $master
}

# The macros' Liberty views without their power groups, written beside the
# results. analyze_power_grid adds a figure given by set_pdnsim_inst_power to
# the instance's Liberty power, so each macro sinks exactly its stated figure
# only while its Liberty power is zero. The views still give the pin loads.
proc write_without_power {source target} {
  set input [open $source]
  set output [open $target w]
  set depth 0
  set skip_depth -1
  while {[gets $input line] >= 0} {
    if {$skip_depth < 0 && [regexp {^\s*(internal_power|leakage_power)\s*\(} $line]} {
      set skip_depth $depth
    }
    if {$skip_depth < 0 && ![regexp {^\s*cell_leakage_power\s*:} $line]} {
      puts $output $line
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$skip_depth >= 0 && $depth <= $skip_depth} {
      set skip_depth -1
    }
  }
  close $input
  close $output
}

# slow corner Liberty: the kit's SS views of the three flavours, and the macros' views without power
foreach flavour {L R SL} {
  foreach name [list AO_${flavour}VT_SS_nldm_211120.lib.gz INVBUF_${flavour}VT_SS_nldm_220122.lib.gz \
    OA_${flavour}VT_SS_nldm_211120.lib.gz SEQ_${flavour}VT_SS_nldm_220123.lib \
    SIMPLE_${flavour}VT_SS_nldm_211120.lib.gz] {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$name
  }
}
foreach master [dict keys $macro_power] {
  write_without_power $platform_dir/lib/NLDM/$master.lib [file join $out_dir ${master}_no_power.lib]
  read_liberty [file join $out_dir ${master}_no_power.lib]
}

read_sdc $sdc_path
source [file join $script_dir parasitics.tcl]

if {$spef_path ne ""} {
  read_spef $spef_path
  set parasitics "SPEF [file tail $spef_path]"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# activity
if {$activity_path ne ""} {
  set scope_args [expr {$activity_scope ne "" ? [list -scope $activity_scope] : {}}]
  if {[regexp {\.saif(\.gz)?$} $activity_path]} {
    read_saif {*}$scope_args $activity_path
  } elseif {[file extension $activity_path] eq ".tcl"} {
    # Pin rates that signoff counted on the final netlist over the workload's
    # window. They carry the block's own pin names, so no scope applies.
    namespace eval ::so {}
    source $activity_path
  } else {
    read_vcd {*}$scope_args $activity_path
  }
  set activity_source "[file tail $activity_path] scope '$activity_scope'"
} else {
  # set_power_activity -global crashes report_power in this OpenROAD, so the
  # rate goes on the inputs and propagates through the logic.
  set_power_activity -input -activity $default_activity
  set activity_source "ESTIMATE, toggle rate $default_activity on the inputs, propagated, no workload file"
}

# share of pins whose activity came from the file
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set annotated 0
set unannotated 0
foreach line [split $annotation \n] {
  if {[regexp {^\s*unannotated\s+(\d+)} $line -> count]} {
    set unannotated $count
  } elseif {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> kind count]} {
    incr annotated $count
  }
}
set annotated_pct [expr {100.0 * $annotated / max($annotated + $unannotated, 1)}]
puts [format "activity: %s, %d pins from the file, %d not (%.1f%%)" $activity_source $annotated $unannotated $annotated_pct]
if {$activity_path ne "" && $annotated_pct < $min_annotated_pct} {
  stop [format "the activity file gives only %.1f%% of the pins (at least %.0f%%); check the scope" $annotated_pct $min_annotated_pct]
}

# power at the slow corner, macros at the requirement's figures
report_power
set scene [sta::cmd_scene]
set stated_macro 0.0
dict for {name master} $macros {
  set liberty_power [lindex [sta::instance_power [sta::find_instance $name] $scene] 3]
  if {$liberty_power != 0.0} {
    stop "macro $name keeps [expr {1e3 * $liberty_power}] mW of Liberty power, which the solver would add to its figure"
  }
  set stated [dict get $macro_power $master]
  set stated_macro [expr {$stated_macro + $stated}]
  set_pdnsim_inst_power -inst $name -power $stated
}
set cell_power [lindex [sta::design_power $scene] 3]
set workload_power [expr {$cell_power + $stated_macro}]
puts [format "power: %.2f mW at the slow corner (cells %.2f mW, %d macros %.2f mW), parasitics from %s" \
  [expr {1e3 * $workload_power}] [expr {1e3 * $cell_power}] [dict size $macros] \
  [expr {1e3 * $stated_macro}] $parasitics]

set_pdnsim_net_voltage -net VDD -voltage $supply

# per rail: worst drop and the cell pin where it is
set failures 0
foreach net_name {VDD VSS} {
  set rail [string tolower $net_name]
  set voltage_path [file join $out_dir ${rail}_voltage.csv]
  utl::teeStringBegin
  set failed [catch {analyze_power_grid -net $net_name -vsrc [file join $out_dir ${rail}_sources.loc] \
    -voltage_file $voltage_path} message]
  set report [utl::teeStringEnd]
  if {$failed} {
    stop "analyze_power_grid on $net_name: $message"
  }
  if {![regexp {Worstcase IR drop:\s*(\S+)\s*V} $report -> solver_drop]
    || ![regexp {Total power\s*:\s*(\S+)\s*W} $report -> solver_power]} {
    stop "no result from analyze_power_grid on $net_name"
  }

  # The solver's sinks must add up to the workload, or some power never reached the grid.
  set power_error_pct [expr {100.0 * abs($solver_power - $workload_power) / $workload_power}]
  puts [format "solver power %s: %.2f mW against %.2f mW computed (%.2f%%, at most %.1f%%)" $net_name \
    [expr {1e3 * $solver_power}] [expr {1e3 * $workload_power}] $power_error_pct $total_tolerance_pct]
  if {$power_error_pct > $total_tolerance_pct} {
    stop [format "solver total power %.2f mW on %s differs from the workload's %.2f mW by %.2f%%" \
      [expr {1e3 * $solver_power}] $net_name [expr {1e3 * $workload_power}] $power_error_pct]
  }

  set worst -1.0
  set worst_at ""
  set voltage_file [open $voltage_path]
  gets $voltage_file
  while {[gets $voltage_file line] >= 0} {
    lassign [split $line ,] inst_name terminal layer x y node_voltage
    set drop [expr {$net_name eq "VDD" ? $supply - $node_voltage : $node_voltage}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at [format "(%.2f, %.2f) um, pin %s/%s" $x $y $inst_name $terminal]
    }
  }
  close $voltage_file

  # The solver prints three digits. The pin file has six and places the worst
  # drop at the mean position of the pin's shapes (a macro's centre).
  set drop [expr {max($worst, $solver_drop)}]
  set drop_mv [expr {1e3 * $drop * $power_scale}]
  set drop_pct [expr {100.0 * $drop * $power_scale / $supply}]
  set detail [format "%.2f mV, %.2f%% of %.2f V at %.2f x the workload power (%.2f mV, %.2f%% at 1.0 x), worst at %s, %d bumps; at most %.1f%%" \
    $drop_mv $drop_pct $supply $power_scale [expr {1e3 * $drop}] [expr {100.0 * $drop / $supply}] \
    $worst_at [dict get $bump_count $net_name] $limit_pct]
  if {$default_activity ne "" && $activity_path eq ""} {
    puts "ESTIMATE ir_drop_$net_name: $detail"
    incr failures
  } elseif {$drop_pct <= $limit_pct} {
    puts "PASS ir_drop_$net_name: $detail"
  } else {
    puts "FAIL ir_drop_$net_name: $detail"
    incr failures
  }
}

if {$activity_path eq ""} {
  puts "IR ESTIMATE: default activity, not a verdict"
} else {
  puts [expr {$failures ? "IR FAIL: $failures rails over the limit" : "IR PASS"}]
}
exit [expr {$failures ? 1 : 0}]
