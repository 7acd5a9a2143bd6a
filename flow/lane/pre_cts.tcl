# Clock gates sized for the tree below them
# The RTL instantiates ICGx1 (rtl/common/clock_gate.sv). Each gate drives the
# root buffer of its own tree, and the lane's gated registers are its latest
# sinks, so every gate becomes an ICGx2 in SLVT before the tree is built. On
# the placed lane this and the tree's SLVT buffers (CTS_ARGS) took the mean
# clk_core arrival at SS from 289 to 209 ps on placement parasitics
# (run lane-cts-2).
set block [ord::get_db_block]
set gate [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
if {$gate eq "NULL"} { error "pre_cts: no ICGx2_ASAP7_75t_SL in the loaded libraries" }
set swapped 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate} {
    if {![$inst swapMaster $gate]} { error "pre_cts: [$inst getName] could not take ICGx2_ASAP7_75t_SL" }
    incr swapped
  }
}
puts "pre_cts: $swapped clock gates swapped to ICGx2_ASAP7_75t_SL"
