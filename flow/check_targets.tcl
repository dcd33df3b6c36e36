# Run through the flow's "run" target on a level's placed database. Holds the
# layout and the flow's settings to the floorplan and scan targets of the
# implementation notes, and exits with an error on the first level that
# misses one.
set block [ord::get_db_block]
if {$block eq "NULL"} {
  read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
  set block [ord::get_db_block]
}
set units [$block getDbUnitsPerMicron]
set level $::env(DESIGN_NAME)
set misses {}

proc ::um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc ::target {misses_name condition text} {
  upvar 1 $misses_name misses
  if {$condition} {
    puts "ok    $text"
  } else {
    puts "MISS  $text"
    lappend misses $text
  }
}

proc ::instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

# Net that a pin drives, followed through buffers and inverters.
proc ::net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend loads {*}[::net_loads [$output getNet]]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}

# Root port of a net, followed back through buffers and inverters.
proc ::net_root {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            return [::net_root [$input getNet]]
          }
        }
      }
      return ""
    }
  }
  return ""
}

set core [$block getCoreArea]
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]

# MACROS AND KEEP-OUTS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set crowded 0
set keepout [expr {round(1.9 * $units)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set halo [$macro getBBox]
    if {[$box xMax] > [$halo xMin] - $keepout && [$box xMin] < [$halo xMax] + $keepout
        && [$box yMax] > [$halo yMin] - $keepout && [$box yMin] < [$halo yMax] + $keepout} {
      incr crowded
    }
  }
}
::target misses [expr {$crowded == 0}] "no cell within 2 um of a macro ($crowded found)"

# CLOSED MACRO PLACEMENT
# An ECO database must keep every macro of the closed one, by name, master,
# origin and orientation.
set closed_odb ""
if {[info exists ::env(TARGETS_CLOSED_ODB)]} {
  set closed_odb $::env(TARGETS_CLOSED_ODB)
}
if {$closed_odb ne ""} {
  proc ::macro_places {block} {
    set places {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
      }
    }
    return $places
  }

  if {![file isfile $closed_odb]} {
    ::target misses 0 "closed database $closed_odb exists"
  } else {
    set closed_db [odb::dbDatabase_create]
    odb::read_db $closed_db $closed_odb
    set closed_places [::macro_places [[$closed_db getChip] getBlock]]
    set places [::macro_places $block]
    set added {}
    foreach name [dict keys $places] {
      if {![dict exists $closed_places $name]} {
        lappend added $name
      }
    }
    ::target misses [expr {[dict size $closed_places] > 0 && ![llength $added]}] \
      "no macro beyond the [dict size $closed_places] of the closed database ([llength $added] added: [lrange $added 0 3])"
    dict for {name closed} $closed_places {
      set now missing
      if {[dict exists $places $name]} {
        lassign [dict get $places $name] master x y orient
        set now [format "%s at (%.3f, %.3f) %s" $master [::um $x] [::um $y] $orient]
      }
      lassign $closed master x y orient
      set was [format "%s at (%.3f, %.3f) %s" $master [::um $x] [::um $y] $orient]
      set kept [expr {[dict exists $places $name] && [dict get $places $name] eq $closed}]
      ::target misses $kept "$name as closed, $was (now $now)"
    }
    odb::dbDatabase_destroy $closed_db
  }
}

# PINS
proc ::pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box yMin] <= [$die yMin]} { return [list bottom $layer [$box xMin]] }
      if {[$box yMax] >= [$die yMax]} { return [list top $layer [$box xMin]] }
      if {[$box xMin] <= [$die xMin]} { return [list left $layer [$box yMin]] }
      if {[$box xMax] >= [$die xMax]} { return [list right $layer [$box yMin]] }
    }
  }
  return {none none 0}
}

proc ::pin_group {misses_name block pattern edge layers} {
  upvar 1 $misses_name misses
  set count 0
  set wrong {}
  set positions {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    lassign [::pin_edge $bterm] side layer position
    if {$side ne $edge || $layer ni $layers} {
      lappend wrong [$bterm getName]
    }
    lappend positions $position
  }
  ::target misses [expr {$count > 0 && ![llength $wrong]}] \
    "pins $pattern on the $edge edge on $layers ([llength $wrong] of $count elsewhere)"
  return [list [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions]]
}

# SCAN CHAINS
proc ::trace_chain {block index} {
  set start [$block findBTerm "scan_in\[$index\]"]
  set net [$start getNet]
  set flops {}
  while {$net ne "NULL"} {
    # A chain flop's QN may also drive a macro, so a macro ends the trace
    # only where no scan input or scan_out follows.
    set next NULL
    set macro {}
    foreach load [::net_loads $net] {
      if {[string match *dbBTerm $load]} {
        if {[$load getName] eq "scan_out\[$index\]"} {
          return [list closed $flops]
        }
        continue
      }
      set inst [$load getInst]
      if {[[$load getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        if {[lsearch -exact $flops [$inst getName]] >= 0} {
          return [list loop $flops]
        }
        lappend flops [$inst getName]
        set next [[$inst findITerm QN] getNet]
        break
      }
      if {[[$inst getMaster] isBlock] && ![llength $macro]} {
        set macro [list [$inst getName] [[$load getMTerm] getName]]
      }
    }
    if {$next eq "NULL" && [llength $macro]} {
      return [list macro $macro]
    }
    set net $next
  }
  return [list open $flops]
}

# Each group holds the chains of one clock domain, balanced among themselves.
proc ::check_chains {misses_name block groups} {
  upvar 1 $misses_name misses
  set covered {}
  set bad_ends 0
  foreach chains $groups {
    set lengths {}
    foreach index $chains {
      lassign [::trace_chain $block $index] state flops
      ::target misses [expr {$state eq "closed" && [llength $flops] > 0}] \
        "chain $index runs from scan_in to scan_out ($state, [llength $flops] flops)"
      if {[string match *meta* [lindex $flops end]]} {
        incr bad_ends
      }
      lappend lengths [llength $flops]
      lappend covered {*}$flops
    }
    ::target misses [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 2}] \
      "chains $chains balanced within two flops ($lengths)"
  }
  set flops 0
  set scan_enable 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match ICG* $master]} {
      set se [$inst findITerm SE]
      if {[$se getNet] ne "NULL" && [::net_root [$se getNet]] eq "scan_en"} {
        incr scan_enable
      }
    }
    if {[string match SDFH* $master]} {
      incr flops
    }
  }
  set gates [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] ICG*]]
  ::target misses [expr {[llength [lsort -unique $covered]] == $flops}] \
    "every scan flop in exactly one chain ([llength [lsort -unique $covered]] of $flops)"
  ::target misses [expr {$scan_enable == $flops + $gates}] \
    "scan_en reaches every scan flop and clock gate ($scan_enable of [expr {$flops + $gates}])"
  ::target misses [expr {$bad_ends == 0}] "no chain ends on a synchronizer's first stage"
}

# THRESHOLD VOLTAGE SHARE
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr logic_cells
  if {$vt eq "SL"} {
    incr slvt_cells
  }
}
set slvt_share [expr {100.0 * $slvt_cells / max($logic_cells, 1)}]
::target misses [expr {$logic_cells > 0 && $slvt_share <= 35.0}] \
  [format "SLVT at most 35%% of cells (%.1f%% of %d)" $slvt_share $logic_cells]

if {$level eq "sfp_lane"} {
  # LANE OUTLINE
  ::target misses [expr {$aspect > 0.45 && $aspect < 0.55}] [format "outline near 1:2 (%.3f)" $aspect]
  # An ECO keeps the closed floorplan and has no floorplan report of its own,
  # so the closed build's report is read.
  set utilization_report $::env(REPORTS_DIR)/start_utilization.txt
  if {![file exists $utilization_report] && $closed_odb ne ""} {
    set utilization_report [file dirname [file dirname $closed_odb]]/reports/start_utilization.txt
  }
  set report [open $utilization_report]
  set utilization [string trim [read $report]]
  close $report
  ::target misses [expr {$utilization >= 50.5 && $utilization <= 53.5}] \
    "starting utilization near 52% ($utilization%)"

  # LANE MEMORIES
  set memories [::instances_of $block fakeregfile_64x64]
  ::target misses [expr {[llength $memories] == 4}] "four lane memories"
  set top [$core yMax]
  foreach memory $memories {
    set box [$memory getBBox]
    ::target misses [expr {[$memory getOrient] eq "R0"}] "[$memory getName] R0, pins facing west"
    set gap [expr {$top - [$box yMax]}]
    ::target misses [expr {[$box xMax] == [$core xMax] && $gap >= 0 && $gap < 48}] \
      "[$memory getName] stacked against the east edge from the north edge ($gap nm gap)"
    ::target misses [expr {[$box yMin] % 48 == 0}] "[$memory getName] pins on M4 tracks"
    set top [$box yMin]
  }

  # LANE PINS
  set token [::pin_group misses $block tok_* bottom M5]
  set control [::pin_group misses $block scan_* bottom M5]
  ::pin_group misses $block clk bottom M5
  ::pin_group misses $block rst_n bottom M5
  set drain [::pin_group misses $block drn_* bottom M5]
  ::target misses [expr {[lindex $token 1] < [lindex $control 0] && [lindex $control 1] < [lindex $drain 0]}] \
    "token pins west of scan pins, scan pins west of drain pins"
  set supply_layers {}
  foreach net {VDD VSS} {
    foreach bpin [[$block findBTerm $net] getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
  ::target misses [expr {[lsort -unique $supply_layers] eq "M5"}] "supply pins on M5 straps only"

  # LANE ROUTING AND SCAN
  ::target misses [expr {$::env(MAX_ROUTING_LAYER) eq "M5" && $::env(MIN_ROUTING_LAYER) eq "M2"}] \
    "routing on M1 to M5"
  ::check_chains misses $block {{0 1 2 3}}
} else {
  # TOP OUTLINE
  ::target misses [expr {$aspect > 1.35 && $aspect < 1.45}] [format "outline near 1.4:1 (%.3f)" $aspect]

  # LANES
  set lanes [::instances_of $block sfp_lane]
  ::target misses [expr {[llength $lanes] == 4}] "four lanes"
  set previous ""
  foreach lane $lanes {
    set box [$lane getBBox]
    ::target misses [expr {[$lane getOrient] eq "R0" && [$box yMax] == [$core yMax]}] \
      "[$lane getName] R0 against the north edge"
    ::target misses [expr {[$box xMin] % 48 == 0}] "[$lane getName] pins on M5 tracks"
    if {$previous ne ""} {
      set channel [::um [expr {[$box xMin] - [$previous xMax]}]]
      ::target misses [expr {$channel > 0 && $channel <= 12.0}] \
        [format "channel west of %s %.2f um (at most 12)" [$lane getName] $channel]
    }
    set previous $box
  }

  set lane_bottom [[[lindex $lanes 0] getBBox] yMin]
  set in_channels 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [[$inst getBBox] yMax] > $lane_bottom
        && ![regexp {^(BUF|INV|HB)} [$master getName]]} {
      incr in_channels
    }
  }
  ::target misses [expr {$in_channels == 0}] "plain channels, only repeaters beside the lanes ($in_channels other cells)"

  # UNITS AT THE LANES
  # Token slice k must sit under lane k's token pins and the pass-through
  # stations in the band, judged by the mean position of their registers.
  proc ::unit_centre {block prefix} {
    set count 0
    set x 0.0
    set y 0.0
    foreach inst [$block getInsts] {
      if {[string match $prefix* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] left bottom
        set x [expr {$x + $left}]
        set y [expr {$y + $bottom}]
        incr count
      }
    }
    return [list [expr {$x / max($count, 1)}] [expr {$y / max($count, 1)}]]
  }
  foreach lane $lanes {
    regexp {(\d)$} [$lane getName] -> index
    set box [$lane getBBox]
    lassign [::unit_centre $block u_slice$index.] x y
    ::target misses [expr {$x > [$box xMin] && $x < [$box xMin] + 0.6 * [$box getDX]
                           && $y > [$box yMin] - 20.0 * $units && $y < [$box yMin]}] \
      [format "token slice %d under its lane's token pins (%.1f, %.1f um)" $index [::um $x] [::um $y]]
  }
  # Station 1 in the band's north rows below lanes 1 and 2, station 2 in
  # the band.
  set lane1 [[$block findInst u_lane1] getBBox]
  set lane2 [[$block findInst u_lane2] getBBox]
  lassign [::unit_centre $block u_pt_station1.] x y
  ::target misses [expr {$x > [$lane1 xMin] && $x < [$lane2 xMax]
                         && $y > $lane_bottom - 20.0 * $units && $y < $lane_bottom}] \
    [format "u_pt_station1. below lanes 1 and 2 (%.1f, %.1f um)" [::um $x] [::um $y]]
  lassign [::unit_centre $block u_pt_station2.] x y
  ::target misses [expr {$y < $lane_bottom}] [format "u_pt_station2. in the band (%.1f, %.1f um)" [::um $x] [::um $y]]

  # VOXEL BANKS
  set banks {}
  foreach bank [::instances_of $block fakeram_256x64] {
    regexp {g_bank\\?\[(\d+)} [$bank getName] -> index
    dict set banks $index $bank
  }
  ::target misses [expr {[dict size $banks] == 8}] "eight voxel banks"
  for {set pair 0} {$pair < 4 && [dict size $banks] == 8} {incr pair} {
    set west [dict get $banks $pair]
    set east [dict get $banks [expr {$pair + 4}]]
    set channel [::um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    ::target misses [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"}] \
      "banks $pair and [expr {$pair + 4}] mirrored, pins facing each other"
    ::target misses [expr {$channel >= 10.0 && $channel <= 12.0}] \
      [format "bank pair %d pin channel %.2f um (10 to 12)" $pair $channel]
    set gap [expr {[[$west getBBox] yMin] - [$core yMin]}]
    ::target misses [expr {$gap >= 0 && $gap < 48 && [[$east getBBox] yMin] == [[$west getBBox] yMin]}] \
      "bank pair $pair on the south edge ($gap nm gap)"
    ::target misses [expr {[[$west getBBox] yMin] % 48 == 0}] "bank pair $pair pins on M4 tracks"
    ::target misses [expr {[[$east getBBox] xMax] < [$die xMax] * 0.65}] "bank pair $pair in the west"
  }

  # TOP PINS
  ::pin_group misses $block s_axis_vox_* left M4
  ::pin_group misses $block apb_* left M4
  ::pin_group misses $block m_axis_tile_* right M4
  set bus_in [::pin_group misses $block pt_in_* top M7]
  ::pin_group misses $block pt_out_* bottom M7
  ::pin_group misses $block clk bottom M7
  ::pin_group misses $block scan_* bottom M7
  set lane1 [[$block findInst u_lane1] getBBox]
  set lane2 [[$block findInst u_lane2] getBBox]
  ::target misses [expr {[lindex $bus_in 0] >= [$lane1 xMin] && [lindex $bus_in 1] <= [$lane2 xMax]}] \
    "pass-through inputs over lanes 1 and 2"

  # TOP ROUTING AND SCAN
  ::target misses [expr {$::env(MAX_ROUTING_LAYER) eq "M7" && $::env(MIN_ROUTING_LAYER) eq "M2"}] \
    "routing on M1 to M7"
  ::check_chains misses $block {{16 17 18 19 20 21 22} {23}}
  for {set index 0} {$index < 16} {incr index} {
    lassign [::trace_chain $block $index] state found
    ::target misses [expr {$state eq "macro" && [lindex $found 0] eq "u_lane[expr {$index / 4}]"}] \
      "scan_in\[$index\] reaches lane [expr {$index / 4}] ($state $found)"
  }
}

# PINS CLEAR OF SUPPLY
# No signal pin may touch or stand within a layer's spacing of a supply shape
# on its own layer (top_11: west-edge M6 pins on the M6 straps).
set supply {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict lappend supply [[$box getTechLayer] getName] \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set tech [ord::get_db_tech]
set touching {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr pin_count
      set layer [[$box getTechLayer] getName]
      if {![dict exists $supply $layer]} {
        continue
      }
      set spacing [[$tech findLayer $layer] getSpacing]
      foreach shape [dict get $supply $layer] {
        lassign $shape left bottom right top
        if {[$box xMin] < $right + $spacing && [$box xMax] > $left - $spacing
            && [$box yMin] < $top + $spacing && [$box yMax] > $bottom - $spacing} {
          lappend touching "[$bterm getName] ($layer)"
          break
        }
      }
    }
  }
}
::target misses [expr {$pin_count > 0 && ![llength $touching]}] \
  "pins clear of supply shapes ([llength $touching] of $pin_count touch: [lrange $touching 0 4])"

if {[llength $misses]} {
  puts "TARGETS MISSED: [llength $misses] in $level"
  exit 1
}
puts "TARGETS MET in $level"
