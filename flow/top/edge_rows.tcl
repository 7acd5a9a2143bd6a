# Rows beside the outer lanes' ports
# The lanes stand 2 um from the west and east die edges, and the 1 um row
# halo left rows there only 9 sites wide. The outer lanes' port buffers and
# hold cells then stood in the north and south edge rows, up to 81 um from
# their ports (top-route-5). Beside those edges the rows run to two sites from
# the lane instead, with the endcaps moved to the new row ends.
set block [ord::get_db_block]
set core [$block getCoreArea]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set reach [expr {3 * [$block getDbUnitsPerMicron]}]

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "aligner_lane"} { lappend lanes [$inst getBBox] }
}

set taps [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} { dict lappend taps [lindex [$inst getLocation] 1] $inst }
}

set widened 0
foreach lane $lanes {
  set west [expr {[$lane xMin] - [$core xMin] < $reach}]
  set east [expr {[$core xMax] - [$lane xMax] < $reach}]
  if {!$west && !$east} continue

  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [$lane yMin] || [$box yMax] > [$lane yMax]} continue
    if {$west && [$box xMin] == [$core xMin] && [$box xMax] <= [$lane xMin]} {
      set start [$box xMin]
      set count [expr {([$lane xMin] - 2 * $site_width - $start) / $site_width}]
    } elseif {$east && [$box xMax] == [$core xMax] && [$box xMin] >= [$lane xMax]} {
      set offset [expr {[$lane xMax] + 2 * $site_width - [$core xMin]}]
      set start [expr {[$core xMin] + (($offset + $site_width - 1) / $site_width) * $site_width}]
      set count [expr {([$core xMax] - $start) / $site_width}]
    } else {
      continue
    }

    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set kept {}
    foreach tap [expr {[dict exists $taps $y] ? [dict get $taps $y] : {}}] {
      set tap_x [lindex [$tap getLocation] 0]
      if {$tap_x >= [$box xMin] && $tap_x < [$box xMax]} {
        odb::dbInst_destroy $tap
      } else {
        lappend kept $tap
      }
    }
    dict set taps $y $kept
    odb::dbRow_destroy $row
    set row [odb::dbRow_create $block $name $site $start $y $orient HORIZONTAL $count $site_width]

    set end [expr {$start + $count * $site_width - [$tap_master getWidth]}]
    foreach {side x} [list Left $start Right $end] {
      set tap [odb::dbInst_create $block $tap_master PHY_EDGE_${name}_$side]
      $tap setOrient $orient
      $tap setLocation $x $y
      $tap setPlacementStatus LOCKED
    }
    incr widened
  }
}
if {!$widened} { error "edge_rows: no row beside an outer lane" }
puts "edge_rows: $widened rows beside the outer lanes run to two sites from the lane"
