# Every register clock pin takes a rising clock edge in the mode that MODE_SDC gives
source [file join [file dirname [info script]] design.tcl]

read_corner_libraries SS
foreach netlist $::env(MODE_NETLISTS) {
  read_verilog [input_file $netlist "netlist"]
}
if {![link_design $::env(MODE_DESIGN)]} { error "$::env(MODE_DESIGN) does not link" }
check_leaf_cells
read_sdc [input_file $::env(MODE_SDC) "SDC"]

# A clock gate whose SE is held at 1 passes no rising edge in the timer, so
# the pins behind it have a clock but an infinite rising arrival.
set total 0
set unclocked {}
set unreached {}
foreach pin [all_registers -clock_pins] {
  incr total
  set pin_clocks [get_property $pin clocks]
  if {$pin_clocks in {"" NULL}} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set early [sta::time_ui_sta [get_property $pin arrival_min_rise]]
  set late [sta::time_ui_sta [get_property $pin arrival_max_rise]]
  if {abs($early) > 1e-6 || abs($late) > 1e-6} {
    lappend unreached [get_full_name $pin]
  }
}

set mode [file rootname [file tail $::env(MODE_SDC)]]
puts "mode_clocks: $mode, $total register clock pins, [llength $unclocked] without a clock, [llength $unreached] without a rising edge"
foreach pin [lrange [concat $unclocked $unreached] 0 9] {
  puts "  $pin"
}
if {$total == 0} { error "mode_clocks: no register clock pins in $::env(MODE_DESIGN)" }
if {[llength $unclocked] || [llength $unreached]} {
  puts "MODE CLOCKS FAIL $mode"
  exit 1
}
puts "MODE CLOCKS PASS $mode"
