# Clock root
# The divider, the clock muxes and the reset sequencer go to a strip of 16 rows at the band end of the pin
# channel nearest the die centre, so that every tree starts there. Of the four channels about equally near,
# the one toward the clk_core pin at the southwest corner is taken. The placer's fences count the banks
# into any region's free area, so the cells are moved after global placement instead, and legalized with
# the rest.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Pin channels: a mirrored bank on the west, an unmirrored one on the east, in the same row
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} { lappend banks $inst }
}
set pin_channels {}
foreach left $banks {
  if {[$left getOrient] ne "MY"} continue
  set box [$left getBBox]
  foreach right $banks {
    set other [$right getBBox]
    if {[$right getOrient] ne "R0" || [$other yMin] != [$box yMin] || [$other xMin] <= [$box xMax]} continue
    if {[$other xMin] - [$box xMax] > round($::env(TOP_PIN_CHANNEL) * $dbu) + $dbu} continue
    set x1 [$box xMax]
    set x2 [$other xMin]
    set distance [expr {round((abs(($x1 + $x2) / 2 - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)) / $dbu)}]
    lappend pin_channels [list $distance [expr {$x1 + [$box yMin]}] $x1 [$box yMin] $x2 [$box yMax]]
  }
}
lassign [lindex [lsort -integer -index 0 [lsort -integer -index 1 $pin_channels]] 0] - - x1 y1 x2 y2
if {$y1 > $centre_y} {
  set y2 [expr {$y1 + 16 * $row_height}]
} else {
  set y1 [expr {$y2 - 16 * $row_height}]
}

# The rows inside the channel stop at the banks' keep-out
set west $x2
set east $x1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $y1 && [$box yMax] <= $y2 && [$box xMin] < $x2 && [$box xMax] > $x1} {
    set west [expr {min($west, max([$box xMin], $x1))}]
    set east [expr {max($east, min([$box xMax], $x2))}]
  }
}
set x1 $west
set x2 $east

# Spread the cells evenly over the strip, row by row
set cells {}
foreach inst [$block getInsts] {
  if {[string match u_clock_reset/* [$inst getName]] && ![$inst isFixed]} { lappend cells $inst }
}
set per_row [expr {int(ceil([llength $cells] / 16.0))}]
set step [expr {($x2 - $x1) / $per_row}]
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells] {
  $inst setLocation [expr {$x1 + ($index % $per_row) * $step}] [expr {$y1 + ($index / $per_row) * $row_height}]
  $inst setPlacementStatus PLACED
  incr index
}
puts "Clock root: [llength $cells] cells moved to ([expr {$x1 / double($dbu)}], [expr {$y1 / double($dbu)}])"
