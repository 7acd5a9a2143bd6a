# Lanes and banks, placed from the data flow
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
set margin $::env(TOP_MARGIN)
set channel $::env(TOP_CHANNEL)
set pin_channel $::env(TOP_PIN_CHANNEL)

set lanes {}
set banks {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    aligner_lane {
      regexp {g_lane\\?\[(\d+)\\?\]} $name -> lane
      dict set lanes $lane $inst
    }
    fakeram_256x64 {
      regexp {g_lane\\?\[(\d+)\\?\]\.g_bank\\?\[(\d+)\\?\]} $name -> lane bank
      dict set banks $lane $bank $inst
    }
  }
}
if {[dict size $lanes] != 8 || [llength [dict keys $banks]] != 8} {
  error "expected 8 lanes with 4 banks each, found [dict size $lanes] lanes and banks for [llength [dict keys $banks]]"
}

set lane_master [[dict get $lanes 0] getMaster]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set bank_master [[dict get $banks 0 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# place_macro puts the pins on track by rounding a location up. Each macro is therefore placed from its
# placed neighbour, columns from the east edge and rows from the north edge, so that no channel grows past
# its width.
proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# North lanes 0-3, west to east, in R0 so that their south edge faces the bank band
set x [expr {$die_width - $margin - $lane_width}]
set y [expr {$die_height - $margin - $lane_height}]
for {set column 3} {$column >= 0} {incr column -1} {
  lassign [place_at [dict get $lanes $column] $x $y R0] lane_x($column) north_lane_y
  set x [expr {$lane_x($column) - $channel - $lane_width}]
}

# Bank rows: each lane's four banks beside it, as two facing pairs around a pin channel.
# Banks 0 and 1 serve carrier 0, banks 2 and 3 carrier 1. The left bank of a pair is mirrored so that its
# pins, on the left edge in R0, face the channel.
set pair_width [expr {2 * $bank_width + $pin_channel}]
set y [expr {$north_lane_y - $channel - $bank_height}]
foreach lanes_in_row {{0 1 2 3} {4 5 6 7}} {
  set row_y {}
  foreach lane $lanes_in_row {
    set centre [expr {$lane_x([expr {$lane % 4}]) + $lane_width / 2}]
    dict for {bank inst} [dict get $banks $lane] {
      set pair_x [expr {$centre - $pair_width + ($bank / 2) * $pair_width}]
      if {$bank % 2 == 0} {
        lassign [place_at $inst $pair_x $y MY] - placed_y
      } else {
        lassign [place_at $inst [expr {$pair_x + $bank_width + $pin_channel}] $y R0] - placed_y
      }
      lappend row_y $placed_y
    }
  }
  set y [expr {[tcl::mathfunc::min {*}$row_y] - $channel - $bank_height}]
}

# South lanes 4-7, in MX so that their north edge faces the bank band
set y [expr {$y + $bank_height - $lane_height}]
for {set column 0} {$column < 4} {incr column} {
  place_at [dict get $lanes [expr {$column + 4}]] $lane_x($column) $y MX
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
