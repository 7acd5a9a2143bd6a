# Congestion estimate of the placed top: global routing with overflow allowed
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(TOP_REPORT_STAGE)] ? $::env(TOP_REPORT_STAGE) : "3_3_place_gp"}]
load_design $stage.odb 2_floorplan.sdc
source $::env(FASTROUTE_TCL)
file mkdir $::env(TOP_REPORT_DIR)
global_route -allow_congestion -congestion_report_file $::env(TOP_REPORT_DIR)/${stage}_congestion.rpt
