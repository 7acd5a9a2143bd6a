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

# Bank inputs in mode func
# Routed, the bank clock leaves came out 35 ps slower and the controllers'
# flops 8 ps faster than placed, and bank write data that had 26 ps of hold
# here missed by 28 at FF (top-route-3). These pins are repaired 40 ps deeper.
set mode [file rootname [file tail $::env(HOLD_MODE_SDC)]]
if {[string match *_func $mode]} {
  set bank_clocks {}
  foreach bank [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] {
    lappend bank_clocks [get_pins [get_full_name $bank]/clk]
  }
  if {[llength $bank_clocks] != 32} { error "hold: [llength $bank_clocks] bank clock pins, not 32" }
  set_clock_uncertainty -hold 50 $bank_clocks
  puts "hold: [llength $bank_clocks] bank clock pins with 40 ps more hold"

  # The bank controllers' ring_rsp_ registers passed here and missed hold
  # into lane 7 by 12 to 24 ps at FF once routed, on 21 to 50 pins
  # (top-signoff-6, -7 and -8), with no hold cell on the worst path. The
  # lanes' clk_half pins take 40 ps more hold, as the banks' clock pins do.
  set lane_clocks {}
  foreach lane [get_cells -hierarchical -filter "ref_name == aligner_lane"] {
    lappend lane_clocks [get_pins [get_full_name $lane]/clk_half]
  }
  if {[llength $lane_clocks] != 8} { error "hold: [llength $lane_clocks] lane clk_half pins, not 8" }
  set_clock_uncertainty -hold 50 $lane_clocks
  puts "hold: [llength $lane_clocks] lane clk_half pins with 40 ps more hold"
}

# Loop side of the bus registers in mode shift
# Here the bus registers and the loop side of the register block meet on
# scan_clk through the clk_ahb and clk_quarter trees, which share only the
# scan clock's root and end about 600 ps apart. Routed, the trees came out
# 79 ps further apart at FF than placed, and loop_write_data missed hold into
# energy_threshold by 57.4 ps after passing here at +21.6 (top-signoff-5).
# The loop side's registers are repaired 100 ps deeper, and so is every
# other clk_quarter register that takes data from a bus register, because
# loop_write_data also missed by 30.8 ps into the tracking loop's own
# registers (top-signoff-6).
if {[string match *_shift $mode]} {
  source [file join [file dirname [info script]] clock_balance.tcl]
  set quarter_net [[[[ord::get_db_block] findInst u_clock_reset/u_quarter_mux/u_cell] findITerm Y] getNet]
  set bus_net [[[[ord::get_db_block] findInst u_clock_reset/u_bus_mux/u_cell] findITerm Y] getNet]
  set quarter_sinks [dict create]
  foreach sink [tree_sinks $quarter_net] {
    dict set quarter_sinks [[sta::sta_to_db_inst [get_cells -of_objects $sink]] getName] $sink
  }
  set loop_side [dict create]
  dict for {name sink} $quarter_sinks {
    if {[string match u_ahb_regs/* $name]} { dict set loop_side $name $sink }
  }
  set from_bus 0
  set visited [dict create]
  set nets {}
  foreach sink [tree_sinks $bus_net] {
    set register [sta::sta_to_db_inst [get_cells -of_objects $sink]]
    foreach iterm [$register getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
  }
  # through the logic to the next registers
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $quarter_sinks $name]} {
        if {![dict exists $loop_side $name]} {
          dict set loop_side $name [dict get $quarter_sinks $name]
          incr from_bus
        }
        continue
      }
      if {[regexp {^(SDF|DFF|DLL|ICG)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  if {![dict size $loop_side]} { error "hold: no clk_quarter register takes data from the bus side" }
  set_clock_uncertainty -hold 110 [dict values $loop_side]
  puts "hold: [dict size $loop_side] clk_quarter registers with 100 ps more hold, $from_bus of them outside the register block"
}

set_dont_use $::env(DONT_USE_CELLS)

# Deframer inputs in mode func, ahead of the resizer's repair (port_hold.tcl)
if {[string match *_func $mode]} {
  source [file join [file dirname [info script]] port_hold.tcl]
  port_hold_repair
}

# scan_en port buffer
# Mode shift times scan_en, and the repair delays it at the port, ahead of
# the buffer that placement keeps. Kept, the buffer stopped the repair
# (RSZ-3009, insert_buffer failed on drvr_pin 'scan_en'), so it is released
# here. The port's buffer chain is kept again after the repair.
if {[string match *_shift $mode]} {
  foreach iterm [[[[ord::get_db_block] findBTerm scan_en] getNet] getITerms] {
    [$iterm getInst] setDoNotTouch 0
  }
}

source [file join [file dirname [info script]] .. common kept_loads.tcl]
set guarded [keep_nets_with_kept_loads [ord::get_db_block]]
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] { dict set before [$inst getName] 1 }
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
foreach net $guarded { $net setDoNotTouch 0 }

# Shift hold cells
# The setup repair after global routing times the scan paths at the clk_core
# period with scan_en free, and it resized the shift step's delay cells on
# scan_in paths from 206 to 32 ps, which left them 119 ps short of hold in
# mode shift (top-route-3). The cells added here are kept from later sizing.
# Their supplies are tied first, because global_connect skips a kept cell,
# and 437 of them had no supply net in top-route-4.
if {[string match *_shift $mode]} {
  global_connect
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "hold: $kept hold cells of mode shift kept from later repair"

  # Mode shift is the last hold repair, and the hold cells on input port paths
  # are kept from here, with their nets. The setup repair after global routing
  # works in mode func, where these paths have room, and it had turned the
  # func repair's HB4xp67 on scan_in[65] into a BUFx2, which left the top's
  # first chain flop 111 ps short of hold in mode shift (top-route-4). Each
  # walk goes from the port through single-load buffers, repeaters included,
  # to the first other cell or lane pin.
  set port_nets 0
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getIoType] ne "INPUT" || [set net [$port getNet]] eq "NULL"} continue
    if {[$port getName] in {clk_core clk_ahb scan_clk}} continue
    while {1} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
      }
      if {[llength $loads] != 1} break
      $net setDoNotTouch 1
      incr port_nets
      set inst [lindex $loads 0]
      set master [[$inst getMaster] getName]
      if {![string match {BUF*} $master] && ![string match {HB*} $master]} break
      $inst setDoNotTouch 1
      set net [[$inst findITerm Y] getNet]
    }
  }
  puts "hold: $port_nets nets on input port paths kept with their buffers"
}
source [file join [file dirname [info script]] .. common padding.tcl]
detailed_placement -max_displacement $::env(TOP_MAX_DISPLACEMENT)
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
write_db $::env(RESULTS_DIR)/$::env(HOLD_STAGE_OUT).odb
