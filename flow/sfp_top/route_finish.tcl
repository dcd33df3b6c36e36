# ROUTED NETS
::check_wires "routing: wires"

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULTS
write_db $output_dir/6_final.odb
write_sdc -no_timestamp $output_dir/6_final.sdc
write_verilog -remove_cells [find_physical_only_masters] $output_dir/6_final.v
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $output_dir/6_final.def

# FINAL TIMING
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $output_dir/6_final.spef
::read_parasitics $output_dir/6_final.spef
::timing_note final
::note "runtime: [expr {[clock seconds] - $start_time}] s"
close $log
