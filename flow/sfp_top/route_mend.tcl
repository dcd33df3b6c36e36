source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# SESSION
# A route repair or top ECO whose router ended with violations leaves
# 6_route_failed.odb and the router's report. This stage routes again, in
# a session of its own, only the nets that the report names, while every
# other net is held where it lies. A router given the whole database again
# started over from its guides and stalled: 740 violations on eco_top_08,
# 273 by 40% of the first iteration on eco_top_10.
set output_dir $::env(REPAIR_OUTPUT_DIR)
set reports_dir $::env(REPORTS_DIR)
set log [open $output_dir/repair.log a]
set start_time [clock seconds]
source [file join [file dirname [info script]] route_common.tcl]

read_db $output_dir/6_route_failed.odb
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
set ::clock_tree_built 1
set ::env(SCAN_EN_TIMED) 1
read_sdc $::env(REPAIR_SDC)
set_false_path -setup -from [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)

# NETS IN THE REPORT
# Each violation lists its sources as net:NAME, inst:NAME or a pin or
# obstruction; a cell's signal nets count as named, and so do the signal
# nets of every cell within 1 um of a violation.
set report $reports_dir/repair_route_drc.rpt
if {![file exists $report]} {
  utl::error FLW 970 "No router report $report."
}
set stream [open $report]
set violations 0
set names {}
set boxes {}
while {[gets $stream line] >= 0} {
  if {[string match "*violation type:*" $line]} {
    incr violations
  }
  if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
    continue
  }
  foreach source [split [string trim $sources]] {
    if {[regexp {^net:(.+)$} $source -> name]} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\[ \\\[ \] \\\]} $name]]
      }
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set names [$net getName] $net
      }
    } elseif {[regexp {^inst:(.+)$} $source -> name]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
      }
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
          dict set names [$net getName] $net
        }
      }
    }
  }
}
close $stream
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] < ($x0 - 1.0) * $dbu || [$box xMin] > ($x1 + 1.0) * $dbu
        || [$box yMax] < ($y0 - 1.0) * $dbu || [$box yMin] > ($y1 + 1.0) * $dbu} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
        dict set names [$net getName] $net
      }
    }
  }
}
if {!$violations || ![dict size $names]} {
  utl::error FLW 971 "The router report names $violations violations and [dict size $names] nets."
}

# AS IT STANDS
# With ROUTE_MEND_AS_IS = 1 nothing is routed: the failed database is
# finished as the router left it, so that sign-off can measure it. Its
# router violations stay, and sign-off's routing and DRC checks judge them.
set as_is [env_var_equals ROUTE_MEND_AS_IS 1]
if {$as_is} {
  ::note "mend: the failed database finished as it stands, $violations router violations kept"
}

# PINS WITHOUT ACCESS
# A router that keeps wires can stop on DRT-1231 at a pin of a net that
# it never cleared (repair_r20 and eco_top_08's mend, at
# u_fp_gen.index_hold[2].j[1]/SI). The mend recipe adds each such pin to
# mend_pins.txt and runs the mend again, which clears that pin's net too.
set pins_file $output_dir/mend_pins.txt
if {!$as_is && [file exists $pins_file]} {
  set stream [open $pins_file]
  foreach pin [split [string trim [read $stream]] \n] {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 973 "No cell for the pin $pin in $pins_file."
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    dict set names [$net getName] $net
    ::note "mend: $pin had no access point, its net [$net getName] cleared"
  }
  close $stream
}

# ROUTING
# Every other net with wires is held: it becomes special wiring of its own
# shapes, which the router avoids and never changes, and gets its wires
# back afterwards. The cleared nets are routed globally while the held nets
# still carry their wires, so that the global router sees the crowded
# corner as full; on eco_top_10, with the wires set aside first, it led the
# two nets of the short back through the corner and the router left one
# short again. The router keeps the cells' pin access as the database has
# it: computed again, the router stopped with a segmentation fault while
# writing it back.
if {!$as_is} {
  set cleared 0
  foreach net [dict values $names] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    $net clearGuides
  }
  ::note "mend: $violations violations in the router's report, wires of $cleared nets cleared:\
    [lsort [dict keys $names]]"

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
  ::note "mend: [llength $held] nets held, $shapes shapes"

  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $reports_dir/mend_congestion.rpt
  foreach entry $held {
    [lindex $entry 1] detach
  }
  set route_arguments [::route_arguments]
  detailed_route -output_drc $reports_dir/repair_route_drc.rpt -no_pin_access {*}$route_arguments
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
  ::note "mend: $cleared nets routed again, $left router violations, [llength $held] held nets restored,\
    $unwired of them without wires"
  if {$left > 0 || $unwired > 0} {
    write_db $output_dir/6_route_failed.odb
    utl::error FLW 974 "The mend left $left router violations and $unwired held nets without wires."
  }
  ::route_antennas $route_arguments
}

source [file join [file dirname [info script]] route_finish.tcl]
