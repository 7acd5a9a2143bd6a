# Hold repair of the top, in a session of its own for each mode
# With both corners loaded, the timer takes the divided clocks' late source
# latency from the slow corner even at the fast one, and without a common
# path credit between clocks that adds about 170 ps to every hold check
# between clk_core, clk_half and clk_quarter. Sign-off times each corner in
# its own session, so the top's flow does too: setup at the slow corner in
# the flow's own stages, and hold in mode func here with the fast corner
# alone.
#
# In mode shift every register is on scan_clk, so the bus registers and the
# quarter registers that take their data, which cross asynchronously in mode
# func, meet on one clock through trees about 450 ps apart (run top-route-2).
# Mode shift has no divided clock, so it is repaired at both corners at once.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(HOLD_STAGE_IN).odb

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(HOLD_MODE_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min

set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
source [file join [file dirname [info script]] .. common padding.tcl]
detailed_placement -max_displacement $::env(TOP_MAX_DISPLACEMENT)
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
write_db $::env(RESULTS_DIR)/$::env(HOLD_STAGE_OUT).odb
