# SLVT share, outline and utilization of swp_port on a floorplanned, placed or final database
#
# SWP_DB names the database (default 6_final.odb in the current folder) and
# SWP_FLOORPLAN_DB the floorplan stage (default 2_floorplan.odb beside it).
# Exits 1 on any failure.

set db_path [expr {[info exists ::env(SWP_DB)] ? $::env(SWP_DB) : "6_final.odb"}]
set floorplan_path [expr {[info exists ::env(SWP_FLOORPLAN_DB)] ? $::env(SWP_FLOORPLAN_DB) \
  : [file join [file dirname $db_path] 2_floorplan.odb]}]

# limits
set slvt_limit 28.0
set aspect_target 5.0
set aspect_tolerance 0.2
set utilization_target 52.0
set utilization_tolerance 2.0

set failures 0

proc verdict {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# Taps, fillers and decaps are physical only (LEF classes CORE WELLTAP and
# CORE SPACER in ASAP7). They are kept out of the SLVT count because the flow's
# filler list includes the SLVT fillers and decaps.
proc cell_kind {master} {
  if {[$master isBlock]} {
    return macro
  }
  set type [$master getType]
  set name [$master getName]
  if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type] || [string match TAPCELL* $name]} {
    return tap
  }
  if {$type in {CORE_SPACER CORE_ANTENNACELL} || [regexp {^(FILLER|DECAP)} $name]} {
    return filler
  }
  if {[string match CORE* $type]} {
    return cell
  }
  return other
}

# Counts and areas (um2) by kind, in the array named by result_name; slvt
# counts the logic cells whose master ends in _SL.
proc tally {block result_name} {
  upvar $result_name result
  set scale [$block getDbUnitsPerMicron]
  foreach kind {macro tap filler cell other slvt} {
    set result($kind,count) 0
    set result($kind,area) 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [cell_kind $master]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $scale / $scale}]
    incr result($kind,count)
    set result($kind,area) [expr {$result($kind,area) + $area}]
    if {$kind eq "cell" && [regexp {_SL$} [$master getName]]} {
      incr result(slvt,count)
      set result(slvt,area) [expr {$result(slvt,area) + $area}]
    }
  }
}

proc core_area {block} {
  set scale [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [expr {double([$core dx]) * [$core dy] / $scale / $scale}]
}

read_db $db_path
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
tally $block design
puts "database $db_path"

# SLVT share of the logic cells
set cells $design(cell,count)
set share [expr {$cells ? 100.0 * $design(slvt,count) / $cells : 0.0}]
verdict [expr {$cells > 0 && $share <= $slvt_limit}] slvt_share \
  [format "%.1f%% SLVT (%d of %d standard cells; %d taps and %d fillers and decaps left out; at most %.0f%%)" \
    $share $design(slvt,count) $cells $design(tap,count) $design(filler,count) $slvt_limit]

# outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {double([$core dx]) / $scale}]
set core_height [expr {double([$core dy]) / $scale}]
set die_width [expr {double([$die dx]) / $scale}]
set die_height [expr {double([$die dy]) / $scale}]
set aspect [expr {$core_height > 0 ? $core_width / $core_height : 0.0}]
verdict [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] outline \
  [format "core %.2f x %.2f um, %.3f:1 (%.0f:1 within %.1f); die %.2f x %.2f um, %.4f mm2" \
    $core_width $core_height $aspect $aspect_target $aspect_tolerance \
    $die_width $die_height [expr {$die_width * $die_height * 1e-6}]]

# utilization at the floorplan: cells, taps and macros over the core
if {[file exists $floorplan_path]} {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan_path
  set floorplan_block [[$floorplan_db getChip] getBlock]
  tally $floorplan_block floorplan
  set floorplan_used [expr {$floorplan(cell,area) + $floorplan(tap,area) + $floorplan(macro,area)}]
  set floorplan_core [core_area $floorplan_block]
  set utilization [expr {$floorplan_core > 0 ? 100.0 * $floorplan_used / $floorplan_core : 0.0}]
  verdict [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] utilization \
    [format "%.1f%% at the floorplan (%.0f um2 of cells and taps, %.0f um2 of %d macros, core %.0f um2; %.0f%% within %.0f points)" \
      $utilization [expr {$floorplan(cell,area) + $floorplan(tap,area)}] $floorplan(macro,area) \
      $floorplan(macro,count) $floorplan_core $utilization_target $utilization_tolerance]
} else {
  verdict 0 utilization "no floorplan database $floorplan_path"
}

# utilization of this database, without and with fillers and decaps
set design_core [core_area $block]
set used [expr {$design(cell,area) + $design(tap,area) + $design(macro,area)}]
if {$design_core > 0} {
  puts [format "this database: %.1f%% of the core without fillers (%d cells, %d taps, %d macros), %.1f%% with %d fillers and decaps" \
    [expr {100.0 * $used / $design_core}] $design(cell,count) $design(tap,count) $design(macro,count) \
    [expr {100.0 * ($used + $design(filler,area)) / $design_core}] $design(filler,count)]
}
if {$design(other,count) > 0} {
  puts "this database: $design(other,count) instances of other classes left out"
}

puts [expr {$failures ? "TARGETS FAIL: $failures failures" : "TARGETS PASS"}]
exit [expr {$failures ? 1 : 0}]
