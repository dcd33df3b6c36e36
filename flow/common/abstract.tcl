# Run through the flow's "run" target with CORNERS set to one corner, because
# a session with both corners gives the fast view the slow clock-to-output.
# ABSTRACT_STAGE is 6_final for the hand-off views and 3_place for the early
# views that CI builds the top against.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(ABSTRACT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# The views are written without the driving cell, which write_timing_model
# would count into every arc, and with scan_en free, so that its arcs exist.
set ::env(NO_DRIVING_CELL) 1
set ::env(SCAN_EN_FREE) 1
set ::env(SCAN_EN_TIMED) 1
if {$stage eq "6_final"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

if {$stage eq "6_final"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
}

set corner $::env(CORNERS)
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(WORK_HOME)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(WORK_HOME)/$::env(DESIGN_NAME).lef
}
