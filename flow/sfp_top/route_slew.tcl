source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# SESSION
# A pin over the library's slew limit after routing has its net routed
# again, with every other net held. On eco_top_10 the port net of
# pt_in_data[337] took 233.6 um of wire for 48 um between its pin and
# port_buffer_32 (323.6 ps at SS), and port_buffer_net_3 read 349.8 ps at
# _117604_/A2 over 158.9 um; routed again on a global route of their own
# they read 102.3 ps and 265.3 ps. A larger driver alone left the second
# at 313 to 333 ps.
set output_dir $::env(REPAIR_OUTPUT_DIR)
set reports_dir $::env(REPORTS_DIR)
set log [open $output_dir/repair.log a]
set start_time [clock seconds]
source [file join [file dirname [info script]] route_common.tcl]

read_db $output_dir/6_final.odb
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
::read_parasitics $output_dir/6_final.spef
set ::clock_tree_built 1
set ::env(SCAN_EN_TIMED) 1
read_sdc $::env(REPAIR_SDC)
set_false_path -setup -from [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)

# SLEW PINS
proc ::slew_pins {report} {
  report_check_types -max_slew -violators > $report
  set pins {}
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $stream
  return $pins
}
set pins [::slew_pins $reports_dir/slew_before.rpt]
set names {}
foreach pin $pins {
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 975 "No cell for the slew pin $pin."
  }
  set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
  dict set names [$net getName] $net
}
if {![llength $pins]} {
  ::note "slew: no pin over the limit, nothing routed"
  close $log
  exit
}
::note "slew: [llength $pins] pins over the limit: $pins"

# ROUTING
remove_fillers
set route_arguments [::route_arguments]
::route_held $names $route_arguments "slew"
::route_antennas $route_arguments

source [file join [file dirname [info script]] route_finish.tcl]
set log [open $output_dir/repair.log a]
::note "slew: [llength [::slew_pins $reports_dir/slew_after.rpt]] pins over the limit after routing"
close $log
