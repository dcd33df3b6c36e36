source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# SESSION
# The last setup misses after the route repair are taken by threshold-voltage
# swaps on the routed database. A swap keeps the cell's outline and pin
# shapes, so no wire moves and the route repair's extraction stays valid.
set dir $::env(REPAIR_OUTPUT_DIR)
set log [open $dir/vt_swap.log w]
proc ::note {text} {
  puts "VT SWAP: $text"
  puts $::log $text
  flush $::log
}

read_db $dir/6_final.odb
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)

# The route repair's final slack read 0.9 ps above sign-off's on repair_r11
# and 1.6 ps above it on repair_r10; paths are swapped to 5 ps.
set margin_ps 5.0
set max_rounds 8

# FOOTPRINT CHECK
# Outline and the shapes on routing and cut layers; the threshold-voltage
# variants differ only in their implant obstructions (RVTN against LVTN).
proc ::shape_box {box} {
  set layer [$box getTechLayer]
  if {[$layer getType] ni {ROUTING CUT}} {
    return {}
  }
  return [list [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}
proc ::footprint {master} {
  set shape [list [$master getWidth] [$master getHeight]]
  foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes {*}[::shape_box $box]
      }
    }
    lappend shape [$mterm getName] [lsort $boxes]
  }
  foreach box [$master getObstructions] {
    lappend shape {*}[::shape_box $box]
  }
  return $shape
}

# R to L, L to SL: one step a round, so that each path takes the least.
proc ::faster {master} {
  set name [$master getName]
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $name]} {
    return NULL
  }
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> stem vt]} {
    return NULL
  }
  set next [ord::get_db]
  set next [$next findMaster ${stem}_ASAP7_75t_[expr {$vt eq "R" ? "L" : "SL"}]]
  if {$next eq "NULL"} {
    return NULL
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern [$next getName]]} {
      return NULL
    }
  }
  if {[::footprint $master] ne [::footprint $next]} {
    utl::error FLW 970 "[$next getName] differs from $name in outline or pins."
  }
  return $next
}

proc ::worst {delay corner} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

::note "before: setup at slow [::worst max slow] ps, hold at fast [::worst min fast] ps"

# SWAPS
set swapped 0
for {set round 1} {$round <= $max_rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -corner slow -slack_max $margin_ps \
    -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    break
  }
  set done {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst in {"" NULL} || [dict exists $done [$inst getName]]} {
        continue
      }
      set master [$inst getMaster]
      set next [::faster $master]
      if {$next eq "NULL"} {
        continue
      }
      $inst swapMaster $next
      dict set done [$inst getName] 1
      puts $log "swapped [$inst getName] [$master getName] to [$next getName]"
    }
  }
  incr swapped [dict size $done]
  ::note "round $round: [llength $paths] endpoints under $margin_ps ps, [dict size $done] cells swapped,\
    setup at slow [::worst max slow] ps"
  if {![dict size $done]} {
    break
  }
}

set setup [::worst max slow]
set hold [::worst min fast]
::note "after: $swapped cells swapped, setup at slow $setup ps, at fast [::worst max fast] ps,\
  hold at fast $hold ps, at slow [::worst min slow] ps"
if {$hold < 0} {
  utl::error FLW 971 "Swaps left hold at $hold ps."
}

# RESULTS
# Fill and wires are as the route repair left them; the SPEF stands.
if {$swapped} {
  write_db $dir/6_final.odb
  write_verilog -remove_cells [find_physical_only_masters] $dir/6_final.v
  source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
  deleteRoutingObstructions
  write_def $dir/6_final.def
}
close $log
