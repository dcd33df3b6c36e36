# Shared by the route repair and the route mend: the stage log, the
# parasitics of each corner, the timing reports and the detailed router.
proc ::note {text} {
  puts "REPAIR: $text"
  puts $::log $text
  flush $::log
}

proc ::read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# TIMING COMMANDS
proc ::slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return none
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc ::timing_note {stage} {
  ::note "$stage: setup at slow [::slack -path_delay max -corner slow] ps,\
    at fast [::slack -path_delay max -corner fast] ps,\
    hold at fast [::slack -path_delay min -corner fast] ps, at slow [::slack -path_delay min -corner slow] ps"
  foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
      > $::reports_dir/repair_${stage}_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
      > $::reports_dir/repair_${stage}_hold_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports_dir/repair_${stage}_electrical.rpt
}

# ROUTER
proc ::route_arguments {} {
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    return $::env(DETAILED_ROUTE_ARGS)
  }
  set route_arguments {}
  append_env_var route_arguments dbProcessNode -db_process_node 1
  append_env_var route_arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_arguments OR_SEED -or_seed 1
  append_env_var route_arguments OR_K -or_k 1
  append_env_var route_arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  lappend route_arguments -verbose 1
  return $route_arguments
}

proc ::route_antennas {route_arguments} {
  set reports_dir $::reports_dir
  set antenna_nets [check_antennas -report_file $reports_dir/repair_antennas.log]
  if {$antenna_nets > 0 && [repair_antennas]} {
    detailed_route -output_drc $reports_dir/repair_route_drc.rpt {*}$route_arguments
    set antenna_nets [check_antennas -report_file $reports_dir/repair_antennas.log]
    ::note "routing: antennas repaired, [detailed_route_num_drvs] router violations"
  }
  if {$antenna_nets > 0 || [detailed_route_num_drvs] > 0} {
    utl::error FLW 964 "$antenna_nets nets break the antenna rules, [detailed_route_num_drvs] router violations."
  }
}

# A router that ends with violations leaves its database for
# route_mend.tcl, which routes it again in a session of its own.
proc ::route_nets {route_arguments what} {
  detailed_route -output_drc $::reports_dir/repair_route_drc.rpt {*}$route_arguments
  set violations [detailed_route_num_drvs]
  ::note "$what, $violations router violations"
  if {$violations > 0} {
    write_db $::output_dir/6_route_failed.odb
    utl::error FLW 963 "Detailed routing left $violations violations."
  }
}

# HELD ROUTING
# Routes again only the given nets (a dict of name to net). Every other net
# with wires is held: it becomes special wiring of its own shapes, which
# the router avoids and never changes, and gets its wires back afterwards.
# The given nets are routed globally while the held nets still carry their
# wires, so that the global router sees crowded places as full; on
# eco_top_10, with the wires set aside first, it led the two nets of a
# short back through lane 2's north-east corner and the router left the
# short. The router keeps the cells' pin access as the database has it:
# computed again, the router stopped with a segmentation fault while
# writing it back.
proc ::route_held {names route_arguments what} {
  set block [ord::get_db_block]
  set cleared 0
  foreach net [dict values $names] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    $net clearGuides
  }
  ::note "$what, wires of $cleared nets cleared: [lsort [dict keys $names]]"

  set held {}
  set shapes 0
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $names [$net getName]]} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set point [odb::dbWirePathShape_point_get $path_shape]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via [$point getX] [$point getY] STRIPE
        } else {
          set box [$shape getBox]
          odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        incr shapes
      }
    }
    $net clearGuides
    $net setSpecial
    lappend held [list $net [$net getWire]]
  }
  ::note "$what, [llength $held] nets held, $shapes shapes"

  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $::reports_dir/held_congestion.rpt
  foreach entry $held {
    [lindex $entry 1] detach
  }
  detailed_route -output_drc $::reports_dir/repair_route_drc.rpt -no_pin_access {*}$route_arguments
  set left [detailed_route_num_drvs]

  set unwired 0
  foreach entry $held {
    lassign $entry net wire
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
    if {[$net getWire] eq "NULL"} {
      incr unwired
    }
  }
  ::note "$what, $cleared nets routed again, $left router violations, [llength $held] held nets restored,\
    $unwired of them without wires"
  if {$left > 0 || $unwired > 0} {
    write_db $::output_dir/6_route_failed.odb
    utl::error FLW 974 "Held routing left $left router violations and $unwired held nets without wires."
  }
}
