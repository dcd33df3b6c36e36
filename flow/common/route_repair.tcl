# REPAIR ON THE ROUTED DATABASE
# Sourced after detailed routing. Timing and slew are read on the extracted
# wires, the misses are repaired, only the new and resized cells are
# legalized, and only their nets are routed again.
set block [ord::get_db_block]
write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb

# EXTRACTION
# One SPEF is read for each corner, because read once it leaves the fast
# corner's hold a few ps off sign-off's.
proc ::route_repair_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc ::route_repair_report {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  utl::info FLW 950 [format "%s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    $label $setup $hold $slew $capacitance]
}

::route_repair_extract 5_2_route_unrepaired
::route_repair_report "Routed"

# CELLS BEFORE REPAIR
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set before([$inst getName]) [list [[$inst getMaster] getWidth] $x $y [$inst getPlacementStatus]]
}

# REPAIR
remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup -skip_buffer_removal
repair_timing_helper -hold -skip_buffer_removal

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized
# cells move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] == [[$inst getMaster] getWidth]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)]} {
    $inst setPlacementStatus [lindex $before($name) 3]
  }
}

# NETS TO ROUTE AGAIN
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getWidth] $x $y [$inst getPlacementStatus]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 951 "Repair changed $changed cells, [dict size $nets] nets to route again."

# ROUTING
global_route -end_incremental
detailed_route {*}$::all_args
global_connect

::route_repair_extract 5_2_route_repaired
::route_repair_report "Repaired"
