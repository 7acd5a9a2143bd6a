# Scan flops
# Every DFFHQN/DFFLQN becomes the SDFH/SDFL of the same drive and flavour,
# with its scan enable on scan_en. SI stays open until the chains are
# stitched after global placement. Flops named in SCAN_EXCLUDE (a list of
# glob patterns) stay functional: the divider, the synchronizers' first
# stages and the clock mux selects.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive flavour]} {
    continue
  }
  set excluded 0
  foreach pattern $exclude {
    if {[string match $pattern $name]} { set excluded 1 }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }
  # swapMaster refuses a master with more pins, so the scan flop is a new
  # instance that takes over the old one's nets and name.
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  set scan_flop [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

# Flops that no chain can take
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![regexp {^(SDF|ICG)} [$master getName]]
      && [$inst getName] ni $kept} {
    lappend unscanned "[$inst getName] ([$master getName])"
  }
}
puts "scan_swap: $swapped flops swapped, [llength $kept] kept by SCAN_EXCLUDE"
foreach name $kept { puts "scan_swap: kept $name" }
foreach line $unscanned { puts "scan_swap: no scan twin for $line" }
