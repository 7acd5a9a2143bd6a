# Detailed route of the nets that an ECO left without wires, and fillers
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_STAGE_IN).odb
set block [ord::get_db_block]

proc unrouted_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend nets $net
  }
  return $nets
}

# Nets to route
# Every net that the ECO touched lost its wires there, so a
# database without unrouted nets means that the repair changed nothing.
set unrouted [unrouted_nets $block]
puts "eco: [llength $unrouted] nets to route"
if {![llength $unrouted]} {
  set mark [open $::env(RESULTS_DIR)/7_3_eco_unchanged w]
  puts $mark "The ECO changed no net of the routed layout."
  close $mark
  exit
}

# Non-default rules
# The rules are lifted from every routed net for the route and put back
# after it. Read back from the database, the tapered pin connections of
# those nets break their own wider spacing, which the router cannot clear
# while it keeps routed nets fixed, and with more than 100 violations it
# works over the whole layout (lane-eco-1). Unrouted nets keep their rules.
# Note that the new wires then keep only the default spacing from the
# routed nets that carry a rule.
set rules [dict create]
set families [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$net getWire] eq "NULL"} continue
  dict set rules $net $rule
  dict incr families [regsub {_[0-9]+$} [$rule getName] {_*}]
  $net setNonDefaultRule NULL
}
puts "eco: non-default rules lifted from [dict size $rules] routed nets: $families"

# Wires of routed nets
set wires [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { dict set wires $net [list [$wire length] [$wire count]] }
}

# Detailed route
# The arguments are those of the flow's own detailed route.
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set arguments $::env(DETAILED_ROUTE_ARGS)
} else {
  lappend arguments -verbose 1 -drc_report_iter_step 5
}
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/7_3_eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/7_3_eco_maze.log {*}$arguments

dict for {net rule} $rules { $net setNonDefaultRule $rule }

set routed [llength [lmap net $unrouted { if {[$net getWire] ne "NULL"} { set net } else continue }]]
set changed 0
dict for {net signature} $wires {
  set wire [$net getWire]
  if {$wire eq "NULL" || [list [$wire length] [$wire count]] ne $signature} { incr changed }
}
puts "eco: $routed of [llength $unrouted] nets routed, $changed of [dict size $wires] routed nets changed by the router"

# Fillers
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

set left [llength [unrouted_nets $block]]
if {$left} { error "eco: $left nets left unrouted" }

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
