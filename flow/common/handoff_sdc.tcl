# Run through the flow's "run" target once a mode, first by openroad, which
# writes the mode's constraints as the timer holds them, then with
# SDC_READ_BACK=1 by sta, which reads them back and compares every port.
set stage $::env(SDC_STAGE)
set mode $::env(SDC_MODE)
set design $::env(DESIGN_NAME)
set output $::env(WORK_HOME)/${design}_$mode.sdc
set check_dir $::env(WORK_HOME)/sdc_check/$mode
set netlist $check_dir/netlist.v
set read_back [expr {[info exists ::env(SDC_READ_BACK)] && $::env(SDC_READ_BACK)}]
set properties {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall slack_max slack_min}

proc parasitics_file {corner} {
  if {$::stage eq "6_final"} {
    return $::env(RESULTS_DIR)/6_final.spef
  }
  return $::check_dir/parasitics_$corner.spef
}

# The worst arrival at every input and the worst slack at every port, so
# that each input and output delay is compared through what it times.
proc port_figures {path} {
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    dict set ports [get_full_name $port] $port
  }
  set channel [open $path w]
  foreach name [lsort [dict keys $ports]] {
    set pin [sta::get_port_pin [dict get $ports $name]]
    set values {}
    foreach property $::properties {
      set value [get_property $pin $property]
      if {![string is double -strict $value] || abs($value) > 1e20} {
        lappend values -
      } else {
        lappend values [format %.3f $value]
      }
    }
    puts $channel "$name\t[join $values \t]"
  }
  close $channel
}

if {!$read_back} {
  # DESIGN
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$stage.odb
  file mkdir $check_dir
  write_verilog -remove_cells [find_physical_only_masters] $netlist

  # PARASITICS
  # The placed design is checked with estimates, which are written out and
  # read in again, so that both sessions time the same parasitics.
  if {$stage ne "6_final"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement -spef_file $check_dir/parasitics.spef
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [parasitics_file $corner]
  }

  # CONSTRAINTS
  # As sign-off reads them: the tree built, scan_en held in its mode and
  # the driving cell on every input.
  foreach name {SCAN_EN_FREE SCAN_EN_TIMED NO_DRIVING_CELL} {
    unset -nocomplain ::env($name)
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_INPUT)
  foreach name [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $name ,] clock pin
    puts "$mode: port budgets of $clock count from $pin"
  }

  # write_sdc gives every value in the libraries' units (ps, fF) without
  # naming them, and a timer whose first library is in ns would read them
  # 1,000 times too large. The units are stated after current_design.
  write_sdc -no_timestamp $output.written
  set channel [open $output.written]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set at [lsearch -regexp $lines {^current_design }]
  if {$at < 0} {
    error "$output.written has no current_design line"
  }
  set channel [open $output w]
  puts $channel [join [linsert $lines [expr {$at + 1}] {set_units -time ps -capacitance fF}] \n]
  close $channel
  file delete $output.written

  report_worst_slack -max
  report_worst_slack -min
  port_figures $check_dir/ports_written.tsv
  puts "$mode: wrote $output"
  exit
}

# READ-BACK
# A fresh sta session with the flow's Liberty lists, the netlist and
# parasitics of the writing session and the written constraints alone.
set channel [open $output]
set text [read $channel]
close $channel
foreach {pattern what} {{(?n)^\s*source\M} "a source command" {(?i)signoff} "the word signoff"} {
  if {[regexp $pattern $text]} {
    puts "FAIL: $output holds $what"
    exit 1
  }
}

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $netlist
link_design $design
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [parasitics_file $corner]
}
read_sdc $output
if {[llength [info commands at_mean_arrival]] || [namespace exists ::clock_arrival]} {
  puts "FAIL: the sign-off SDC library is loaded in the read-back session"
  exit 1
}

report_worst_slack -max
report_worst_slack -min
port_figures $check_dir/ports_read.tsv

# COMPARISON
set tables {}
foreach name {written read} {
  set channel [open $check_dir/ports_$name.tsv]
  lappend tables [split [string trimright [read $channel] \n] \n]
  close $channel
}
lassign $tables written read
set differences 0
if {[llength $written] != [llength $read]} {
  puts "FAIL: [llength $written] ports written, [llength $read] read back"
  exit 1
}
foreach line_written $written line_read $read {
  set values_written [lassign [split $line_written \t] port]
  set values_read [lassign [split $line_read \t] port_read]
  if {$port ne $port_read} {
    puts "FAIL: port $port written where $port_read is read back"
    exit 1
  }
  foreach value_written $values_written value_read $values_read property $properties {
    if {$value_written eq $value_read} {
      continue
    }
    if {$value_written ne "-" && $value_read ne "-" && abs($value_written - $value_read) <= 0.01} {
      continue
    }

    # sta gives a port that no timed path passes (a constant or unloaded
    # input) a slack of minus its arrival, where openroad gives none.
    if {$value_written eq "-" && [string match slack_* $property]} {
      set side [string range $property 6 end]
      if {![llength [find_timing_paths -through [sta::get_port_pin [get_ports $port]] -path_delay $side]]} {
        continue
      }
    }
    incr differences
    if {$differences <= 20} {
      puts "$port $property: $value_written written, $value_read read back"
    }
  }
}
set ports [llength $written]
if {$differences} {
  puts "FAIL: $mode: $differences differences at $ports ports between the writing session and the read-back"
  exit 1
}
puts "PASS: $mode: $output read back alone, the same figures at all $ports ports"
