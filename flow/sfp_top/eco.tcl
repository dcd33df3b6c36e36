# LANE VIEWS
# The Liberty lists name the lane's views under LANE_DIR. The frozen views
# have no arc to drn_spare, because the pin was tied low, so a missing arc
# means the session read the wrong views. The repair stage runs this check
# once the routed top is loaded.
proc ::check_views {} {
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
  ::note "lane views: [join [lsearch -all -inline $::env(SLOW_LIB_FILES) *sfp_lane*]]\
    [join [lsearch -all -inline $::env(FAST_LIB_FILES) *sfp_lane*]]"
}

# REPAIR
# The ECO repairs the routed top against the ECO'd lane's views and the
# ECO's constraints with the top's own route repair stage.
source [file join [file dirname [info script]] route_repair.tcl]
