# CLOCK
create_clock -name clk -period 943 [get_ports clk]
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
# scan_en is held low in functional mode. The flow sets SCAN_EN_FREE so that
# the shift paths (flop to flop through SI) get hold repair as well. Once the
# tree is built, scan_en itself is a false path there: the clock gates' early
# clock pins would make its functional-mode setup checks fail, while sign-off
# holds it low in this mode and times it at the shift clock in shift mode.
# Timing views set SCAN_EN_TIMED to keep its arcs.
set scan_en_free [expr {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)}]
set scan_en_timed [expr {[info exists ::env(SCAN_EN_TIMED)] && $::env(SCAN_EN_TIMED)}]
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {!$scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$tree_built && !$scan_en_timed} {
  set_false_path -from [get_ports scan_en]
}

# BOUNDARY
# The lane's timing views are written with NO_DRIVING_CELL set, because
# write_timing_model would count the driving cell into every arc.
if {!([info exists ::env(NO_DRIVING_CELL)] && $::env(NO_DRIVING_CELL))} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# TOKEN LINK
set_input_delay {*}$core_clock -max 472 [get_ports {tok_valid tok_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {tok_valid tok_data[*]}]
set_output_delay {*}$core_clock -max 472 [get_ports tok_ready]
set_output_delay {*}$core_clock -min 0 [get_ports tok_ready]

# DRAIN LINK
set_input_delay {*}$core_clock -max 472 [get_ports drn_ready]
set_input_delay {*}$core_clock -min 0 [get_ports drn_ready]
set_output_delay {*}$core_clock -max 472 [get_ports {drn_valid drn_data[*] drn_spare}]
set_output_delay {*}$core_clock -min 0 [get_ports {drn_valid drn_data[*] drn_spare}]

# RESET AND SCAN
set_input_delay {*}$core_clock -max 472 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$core_clock -max 472 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
