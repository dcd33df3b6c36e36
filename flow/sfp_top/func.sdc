# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The voxel banks have a typical view only, so their arcs get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# VOXEL STREAM
set vox_inputs [get_ports {s_axis_vox_tdata[*] s_axis_vox_tvalid s_axis_vox_tlast}]
set_input_delay {*}$core_clock -max 472 $vox_inputs
set_input_delay {*}$core_clock -min 0 $vox_inputs
set_output_delay {*}$core_clock -max 472 [get_ports s_axis_vox_tready]
set_output_delay {*}$core_clock -min 0 [get_ports s_axis_vox_tready]

# TILE STREAM
set tile_outputs [get_ports {m_axis_tile_tdata[*] m_axis_tile_tvalid m_axis_tile_tlast m_axis_tile_tuser[*]}]
set_output_delay {*}$core_clock -max 472 $tile_outputs
set_output_delay {*}$core_clock -min 0 $tile_outputs
set_input_delay {*}$core_clock -max 472 [get_ports m_axis_tile_tready]
set_input_delay {*}$core_clock -min 0 [get_ports m_axis_tile_tready]

# PASS-THROUGH
set_input_delay {*}$core_clock -max 377 [get_ports {pt_in_data[*] pt_in_valid}]
set_input_delay {*}$core_clock -min 0 [get_ports {pt_in_data[*] pt_in_valid}]
set_output_delay {*}$core_clock -max 377 [get_ports {pt_out_data[*] pt_out_valid}]
set_output_delay {*}$core_clock -min 0 [get_ports {pt_out_data[*] pt_out_valid}]

# SCAN
# Chains 0 to 22 are clocked by clk and chain 23 by pclk.
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 472 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 472 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$apb_clock -max 472 [get_ports {scan_in[23]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$apb_clock -max 472 [get_ports {scan_out[23]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[23]}]

# The lanes' chains (0 to 15) run from the south edge to the lanes and back,
# about 300 um, and carry no function in this mode. Their scan_in pins reach
# only SI pins, which scan_en low deselects, but the lane's timing view has
# those arcs without the condition. Sign-off's equivalence checks, run with
# scan_en low, show that nothing depends on them. The outputs are the
# chains' last flops, which nothing samples in this mode. Setup only, so that hold stays timed
# for shift.
set lane_scan_inputs {}
set lane_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend lane_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend lane_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_false_path -setup -from $lane_scan_inputs
set_false_path -setup -to $lane_scan_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 4500 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4500 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs
set_output_delay {*}$apb_clock -max 472 [get_ports irq]
set_output_delay {*}$apb_clock -min 0 [get_ports irq]

# LANE SPARE BITS
# Every lane drives drn_spare low from a tie cell, so its timing view has no
# arc to the pin. The constant is stated here, and the collector's register
# for the bit holds 0 instead of standing untimed.
set_case_analysis 0 [get_pins u_lane*/drn_spare]

# RESETS
# Both resets are asynchronous and reach only reset synchronizers in both
# domains. Their paths are bounded to one core cycle and have no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CROSSINGS
# pclk and clk are asynchronous. Every path between them is a handshake
# toggle into a two-flop synchronizer or data held stable by that handshake,
# so it is bounded to one core cycle and has no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
