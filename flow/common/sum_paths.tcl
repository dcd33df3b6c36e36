# Run through the flow's "run" target. SUM_STAGE names the database and
# SUM_MARGIN_PS the setup slack that every path into the lane's sum
# registers must keep at the slow corner.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(SUM_STAGE).odb
unset -nocomplain ::env(SCAN_EN_FREE)

# The routed lane is read with its tree and extracted parasitics.
if {$::env(SUM_STAGE) eq "6_final"} {
  set ::clock_tree_built 1
  read_sdc $::env(SUM_SDC)
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {$::env(SUM_STAGE) eq "5_1_grt"} {
  set ::clock_tree_built 1
  read_sdc $::env(SUM_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
} else {
  read_sdc $::env(SUM_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# SUM REGISTERS
set sums [get_cells -hierarchical -filter "ref_name =~ *DFF* || ref_name =~ SDF*" *u_acc_rmw.row_sum*]
if {![llength $sums]} {
  error "no sum register found"
}
set margin $::env(SUM_MARGIN_PS)
set report [open $::env(REPORTS_DIR)/sum_paths.txt w]

set paths [find_timing_paths -to $sums -path_delay max -group_path_count 1 -sort_by_slack]
set slack [get_property [lindex $paths 0] slack]
puts $report "sum registers [llength $sums], worst slack into them $slack ps"
report_checks -to $sums -path_delay max -format full_clock_expanded > $::env(REPORTS_DIR)/sum_paths_worst.txt

# MEMORY READ LEG
set memories [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64" *]
set legs [find_timing_paths -from $memories -to $sums -path_delay max -group_path_count 1 -sort_by_slack]
set leg_slack [get_property [lindex $legs 0] slack]
puts $report "memory read to sum registers, worst slack $leg_slack ps"
close $report
puts "sum registers: worst slack $slack ps, memory read leg $leg_slack ps, margin $margin ps"

if {$slack < $margin || $leg_slack < $margin} {
  puts "FAIL: a sum-register path keeps less than $margin ps"
  exit 1
}
puts "PASS: every sum-register path keeps at least $margin ps"
