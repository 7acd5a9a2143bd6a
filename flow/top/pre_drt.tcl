# Global route of the repaired top, in the detailed route session
# The repairs after the first global route move and add cells without
# routing them again (post_grt.tcl), so the guides are made here, once.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -resistance_aware \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
