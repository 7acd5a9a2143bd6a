# Repair against the global routes
# The flow's own incremental repair is skipped at the top, because its
# legalizer keeps to 500 sites and a long-wire buffer that the repair puts
# over a lane is farther than that from the nearest row. The same repair runs
# here with the top's own displacement limit.

# Legalization after each change, on placement estimates
# In this OpenROAD release a second route of the top in one session stopped
# top-route-13 three times: an incremental route of the changed nets in the
# 3D maze router (GRT-0183, heap underflow), the legalizer's callback into it
# and a full route from scratch (both segmentation faults). The repairs here
# therefore read placement estimates, and the detailed route stage routes
# the top globally again in a session of its own (pre_drt.tcl).
proc route_again {report} {
  detailed_placement -max_displacement $::env(TOP_MAX_DISPLACEMENT)
}

# test_mode
# The port buffers leave out inputs under case analysis, and the repair does
# not buffer a constant net, so test_mode drove its nine loads at the clock
# muxes straight from the south edge and reached them at up to 500 ps of
# slew at SS (top-signoff-4). One buffer beside the loads takes them, and the
# port then drives a single pin.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set test_net [[$block findBTerm test_mode] getNet]
set test_loads {}
set sum_x 0
set sum_y 0
foreach iterm [$test_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lappend test_loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  lassign [[$iterm getInst] getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
if {[llength $test_loads] < 2} { error "post_grt: test_mode has [llength $test_loads] loads" }
set count [llength $test_loads]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net test_mode -load_pins $test_loads \
  -location [list [expr {double($sum_x) / $count / $micron}] [expr {double($sum_y) / $count / $micron}]] \
  -buffer_name test_mode_buffer -net_name test_mode_local
puts "post_grt: test_mode buffered beside its $count loads"

# Slew limit, as in the SDC
set_max_transition 320 [current_design]

# scan_en free for the repair, as at placement (pre_resize.tcl); the scan_in
# nets are kept with their buffers by now (hold.tcl).
# The shift hold cells that hold.tcl keeps are released for this repair and
# kept again after it: one of them, a BUFx2 that took ten functional loads
# off a loop net, stopped the repair, which cannot buffer a net in front of a
# kept load (RSZ-3006, third attempt of top-route-12). The later setup repair
# still leaves them alone, and the ECO repairs hold in mode shift again.
set shift_hold_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [regexp {(^|/)hold\d+$} [$inst getName]]} {
    $inst setDoNotTouch 0
    lappend shift_hold_cells $inst
  }
}
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
foreach inst $shift_hold_cells { $inst setDoNotTouch 1 }
puts "post_grt: [llength $shift_hold_cells] kept shift hold cells released for the slew repair"
route_again congestion_post_repair_design.rpt

# Clock branches against the global routes
# The register branches were padded at the tree step against placement
# parasitics. Routed, the lanes' branches came out faster, and the top's
# registers saw the clock up to 130 ps after the lanes' registers, so the
# port budgets counted from too late an edge (run top-route-2). Each
# register branch loses or gains pads until it meets the lanes again.
source /opt/signoff/sdc.tcl
set ::clock_estimate -placement
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set pad_cell BUFx4_ASAP7_75t_L
source [file join [file dirname [info script]] clock_balance.tcl]

set core_lanes [mean_latency [tree_sinks [branch_net clock_split_core_lanes]]]
set half_lanes [mean_latency [tree_sinks [branch_net clock_split_half_lanes]]]
set core_target [expr {$core_lanes + [lane_latency clk_core]}]
set half_target [expr {$half_lanes + [lane_latency clk_half]}]
puts [format "post_grt: lane pins at %.1f ps (clk_core) and %.1f ps (clk_half)" $core_lanes $half_lanes]

set branches [list \
  root_registers    [branch_net clock_split_root_registers] $core_target \
  core_registers    [branch_net clock_split_core_registers] $core_target \
  half_registers    [branch_net clock_split_half_registers] $half_target \
  quarter_registers [[[$block findInst u_clock_reset/u_quarter_mux/u_cell] findITerm Y] getNet] $half_target]
set changes {}
foreach {name net target} $branches {
  set sinks [tree_sinks $net]
  set now [mean_latency $sinks]
  set step [pad_delay $name]
  set count [expr {int(round(($now - $target) / $step))}]
  puts [format "post_grt: %s, %d sinks at %.1f ps, target %.1f ps, %.1f ps a pad, %+d pads" \
    $name [llength $sinks] $now $target $step [expr {-$count}]]
  lappend changes $name $net $count $sinks
}

foreach {name net count sinks} $changes {
  if {$count > 0} {
    remove_pads $name $count
  } elseif {$count < 0} {
    set driver [lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    set location [lmap value [[$driver getInst] getLocation] { expr {double($value) / $micron} }]
    for {set pad 0} {$pad < -$count} {incr pad} {
      insert_buffer -buffer_cell $pad_cell -net [$net getName] -location $location -buffer_name clock_pad_${name}_grt$pad
    }
  }
}
global_connect
route_again congestion_post_clock.rpt

estimate_parasitics -placement
foreach {name net count sinks} $changes {
  puts [format "post_grt: %s now at %.1f ps" $name [mean_latency $sinks]]
}

estimate_parasitics -placement
repair_timing_helper
route_again congestion_post_repair_timing.rpt

# Wide clock leaves, once the repairs have moved their registers
split_wide_leaves 60
global_connect
route_again congestion_post_leaves.rpt

check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Clock branches after the repair
set core_lanes [mean_latency [tree_sinks [branch_net clock_split_core_lanes]]]
set half_lanes [mean_latency [tree_sinks [branch_net clock_split_half_lanes]]]
puts [format "post_grt: after repair, lane pins at %.1f ps (clk_core) and %.1f ps (clk_half)" $core_lanes $half_lanes]
foreach {name net count sinks} $changes {
  puts [format "post_grt: after repair, %s at %.1f ps" $name [mean_latency $sinks]]
}
