# Reading one level of the layout at one corner and one mode, for the timing scripts

set kit_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lib_groups {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}

proc input_file {path what} {
  if {$path eq ""} { error "no $what given" }
  if {![file isfile $path]} { error "$what $path not found" }
  if {[file size $path] == 0} { error "$what $path is empty" }
  return $path
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc read_corner_libraries {corner} {
  global kit_libs lib_groups
  foreach vt {LVT RVT SLVT} {
    foreach {group version} $lib_groups {
      read_liberty [input_file $kit_libs/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$version "Liberty"]
    }
  }
  # The banks have a typical view only, which the SDC derates
  read_liberty [input_file $kit_libs/fakeram_256x64.lib "Liberty"]
}

# Top netlist and parasitics first, then each lane copy with its own.
# The order matters: a lane's SPEF read with -path appends its port nets to
# the parent's networks, while a later top-level read would replace them.
proc read_layout {} {
  set design $::env(TIMING_DESIGN)
  read_corner_libraries $::env(TIMING_CORNER)
  read_verilog [input_file $::env(TIMING_NETLIST) "netlist"]
  set lane_netlist [expr {[info exists ::env(TIMING_LANE_NETLIST)] ? $::env(TIMING_LANE_NETLIST) : ""}]
  if {$lane_netlist ne ""} {
    read_verilog [input_file $lane_netlist "lane netlist"]
  }
  if {![link_design $design]} { error "$design does not link" }
  check_leaf_cells

  read_spef [input_file $::env(TIMING_SPEF) "parasitics"]
  set lanes [get_cells -quiet -hierarchical -filter "ref_name == aligner_lane"]
  if {[llength $lanes]} {
    set lane_spef [input_file $::env(TIMING_LANE_SPEF) "lane parasitics"]
    foreach lane $lanes {
      read_spef -path [get_full_name $lane] $lane_spef
    }
  }
  check_annotation
  return [llength $lanes]
}

# Every leaf instance needs a Liberty cell, so that no block is timed as a hole
proc check_leaf_cells {} {
  set holes {}
  foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
      lappend holes "[get_full_name $cell] ([get_property $cell ref_name])"
    }
  }
  if {[llength $holes]} { error "[llength $holes] instances have no timing model: [lrange $holes 0 4]" }
}

# Drivers without parasitics, leaving out those that drive nothing (the tree's dummy loads)
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set missing {}
  set partial 0
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count part]} {
      set section [expr {$part eq "" ? "none" : "partial"}]
      if {$part ne ""} { set partial $count }
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $section ne "none"} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      error "parasitic annotation report names $name, which is not in the design"
    }
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend missing $name
    }
  }
  if {[llength $missing] || $partial} {
    error "parasitics: [llength $missing] loaded drivers unannotated, $partial partially annotated (first: [lrange $missing 0 4])"
  }
}

# Propagated clocks, as after the tree
proc read_mode {} {
  set ::clock_tree_built 1
  read_sdc [input_file $::env(TIMING_SDC) "SDC"]
  if {![llength [all_clocks]]} { error "$::env(TIMING_SDC) defines no clock" }
}

# Port budgets set aside, so that clock filters give register-to-register paths alone
proc register_paths_only {} {
  set_false_path -from [all_inputs -no_clocks]
  set_false_path -to [all_outputs]
}

# Worst over the path groups (clock, gating, asynchronous, unclocked) that the filter leaves
proc worst_path {side args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$path slack] < [$worst slack]} { set worst $path }
  }
  return $worst
}

# Rows of a small text table, each column as wide as its longest entry
proc write_table {channel header rows} {
  set widths {}
  foreach column $header { lappend widths [string length $column] }
  foreach row $rows {
    set index 0
    foreach value $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
      incr index
    }
  }
  foreach row [linsert $rows 0 $header] {
    set cells {}
    foreach width $widths value $row { lappend cells [format "%-${width}s" $value] }
    puts $channel [string trimright [join $cells "  "]]
  }
}

proc named_clocks {names} {
  set found {}
  foreach name $names {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} { error "clock $name is not defined in $::env(TIMING_SDC)" }
    lappend found $clock
  }
  return $found
}
