# Procedures shared by the ECO sessions (eco_hold.tcl, eco_setup_nets.tcl)

# Nets without wires, left by an earlier session, are estimated from placement
proc estimate_unrouted {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    est::estimate_parasitic_net [sta::find_net [$net getName]]
    incr count
  }
  return $count
}

# Pins over their slew limit at the loaded corners
proc slew_violations {} {
  return [sta::max_slew_violation_count]
}

# Clock leaf drivers far from their registers
# A leaf net is a clock net whose loads are all register clock pins. Where
# its driver stands more than `reach` um outside the box of those pins, the
# driver is put at their centroid, to be legalized with the other changed
# cells. The tree builder left the leaf buffer of 20 of the loop's update
# registers on the far side of a bank, 37 um outside their box, and 12 of
# their clock pins reached 63.4 ps of slew at TT against 60 (run
# top-signoff-12). Returns the moved drivers.
proc move_far_leaf_drivers {block reach} {
  set micron [$block getDbUnitsPerMicron]
  set moved {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver ""
    set xs {}
    set ys {}
    set leaf 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        set leaf 0
        break
      }
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {!$leaf || $driver eq "" || [llength $xs] < 2 || [llength [$net getBTerms]]} continue
    if {![string match BUF* [[$driver getMaster] getName]] || [$driver isFixed]} continue
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set outside [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
    if {$outside <= $reach * $micron} continue
    set cx [expr {round([::tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set cy [expr {round([::tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set width [[$driver getMaster] getWidth]
    set height [[$driver getMaster] getHeight]
    $driver setLocation [expr {$cx - $width / 2}] [expr {$cy - $height / 2}]
    $driver setPlacementStatus PLACED
    puts [format "eco: clock leaf driver %s stood %.1f um outside its %d registers, moved to their centroid" \
            [$driver getName] [expr {double($outside) / $micron}] [llength $xs]]
    lappend moved $driver
  }
  return $moved
}
