# Hold repair of the lane in mode shift, on the built tree at both corners
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(HOLD_MODE_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min

# Repair
# The cells added here are kept from the setup repair after global routing,
# which times mode func alone and would otherwise size them down.
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] { dict set before [$inst getName] 1 }
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_connect
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "hold_shift: $kept hold cells of mode shift kept from later repair"

# Placement
source [file join [file dirname [info script]] .. common padding.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
write_db $::env(RESULTS_DIR)/4_2_hold_shift.odb
