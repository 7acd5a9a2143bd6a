# Port timing of the top through its own hand-off views, against the flat reading
#
# Run with tclsh, this file starts the sta sessions and compares their port
# slacks. Each session sources it again with TOP_VIEWS_SESSION set to flat
# or view.
if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) /opt/orfs/flow }
source [file join [file dirname [info script]] design.tcl]

# Port groups and the check read at each corner
set port_groups {rx_ input fft_ output ahb_ input ahb_ output}
set corner_checks {SS setup FF hold}
set corner_views {SS slow FF fast}

# Worst slack of every port of the groups, or none where no check reaches it.
# The finder gives the worst path and its slack in seconds.
proc write_port_slacks {channel side finder} {
  foreach {group direction} $::port_groups {
    foreach port [get_ports -quiet $group* -filter "direction == $direction"] {
      lassign [{*}$finder $side [expr {$direction eq "input" ? "-from" : "-to"}] $port] seconds path
      if {$path eq ""} {
        set slack none
        set far_end -
      } else {
        set slack [ps $seconds]
        set far_end [get_full_name [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]]
      }
      puts $channel [join [list PORT $group $direction [get_full_name $port] $slack $far_end] \t]
    }
  }
}

# Flat session
proc read_flat {} {
  read_layout
  read_mode
  set channel [open $::env(TOP_VIEWS_TSV) w]

  # The clock arrival at each budget's reference register, for the views
  set clocks {}
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock label
    if {$clock in $clocks} { error "the SDC counts the $clock budgets from more than one register" }
    lappend clocks $clock
    set pin $::clock_arrival::chosen($key)
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    puts $channel [join [list REFERENCE $clock $label $late $early] \t]
  }
  if {![llength $clocks]} { error "the SDC counts no port budget from a register" }

  write_port_slacks $channel $::env(TOP_VIEWS_SIDE) flat_worst
  close $channel
}

proc flat_worst {side filter port} {
  set path [worst_path $side $filter $port]
  return [list [expr {$path eq "" ? "" : [$path slack]}] $path]
}

# View session
# The wrapper has the top's ports and one instance of the view. Its netlist
# is written from the port declarations of the top's own netlist.
proc write_wrapper {design netlist path} {
  set source [open [input_file $netlist "netlist"]]
  set declarations {}
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend declarations $direction [string trim $range] $name
    } elseif {[llength $declarations] && [string trim $line] ne ""} {
      break
    }
  }
  close $source
  if {![llength $declarations]} { error "no port declarations in $netlist" }

  set names {}
  set connections {}
  foreach {direction range name} $declarations {
    lappend names $name
    lappend connections ".$name\($name\)"
  }
  set wrapper [open $path w]
  puts $wrapper "module top_views_wrapper ([join $names {, }]);"
  foreach {direction range name} $declarations {
    puts $wrapper "  $direction [expr {$range eq "" ? "" : "$range "}]$name;"
  }
  puts $wrapper "  $design u_top ([join $connections {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
}

proc read_references {path} {
  set references [dict create]
  set source [open [input_file $path "flat reading"]]
  while {[gets $source line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "REFERENCE"} continue
    lassign $fields - clock pin late early
    if {[llength $fields] != 5 || ![string is double -strict $late] || ![string is double -strict $early]} {
      error "unparsed line in $path: $line"
    }
    dict set references $clock [dict create max $late min $early]
  }
  close $source
  if {![dict size $references]} { error "$path has no reference register" }
  return $references
}

# The SDC counts every port budget from the clock arrival at a reference
# register (at_mean_arrival). In the wrapper the only candidate is the
# view's own clock pin, reached through the port driver alone, so that pin
# is dropped and the arrival that the flat reading found at the same corner
# is added to the delay instead, late for -max and early for -min.
proc with_reference {words sign} {
  set at [lsearch -exact $words -clock]
  if {$at < 0} { error "port budget without a clock: $words" }
  set clock [lindex $words $at+1]
  set at [lsearch -exact $words -reference_pin]
  if {$at >= 0} { set words [lreplace $words $at $at+1] }
  if {![dict exists $::references $clock]} { error "the flat reading has no reference register for $clock" }
  set sides {}
  foreach side {max min} {
    if {"-$side" in $words} { lappend sides $side }
  }
  if {[llength $sides] != 1} { error "port budget on $clock names neither or both of -max and -min: $words" }
  set shift [expr {$sign * [dict get $::references $clock $sides]}]
  lset words end-1 [expr {[lindex $words end-1] + $shift}]
  foreach port [lindex $words end] { dict set ::shifts [get_full_name $port] $sides $shift }
  return $words
}

# Every set_max_delay bound of the SDC (resets, bus crossings) ignores clock
# latency, so on such a path the flat timer drops the reference register's
# arrival from the budget, and the shift added to a budget at either end is
# taken off again. Each end is searched for, because that can change which
# path is worst.
proc view_worst {side filter port} {
  set worst ""
  set slack ""
  foreach path [find_timing_paths $filter $port -path_delay $side -group_path_count 100 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint] {
    set seconds [$path slack]
    if {[$path is_path_delay]} {
      foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
        set name [get_full_name $end]
        if {[dict exists $::shifts $name $side]} { set seconds [expr {$seconds + [dict get $::shifts $name $side] * 1e-12}] }
      }
    }
    if {$worst eq "" || $seconds < $slack} {
      set worst $path
      set slack $seconds
    }
  }
  return [list $slack $worst]
}

proc read_view {} {
  read_corner_libraries $::env(TIMING_CORNER)
  read_liberty [input_file $::env(TOP_VIEWS_LIB) "view"]
  read_verilog [input_file $::env(TOP_VIEWS_WRAPPER) "wrapper netlist"]
  if {![link_design top_views_wrapper]} { error "the wrapper does not link to the view" }
  check_leaf_cells
  set ::references [read_references $::env(TOP_VIEWS_FLAT)]
  set ::shifts [dict create]

  # The divided clocks are defined on the divider's pins, which lie inside
  # the view. Every arc of the view is related to a clock port, so the SDC's
  # generated clocks are left out and their settings find no clock.
  proc ::create_generated_clock {args} {}
  rename ::set_input_delay ::sdc_set_input_delay
  proc ::set_input_delay {args} { ::sdc_set_input_delay {*}[with_reference $args 1] }
  rename ::set_output_delay ::sdc_set_output_delay
  proc ::set_output_delay {args} { ::sdc_set_output_delay {*}[with_reference $args -1] }

  set ::clock_tree_built 1
  source [input_file $::env(TIMING_SDC) "SDC"]
  if {![llength [all_clocks]]} { error "$::env(TIMING_SDC) defines no clock" }

  set channel [open $::env(TOP_VIEWS_TSV) w]
  write_port_slacks $channel $::env(TOP_VIEWS_SIDE) view_worst
  close $channel
}

if {[info exists ::env(TOP_VIEWS_SESSION)]} {
  if {[catch {
    if {$::env(TOP_VIEWS_SESSION) eq "flat"} { read_flat } else { read_view }
  } message]} {
    puts "FAIL: $message"
    exit 1
  }
  puts "PASS $::env(TOP_VIEWS_SESSION) reading at $::env(TIMING_CORNER) written"
  exit 0
}

# Driver
proc usage {} {
  puts stderr "usage: tclsh top_views.tcl --design NAME --netlist FILE --spef CORNER=FILE... --lane-netlist FILE"
  puts stderr "       --lane-spef CORNER=FILE... --sdc func=FILE --views DIR --out DIR"
  puts stderr "       \[--margin PS\] \[--jobs N\] \[--flat DIR\] \[--lower-rx-setup PS\]"
  exit 2
}

set options [dict create design "" netlist "" lane_netlist "" views "" out "" margin 3 jobs 2 flat "" lower_rx_setup 0]
set spef [dict create]
set lane_spef [dict create]
set sdc [dict create]
if {[llength $argv] % 2} usage
foreach {flag value} $argv {
  set name [string map {- _} [string range $flag 2 end]]
  switch -- $flag {
    --spef - --lane-spef - --sdc {
      if {![regexp {^([^=]+)=(.*)$} $value -> key path]} usage
      dict set $name $key $path
    }
    --clocks {}
    default {
      if {![string match --* $flag] || ![dict exists $options $name]} usage
      dict set options $name $value
    }
  }
}
dict with options {}
if {$design eq "" || $views eq "" || $out eq ""} usage
foreach value [list $margin $jobs $lower_rx_setup] {
  if {![string is double -strict $value]} usage
}
file mkdir $out
set script [file normalize [info script]]

# Inputs, before sta spends minutes on the flat design
set problems {}
proc need {what path} {
  if {$path eq "" || ![file isfile $path] || [file size $path] == 0} {
    lappend ::problems "$what [expr {$path eq "" ? "(none given)" : $path}] is missing or empty"
  }
}
need "SDC (func)" [expr {[dict exists $sdc func] ? [dict get $sdc func] : ""}]
need netlist $netlist
foreach {corner check} $corner_checks {
  need "view ($corner)" [file join $views ${design}_[dict get $corner_views $corner].lib]
  if {$flat eq ""} {
    need "parasitics ($corner)" [expr {[dict exists $spef $corner] ? [dict get $spef $corner] : ""}]
    need "lane netlist" $lane_netlist
    need "lane parasitics ($corner)" [expr {[dict exists $lane_spef $corner] ? [dict get $lane_spef $corner] : ""}]
  } else {
    need "flat reading ($corner)" [file join $flat flat_$corner.tsv]
  }
}
if {[llength $problems]} {
  foreach problem [lsort -unique $problems] { puts "FAIL: $problem" }
  puts "top_views: FAILED"
  exit 1
}

# Bad view for the self-test: the slow view with every rx_ setup check
# lowered, which reads that much optimistic
proc lower_rx_setup {source target picoseconds} {
  set input [open $source]
  set output [open $target w]
  set pin ""
  set type ""
  set changed 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*pin \("?([^")]+)"?\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*timing \(\) \{} $line]} {
      set type ""
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> name]} {
      set type $name
    } elseif {$type eq "setup_rising" && [string match rx_* $pin]
              && [regexp {^(\s*values \()(.*)(\);)$} $line -> head rows tail]} {
      set shifted ""
      set start 0
      foreach match [regexp -all -indices -inline -- {-?\d+\.\d+} $rows] {
        lassign $match first last
        append shifted [string range $rows $start $first-1] \
          [format %.4f [expr {[string range $rows $first $last] - $picoseconds}]]
        set start [expr {$last + 1}]
      }
      set line $head$shifted[string range $rows $start end]$tail
      incr changed
    }
    puts $output $line
  }
  close $input
  close $output
  if {!$changed} { error "no rx_ setup check in $source" }
  return $changed
}

set view_files [dict create]
foreach {corner check} $corner_checks {
  dict set view_files $corner [file join $views ${design}_[dict get $corner_views $corner].lib]
}
if {$lower_rx_setup != 0} {
  set lowered [file join $out ${design}_slow_lowered.lib]
  if {[catch { lower_rx_setup [dict get $view_files SS] $lowered $lower_rx_setup } tables]} {
    puts "FAIL: $tables"
    puts "top_views: FAILED"
    exit 1
  }
  puts "rx_ setup checks lowered by $lower_rx_setup ps in $tables tables of $lowered"
  dict set view_files SS $lowered
}

# Sessions, at most jobs at a time, each single-threaded
proc session_output {channel log name} {
  if {[gets $channel line] >= 0} {
    puts $log $line
    return
  }
  if {![eof $channel]} return
  fconfigure $channel -blocking 1
  dict set ::session_codes $name [catch {close $channel}]
  close $log
  incr ::running -1
}

proc run_sessions {sessions} {
  set ::running 0
  foreach {name settings} $sessions {
    while {$::running >= $::jobs} { vwait ::running }
    set channel [open |[list env {*}$settings sta -no_splash -threads 1 -exit $::script 2>@1] r]
    fconfigure $channel -blocking 0
    fileevent $channel readable [list session_output $channel [open [file join $::out $name.log] w] $name]
    incr ::running
  }
  while {$::running > 0} { vwait ::running }
}

proc session_settings {kind corner} {
  set side [expr {[dict get $::corner_checks $corner] eq "setup" ? "max" : "min"}]
  set settings [list TOP_VIEWS_SESSION=$kind TOP_VIEWS_SIDE=$side TOP_VIEWS_TSV=[file join $::out ${kind}_$corner.tsv] \
    TIMING_DESIGN=$::design TIMING_NETLIST=$::netlist TIMING_CORNER=$corner TIMING_MODE=func \
    TIMING_SDC=[dict get $::sdc func] FLOW_HOME=$::env(FLOW_HOME)]
  if {$kind eq "flat"} {
    lappend settings TIMING_SPEF=[dict get $::spef $corner] TIMING_LANE_NETLIST=$::lane_netlist \
      TIMING_LANE_SPEF=[dict get $::lane_spef $corner]
  } else {
    set flat_dir [expr {$::flat eq "" ? $::out : $::flat}]
    lappend settings TOP_VIEWS_LIB=[dict get $::view_files $corner] TOP_VIEWS_FLAT=[file join $flat_dir flat_$corner.tsv] \
      TOP_VIEWS_WRAPPER=[file join $::out wrapper.v]
  }
  return $settings
}

set session_codes [dict create]
if {[catch { write_wrapper $design $netlist [file join $out wrapper.v] } message]} {
  puts "FAIL: $message"
  puts "top_views: FAILED"
  exit 1
}
set kinds [expr {$flat eq "" ? {flat view} : {view}}]
foreach kind $kinds {
  set sessions {}
  foreach {corner check} $corner_checks {
    lappend sessions ${kind}_$corner [session_settings $kind $corner]
  }
  run_sessions $sessions
}

# Port slacks of each session
set failures {}
proc read_slacks {path} {
  set name [file rootname [file tail $path]]
  set log [input_file [file rootname $path].log "session log"]
  set channel [open $log]
  set verdict [lindex [lsearch -all -inline -regexp [split [read $channel] \n] {^(PASS|FAIL)}] end]
  close $channel
  set code [expr {[dict exists $::session_codes $name] ? [dict get $::session_codes $name] : 0}]
  if {$code || ![string match PASS* $verdict]} {
    error "$name stopped: [expr {$verdict eq "" ? "no verdict, see $log" : $verdict}]"
  }
  set slacks [dict create]
  set source [open [input_file $path "port slacks"]]
  while {[gets $source line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "REFERENCE"} continue
    lassign $fields kind group direction port slack far_end
    if {$kind ne "PORT" || [llength $fields] != 6 || !($slack eq "none" || [string is double -strict $slack])} {
      error "unparsed line in $path: $line"
    }
    dict set slacks [list $group $direction] $port [list $slack $far_end]
  }
  close $source
  return $slacks
}

set rows {}
set ports {}
set notes {}
foreach {corner check} $corner_checks {
  set flat_dir [expr {$flat eq "" ? $out : $flat}]
  if {[catch {
    set flat_slacks [read_slacks [file join $flat_dir flat_$corner.tsv]]
    set view_slacks [read_slacks [file join $out view_$corner.tsv]]
  } message]} {
    lappend failures "$corner: $message"
    foreach {group direction} $port_groups {
      lappend rows [list $group ${direction}s $check $corner - - - - - FAIL]
    }
    continue
  }

  foreach {group direction} $port_groups {
    set key [list $group $direction]
    set flat_ports [expr {[dict exists $flat_slacks $key] ? [dict get $flat_slacks $key] : {}}]
    set view_ports [expr {[dict exists $view_slacks $key] ? [dict get $view_slacks $key] : {}}]
    set label "$group ${direction}s $check at $corner"
    set compared 0
    set optimistic {}
    set one_sided 0
    set unchecked {}
    set worst_flat ""
    set worst_view ""
    set least ""
    set most ""
    foreach port [lsort -dictionary [dict keys [dict merge $flat_ports $view_ports]]] {
      lassign [expr {[dict exists $flat_ports $port] ? [dict get $flat_ports $port] : {absent -}}] flat_slack flat_end
      lassign [expr {[dict exists $view_ports $port] ? [dict get $view_ports $port] : {absent -}}] view_slack
      if {"absent" in [list $flat_slack $view_slack]} {
        lappend failures "$label: $port is a port of the [expr {$flat_slack eq "absent" ? "view" : "flat design"}] alone"
        incr one_sided
        continue
      }
      if {$flat_slack eq "none" && $view_slack eq "none"} {
        lappend unchecked $port
        continue
      }
      if {"none" in [list $flat_slack $view_slack]} {
        lappend failures "$label: $port has a slack [expr {$flat_slack eq "none" ? "through the view" : "flat"}] alone"
        incr one_sided
        continue
      }
      set difference [format %.1f [expr {$view_slack - $flat_slack}]]
      lappend ports [list $corner $check $group $direction $port $flat_slack $view_slack $difference $flat_end]
      incr compared
      if {$worst_flat eq "" || $flat_slack < $worst_flat} { set worst_flat $flat_slack }
      if {$worst_view eq "" || $view_slack < $worst_view} { set worst_view $view_slack }
      if {$least eq "" || $difference < $least} { set least $difference }
      if {$most eq "" || $difference > $most} { set most $difference }
      if {$difference > $margin} { lappend optimistic [list $port $difference] }
    }

    set result [expr {$one_sided ? "FAIL" : "PASS"}]
    if {!$compared} {
      lappend failures "$label: no port compared"
      set result FAIL
    }
    if {[llength $optimistic]} {
      lassign [lindex [lsort -real -decreasing -index 1 $optimistic] 0] port difference
      lappend failures "$label: [llength $optimistic] of $compared ports read more than $margin ps\
        better through the view, up to $difference ps ($port)"
      set result FAIL
    }
    foreach value {worst_flat worst_view least most} {
      if {[set $value] eq ""} { set $value - }
    }
    lappend rows [list $group ${direction}s $check $corner $compared $worst_flat $worst_view $least $most $result]
    if {[llength $unchecked]} { lappend notes "$label, no check either way: [join $unchecked {, }]" }
  }
}

# Reports
set table [open [file join $out top_views.tsv] w]
puts $table [join {corner check group direction port flat view view_minus_flat flat_far_end} \t]
foreach port $ports { puts $table [join $port \t] }
close $table

set report [open [file join $out top_views.txt] w]
puts $report "Views of $design in $views against the flat reading, mode func (ps)"
puts $report "A port fails where its view slack is more than $margin ps above the flat one."
if {$lower_rx_setup != 0} { puts $report "The slow view's rx_ setup checks are lowered by $lower_rx_setup ps." }
puts $report ""
write_table $report {Group Ports Check Corner Compared "Worst flat" "Worst view" "View-flat min" "View-flat max" Result} $rows
if {[llength $notes]} {
  puts $report ""
  foreach note $notes { puts $report $note }
}
if {[llength $failures]} {
  puts $report ""
  foreach failure $failures { puts $report "FAIL $failure" }
}
close $report

puts [string trimright [read [set channel [open [file join $out top_views.txt]]]]]
close $channel
if {[llength $failures]} {
  puts "top_views: FAILED"
  exit 1
}
puts "top_views: passed"
