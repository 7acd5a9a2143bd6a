# Lane outline, held fixed since RTL freeze
# The outline was derived in the plan from the synthesized area at 58%
# starting utilization. It stays put from then on, so that the lane's pins and
# the die do not move with small changes of the synthesized area.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
}

lassign $::env(LANE_OUTLINE) width height
set margin $::env(LANE_CORE_MARGIN)
set core_width [expr {$width - 2 * $margin}]
set core_height [expr {$height - 2 * $margin}]
puts [format "outline: %.0f um2 of cells, die %g x %g um, %.1f%% of a %.0f um2 core" \
  $cell_area $width $height [expr {100 * $cell_area / ($core_width * $core_height)}] \
  [expr {$core_width * $core_height}]]

set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
