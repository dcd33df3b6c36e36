proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc read_lines {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set handle [open $path]
  set lines [split [read -nonewline $handle] "\n"]
  close $handle
  return $lines
}

proc positive_count {name default} {
  set value [expr {[info exists ::env($name)] ? $::env($name) : $default}]
  if {![string is integer -strict $value] || $value < 1} {
    error "$name must be a whole number above zero"
  }
  return $value
}

# Sections and keys of a limits file, as {section key value}
proc read_limits {path} {
  set entries {}
  set section ""
  foreach line [read_lines $path] {
    if {[regexp {^\s*\[+([^\]]*)\]+\s*$} $line -> section]} {
      continue
    }
    if {[regexp {^\s*([\w.]+)\s*=\s*([-0-9.eE+]+)\s*$} $line -> key value]} {
      lappend entries [list $section $key $value]
    }
  }
  return $entries
}

# Watts by instance name from a sign-off power table, checked against a block
proc read_power {path block} {
  set lines [read_lines $path]
  if {[lindex $lines 0] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "unexpected header in $path"
  }
  set insts {}
  foreach inst [$block getInsts] {
    dict set insts [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]
  }
  set watts {}
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line "\t"]
    lassign $fields name cell
    set total [lindex $fields 5]
    if {[llength $fields] != 6 || ![string is double -strict $total]} {
      error "$path line $number not understood: $line"
    }
    if {![dict exists $insts $name] || [dict get $insts $name] ne $cell} {
      error "$path line $number: no $cell named $name in [$block getName]"
    }
    dict set watts $name $total
  }
  if {[dict size $watts] != [dict size $insts]} {
    error "$path lists [dict size $watts] instances, [$block getName] has [dict size $insts]"
  }
  return $watts
}

# Adds each listed macro's fixed power to every copy of it
proc add_macro_power {watts block limits} {
  foreach entry $limits {
    lassign $entry section key value
    if {$section ne "power" || ![regexp {^macro_mw\.(\w+)$} $key -> master]} {
      continue
    }
    set copies 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master} {
        set name [string map {\\ {}} [$inst getName]]
        dict set watts $name [expr {[dict get $watts $name] + $value / 1e3}]
        incr copies
      }
    }
    if {!$copies || $value <= 0} {
      error "macro_mw.$master = $value fits no macro of [$block getName]"
    }
  }
  return $watts
}

set odb_file [input IR_ODB]
set power_file [input IR_POWER]
set limits_file [input IR_LIMITS]
set lane_odb_file [input IR_LANE_ODB]
set lane_power_file [input IR_LANE_POWER]
set lane_limits_file [input IR_LANE_LIMITS]
set lane_report [input IR_LANE_REPORT]
set sources_file [input IR_SOURCES]
set ohms_file [input IR_OHMS]
set out_dir [input IR_OUT]
set rows [positive_count IR_ROWS 64]
set columns [positive_count IR_COLUMNS 16]
# Nominal voltage of the typical Liberty, the sign-off's supply for both nets
set supply_volts 0.7
file mkdir $out_dir
set_thread_count 3

read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# LAYER RESISTANCE
# The flow's set_layer_rc changes the database's values, so the sheet and cut
# resistances are taken from the sign-off's own IR script.
set ohms {}
foreach line [read_lines $ohms_file] {
  if {[regexp {^set ::so::ohms \[list (.*)\]$} $line -> body]} {
    set ohms $body
  }
}
if {![llength $ohms] || [llength $ohms] % 2} {
  error "no layer resistances in $ohms_file"
}
dict for {layer value} $ohms {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL" || ![string is double -strict $value]} {
    error "bad layer resistance $layer $value in $ohms_file"
  }
  $tech_layer setResistance $value
}

# TOP POWER AND LIMIT
set limits [read_limits $limits_file]
set limit_pct ""
foreach entry $limits {
  if {[lindex $entry 0] eq "limits" && [lindex $entry 1] eq "ir_drop_pct"} {
    set limit_pct [lindex $entry 2]
  }
}
if {$limit_pct eq ""} {
  error "no ir_drop_pct under \[limits\] in $limits_file"
}
set watts [add_macro_power [read_power $power_file $block] $block $limits]

# LANE POWER MAP
# The lane's own power table and layout give its load by place. Its four
# 64x64 macros stand in one column at the east edge and draw most of the
# lane's power, so a load spread evenly over the lane would be optimistic.
set lane_mw ""
foreach line [read_lines $lane_report] {
  if {[regexp {^\s*"power_mw":\s*([-0-9.eE+]+),?\s*$} $line -> value]} {
    set lane_mw $value
  }
}
if {![string is double -strict $lane_mw] || $lane_mw <= 0} {
  error "no power_mw in $lane_report"
}
set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db $lane_odb_file
set lane_block [[$lane_db getChip] getBlock]
set lane_watts [add_macro_power [read_power $lane_power_file $lane_block] $lane_block [read_limits $lane_limits_file]]

set lane_master [[ord::get_db] findMaster sfp_lane]
if {$lane_master eq "NULL"} {
  error "no sfp_lane master"
}
set lane_width [$lane_master getWidth]
set lane_height [$lane_master getHeight]
set lane_die [$lane_block getDieArea]
if {[$lane_die xMin] != 0 || [$lane_die yMin] != 0 || [$lane_die dx] != $lane_width || [$lane_die dy] != $lane_height} {
  error "the lane layout does not fit the sfp_lane master"
}

# Tile edges are rounded to the database unit.
set x_edges {}
for {set c 0} {$c <= $columns} {incr c} {
  lappend x_edges [expr {round(double($c) * $lane_width / $columns)}]
}
set y_edges {}
for {set r 0} {$r <= $rows} {incr r} {
  lappend y_edges [expr {round(double($r) * $lane_height / $rows)}]
}

# An instance that spans tiles is shared out by area.
set tile_watts [lrepeat [expr {$rows * $columns}] 0.0]
set mapped 0.0
foreach inst [$lane_block getInsts] {
  set value [dict get $lane_watts [string map {\\ {}} [$inst getName]]]
  if {$value == 0} {
    continue
  }
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  for {set r 0} {$r < $rows} {incr r} {
    set dy [expr {min([$box yMax], [lindex $y_edges $r+1]) - max([$box yMin], [lindex $y_edges $r])}]
    if {$dy <= 0} {
      continue
    }
    for {set c 0} {$c < $columns} {incr c} {
      set dx [expr {min([$box xMax], [lindex $x_edges $c+1]) - max([$box xMin], [lindex $x_edges $c])}]
      if {$dx > 0} {
        set index [expr {$r * $columns + $c}]
        lset tile_watts $index [expr {[lindex $tile_watts $index] + $value * $dx * $dy / $area}]
      }
    }
  }
  set mapped [expr {$mapped + $value}]
}
if {abs($mapped * 1e3 - $lane_mw) > 0.005 * $lane_mw} {
  error [format "the lane power table sums to %.3f mW, the lane report gives %.3f mW" [expr {$mapped * 1e3}] $lane_mw]
}

# LANE TILES
# The sign-off's IR analysis ties all of a lane's pin shapes to one node, so
# the whole lane current enters on the row through the middles of its pins.
# Each lane is replaced here, in this session only, by tiles that carry the
# lane's supply pins clipped to the tile and the power mapped to it. A pin
# belongs to the column that holds its centre line.
# The solver looks each master up in the timer's network, which learns of
# masters only when their LEF is read, so the tiles are written as LEF.
set lef_file $out_dir/lane_tiles.lef
set lef [open $lef_file w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
set tiles {}
for {set r 0} {$r < $rows} {incr r} {
  set low [lindex $y_edges $r]
  set high [lindex $y_edges $r+1]
  for {set c 0} {$c < $columns} {incr c} {
    set left [lindex $x_edges $c]
    set right [lindex $x_edges $c+1]
    set name [format "sfp_lane_tile_%02d_%02d" $r $c]
    set pins {}
    foreach term [$lane_master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        continue
      }
      set rects {}
      foreach mpin [$term getMPins] {
        foreach box [$mpin getGeometry] {
          set center [expr {([$box xMin] + [$box xMax]) / 2}]
          set y0 [expr {max([$box yMin], $low)}]
          set y1 [expr {min([$box yMax], $high)}]
          if {$center >= $left && $center < $right && $y1 > $y0} {
            lappend rects [format "      LAYER %s ;\n        RECT %.3f %.3f %.3f %.3f ;" [[$box getTechLayer] getName] \
              [expr {double([$box xMin] - $left) / $units}] [expr {double($y0 - $low) / $units}] \
              [expr {double([$box xMax] - $left) / $units}] [expr {double($y1 - $low) / $units}]]
          }
        }
      }
      if {[llength $rects]} {
        lappend pins "  PIN [$term getName]\n    DIRECTION INOUT ;\n    USE [$term getSigType] ;\n    PORT\n[join $rects \n]\n    END\n  END [$term getName]"
      }
    }
    set power [lindex $tile_watts [expr {$r * $columns + $c}]]
    if {[llength $pins] == 0 && $power == 0} {
      continue
    }
    if {[llength $pins] != 2} {
      error "tile $r $c of the lane lacks a supply pin, so fewer columns are needed"
    }
    puts $lef "MACRO $name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
    puts $lef [format "  SIZE %.3f BY %.3f ;" [expr {double($right - $left) / $units}] [expr {double($high - $low) / $units}]]
    puts $lef [join $pins \n]
    puts $lef "END $name"
    lappend tiles [list $name $left $low [expr {$power / $mapped}]]
  }
}
puts $lef "END LIBRARY"
close $lef
read_lef -library $lef_file

set lanes {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $lane_master} {
    if {[$inst getOrient] ne "R0"} {
      error "[$inst getName] is placed [$inst getOrient], the tiles assume R0"
    }
    lappend lanes $inst
  }
}
if {![llength $lanes]} {
  error "no sfp_lane instance"
}
set lane_nodes {}
foreach inst $lanes {
  set lane_name [$inst getName]
  lassign [$inst getLocation] x y
  set supplies {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      dict set supplies [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set lane_total [expr {[dict get $watts $lane_name] + $lane_mw / 1e3}]
  odb::dbInst_destroy $inst
  dict unset watts $lane_name
  foreach tile $tiles {
    lassign $tile master_name left low share
    set name "${lane_name}_[string range $master_name 9 end]"
    set piece [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $piece setLocation [expr {$x + $left}] [expr {$y + $low}]
    $piece setPlacementStatus FIRM
    dict for {pin net} $supplies {
      [$piece findITerm $pin] connect $net
    }
    dict set watts $name [expr {$share * $lane_total}]
    dict set lane_nodes $name $lane_name
  }
}

# SOLVER LOADS
# Only cells with signal pins are judged, as in the sign-off, so fillers,
# taps and decaps are left out of the worst drop.
set judged {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
  foreach term [[$inst getMaster] getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      dict set judged $name 1
      break
    }
  }
}
dict for {name lane} $lane_nodes {
  dict set judged $name 1
}
set total_watts 0.0
dict for {name value} $watts {
  set total_watts [expr {$total_watts + $value}]
}
puts [format "POWER %.2f mW, lane %.2f mW in %d x %d tiles" [expr {$total_watts * 1e3}] $lane_mw $rows $columns]

# FEED POINTS
# Each point becomes a box as wide as its strap, reaching 0.32 um either way
# along it, so that it covers at least one solver node on a 0.64 um strap
# pitch. A box over no node would be dropped by the solver.
set sources {}
set section ""
set net_name ""
foreach line [read_lines $sources_file] {
  if {[regexp {^\s*\[+([^\]]*)\]+\s*$} $line -> section]} {
    set net_name ""
    continue
  }
  if {$section ne "power"} {
    continue
  }
  if {[regexp {^\s*sources\.(\w+)\s*=\s*\[\s*$} $line -> net_name]} {
    continue
  }
  if {[regexp {^\s*\]\s*$} $line]} {
    set net_name ""
    continue
  }
  if {[regexp {^\s*(#.*)?$} $line]} {
    continue
  }
  set points [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $line]
  set rest [regsub -all {\[\s*"\w+"\s*,\s*[-0-9.]+\s*,\s*[-0-9.]+\s*\]\s*,?\s*} $line ""]
  if {$net_name eq "" || ![llength $points] || [string trim $rest] ne ""} {
    error "$sources_file: line not understood: $line"
  }
  foreach {match layer x y} $points {
    dict lappend sources $net_name [list $layer [expr {round($x * $units)}] [expr {round($y * $units)}]]
  }
}
foreach net_name {VDD VSS} {
  if {![dict exists $sources $net_name]} {
    error "$sources_file has no sources.$net_name"
  }
}

# SUPPLIES
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $supply_volts
  }
  if {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}

# ANALYSIS PER NET
set half_reach 320
set report [open $out_dir/ir_spread.rpt w]
set status 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set level [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]

  # The solver feeds a net over all of its pins, so the pins become plain
  # wires and only the feed points are pins.
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }

  set boxes {}
  foreach point [dict get $sources $net_name] {
    lassign $point layer x y
    set under {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer
            && $x >= [$sbox xMin] && $x <= [$sbox xMax] && $y >= [$sbox yMin] && $y <= [$sbox yMax]} {
          set under [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          break
        }
      }
      if {[llength $under]} {
        break
      }
    }
    if {![llength $under]} {
      error "source $layer [expr {double($x) / $units}] [expr {double($y) / $units}] lies on no wire of $net_name"
    }
    lassign $under x0 y0 x1 y1
    if {$x1 - $x0 < $y1 - $y0} {
      lappend boxes [list $layer $x0 [expr {max($y0, $y - $half_reach)}] $x1 [expr {min($y1, $y + $half_reach)}]]
    } else {
      lappend boxes [list $layer [expr {max($x0, $x - $half_reach)}] $y0 [expr {min($x1, $x + $half_reach)}] $y1]
    }
  }

  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net ir_source]
  }
  set pin [odb::dbBPin_create $port]
  foreach box $boxes {
    odb::dbBox_create $pin [$tech findLayer [lindex $box 0]] {*}[lrange $box 1 end]
  }
  $pin setPlacementStatus FIRM

  set voltage_file $out_dir/$net_name.voltage.csv
  file delete $voltage_file
  analyze_power_grid -net $net_name -voltage_file $voltage_file

  # Worst cell and worst lane node
  set worst {0.0 "" 0 0}
  set lane_worst {0.0 "" 0 0}
  set counted 0
  set lines [read_lines $voltage_file]
  if {[lindex $lines 0] ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    error "unexpected header in $voltage_file"
  }
  foreach line [lrange $lines 1 end] {
    lassign [split $line ,] name terminal layer x y volts
    set name [string map {\\ {}} $name]
    if {![string is double -strict $volts] || ![string is double -strict $x] || ![string is double -strict $y]} {
      error "$voltage_file line not understood: $line"
    }
    if {![dict exists $judged $name]} {
      continue
    }
    incr counted
    set drop [expr {abs($volts - $level)}]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop $name $x $y]
    }
    if {[dict exists $lane_nodes $name] && $drop > [lindex $lane_worst 0]} {
      set lane_worst [list $drop $name $x $y]
    }
  }
  if {!$counted} {
    error "no voltages for $net_name in $voltage_file"
  }
  lassign $worst drop name x y
  set pct [expr {100.0 * $drop / $supply_volts}]
  set verdict [expr {$pct <= $limit_pct ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} {
    set status 1
  }
  set line [format "%s worst %.2f mV (%.2f%% of %.2f V, limit %.2f%%) at %s (%.3f, %.3f) %s" \
    $net_name [expr {$drop * 1e3}] $pct $supply_volts $limit_pct $name $x $y $verdict]
  puts $line
  puts $report $line
  lassign $lane_worst drop name x y
  set line [format "%s lane worst %.2f mV (%.2f%%) at %s of %s (%.3f, %.3f)" \
    $net_name [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply_volts}] $name [dict get $lane_nodes $name] $x $y]
  puts $line
  puts $report $line
}
close $report

if {$status} {
  puts "IR SPREAD FAIL"
  exit 1
}
puts "IR SPREAD PASS"
