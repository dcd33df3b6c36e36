# LANE MEMORIES
# The four memories form one column against the east and north core edges,
# pins facing west into the accumulate logic. They are taken in name order
# from the north, so memory 0 (columns 0 and 1) is the northmost.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend memories [$inst getName]
  }
}
if {[llength $memories] != 4} {
  utl::error FLW 921 "Expected four lane memories, found [llength $memories]."
}

# The memories' M4 pins stand two tracks apart, so each memory's bottom edge
# is put on a multiple of the M4 pitch (48 nm), which puts every pin on a
# track. Stacked flush, the pins were 8 nm off track, and the router left
# 8,900 violations at the pins.
set track_pitch 48
set top [$core yMax]
foreach name [lsort -dictionary $memories] {
  set master [[$block findInst $name] getMaster]
  set x [expr {double([$core xMax] - [$master getWidth]) / $units}]
  set top [expr {($top - [$master getHeight]) / $track_pitch * $track_pitch}]
  place_macro -macro_name $name -location [list $x [expr {double($top) / $units}]] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# STARTING UTILIZATION
# Cells (scan flops included) and memories over the core, kept for the
# targets check.
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
set report [open $::env(REPORTS_DIR)/start_utilization.txt w]
puts $report [format "%.2f" $utilization]
close $report
utl::info FLW 922 [format "Starting utilization %.2f%%." $utilization]
