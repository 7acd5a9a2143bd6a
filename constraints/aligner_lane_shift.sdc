# aligner_lane, mode shift (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
# In test mode the top's clock muxes put scan_clk on both clock ports.
create_clock -name scan_clk -period 10000 [get_ports {clk_core clk_half}]
set_clock_uncertainty -setup 120 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan_en is left free, so that every scan flop is timed on its shift path and on its capture path,
# and every clock gate passes scan_clk. Held at 1, an ASAP7 clock gate passes no rising edge in the
# timer, which left every gated register unclocked here.

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port drivers and loads
if {![info exists ::timing_model] || !$::timing_model} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Fanout, as in mode func
set_max_fanout 32 [current_design]

# Chains and every other port, scan_clk
# The top runs its scan nets from the south test pins across the die with
# repeaters, which takes well under 2 ns, a fifth of the shift period.
set outside [at_mean_arrival scan_clk]
set data_inputs [get_ports {rx_* ring_rsp_* metric_ack update_* cfg_* rst_core_n rst_half_n scan_en scan_in*}]
set_input_delay {*}$outside -max 2000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
