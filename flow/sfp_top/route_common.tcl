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
# A held net gets its global-route guides back with its wires. A later
# route repair routes every net that it does not touch on its old guides,
# and the detailed router leaves a net without guides unrouted, without a
# violation.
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
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $net setSpecial
    lappend held [list $net [$net getWire] $guides]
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
  set unguided 0
  foreach entry $held {
    lassign $entry net wire guides
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
    if {[$net getWire] eq "NULL"} {
      incr unwired
    }
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via_layer box congested jumper term
      set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $term
    }
    if {[llength [$net getGuides]] != [llength $guides]} {
      incr unguided
    }
  }
  ::note "$what, $cleared nets routed again, $left router violations, [llength $held] held nets restored,\
    $unwired of them without wires, $unguided without their guides"
  if {$left > 0 || $unwired > 0 || $unguided > 0} {
    write_db $::output_dir/6_route_failed.odb
    utl::error FLW 974 "Held routing left $left router violations, $unwired held nets without wires\
      and $unguided without their guides."
  }
}

# ROUTING CENSUS
# Signal and clock nets of two or more pins, each with its guides and wires.
proc ::routable_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend nets $net
    }
  }
  return $nets
}

# Before the detailed router: every net must have guides.
proc ::check_guides {what} {
  set missing {}
  set nets [::routable_nets]
  foreach net $nets {
    if {![llength [$net getGuides]]} {
      lappend missing [$net getName]
    }
  }
  ::note "$what: [llength $nets] nets, [llength $missing] without guides [lrange [lsort $missing] 0 4]"
  if {[llength $missing]} {
    utl::error FLW 976 "[llength $missing] nets have no guides for the detailed router."
  }
}

# After the detailed router: every net must have wires.
proc ::check_wires {what} {
  set missing {}
  set nets [::routable_nets]
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      lappend missing [$net getName]
    }
  }
  ::note "$what: [llength $nets] nets, [llength $missing] without wires [lrange [lsort $missing] 0 4]"
  if {[llength $missing]} {
    utl::error FLW 977 "[llength $missing] nets are not routed."
  }
}
