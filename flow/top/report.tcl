# Timing, size and picture of the placed top at the slow corner, by default after global placement
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(TOP_REPORT_STAGE)] ? $::env(TOP_REPORT_STAGE) : "3_3_place_gp"}]
load_design $stage.odb 2_floorplan.sdc
estimate_parasitics -placement
set out $::env(TOP_REPORT_DIR)
file mkdir $out
set report [open $out/$stage.txt w]
file delete $out/${stage}_paths.txt
set corner slow

proc line {text} {
  upvar report report
  puts $text
  puts $report $text
}

# Setup slack for each capture clock
proc clock_table {title} {
  upvar report report corner corner
  line "$title (ps)"
  line [format "%-12s %10s %12s %10s" clock WNS TNS failing]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set paths [find_timing_paths -path_delay max -corner $corner -to [get_clocks $clock] \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9]
    set worst ""
    set total 0.0
    set failing 0
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      if {$slack < 0} { set total [expr {$total + $slack}]; incr failing }
    }
    if {$worst ne ""} { set worst [format %.1f $worst] }
    line [format "%-12s %10s %12.1f %10d" $clock $worst $total $failing]
  }
  line ""
}
clock_table "Setup at $corner, $stage"

# scan_en has no tree until repair_design, so its paths are shown apart. This false path is a measurement
# only and stays out of the constraints.
set_false_path -from [get_ports scan_en]
clock_table "Setup at $corner, $stage, without paths from scan_en"
foreach clock {clk_core clk_half clk_quarter clk_ahb} {
  report_checks -path_delay max -corner $corner -to [get_clocks $clock] -fields {fanout cap} >> $out/${stage}_paths.txt
}

# Port groups
line "Port groups at $corner, without scan_en (worst setup slack, ps)"
foreach {group direction patterns} {
  rx_ in {rx_*}
  fft_ out {fft_*}
  ahb_in in {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}
  ahb_out out {ahb_hreadyout ahb_hrdata* ahb_hresp}
} {
  set ports [get_ports $patterns]
  if {$direction eq "in"} {
    set paths [find_timing_paths -path_delay max -corner $corner -from $ports -group_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay max -corner $corner -to $ports -group_path_count 1]
  }
  set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}]
  line [format "%-8s %4d ports  %10s" $group [llength $ports] $slack]
}

# Own logic of the top: every cell but macros, taps and endcaps
set cells 0
set slvt 0
set area 0.0
set inserted 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[string match *_SL [$master getName]]} { incr slvt }
  if {[string match input* [$inst getName]] || [string match output* [$inst getName]]} { incr inserted }
}
line ""
line [format "Top cells: %d (%.0f um2), of which %d port buffers; SLVT %d (%.1f%%)" \
  $cells $area $inserted $slvt [expr {100.0 * $slvt / max($cells, 1)}]]

# Picture: outlines of the die, macros, blockages and cells
set outlines [open $out/${stage}_outlines.tsv w]
proc box {kind rect} {
  upvar outlines outlines dbu dbu
  puts $outlines "$kind [expr {[$rect xMin] / double($dbu)}] [expr {[$rect yMin] / double($dbu)}] [expr {[$rect xMax] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}]"
}
box die [$block getDieArea]
foreach blockage [$block getBlockages] { box blockage [$blockage getBBox] }
foreach region [$block getRegions] {
  foreach boundary [$region getBoundaries] { box region $boundary }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "aligner_lane"} {
    box lane [$inst getBBox]
  } elseif {[$master isBlock]} {
    box bank [$inst getBBox]
  } elseif {![string match TAPCELL* [$master getName]]} {
    box cell [$inst getBBox]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] { box pin [$pin getBBox] }
}
close $outlines
close $report
exec $::env(PYTHON_EXE) $::env(TOP_FLOW)/picture.py $out/${stage}_outlines.tsv $out/$stage.png 1000

