# Nets whose every load is a kept cell
# The hold repair stops the session (RSZ-3009, "insertBufferBeforeLoads: no
# loads specified") when it picks a free net whose loads are all kept cells,
# such as a lane pin's net into a crossing repeater. Such nets are kept for
# the repair, so that it passes over them, and released after it.
proc keep_nets_with_kept_loads {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { $iterm getInst } else continue }]
    if {![llength $loads]} continue
    set free [lmap inst $loads { if {[$inst isDoNotTouch]} continue else { set inst } }]
    if {[llength $free]} continue
    $net setDoNotTouch 1
    lappend nets $net
  }
  puts "kept_loads: [llength $nets] nets with only kept loads kept for the repair"
  return $nets
}
