source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# SESSION
set input_dir $::env(ECO_INPUT_DIR)
set output_dir $::env(ECO_OUTPUT_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $output_dir $reports_dir
set log [open $output_dir/eco.log w]
set start_time [clock seconds]

proc ::eco_note {text} {
  puts "ECO: $text"
  puts $::log $text
  flush $::log
}

read_db $input_dir/6_final.odb
set block [ord::get_db_block]

# LANE VIEWS
# The Liberty lists name the lane's views under LANE_DIR. The frozen views
# have no arc to drn_spare, because the pin was tied low, so a missing arc
# means the session read the wrong views.
set spare_pins [get_pins u_lane*/drn_spare]
if {[llength $spare_pins] != 4} {
  utl::error FLW 950 "Expected four lane drn_spare pins, found [llength $spare_pins]."
}
foreach pin $spare_pins {
  if {![llength [get_timing_edges -to $pin]]} {
    utl::error FLW 951 "[get_full_name $pin] has no timing arc: the lane views under\
      $::env(LANE_DIR) are not the ECO's."
  }
}
::eco_note "lane views: [join [lsearch -all -inline $::env(SLOW_LIB_FILES) *sfp_lane*]]\
  [join [lsearch -all -inline $::env(FAST_LIB_FILES) *sfp_lane*]]"

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X

proc ::extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

::extract $::env(OBJECTS_DIR)/eco_start.spef

# CONSTRAINTS
# The SDC is read once the parasitics are in, so that its port budgets take
# the mean clock arrival of the extracted tree.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_dont_use $::env(DONT_USE_CELLS)

# TIMING COMMANDS
proc ::slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return none
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc ::timing_note {stage} {
  set spare [get_pins u_lane*/drn_spare]
  ::eco_note "$stage: setup at slow [::slack -path_delay max -corner slow] ps,\
    at fast [::slack -path_delay max -corner fast] ps,\
    hold at fast [::slack -path_delay min -corner fast] ps, at slow [::slack -path_delay min -corner slow] ps"
  ::eco_note "$stage: through u_lane*/drn_spare setup at slow [::slack -path_delay max -corner slow -through $spare] ps,\
    hold at fast [::slack -path_delay min -corner fast -through $spare] ps"
  foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
      > $::reports_dir/eco_${stage}_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
      > $::reports_dir/eco_${stage}_hold_$corner.rpt
  }
  report_checks -path_delay min_max -corner slow -through $spare -format full_clock_expanded \
    > $::reports_dir/eco_${stage}_spare_slow.rpt
  report_checks -path_delay min_max -corner fast -through $spare -format full_clock_expanded \
    > $::reports_dir/eco_${stage}_spare_fast.rpt
}

::timing_note before

# Fillers go first, so that repair and legalization find free sites.
remove_fillers

# NETLIST BEFORE REPAIR
# Each cell's master and the net on each of its signal pins, so that added,
# resized, removed and pin-swapped cells are all found afterwards.
proc ::connections {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pins
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_before($name) [[$inst getMaster] getName]
  set pins_before($name) [::connections $inst]
}

# REPAIR
# The nets that repair leaves alone keep their extracted parasitics. The
# nets it creates have none until the final extraction (EST-0027), so the
# final figures are the ones to judge. Hold is repaired only where it
# fails: with the flow's 15 ps margin the repair took in 668 scan-in
# endpoints that already pass (trial on top_11). Setup gets a margin for
# what the reroute takes back.
repair_design_helper
set ::env(SETUP_SLACK_MARGIN) 10
repair_timing_helper -setup
repair_timing -hold -hold_margin 0 -verbose

set added {}
set resized {}
set reconnected 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set pins [::connections $inst]
  if {![info exists master_before($name)]} {
    lappend added $inst
    puts $log "added $name [[$inst getMaster] getName]"
    foreach {pin net} $pins {
      set touched($net) 1
    }
    continue
  }
  if {$master_before($name) ne [[$inst getMaster] getName]} {
    lappend resized $inst
    puts $log "resized $name $master_before($name) to [[$inst getMaster] getName]"
    foreach {pin net} [concat $pins_before($name) $pins] {
      set touched($net) 1
    }
  } elseif {$pins_before($name) ne $pins} {
    incr reconnected
    puts $log "reconnected $name"
    foreach {pin net} [concat $pins_before($name) $pins] {
      set touched($net) 1
    }
  }
  unset master_before($name)
}
foreach name [array names master_before] {
  puts $log "removed $name $master_before($name)"
  foreach {pin net} $pins_before($name) {
    set touched($net) 1
  }
}
array unset touched {}
::eco_note "repair: [llength $added] cells added, [llength $resized] resized, $reconnected reconnected,\
  [array size master_before] removed"
array unset pins_before

set touched_nets {}
foreach name [lsort [array names touched]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    lappend touched_nets $net
  }
}
set changed [expr {[llength $touched_nets] > 0}]

# LEGALIZATION
# Only the cells that repair added or resized move. Every other placed cell
# is locked while the detailed placer runs, and placed again after it.
if {$changed} {
  foreach inst [concat $added $resized] {
    set movable([$inst getId]) 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists movable([$inst getId])]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
      set locked_at([$inst getId]) [$inst getLocation]
    }
  }
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  set moved 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] ne $locked_at([$inst getId])} {
      incr moved
    }
  }
  if {$moved} {
    utl::error FLW 952 "Legalization moved $moved locked cells."
  }
  check_placement -verbose
  ::eco_note "legalization: [expr {[llength $added] + [llength $resized]}] cells legalized,\
    [llength $locked] locked cells in place"
  array unset locked_at
}

# ROUTING
# Only the touched nets lose their wires, and the global router skips every
# net that has wires. Nets that keep theirs give up any stored guides, so
# that the detailed router works on the touched nets alone.
if {$changed} {
  foreach net $touched_nets {
    puts $log "rerouted [$net getName]"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  set pin_access_arguments {}
  append_env_var pin_access_arguments dbProcessNode -db_process_node 1
  append_env_var pin_access_arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var pin_access_arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  pin_access {*}$pin_access_arguments
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $reports_dir/eco_congestion.rpt
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
      }
    }
  }

  if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    set route_arguments $::env(DETAILED_ROUTE_ARGS)
  } else {
    set route_arguments $pin_access_arguments
    append_env_var route_arguments OR_SEED -or_seed 1
    append_env_var route_arguments OR_K -or_k 1
    append_env_var route_arguments DISABLE_VIA_GEN -disable_via_gen 0
    append_env_var route_arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
    append_env_var route_arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
    lappend route_arguments -verbose 1
  }
  detailed_route -output_drc $reports_dir/eco_route_drc.rpt {*}$route_arguments
  set violations [detailed_route_num_drvs]
  ::eco_note "routing: [llength $touched_nets] nets rerouted, $violations router violations"
  if {$violations > 0} {
    utl::error FLW 953 "Detailed routing left $violations violations."
  }

  set antenna_nets [check_antennas -report_file $reports_dir/eco_antennas.log]
  if {$antenna_nets > 0} {
    utl::error FLW 954 "$antenna_nets nets break the antenna rules."
  }
} else {
  ::eco_note "routing: repair changed nothing, no net rerouted"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# FINAL TIMING
::extract $output_dir/6_final.spef
::timing_note final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/eco_electrical.rpt

# RESULTS
write_db $output_dir/6_final.odb
write_sdc -no_timestamp $output_dir/6_final.sdc
write_verilog -remove_cells [find_physical_only_masters] $output_dir/6_final.v
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $output_dir/6_final.def
::eco_note "runtime: [expr {[clock seconds] - $start_time}] s"
close $log
