# Port buffers beside their pins
# Global placement puts a port buffer anywhere along its net, and in the lane
# an rx_ buffer stood 120 um from its pin, which cost 60 ps of the port
# budget. Every buffer that sits straight on a signal port is moved to the
# row point nearest the pin, and detailed placement legalizes it there.
proc port_site {x y width} {
  # one site kept clear at each row end for its endcap
  set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set best ""
  set nearest 1e18
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box dx] < $width + 2 * $site} continue
    set row_x [expr {min(max($x, [$box xMin] + $site), [$box xMax] - $width - $site)}]
    set distance [expr {abs($row_x - $x) + abs([$box yMin] - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best [list $row_x [$box yMin]]
    }
  }
  return $best
}

set moved 0
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getSigType] ne "SIGNAL"} continue
  set net [$port getNet]
  if {$net eq "NULL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
  lassign [$port getFirstPinLocation] - x y
  set site [port_site $x $y [[$inst getMaster] getWidth]]
  if {$site eq ""} { error "port_buffers: no row near [$port getName]" }
  $inst setLocation {*}$site
  incr moved
}
estimate_parasitics -placement
puts "port_buffers: $moved port buffers moved beside their pins"
