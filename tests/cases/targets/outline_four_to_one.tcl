# Floorplans the tile again at 4:1 with the same core area and the same 2 um margin.
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set area [expr {double([$core dx]) * [$core dy] / $scale / $scale}]
set height [expr {sqrt($area / 4.0)}]
set width [expr {4.0 * $height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 4}] [expr {$height + 4}]] \
  -core_area [list 2 2 [expr {$width + 2}] [expr {$height + 2}]]
