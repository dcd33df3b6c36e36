# Run through the flow's "run" target on the top's floorplan. Prints the
# [power] sources of signoff/sfp_top.toml (make power-sources). The chip grid
# above the top has straps of both nets at a 30 um pitch across the top's M7
# straps, and each crossing with an M7 strap of the same net is a feed point.
read_db $::env(RESULTS_DIR)/2_floorplan.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set pitch 30.0
set die [$block getDieArea]
set height [expr {double([$die dy]) / $units}]

foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      set bottom [expr {double([$box yMin]) / $units}]
      set top [expr {double([$box yMax]) / $units}]
      # Chip-grid straps of the two nets alternate every half pitch.
      set first [expr {$net_name eq "VDD" ? $pitch / 4 : 3 * $pitch / 4}]
      for {set y $first} {$y < $height} {set y [expr {$y + $pitch}]} {
        if {$y > $bottom && $y < $top} {
          lappend points [format {["M7", %.3f, %.3f]} $x $y]
        }
      }
    }
  }
  if {![llength $points]} {
    error "no M7 strap of $net_name"
  }
  set points [lsort -dictionary $points]
  puts "sources.$net_name = \["
  for {set index 0} {$index < [llength $points]} {incr index 4} {
    puts "  [join [lrange $points $index [expr {$index + 3}]] {, }],"
  }
  puts "\]"
}
