set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc ::top_instances {block master_name} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc ::top_um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# LANES
# The four lanes stand R0 in a row against the north core edge, lane 0 in the
# west, with plain channels between them.
set lane_margin 5.4
set lane_channel 10.8
set lanes [::top_instances $block sfp_lane]
if {[llength $lanes] != 4} {
  utl::error FLW 931 "Expected four lanes, found [llength $lanes]."
}
set lane_master [[$block findInst [lindex $lanes 0]] getMaster]
set lane_width [::top_um $block [$lane_master getWidth]]
set lane_height [::top_um $block [$lane_master getHeight]]
set lane_y [expr {[::top_um $block [$core yMax]] - $lane_height}]
# Each lane's west edge is put on a multiple of the M5 pitch (48 nm), so
# that the lane's M5 pins stand on the top's M5 tracks.
set track_pitch 0.048
set x [expr {[::top_um $block [$core xMin]] + $lane_margin}]
set lane_x {}
foreach name $lanes {
  set x [expr {floor($x / $track_pitch + 1e-6) * $track_pitch}]
  place_macro -macro_name $name -location [list $x $lane_y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  lappend lane_x $x
  set x [expr {$x + $lane_width + $lane_channel}]
}

# VOXEL BANKS
# Bank k (mirrored, pins east) and bank k+4 (pins west) face one pin channel.
# The four pairs stand on the south core edge west of the band's centre,
# leaving the west end to the stream loader.
set bank_start 45.0
set bank_channel 11.0
set pair_gap 4.32
set banks {}
foreach name [::top_instances $block fakeram_256x64] {
  regexp {g_bank\\?\[(\d+)} $name -> index
  dict set banks $index $name
}
if {[dict size $banks] != 8} {
  utl::error FLW 932 "Expected eight voxel banks, found [dict size $banks]."
}
set bank_master [[$block findInst [dict get $banks 0]] getMaster]
set bank_width [::top_um $block [$bank_master getWidth]]
# The banks' M4 pins are six tracks apart. Their bottom edge goes on the
# first multiple of the M4 pitch above the core edge, which puts every pin on
# a track.
set bank_y [expr {ceil([::top_um $block [$core yMin]] / $track_pitch - 1e-6) * $track_pitch}]
set x [expr {[::top_um $block [$core xMin]] + $bank_start}]
for {set pair 0} {$pair < 4} {incr pair} {
  set west [dict get $banks $pair]
  set east [dict get $banks [expr {$pair + 4}]]
  place_macro -macro_name $west -location [list $x $bank_y] -orientation MY -exact
  place_macro -macro_name $east -location [list [expr {$x + $bank_width + $bank_channel}] $bank_y] \
    -orientation R0 -exact
  [$block findInst $west] setPlacementStatus FIRM
  [$block findInst $east] setPlacementStatus FIRM
  set x [expr {$x + 2 * $bank_width + $bank_channel + $pair_gap}]
}

# CHANNELS
# The channels between the lanes and beside them stay plain. Soft blockages
# keep logic out of them in global placement, and let the repeaters of the
# wires that cross the lanes legalize there.
set lane_bottom [expr {$lane_y - 2.0}]
set core_top [::top_um $block [$core yMax]]
set edges [list [::top_um $block [$core xMin]]]
foreach left $lane_x {
  lappend edges $left [expr {$left + $lane_width}]
}
lappend edges [::top_um $block [$core xMax]]
foreach {left right} $edges {
  create_blockage -soft -region [list $left $lane_bottom $right $core_top]
}
