# ANCHORS
# Registers that the plan puts at a boundary are fixed there before global
# placement, and the rest of their unit follows its wires. Regions for these
# units made the global placer diverge (GPL-0305).
# * The lane's token inputs are budgeted for a register right below each pin.
#   Placed from their connections alone, slices 0 and 3 followed the engines
#   inward (top_11: 81 and 37 um off, and 298 ps of wire at the slice 0 pins).
# * Station 1 takes the bus below the lanes, so that the input's cycle holds
#   only the wire over the lanes. Placed beside station 2 at the south edge,
#   it missed setup from pt_in by 6 ps (top_11).
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set slice_rows 4
set station_rows 8
set strip [expr {round(2.0 * $units)}]

# Rows under the lanes' keep-out strip, from the top down
set lane_bottom {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sfp_lane"} {
    set lane_bottom [[$inst getBBox] yMin]
  }
}
set band_rows {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMax] <= $lane_bottom - $strip} {
    lappend band_rows [list [$row_box yMin] $row]
  }
}
set band_rows [lsort -integer -decreasing -index 0 $band_rows]

# Fixed cells in those rows
foreach entry [lrange $band_rows 0 [expr {$slice_rows + $station_rows - 1}]] {
  lassign $entry row_y row
  set row_box [$row getBBox]
  set taken($row_y) {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed] && [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      lappend taken($row_y) [list [$box xMin] [$box xMax]]
    }
  }
  set taken($row_y) [lsort -integer -index 0 $taken($row_y)]
  set next($row_y) 0
}

# Each register at or after its pin, dealt round the rows in pin order. Where
# the registers need more row length than the pins span, the pin positions
# are spread about their middle to fit, with a tenth spare for the taps.
proc ::anchor {anchors rows} {
  upvar 1 taken taken next next
  set anchors [lsort -integer -index 0 $anchors]
  set low [lindex $anchors 0 0]
  set high [lindex $anchors end 0]
  set length 0
  foreach anchor $anchors {
    incr length [[[lindex $anchor 1] getMaster] getWidth]
  }
  set need [expr {1.1 * $length / [llength $rows]}]
  set scale [expr {$high > $low ? max(1.0, $need / ($high - $low)) : 1.0}]
  set middle [expr {($low + $high) / 2.0}]
  set count 0
  foreach anchor $anchors {
    lassign $anchor pin_x flop
    set pin_x [expr {round($middle + ($pin_x - $middle) * $scale)}]
    lassign [lindex $rows [expr {$count % [llength $rows]}]] row_y row
    set site [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    set width [[$flop getMaster] getWidth]
    set x [expr {max($pin_x - $width / 2, $next($row_y))}]
    set x [expr {$origin + int(ceil(double($x - $origin) / $site)) * $site}]
    foreach interval $taken($row_y) {
      lassign $interval left right
      if {$x < $right && $x + $width > $left} {
        set x [expr {$origin + int(ceil(double($right - $origin) / $site)) * $site}]
      }
    }
    $flop setOrient [$row getOrient]
    $flop setLocation $x $row_y
    $flop setPlacementStatus FIRM
    set next($row_y) [expr {$x + $width}]
    incr count
  }
  return $count
}

proc ::slice_driver {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

set lane_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sfp_lane"} {
    lappend lane_names [$inst getName]
  }
}

# TOKEN SLICES
foreach lane_name [lsort -dictionary $lane_names] {
  set lane [$block findInst $lane_name]
  regexp {(\d)$} $lane_name -> index
  set pins {}
  set constant 0
  foreach iterm [$lane getITerms] {
    if {![regexp {^tok_(data|valid)} [[$iterm getMTerm] getName]]} {
      continue
    }
    set driver [::slice_driver $iterm]
    if {$driver eq "NULL" || [string match TIE* [[$driver getMaster] getName]]} {
      incr constant
      continue
    }
    if {![string match SDFH* [[$driver getMaster] getName]]
        || ![string match u_slice$index.* [$driver getName]]} {
      utl::error FLW 940 "$lane_name/[[$iterm getMTerm] getName] is driven by [$driver getName]."
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    dict lappend pins $driver $pin_x
  }
  # A register may drive more than one pin: it goes to their middle.
  set anchors {}
  dict for {driver positions} $pins {
    lappend anchors [list [expr {round(([tcl::mathfunc::min {*}$positions] \
      + [tcl::mathfunc::max {*}$positions]) / 2.0)}] $driver]
  }
  set count [::anchor $anchors [lrange $band_rows 0 [expr {$slice_rows - 1}]]]
  utl::info FLW 941 "$lane_name: $count slice $index registers fixed below its token pins, $constant constant pins."
}

# PASS-THROUGH STATION 1
set station {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_pt_station1\.out_(data\[\d+\]|valid)\$} $name -> field]} {
    dict set station $field $inst
  }
}
set anchors {}
foreach bterm [$block getBTerms] {
  if {![regexp {^pt_in_(data\[\d+\]|valid)$} [$bterm getName] -> field]} {
    continue
  }
  if {![dict exists $station $field]} {
    utl::error FLW 942 "No station 1 register for [$bterm getName]."
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  lappend anchors [list [expr {([$box xMin] + [$box xMax]) / 2}] [dict get $station $field]]
}
set rows [lrange $band_rows $slice_rows [expr {$slice_rows + $station_rows - 1}]]
set count [::anchor $anchors $rows]
utl::info FLW 943 "$count station 1 registers fixed below the pass-through inputs."
