# Run by sta from the project's root, one session a mode and corner, with the
# inputs named by the FLAT_ variables that the flat-timing rule sets.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set lane_module sfp_lane
set top_module sfp_top
set ideal_clocks [expr {[info exists ::env(FLAT_IDEAL_CLOCKS)] && $::env(FLAT_IDEAL_CLOCKS)}]
file mkdir $reports
set failures {}
set notes {}

proc require {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "missing input $path"
  }
  return $path
}

proc slack_of {paths} {
  if {![llength $paths]} {
    return none
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Runs a script with the timer's messages appended to a log, and fails on
# any warning there, so that a name that matches nothing can't pass.
proc logged {log script} {
  set start [expr {[file exists $log] ? [file size $log] : 0}]
  sta::redirect_file_append_begin $log
  set status [catch {uplevel 1 $script} message]
  sta::redirect_file_end
  if {$status} {
    error $message
  }
  set channel [open $log]
  seek $channel $start
  set text [read $channel]
  close $channel
  puts -nonewline $text
  if {[regexp -line {^.*(?:Warning|Error).*$} $text line]} {
    error "[file tail $log]: $line"
  }
}

proc finite {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

# The latest (max) or earliest (min) data arrival at a pin, of either edge.
proc pin_arrival {pin side} {
  set arrivals {}
  foreach edge {rise fall} {
    set arrival [finite [get_property $pin arrival_${side}_$edge]]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    return ""
  }
  return [tcl::mathfunc::$side {*}$arrivals]
}

# The latest (max) or earliest (min) required time at a pin, from its slack
# and arrival of each edge. The worst path at the pin can carry an exception
# state (the clock crossings' set_max_delay) whose required time is not set
# there, so that path is not used.
proc pin_required {pin side} {
  set requireds {}
  foreach edge {rise fall} {
    set arrival [finite [get_property $pin arrival_${side}_$edge]]
    set slack [finite [get_property $pin slack_${side}_$edge]]
    if {$arrival ne "" && $slack ne ""} {
      lappend requireds [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
    }
  }
  if {![llength $requireds]} {
    return ""
  }
  return [tcl::mathfunc::[expr {$side eq "max" ? "min" : "max"}] {*}$requireds]
}

# Keeps the lowest value seen for a key, with the pin it was seen at.
proc keep_worst {table_name key value pin} {
  upvar 1 $table_name table
  if {$value eq ""} {
    return
  }
  if {![dict exists $table $key] || $value < [lindex [dict get $table $key] 0]} {
    dict set table $key [list $value $pin]
  }
}

proc read_parasitics {log spef args} {
  set channel [open $spef]
  set header [read $channel 4096]
  close $channel
  if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider]} {
    error "$spef has no *DIVIDER line"
  }
  sta::set_path_divider $divider
  logged $log { read_spef {*}$args $spef }
  sta::set_path_divider /
}

set status [catch {
  suppress_msg 1212

  # LIBERTY
  # The ICG cells' falling clock arc has a when condition that disables the
  # default arc once SE or ENA is held at 1, so every gated register would go
  # untimed in shift. Run-time copies of those libraries drop the condition.
  file mkdir $reports/liberty
  foreach lib [concat $::env(FLAT_LIBS) $::env(FLAT_MEMORIES)] {
    require $lib
    if {[file extension $lib] eq ".gz"} {
      read_liberty $lib
      continue
    }
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
    if {![regsub -all $pattern $text {\1} text]} {
      read_liberty $lib
      continue
    }
    set copy $reports/liberty/[file tail $lib]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    read_liberty $copy
  }

  # NETLISTS
  if {[llength [get_lib_cells -quiet */$lane_module]]} {
    error "a Liberty view of $lane_module is loaded"
  }
  read_verilog [require $::env(FLAT_LANE_DIR)/layout/final.v]
  read_verilog [require $::env(FLAT_TOP_DIR)/layout/final.v]
  link_design $top_module

  set lanes [get_cells -quiet -filter "ref_name == $lane_module" *]
  if {![llength $lanes]} {
    error "no instance of $lane_module in $top_module"
  }
  foreach lane $lanes {
    if {![get_property $lane is_hierarchical]} {
      error "[get_full_name $lane] is a leaf cell, not the lane's netlist"
    }
  }
  set lane_names [lmap lane $lanes { get_full_name $lane }]
  puts "lane instances: $lane_names"

  # PARASITICS
  set top_spef [require $::env(FLAT_TOP_DIR)/parasitics/$corner.spef]
  set lane_spef [require $::env(FLAT_LANE_DIR)/parasitics/$corner.spef]
  read_parasitics $reports/spef.log $top_spef
  foreach lane $lane_names {
    read_parasitics $reports/spef.log $lane_spef -path $lane
  }

  # CONSTRAINTS
  if {$ideal_clocks} {
    lappend notes "clocks ideal"
  } else {
    set ::clock_tree_built 1
  }
  set sdc [require $::env(FLAT_SDC)]

  # The SDC budgets every port against at_mean_arrival, which averages the
  # clock over all_registers. The top's own sign-off sees the lanes and the
  # memories as macros and leaves them out, while here the lanes' registers
  # would pull the mean toward their own latency. They are dropped from
  # all_registers while the SDC is read, so that every port is budgeted
  # against the same mean as in sign-off.
  set memory_cells [lmap lib $::env(FLAT_MEMORIES) { file rootname [file tail $lib] }]
  rename ::sta::all_registers ::sta::all_registers_flat
  proc ::sta::all_registers {args} {
    upvar #0 lane_names lanes memory_cells memories
    if {"-clock_pins" ni $args} {
      error "all_registers $args is not restricted to the top's registers"
    }
    set kept {}
    foreach pin [all_registers_flat {*}$args] {
      if {[[[$pin instance] cell] name] in $memories} {
        continue
      }
      set name [get_full_name $pin]
      set inside 0
      foreach lane $lanes {
        if {[string match $lane/* $name]} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        lappend kept $pin
      }
    }
    return $kept
  }
  set arrivals {}
  set sdc_status [catch {
    logged $reports/sdc.log {
      source $sdc
      foreach clock [lmap clock [all_clocks] { get_name $clock }] {
        dict set arrivals $clock [mean_clock_arrival $clock]
      }
    }
  } message]
  rename ::sta::all_registers {}
  rename ::sta::all_registers_flat ::sta::all_registers
  if {$sdc_status} {
    error $message
  }

  # PORT REFERENCE
  # The mean must match the top's own sign-off figure for this mode and
  # corner to within 0.5 ps. It is not exact, because the tree sees the
  # lanes' own clock nets here and the macro's Liberty pin in sign-off.
  if {$ideal_clocks} {
    set arrivals {}
  }
  set signoff_report [require $::env(FLAT_TOP_DIR)/report.json]
  set channel [open $signoff_report]
  set signoff_text [read $channel]
  close $channel
  set channel [open $reports/arrival.txt w]
  puts $channel [format "%-6s %12s %12s  %s" clock "flat (ps)" "sign-off (ps)" "reference register"]
  dict for {clock mean} $arrivals {
    set key clock_arrival_${clock}_${mode}_${corner}_ns
    if {![regexp "\"$key\":\\s*(\[-+0-9.eE\]+)" $signoff_text -> signoff_mean]} {
      error "$key missing from $signoff_report"
    }
    set signoff_mean [expr {$signoff_mean * 1000.0}]
    set reference [lmap entry [array names ::clock_arrival::chosen $clock,*] { string range $entry [string length $clock,] end }]
    puts $channel [format "%-6s %12.1f %12.1f  %s" $clock $mean $signoff_mean [join $reference]]
    lappend notes [format "%s mean %.1f ps" $clock $mean]
    if {abs($mean - $signoff_mean) > 0.5} {
      lappend failures [format "%s mean arrival %.1f ps, %.1f ps in sign-off" $clock $mean $signoff_mean]
    }
  }
  close $channel

  # The lane's memories have a typical view only. The top's SDC derates its
  # own memories alone, so the lane's 10% is set here.
  foreach lib $::env(FLAT_MEMORIES) {
    set memories [get_lib_cells -quiet */[file rootname [file tail $lib]]]
    if {[llength $memories]} {
      set_timing_derate -early 0.90 -cell_delay $memories
      set_timing_derate -late 1.10 -cell_delay $memories
    }
  }

  # ANNOTATION
  # A driver whose net has no load has nothing to annotate. Those are listed
  # apart by kind, and every other unannotated or partly annotated driver
  # fails.
  report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
  set channel [open $reports/annotation.rpt]
  set found {}
  set kind ""
  set drivers {unannotated {} partial {}}
  foreach line [split [read $channel] \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set kind unannotated
      dict set found $kind $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set kind partial
      dict set found $kind $count
    } elseif {[regexp {^ (\S+)$} $line -> name] && $kind ne ""} {
      dict lappend drivers $kind $name
    } elseif {[regexp {^  (\S+)$} $line] && $kind eq "partial"} {
      continue
    } elseif {[string trim $line] ne ""} {
      error "annotation report line not understood: $line"
    }
  }
  close $channel
  foreach kind {unannotated partial} {
    if {![dict exists $found $kind] || [llength [dict get $drivers $kind]] != [dict get $found $kind]} {
      error "annotation report incomplete"
    }
  }
  set unannotated [dict get $found partial]
  set unloaded {}
  foreach name [dict get $drivers unannotated] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "unannotated driver $name not found"
    }
    if {[llength [get_fanout -from $pin -flat -pin_levels 1 -trace_arcs all]] > 1} {
      incr unannotated
    } else {
      lappend unloaded $name
    }
  }
  if {$unannotated} {
    lappend failures "$unannotated loaded nets without parasitics"
  }

  # UNLOADED DRIVERS
  # Clock tree synthesis adds dummy loads to balance leaf nets. Their only
  # input is on the clock and their output is left open.
  set kinds {}
  set channel [open $reports/unloaded.rpt w]
  foreach name $unloaded {
    set pin [sta::find_pin $name]
    if {[$pin is_top_level_port]} {
      set kind "input port"
    } else {
      set inputs [get_pins -of_objects [$pin instance] -filter "direction == input"]
      set clocked [lmap input $inputs { sta::is_clock $input }]
      if {[llength $inputs] && [$pin net] eq "NULL" && 0 ni $clocked} {
        set kind "clock dummy load"
      } else {
        set kind other
      }
    }
    dict incr kinds $kind
    puts $channel "$kind\t$name"
  }
  close $channel
  dict for {kind count} $kinds {
    lappend notes "$count unloaded ($kind)"
  }

  # LANE SCAN INPUTS
  # The top's functional SDC makes the lanes' scan inputs setup false paths.
  # The timer still checks setup at SI with scan_en held low, so their paths
  # are reported here for the record. That they carry no function in this
  # mode is shown by sign-off's equivalence checks, run with scan_en low.
  if {$mode eq "func"} {
    set lane_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
      scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
      scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
    unset_path_exceptions -setup -from $lane_scan_inputs
    report_checks -from $lane_scan_inputs -path_delay max > $reports/lane_scan_inputs.rpt
    set scan_paths [find_timing_paths -from $lane_scan_inputs -path_delay max]
    lappend notes "lanes' scan inputs without the exception: [slack_of $scan_paths] ps"
    set_false_path -setup -from $lane_scan_inputs
  }

  # SLACK
  set setup_wns [format %.1f [sta::worst_slack -max]]
  set setup_tns [format %.1f [sta::total_negative_slack -max]]
  set hold_wns [format %.1f [sta::worst_slack -min]]
  set hold_tns [format %.1f [sta::total_negative_slack -min]]
  if {$setup_wns < 0} {
    lappend failures "setup slack $setup_wns ps"
  }
  if {$hold_wns < 0} {
    lappend failures "hold slack $hold_wns ps"
  }
  set fields {slew capacitance fanout}
  report_checks -path_delay max -format full_clock_expanded -group_path_count 5 \
    -fields $fields -digits 1 > $reports/setup.rpt
  report_checks -path_delay min -format full_clock_expanded -group_path_count 5 \
    -fields $fields -digits 1 > $reports/hold.rpt

  # UNCONSTRAINED ENDPOINTS
  # The reset inputs are bounded by set_max_delay alone and have no input
  # delay, so the first stages of their synchronizers show as unconstrained.
  # Any other unconstrained endpoint fails.
  check_setup -verbose > $reports/check_setup.rpt
  check_setup -verbose -unconstrained_endpoints > $reports/unconstrained.rpt
  set channel [open $reports/unconstrained.rpt]
  set endpoints {}
  set count 0
  foreach line [split [read $channel] \n] {
    if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
      continue
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
      lappend endpoints $name
    } elseif {[string trim $line] ne ""} {
      error "check_setup line not understood: $line"
    }
  }
  close $channel
  if {[llength $endpoints] != $count} {
    error "check_setup listed [llength $endpoints] of $count unconstrained endpoints"
  }
  set async_inputs $::env(FLAT_ASYNC_INPUTS)
  foreach name $endpoints {
    set starts [get_fanin -to [sta::find_pin $name] -startpoints_only]
    foreach start $starts {
      if {[get_full_name $start] ni $async_inputs} {
        lappend failures "$name is unconstrained"
        break
      }
    }
  }
  set unconstrained $count

  # LANE BOUNDARY
  # Paths through each lane's input pins, through its output pins, and from
  # the lane's cells to its own cells.
  set boundary [open $reports/boundary.txt w]
  puts $boundary [format "%-10s %-8s %10s %10s" lane paths setup hold]
  foreach lane $lane_names {
    set cells [get_cells $lane/*]
    foreach side {into out_of inside} {
      switch $side {
        into {
          set selection [list -through [get_pins -filter "direction == input" $lane/*]]
        }
        out_of {
          set selection [list -through [get_pins -filter "direction == output" $lane/*]]
        }
        inside {
          set selection [list -from $cells -to $cells]
        }
      }
      set setup [slack_of [find_timing_paths {*}$selection -path_delay max -sort_by_slack]]
      set hold [slack_of [find_timing_paths {*}$selection -path_delay min -sort_by_slack]]
      puts $boundary [format "%-10s %-8s %10s %10s" $lane $side $setup $hold]
      if {$setup eq "none" || $hold eq "none"} {
        lappend failures "no timed path $side $lane"
      }
      if {$side ne "inside"} {
        report_checks {*}$selection -path_delay max -format full_clock_expanded \
          -fields $fields -digits 1 >> $reports/boundary_setup.rpt
        report_checks {*}$selection -path_delay min -format full_clock_expanded \
          -fields $fields -digits 1 >> $reports/boundary_hold.rpt
      }
    }
  }
  close $boundary

  # LANE PORT BUDGETS
  # Each lane pin is held to the delays that the lane's own sign-off set on
  # its port, against the same reference register, now clocked through the
  # top. The net across a pin is charged to the side that drives it, so the
  # top's side is timed at the lane's loads of an input and at the top's
  # loads of an output. The reference's early and late arrivals are used as
  # the lane's sign-off uses them. No credit is taken for the clock path that
  # both sides share, so one side can fall short while the flat slack through
  # the pin is met.
  set budget_sdc [require $::env(FLAT_LANE_DIR)/timing/$mode/$corner/effective.sdc]
  set channel [open $budget_sdc]
  set budget_lines [split [read $channel] \n]
  close $channel

  set lane_clocks {}
  set lane_period ""
  set budgets {}
  foreach line $budget_lines {
    set braced ""
    set plain ""
    regexp {\[get_ports (?:\{([^\}]+)\}|([^\s\[\]\{\}]+))\]$} $line -> braced plain
    if {[regexp {^create_clock .*-period (\S+) } $line -> lane_period]} {
      lappend lane_clocks {*}$braced$plain
      continue
    }
    if {![regexp {^set_(input|output)_delay (\S+) } $line -> direction delay]} {
      continue
    }
    set port $braced$plain
    if {[llength $port] != 1 || [regexp {\s-(rise|fall)\s} $line]} {
      error "budget line not understood: $line"
    }
    set braced_reference ""
    set plain_reference ""
    regexp {\s-reference_pin \[get_pins (?:\{([^\}]+)\}|(\S+))\]} $line -> braced_reference plain_reference
    set reference $braced_reference$plain_reference
    set sides {min max}
    if {[regexp {\s-(min|max)\s} $line -> side]} {
      set sides $side
    }
    foreach side $sides {
      dict set budgets $port $side $delay
    }
    dict set budgets $port direction $direction
    dict set budgets $port reference $reference
  }

  # The lane's SDC is written in its own time unit, found from its clock.
  set period [get_property [get_clocks clk] period]
  if {$lane_period eq "" || $lane_period <= 0} {
    error "$budget_sdc has no clock period"
  }
  set scale [expr {$period / $lane_period}]
  if {abs($scale - 1.0) > 1e-6 && abs($scale - 1000.0) > 1e-3} {
    error "lane clock period $lane_period does not match clk ($period ps)"
  }

  set groups {}
  set worst {}
  foreach lane $lane_names {
    set references {}
    foreach pin [get_pins $lane/*] {
      set port [string range [get_full_name $pin] [string length $lane/] end]
      if {$port in $lane_clocks} {
        continue
      }
      if {![dict exists $budgets $port min] || ![dict exists $budgets $port max]} {
        error "$port of $lane has no budget in $budget_sdc"
      }
      set direction [dict get $budgets $port direction]
      set low [expr {[dict get $budgets $port min] * $scale}]
      set high [expr {[dict get $budgets $port max] * $scale}]
      set reference [dict get $budgets $port reference]
      if {![dict exists $references $reference]} {
        if {$reference eq ""} {
          dict set references $reference {0.0 0.0}
        } else {
          set reference_pin [sta::find_pin $lane/$reference]
          if {$reference_pin eq "NULL"} {
            error "reference pin $lane/$reference not found"
          }
          dict set references $reference [list [get_property $reference_pin arrival_min_rise] \
            [get_property $reference_pin arrival_max_rise]]
          puts [format "%s budget reference %s, %.1f to %.1f ps" $lane $reference \
            {*}[dict get $references $reference]]
        }
      }
      lassign [dict get $references $reference] early late

      regexp {^[^_\[]+} $port prefix
      set key [list [expr {$prefix eq $port ? $port : "${prefix}_*"}] $direction]
      dict lappend groups $key [format "%.0f to %.0f" $low $high]

      if {$direction eq "input"} {
        set loads {}
        foreach load [get_pins -quiet -of_objects [[$pin term] net]] {
          if {[$load is_leaf] && [get_property $load direction] eq "input"} {
            lappend loads $load
          }
        }
      } else {
        set loads {}
        foreach top_port [get_ports -quiet -filter "direction == output" -of_objects [$pin net]] {
          lappend loads [sta::find_pin [get_full_name $top_port]]
        }
        foreach load [get_pins -quiet -of_objects [$pin net]] {
          if {[$load is_leaf] && [get_property $load direction] eq "input"} {
            lappend loads $load
          }
        }
      }
      set name [get_full_name $pin]
      foreach load $loads {
        if {$direction eq "input"} {
          set arrival [pin_arrival $load max]
          if {$arrival ne ""} {
            keep_worst worst [list $key setup] [expr {$late + $high - $arrival}] $name
          }
          set arrival [pin_arrival $load min]
          if {$arrival ne ""} {
            keep_worst worst [list $key hold] [expr {$arrival - $early - $low}] $name
          }
        } else {
          set required [pin_required $load max]
          if {$required ne ""} {
            keep_worst worst [list $key setup] [expr {$required - $early - $period + $high}] $name
          }
          set required [pin_required $load min]
          if {$required ne ""} {
            keep_worst worst [list $key hold] [expr {$late - $low - $required}] $name
          }
        }
        keep_worst worst [list $key flat_setup] [finite [get_property $load slack_max]] $name
        keep_worst worst [list $key flat_hold] [finite [get_property $load slack_min]] $name
      }
    }
  }

  set channel [open $reports/lane_budgets.tsv w]
  puts $channel [join {ports direction pins "budget (ps)" "top setup slack (ps)" "top hold slack (ps)"
    "flat setup slack (ps)" "flat hold slack (ps)" "worst setup pin" "worst hold pin"} \t]
  foreach key [lsort -index 1 [lsort -index 0 [dict keys $groups]]] {
    set pin_budgets [dict get $groups $key]
    set row [list {*}$key [llength $pin_budgets] [join [lsort -unique $pin_budgets] ", "]]
    foreach measure {setup hold flat_setup flat_hold} {
      if {[dict exists $worst [list $key $measure]]} {
        lappend row [format %.1f [lindex [dict get $worst [list $key $measure]] 0]]
      } else {
        lappend row -
      }
    }
    foreach measure {setup hold} {
      if {[dict exists $worst [list $key $measure]]} {
        lappend row [lindex [dict get $worst [list $key $measure]] 1]
      } else {
        lappend row -
      }
    }
    puts $channel [join $row \t]
  }
  close $channel
} message]

# RESULT
if {$status} {
  lappend failures "error: $message"
  set row [list $mode $corner - - - - - -]
} else {
  set row [list $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $unannotated $unconstrained]
}
lappend row [expr {[llength $failures] ? "FAIL" : "PASS"}] [join $notes ", "]
set channel [open $reports/result.txt w]
puts $channel [join $row \t]
foreach failure $failures {
  puts $channel "FAIL: $failure"
}
close $channel
puts [join $row \t]
foreach failure $failures {
  puts "FAIL: $failure"
}
exit [expr {[llength $failures] ? 1 : 0}]
