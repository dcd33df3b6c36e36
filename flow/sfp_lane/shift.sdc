# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The lane memories have a typical view only, so their arcs get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# MODE
# scan_en is a clocked input here, with the port budget below, so the shift
# paths through SI, the enable paths from scan_en and the functional paths
# are all timed at the shift clock.

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# PORTS
set inputs [get_ports {rst_n scan_en scan_in[*] tok_valid tok_data[*] drn_ready}]
set outputs [get_ports {scan_out[*] tok_ready drn_valid drn_data[*] drn_spare}]
set_input_delay {*}$core_clock -max 5000 $inputs
set_input_delay {*}$core_clock -min 0 $inputs
set_output_delay {*}$core_clock -max 5000 $outputs
set_output_delay {*}$core_clock -min 0 $outputs
