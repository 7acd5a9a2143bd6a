# Lane outline from the synthesized area
# The die must stay 2:1 with two rows of four lanes, 12 um channels, a 2 um
# margin and two rows of 42 um banks between the lane rows. Width 4w + 40
# equal to twice the height 2(2h + 124) gives a lane width of its height plus
# 52 um. The height is then the one at which the synthesized cells fill
# LANE_UTILIZATION of the core.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
}

set row 0.27
set site 0.054
set margin $::env(LANE_CORE_MARGIN)
set excess $::env(LANE_WIDTH_EXCESS)
set core_area [expr {$cell_area / ($::env(LANE_UTILIZATION) / 100.0)}]
set core_height [expr {(-$excess + sqrt($excess * $excess + 4 * $core_area)) / 2}]
set height [expr {round($core_height / $row) * $row + 2 * $margin}]
set width [expr {round(($height + $excess) / $site) * $site}]

set core_width [expr {$width - 2 * $margin}]
set core_height [expr {$height - 2 * $margin}]
puts [format "outline: %.0f um2 of cells, die %g x %g um, %.1f%% of a %.0f um2 core" \
  $cell_area $width $height [expr {100 * $cell_area / ($core_width * $core_height)}] \
  [expr {$core_width * $core_height}]]

set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
