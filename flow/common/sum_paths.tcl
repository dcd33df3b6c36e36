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
# SUM_REGISTER_CELLS widens the set, as the ECO does to take in the overflow
# flag beside the sums. SUM_CORNER restricts the paths to one corner.
set pattern *u_acc_rmw.row_sum*
if {[info exists ::env(SUM_REGISTER_CELLS)] && $::env(SUM_REGISTER_CELLS) ne ""} {
  set pattern $::env(SUM_REGISTER_CELLS)
}
set sums [get_cells -hierarchical -filter "ref_name =~ *DFF* || ref_name =~ SDF*" $pattern]
if {![llength $sums]} {
  error "no register matches $pattern"
}
set corner {}
if {[info exists ::env(SUM_CORNER)] && $::env(SUM_CORNER) ne ""} {
  set corner [list -corner $::env(SUM_CORNER)]
}
set margin $::env(SUM_MARGIN_PS)
set report [open $::env(REPORTS_DIR)/sum_paths.txt w]

set paths [find_timing_paths {*}$corner -to $sums -path_delay max -group_path_count 1 -sort_by_slack]
set slack [get_property [lindex $paths 0] slack]
set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
puts $report "registers matching $pattern [llength $sums], worst slack into them $slack ps at $endpoint"
report_checks {*}$corner -to $sums -path_delay max -format full_clock_expanded > $::env(REPORTS_DIR)/sum_paths_worst.txt

# MEMORY READ LEG
set memories [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64" *]
set legs [find_timing_paths {*}$corner -from $memories -to $sums -path_delay max -group_path_count 1 -sort_by_slack]
set leg_slack [get_property [lindex $legs 0] slack]
puts $report "memory read to those registers, worst slack $leg_slack ps"
close $report
puts "registers matching $pattern: worst slack $slack ps at $endpoint, memory read leg $leg_slack ps, margin $margin ps"

if {$slack < $margin || $leg_slack < $margin} {
  puts "FAIL: a sum-register path keeps less than $margin ps"
  exit 1
}
puts "PASS: every sum-register path keeps at least $margin ps"
