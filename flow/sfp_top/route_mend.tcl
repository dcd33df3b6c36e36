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
if {!$as_is} {
  set route_arguments [::route_arguments]
  ::route_held $names $route_arguments "mend: $violations violations in the router's report"
  ::route_antennas $route_arguments
}

source [file join [file dirname [info script]] route_finish.tcl]
