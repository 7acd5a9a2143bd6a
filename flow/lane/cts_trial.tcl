# Clock tree trial on the placed lane
# Builds the tree on 3_place.odb with the arguments in CTS_TRIAL_ARGS, after
# putting every clock gate on the master CTS_TRIAL_GATE where that is set,
# and prints each clock's register arrivals at the loaded corner on
# placement parasitics. With CTS_TRIAL_NO_DELAY set, the tree builder's
# latency-balancing buffers (delaybuf_*) are taken out again first. Nothing
# is written back: the trials of run lane-cts-2 compare trees, not layouts.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]
repair_clock_inverters
if {[info exists ::env(CTS_TRIAL_GATE)] && $::env(CTS_TRIAL_GATE) ne ""} {
  set gate [[ord::get_db] findMaster $::env(CTS_TRIAL_GATE)]
  if {$gate eq "NULL"} { error "cts_trial: no master $::env(CTS_TRIAL_GATE)" }
  set swapped 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {![$inst swapMaster $gate]} { error "cts_trial: [$inst getName] could not take $::env(CTS_TRIAL_GATE)" }
      incr swapped
    }
  }
  puts "cts_trial: $swapped clock gates on $::env(CTS_TRIAL_GATE)"
}
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis {*}$::env(CTS_TRIAL_ARGS)

if {[info exists ::env(CTS_TRIAL_NO_DELAY)] && $::env(CTS_TRIAL_NO_DELAY) ne "" && $::env(CTS_TRIAL_NO_DELAY)} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    foreach iterm [$out getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $in
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr removed
  }
  puts "cts_trial: $removed latency-balancing buffers removed"
}

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach clock {clk_core clk_half} {
  set count 0
  set sum 0.0
  set earliest Inf
  set latest -Inf
  set latest_pin ""
  foreach pin [get_pins -quiet -of_objects [all_registers -clock $clock] -filter "is_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} { error "cts_trial: no arrival at [get_full_name $pin]" }
    incr count
    set sum [expr {$sum + $arrival}]
    set earliest [expr {min($earliest, $arrival)}]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
  }
  if {$count == 0} { error "cts_trial: no register on $clock" }
  puts [format "cts_trial: %s %d registers, arrival at %s min %.1f mean %.1f max %.1f ps (latest %s)" \
          $clock $count $::env(CORNERS) $earliest [expr {$sum / $count}] $latest $latest_pin]
}
set buffers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf|delaybuf|clkload)} [$inst getName]]} { dict incr buffers [[$inst getMaster] getName] }
}
puts "cts_trial: tree cells $buffers"
