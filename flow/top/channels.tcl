# Plain channels: routing and repeaters only
# Soft blockages keep the global placer's logic in the pin channels, while buffering and legalization
# may still put repeaters in the plain channels.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# Rows of macros, from the bottom up
set rows {}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $macros] {
  set box [$inst getBBox]
  if {[llength $rows] && [$box yMin] < [lindex $rows end 1]} {
    lset rows end 1 [expr {max([lindex $rows end 1], [$box yMax])}]
    lset rows end 2 [concat [lindex $rows end 2] $inst]
  } else {
    lappend rows [list [$box yMin] [$box yMax] [list $inst]]
  }
}

# Channels between the rows, across the die
foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
  odb::dbBlockage_create $block [$die xMin] [lindex $lower 1] [$die xMax] [lindex $upper 0]
}

# Channels inside a row: between lanes, and between bank slots. A gap with a mirrored bank on its left and
# an unmirrored one on its right is a pin channel and stays open.
foreach row $rows {
  lassign $row row_bottom row_top row_macros
  set row_macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row_macros]
  foreach left [lrange $row_macros 0 end-1] right [lrange $row_macros 1 end] {
    set gap_left [[$left getBBox] xMax]
    set gap_right [[$right getBBox] xMin]
    if {$gap_right <= $gap_left} continue
    if {[$left getOrient] eq "MY" && [$right getOrient] eq "R0" && [[$left getMaster] getName] eq "fakeram_256x64"} continue
    odb::dbBlockage_create $block $gap_left $row_bottom $gap_right $row_top
  }
}

set count 0
foreach blockage [$block getBlockages] {
  $blockage setSoft
  incr count
}
puts "Plain channels: $count soft placement blockages"

