# Floorplans the tile again at 5:1 with the core 5% shorter and 5% shallower,
# which raises the utilization from 52% to about 58%.
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set width [expr {0.95 * [$core dx] / $scale}]
set height [expr {0.95 * [$core dy] / $scale}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 4}] [expr {$height + 4}]] \
  -core_area [list 2 2 [expr {$width + 2}] [expr {$height + 2}]]
