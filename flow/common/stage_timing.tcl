# Stage summary at one corner (STAGE_CORNER, slow by default)
# One corner in the session, so no clock takes its latency from another.
# Run through 'make lane-timing', which gives STAGE_ODB, STAGE_SDC,
# STAGE_SPEF (used if it exists) and the ORFS environment.
set corner [expr {[info exists ::env(STAGE_CORNER)] ? $::env(STAGE_CORNER) : "slow"}]
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
read_db $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(STAGE_SPEF)] && [file exists $::env(STAGE_SPEF)]} {
  read_spef $::env(STAGE_SPEF)
} else {
  estimate_parasitics -placement
}
if {[info exists ::env(STAGE_PROPAGATED)] && $::env(STAGE_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

# Register clock arrivals
if {[info exists ::env(STAGE_PROPAGATED)] && $::env(STAGE_PROPAGATED)} {
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure $clock] name pins means
    set arrivals [lmap {pin corners} $pins { sta::time_sta_ui [lindex $corners 1] }]
    set arrivals [lsort -real $arrivals]
    puts [format "stage_timing: %s arrives at %d registers from %.1f to %.1f ps, mean %.1f" \
      $name [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
      [sta::time_sta_ui [lindex $means 1]]]
  }
}

# Slack for each clock
set clocks [lmap clock [all_clocks] { get_name $clock }]
foreach clock $clocks {
  foreach side {max min} {
    set worst($clock,$side) 1e30
    set total($clock,$side) 0
    set failing($clock,$side) 0
  }
}
foreach side {max min} {
  foreach pin [sta::endpoints] {
    foreach clock $clocks {
      set slack [sta::endpoint_slack $pin $clock $side]
      if {$slack > 1e20} continue
      if {$slack < $worst($clock,$side)} { set worst($clock,$side) $slack }
      if {$slack < 0} {
        set total($clock,$side) [expr {$total($clock,$side) + $slack}]
        incr failing($clock,$side)
      }
    }
  }
}
puts "stage_timing: $corner corner"
puts "stage_timing: clock      setup WNS  setup TNS  failing   hold WNS   hold TNS  failing (ps)"
foreach clock $clocks {
  puts [format "stage_timing: %-9s %10.1f %10.1f %8d %10.1f %10.1f %8d" $clock \
    $worst($clock,max) $total($clock,max) $failing($clock,max) \
    $worst($clock,min) $total($clock,min) $failing($clock,min)]
}

# Cells, area and flavours
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($micron * $micron)}]
puts [format "stage_timing: %d cells, %.0f um2, %.1f%% of the core, SLVT %.1f%% of cells" \
  $cells $area [expr {100 * $area / $core_area}] [expr {100.0 * $slvt / $cells}]]

# Failing paths grouped by register bank, to point at the RTL
set groups [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max 0] {
  set ends {}
  foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
    set name [get_full_name $point]
    regsub {\$.*} $name {} name
    regsub -all {\[[0-9]+\]} $name {[*]} name
    lappend ends $name
  }
  set key [join $ends " -> "]
  if {![dict exists $groups $key]} {
    dict set groups $key [list [get_property $path slack] 0]
  }
  dict set groups $key [list [lindex [dict get $groups $key] 0] \
    [expr {[lindex [dict get $groups $key] 1] + 1}]]
}
puts "stage_timing: worst slack (ps), endpoints, from -> to"
dict for {key value} $groups {
  puts [format "stage_timing: %8.1f %5d  %s" {*}$value $key]
}

report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -digits 1
