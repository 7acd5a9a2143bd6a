# Wires of the nets in LANE_ECO_NETS removed from the finished lane, for eco_route.tcl
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]

foreach name $::env(LANE_ECO_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name in the lane" }
  if {[$net getWire] eq "NULL"} { error "eco: net $name has no wires" }
  odb::dbWire_destroy [$net getWire]
}
puts "eco: wires of [llength $::env(LANE_ECO_NETS)] nets removed"

write_db $::env(RESULTS_DIR)/7_0_eco_unroute.odb
