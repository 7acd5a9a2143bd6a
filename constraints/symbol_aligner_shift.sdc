# symbol_aligner, mode shift (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
# test_mode puts scan_clk on every functional clock through the muxes. clk_core keeps running for the
# divider, which test_mode clears through a clk_core synchronizer.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 120 [get_clocks scan_clk]
create_clock -name clk_core -period 941 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks {scan_clk clk_core}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# test_mode high selects scan_clk at the four clock muxes. scan_en is left free, so that every scan flop
# is timed on its shift path and on its capture path, and every clock gate passes scan_clk. Held at 1,
# an ASAP7 clock gate passes no rising edge in the timer, which left every gated register unclocked here.
set_case_analysis 1 [get_ports test_mode]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The banks ship a typical view only, so their cell delays carry twice the margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Fanout and slew, as in mode func
set_max_fanout 32 [current_design]
set_max_transition 320 [current_design]

# Chains and every other port, scan_clk
# The lanes take 2 ns outside their pins. The tester gets 1.5 ns of it, the top's wire the rest.
set outside [at_mean_arrival scan_clk]
set data_inputs [get_ports {rx_* ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready scan_en scan_in*}]
set_input_delay {*}$outside -max 1500 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 1500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Divider crossing
# The divider's phase flag, on clk_core ahead of the muxes, feeds the reset sequencer, which shifts on
# scan_clk here. The two clocks are unrelated in this mode, so the path is bounded by one clk_core period
# without clock latency and has no hold check.
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk_core] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks scan_clk]

# Resets
# rst_n and ahb_hresetn are asynchronous. Each is bounded by one period of the clock that releases it, and
# the removal and hold checks are left to the synchronizers.
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports ahb_hresetn]
set_false_path -hold -from [get_ports ahb_hresetn]
