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
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Placement
source [file join [file dirname [info script]] .. common padding.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
write_db $::env(RESULTS_DIR)/4_2_hold_shift.odb
