# Run through the flow's "run" target with CORNERS set to one corner, as
# abstract.tcl is. ABSTRACT_STAGE is 6_final for the hand-off.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(ABSTRACT_STAGE)
set corner $::env(CORNERS)
set start [clock seconds]
read_db $::env(RESULTS_DIR)/$stage.odb

# PARASITICS
# The route's own extraction is read from its SPEF. extract_parasitics alone
# would leave the timer without wire parasitics, and every arc and the clock
# tree path would then miss the wires.
if {$stage eq "6_final"} {
  set ::clock_tree_built 1
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# CONSTRAINTS
# scan_en stays free and timed, so that its arcs exist. The top's
# constraints set a driving cell on every input whatever NO_DRIVING_CELL
# says, and write_timing_model would count it into every arc, so
# set_driving_cell does nothing while they are read.
set ::env(SCAN_EN_FREE) 1
set ::env(SCAN_EN_TIMED) 1
rename set_driving_cell driving_cell_skipped
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename driving_cell_skipped set_driving_cell

# The placed design's estimates follow the constraints, which mark the
# clock nets.
if {$stage ne "6_final"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
}

# VIEWS
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(WORK_HOME)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(WORK_HOME)/$::env(DESIGN_NAME).lef
}
puts "views of $corner written in [expr {[clock seconds] - $start}] s"
