# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Channel rails and the top straps
# M6 runs across the rows and M7 up the die, over lanes, banks and channels alike.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default V6 arrays break the via spacing rule, so the cuts are spread.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# Lanes: their M5 straps meet the top's M6
# The rails reach to two sites from a lane's west and east edges, as the rows
# beside the outer lanes' ports do (edge_rows.tcl). Elsewhere rows keep 1 um
# from a lane, and the rails run on into that halo with no cells on them.
set block [ord::get_db_block]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / [$block getDbUnitsPerMicron]}]
set lane_halo [list [expr {2 * $site_width}] $::env(MACRO_ROWS_HALO_Y) [expr {2 * $site_width}] $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -name lanes -macro -cells aligner_lane -voltage_domains CORE -halo $lane_halo
add_pdn_connect -grid lanes -layers {M5 M6}

# Banks: M4 supply pins, reached by M5 straps over each bank
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -name banks -macro -cells fakeram_256x64 -voltage_domains CORE -halo $halo
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
