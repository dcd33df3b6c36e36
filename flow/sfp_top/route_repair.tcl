source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# SESSION
set input_dir $::env(REPAIR_INPUT_DIR)
set output_dir $::env(REPAIR_OUTPUT_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $output_dir $reports_dir
set log [open $output_dir/repair.log w]
set start_time [clock seconds]

source [file join [file dirname [info script]] route_common.tcl]

read_db $input_dir/6_final.odb
set block [ord::get_db_block]
if {[llength [info procs ::check_views]]} {
  ::check_views
}

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X

# extract_parasitics drops the detailed router's patches from the database
# in memory, and the router then read over half a million violations on
# nets that repair never touched (top_14, r2 to r4). Repair starts from the
# final stage's own extraction, and the results are written before the
# closing extraction.
::read_parasitics $input_dir/6_final.spef

# CONSTRAINTS
# The SDC is read once the parasitics are in, so that its port budgets take
# the mean clock arrival of the extracted tree, as sign-off does.
# scan_en keeps its hold checks here. Sign-off times it at clk in shift
# mode with the same 0 ps minimum input delay, and the repair that cut it
# left the one branch that needed delay short (repair_r19: hold -11.5 ps at
# FF in shift mode, u_vox_load.wr_data[187]/SE). Its setup counts in shift
# mode only, against the 5 ns budget.
set ::clock_tree_built 1
set ::env(SCAN_EN_TIMED) 1
read_sdc $::env(REPAIR_SDC)
set_false_path -setup -from [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)

# NEW NETS
# A net that repair makes or changes loses its extraction. With no source
# set, the resizer timed such nets with no wire: eco_top_01 put a BUFx2 on
# a long pass-through wire (215 ps after routing, setup -67.2 ps at SS).
# Each net repair touches is now estimated from placement; every other net
# keeps its extraction, which the stage counts after repair.
est::set_parasitics_src placement

# LEGALIZATION COMMAND
# Only the given cells move. Every other placed cell is locked while the
# detailed placer runs, and placed again after it.
# No new cell goes into the top four rows of the channel head east of lane
# 2 (8 um wide). The pass-through nets whose pins stand over lane 2's east
# end drop to M2 and M4 there, and the routers that ended with violations
# ended on shorts between those nets at lane 2's north-east corner
# (repair_r16 at 272.0 264.3 um, eco_top_08 at 272.0 263.4 um); on
# eco_top_08 two new port buffers stood in the top row there.
proc ::corner_keepout {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lane [[$block findInst u_lane2] getBBox]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set rows [expr {4 * [$site getHeight]}]
  return [odb::dbBlockage_create $block [$lane xMax] [expr {[$core yMax] - $rows}] \
    [expr {[$lane xMax] + 8 * $dbu}] [$core yMax]]
}

proc ::legalize {cells} {
  foreach inst $cells {
    set movable([$inst getId]) 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists movable([$inst getId])]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
      set locked_at([$inst getId]) [$inst getLocation]
    }
  }
  set keepout [::corner_keepout]
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  odb::dbBlockage_destroy $keepout
  set moved 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] ne $locked_at([$inst getId])} {
      incr moved
    }
  }
  if {$moved} {
    utl::error FLW 962 "Legalization moved $moved locked cells."
  }
  check_placement -verbose
  return [llength $locked]
}

::timing_note before

# INCREMENTAL GLOBAL ROUTE
# The global router records the nets that repair and legalization change.
# Every other net keeps its wires and its guides.
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# NETLIST BEFORE REPAIR
# Each cell's master and the net on each of its signal pins, so that added,
# resized, removed and pin-swapped cells are all found afterwards.
proc ::connections {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pins
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_before($name) [[$inst getMaster] getName]
  set pins_before($name) [::connections $inst]
}
set scene [sta::find_scene [lindex $::env(CORNERS) 0]]
set wire_before {}
foreach net [get_nets -hierarchical *] {
  lappend wire_before [list $net [[sta::sta_to_db_net $net] getName] [$net wire_capacitance $scene max]]
}

# NEW CELL NAMES
# The top ECO runs this stage again on its results, where the first run's
# clock, port and split buffers already hold the names from 0 up
# (eco_top_03 stopped on the first clock port buffer of a clean build).
proc ::free_index {stem index} {
  set block [ord::get_db_block]
  while {[$block findInst ${stem}_$index] ne "NULL" || [$block findNet ${stem}_net_$index] ne "NULL"} {
    incr index
  }
  return $index
}

# CLOCK PLAN
# The routed tree is brought to the clock plan. A delayed branch keeps only
# as many delay buffers as the plan now gives it: the buffers nearest the
# clock gate go, and the gate drives the next net down. A clock net whose
# register pins read more slew at SS than the plan allows gets the next
# larger buffer as its driver.
source $::env(CLOCK_PLAN)
# Sign-off counts each chain's head as a port register in functional mode,
# where scan_in has a budget, so the repair's set keeps the scan inputs
# (repair_r19: the head of chain 19, g_engine[2].u_engine.g_slot[0].stored[95],
# 55.1 ps before the mean at SS, which the plan's wider exclusion left out).
set clock_port_excluded {scan_en rst_n presetn}
foreach {net_name count} $clock_delay_nets {
  set stem [string map {. _ [ _ ] {}} $net_name]_delay_
  set index 0
  while {[set buffer [$block findInst $stem$index]] ne "NULL"} {
    incr index
  }
  for {set index [expr {$index - 1}]} {$index >= $count} {incr index -1} {
    set buffer [$block findInst $stem$index]
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    set gate_pin NULL
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate_pin $iterm
      }
    }
    odb::dbInst_destroy $buffer
    $gate_pin disconnect
    $gate_pin connect $output_net
    odb::dbNet_destroy $input_net
    ::note "clock plan: $stem$index removed from $net_name"
  }
  # A branch with fewer buffers than the plan gets them between its gate
  # and the net it drives, as the tree hook inserts them.
  for {set index [expr {$index + 1}]} {$index < $count} {incr index} {
    set net [$block findNet [expr {$index ? "$stem[expr {$index - 1}]_in" : $net_name}]]
    if {$net eq "NULL"} {
      utl::error FLW 965 "No clock net for $stem$index on $net_name."
    }
    set gate_pin NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate_pin $iterm
      }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)] $stem$index]
    $buffer setLocation {*}[[$gate_pin getInst] getLocation]
    $buffer setPlacementStatus PLACED
    set upstream [odb::dbNet_create $block $stem${index}_in]
    $upstream setSigType CLOCK
    $gate_pin disconnect
    $gate_pin connect $upstream
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    ::note "clock plan: $stem$index added on $net_name"
  }
}

if {[info exists clock_leaf_slew_ps]} {
  set larger {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L \
    BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  set upsized {}
  foreach pin [get_pins -hierarchical */CLK] {
    set sink [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![regexp {^(SDF|DFF|DHL|DLL)} [[$sink getMaster] getName]]} {
      continue
    }
    if {[get_property $pin slew_max] <= $clock_leaf_slew_ps} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[$inst getMaster] getName]
    if {[lsearch $upsized [$inst getName]] >= 0 || ![dict exists $larger $master]} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
    lappend upsized [$inst getName]
    ::note "clock plan: [$inst getName] $master to [dict get $larger $master]"
  }
}

# An early port register gets a buffer of its own in front of its clock
# pin; a late one is only reported.
if {[info exists clock_port_band_ps]} {
  proc ::port_registers {excluded} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
      set name [get_full_name $port]
      set skip 0
      foreach pattern $excluded {
        if {[string match $pattern $name]} {
          set skip 1
        }
      }
      if {!$skip} {
        lappend inputs $port
      }
    }
    # u_pass_ctrl.geom[194], one of sign-off's port registers on repair_r8,
    # is reached from no port; its data comes from pclk. The crossings are
    # taken in as well, so this set is wider than sign-off's.
    set pins [concat [get_fanout -from $inputs -endpoints_only -flat] \
      [get_fanin -to [all_outputs] -startpoints_only -flat] \
      [get_fanout -from [all_registers -clock pclk -output_pins] -endpoints_only -flat] \
      [get_fanin -to [all_registers -clock pclk -data_pins] -startpoints_only -flat]]
    set registers {}
    foreach pin $pins {
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst in {"" NULL}} {
        continue
      }
      if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        dict set registers [$inst getName] $inst
      }
    }
    return [dict values $registers]
  }
  proc ::port_skew {registers} {
    lassign [::clock_arrival::measure clk] name latencies means
    set mean [dict get $means slow]
    set offsets {}
    foreach inst $registers {
      set pin [sta::find_pin "[$inst getName]/CLK"]
      if {$pin ne "NULL" && [dict exists $latencies $pin slow]} {
        lappend offsets [list [expr {([dict get $latencies $pin slow] - $mean) * 1e12}] $inst]
      }
    }
    return [list [expr {$mean * 1e12}] [lsort -real -index 0 $offsets]]
  }
  set registers [::port_registers $clock_port_excluded]
  lassign [::port_skew $registers] mean offsets
  ::note "clock plan: [llength $registers] port registers, mean arrival [format %.1f $mean] ps at SS,\
    earliest [format %.1f [lindex $offsets 0 0]] ps, latest [format %.1f [lindex $offsets end 0]] ps"
  set delay_master [[ord::get_db] findMaster $clock_port_buffer]
  set index 0
  set port_delays 0
  foreach entry $offsets {
    lassign $entry offset inst
    if {$offset > -$clock_port_band_ps} {
      break
    }
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    set index [::free_index clock_port_delay $index]
    set buffer [odb::dbInst_create $block $delay_master clock_port_delay_$index]
    set net [odb::dbNet_create $block clock_port_delay_net_$index]
    $net setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $net
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    ::note "clock plan: clock_port_delay_$index in front of [$inst getName],\
      [format %.1f $offset] ps from the mean"
    incr index
    incr port_delays
  }
  # A register more than 42 ps after the mean has the leaf buffer of its
  # clock pin moved to the cell's SLVT twin, which every register on that
  # leaf shares. Nothing else acts on this side: the ECO'd top of the
  # release run (eco_top_04) failed sign-off at 47.5 ps after the mean
  # (u_vox_load.wr_data[24], limit 47.15 ps), where this session's estimate
  # put the latest register at 46.4 ps. The band lives here, not in the
  # clock plan, which the top's placement and tree read.
  set clock_port_late_ps 42.0
  set faster_leaves {}
  foreach entry [lreverse $offsets] {
    lassign $entry offset inst
    if {$offset < $clock_port_band_ps} {
      break
    }
    set driver NULL
    if {$offset >= $clock_port_late_ps} {
      foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
    }
    if {$driver eq "NULL"} {
      ::note "clock plan: [$inst getName] [format %.1f $offset] ps after the mean, left as it is"
      continue
    }
    if {[dict exists $faster_leaves [$driver getName]]} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF.*_ASAP7_75t_)[LR]$} $master -> stem]} {
      ::note "clock plan: [$inst getName] [format %.1f $offset] ps after the mean, leaf $master left as it is"
      continue
    }
    $driver swapMaster [[ord::get_db] findMaster ${stem}SL]
    dict set faster_leaves [$driver getName] 1
    ::note "clock plan: [$inst getName] [format %.1f $offset] ps after the mean, leaf [$driver getName]\
      $master to ${stem}SL"
  }
  if {$port_delays || [dict size $faster_leaves]} {
    lassign [::port_skew $registers] mean offsets
    ::note "clock plan: after $port_delays buffers and [dict size $faster_leaves] faster leaves, mean [format %.1f $mean] ps,\
      earliest [format %.1f [lindex $offsets 0 0]] ps, latest [format %.1f [lindex $offsets end 0]] ps\
      (estimate before routing)"
  }
}
# PORT CHAINS
# At global route, repair buffers a long pass-through net along its tree,
# over lane 2 where no cell may stand, and legalization takes each buffer
# to the nearest free row: on top_16, pt_in_data[403] ran from its pin at
# (230, 264) um to the west channel (187, 235), below the lane (245, 98),
# back up the east channel (274, 191) and down to its input buffer near
# station 1, 530 um of wire for 184 um between pin and gate (-46.3 ps at
# SS before this stage, -87.0 ps after it on repair_r12). Repair cannot
# move those buffers. On a path from an input port that misses the setup
# margin, a run of single-load buffers is bypassed where that shortens the
# chain by more than 20 um; the port then drives across the lane on M6 or
# M7, the only free layers there. Hold buffers stay.
# A port whose own net is extended this way gets the input-port buffer
# below whatever its loads read. The estimator sets itself up only when
# repair starts, so repair times a net changed before it on its old
# extraction until the estimate after legalization: on repair_r13 the hold
# repair put a BUFx2 at the far end of pt_in_data[420]'s 180 um net (hold
# +55.0 ps at FF against a 12 ps margin after routing), whose input read
# 344.6 ps at SS.
set chain_slack_ps 15.0
set chain_detour_um 20.0
proc ::chain_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
proc ::chain_length {points first last} {
  set length 0.0
  for {set k $first} {$k < $last} {incr k} {
    lassign [lindex $points $k] x0 y0
    lassign [lindex $points [expr {$k + 1}]] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}
set chain_runs 0
set chain_buffers 0
set chain_ports {}
foreach port [all_inputs -no_clocks] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set box [$bterm getBBox]
  set points [list [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]]
  set loads {}
  while {1} {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] != 1} {
      set loads {}
      break
    }
    set iterm [lindex $sinks 0]
    lappend loads $iterm
    lappend points [::chain_point $iterm]
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst findITerm Y] eq "NULL"} {
      break
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      set loads {}
      break
    }
  }
  if {[llength $loads] < 2} {
    continue
  }
  set end [lindex $loads end]
  set end_pin [sta::find_pin "[[$end getInst] getName]/[[$end getMTerm] getName]"]
  if {$end_pin in {"" NULL}} {
    utl::error FLW 972 "No timing pin at the end of the chain from port [get_full_name $port]."
  }
  set slack [get_property $end_pin slack_max]
  if {$slack eq "" || $slack >= $chain_slack_ps} {
    continue
  }
  set before [::chain_length $points 0 [expr {[llength $points] - 1}]]
  # Bypass the run of buffers that saves the most wire, then look again.
  while {1} {
    set best_saving $chain_detour_um
    set best {}
    set count [llength $loads]
    for {set i 0} {$i < $count - 1} {incr i} {
      for {set j $i} {$j < $count - 1} {incr j} {
        set held 0
        for {set k $i} {$k <= $j} {incr k} {
          set inst [[lindex $loads $k] getInst]
          if {[string match hold* [$inst getName]] || [$inst isDoNotTouch]} {
            set held 1
          }
        }
        if {$held} {
          break
        }
        set saving [expr {[::chain_length $points $i [expr {$j + 2}]] \
          - [::chain_length [list [lindex $points $i] [lindex $points [expr {$j + 2}]]] 0 1]}]
        if {$saving > $best_saving + 1.0} {
          set best_saving $saving
          set best [list $i $j]
        }
      }
    }
    if {![llength $best]} {
      break
    }
    lassign $best i j
    set upstream [[lindex $loads $i] getNet]
    set sink [lindex $loads [expr {$j + 1}]]
    set removed {}
    $sink disconnect
    for {set k $i} {$k <= $j} {incr k} {
      set inst [[lindex $loads $k] getInst]
      set output [[$inst findITerm Y] getNet]
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
    $sink connect $upstream
    set loads [lreplace $loads $i $j]
    set points [lreplace $points [expr {$i + 1}] [expr {$j + 1}]]
    incr chain_runs
    incr chain_buffers [llength $removed]
    if {$i == 0} {
      dict set chain_ports [get_full_name $port] 1
    }
    ::note "port chains: [get_full_name $port] at [format %.1f $slack] ps, $removed bypassed,\
      [format %.1f $best_saving] um shorter"
  }
  set after [::chain_length $points 0 [expr {[llength $points] - 1}]]
  if {$after < $before} {
    ::note "port chains: [get_full_name $port] chain [format %.1f $before] um to [format %.1f $after] um"
  }
}
::note "port chains: $chain_runs runs bypassed, $chain_buffers buffers removed,\
  setup under [format %.1f $chain_slack_ps] ps and detour over [format %.1f $chain_detour_um] um"

# INPUT PORTS
# repair_design leaves a net driven by an input port as it is. The six
# slew pins left on repair_r8 (worst wire19027/A, 394 ps at SS against the
# library's 320 ps) are each the first cell behind a pass-through input, a
# long wire from the pin. The router lays every net again, and a port net
# that repair leaves alone reads up to 48 ps or 17% more after it
# (pt_in_data[229] 261.7 to 307.2 ps, pt_in_data[135] 283.1 to 322.5 ps,
# top_16 against repair_r13 and repair_r14), so a port net whose loads
# read more than 270 ps at SS (50 ps, or a factor of 1.185, under the
# library's 320 ps) gets a buffer near its pin. The pass-through pins lie
# over lane 2, and legalization takes the buffers to the head of the
# channel east of it. Set at the pins, 29 of 31 stood within 3 um of
# (276, 262) (trial_r16), and the router of repair_r16 ended its 64
# iterations on one short between two port nets there (M2, 272.0,
# 264.3 um), after 1 to 7 violations from the 5th iteration on
# (repair_r9 stalled the same way with 32). Set halfway to the loads, they
# spread down the channel, but the port's own wire to them then read up
# to 434 ps at SS after routing (repair_r15, 6 port nets over 320 ps).
# Each buffer is now set below its pin by one of ten steps of four rows,
# in turn, so that they spread over the top 10 um of the channel, within
# about 45 um of their pins; at the pin, repair_r14's 15 read 21 to 46 ps
# at 10 to 46 um, two at 116 and 165 ps.
set port_slew_limit_ps 270.0
set port_buffer_steps 10
set port_buffer_step_rows 4
set dbu [$block getDbUnitsPerMicron]
set port_buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set port_buffers 0
set port_index 0
foreach port [all_inputs -no_clocks] {
  set bterm [$block findBTerm [get_full_name $port]]
  if {$bterm eq "NULL"} {
    utl::error FLW 966 "No block terminal for port [get_full_name $port]."
  }
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    continue
  }
  set loads [$port_net getITerms]
  set worst 0
  foreach iterm $loads {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin in {"" NULL}} {
      utl::error FLW 967 "No timing pin for a load of port [get_full_name $port]."
    }
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  set bypassed [dict exists $chain_ports [get_full_name $port]]
  if {$worst <= $port_slew_limit_ps && !$bypassed} {
    continue
  }
  set port_index [::free_index port_buffer $port_index]
  set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_$port_index]
  set net [odb::dbNet_create $block port_buffer_net_$port_index]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set step [expr {$port_buffers % $port_buffer_steps * $port_buffer_step_rows * [[$buffer getMaster] getHeight]}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2 - $step, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  ::note "input ports: port_buffer_$port_index at [get_full_name $port], [llength $loads] loads,\
    worst load slew [format %.1f $worst] ps at SS, set at [format "%.1f %.1f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] um[expr {$bypassed ? ", chain bypassed" : ""}]"
  incr port_buffers
}
::note "input ports: $port_buffers buffers, limit [format %.1f $port_slew_limit_ps] ps"

# HIGH-FANOUT NETS
# repair_design buffers a net by its own wire estimate. On repair_r10 it
# left net16815 (BUFx24 into 118 station-1 gates) whole although the net
# read 450 ps at SS on its extraction: a placement estimate of the same net
# gives 92 ps (425 ps extracted on repair_r10's route). After routing it
# read 383 ps and held every failing setup path (-60.9 ps at SS). A net of
# more than 32 loads whose extraction reads over the port threshold is
# split here by load position, 32 loads at most a buffer.
set split_fanout 32
set split_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
proc ::load_groups {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  set placed {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    lappend placed [list $x $y $iterm]
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $placed]
  set half [expr {[llength $sorted] / 2}]
  set first {}
  set second {}
  foreach entry [lrange $sorted 0 [expr {$half - 1}]] {
    lappend first [lindex $entry 2]
  }
  foreach entry [lrange $sorted $half end] {
    lappend second [lindex $entry 2]
  }
  return [concat [::load_groups $first $size] [::load_groups $second $size]]
}
set split_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads {}
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || [llength $loads] <= $split_fanout} {
    continue
  }
  set worst 0
  foreach iterm $loads {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin in {"" NULL}} {
      utl::error FLW 968 "No timing pin for a load of net [$net getName]."
    }
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst > $port_slew_limit_ps} {
    lappend split_nets [list $net $loads $worst]
  }
}
set split_buffers 0
set split_index 0
foreach entry $split_nets {
  lassign $entry net loads worst
  set groups [::load_groups $loads $split_fanout]
  foreach group $groups {
    set split_index [::free_index split_buffer $split_index]
    set buffer [odb::dbInst_create $block $split_master split_buffer_$split_index]
    set group_net [odb::dbNet_create $block split_buffer_net_$split_index]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $group_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $group_net
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr split_buffers
  }
  ::note "high fanout: [$net getName] split, [llength $loads] loads in [llength $groups] groups,\
    worst load slew [format %.1f $worst] ps at SS"
}
::note "high fanout: [llength $split_nets] nets split, $split_buffers buffers, over $split_fanout loads\
  and [format %.1f $port_slew_limit_ps] ps"

if {[env_var_equals REPAIR_PLAN_ONLY 1]} {
  ::note "clock plan only: stopped before repair"
  exit
}

# PASS-THROUGH FIRST CELLS
# The pass-through pins stand over the lanes, where no row lies, so the
# first cell behind each pin stands at the head of a channel: on
# eco_top_09, 152 of them in the top 14 um of the channel east of lane 2.
# Their port nets all turned into that channel across lane 2's north-east
# corner, in the top rows and in the 1 um band between the lane's
# obstruction and the die edge, where every M2, M4 and M6 track was taken,
# and the routers of repair_r16, repair_r20, eco_top_08 and eco_top_09
# ended on shorts there. A global route with any part of that corner
# blocked overflowed. Each such cell now moves down its channel by one of
# ten steps of 15 rows, in pin order, but no lower than its highest load,
# so that the port nets turn into the channel over 36 um of height.
set spread_steps 10
set spread_step_rows 15
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spread_depth [expr {$spread_steps * $spread_step_rows * $row_height}]
set core [$block getCoreArea]
set die_top [[$block getDieArea] yMax]
set north {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [[$bterm getBBox] yMax] < $die_top} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] == 1} {
    lappend north [list [[$bterm getBBox] xMin] [[lindex $sinks 0] getInst]]
  }
}
set spread {}
set index 0
foreach entry [lsort -integer -index 0 $north] {
  lassign $entry pin_x inst
  set step [expr {$index % $spread_steps}]
  incr index
  set box [$inst getBBox]
  if {[$box yMax] < [$core yMax] - $spread_depth || [$inst isFixed] || [$inst isDoNotTouch]} {
    continue
  }
  set highest [$core yMin]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        set highest [expr {max($highest, [[[$load getInst] getBBox] yMin])}]
      }
    }
  }
  set target [expr {max([$core yMax] - ([$box yMax] - [$box yMin]) - $step * $spread_step_rows * $row_height, $highest)}]
  if {$target < [$box yMin]} {
    $inst setLocation [$box xMin] $target
    lappend spread $inst
  }
}
::note "pass-through first cells: [llength $spread] of [llength $north] moved down their channels,\
  [format %.1f [expr {double($spread_depth) / $dbu}]] um at most"

# The clock plan's, the input ports' and the split nets' buffers stand on
# their registers, pins and load centres, the moved first cells on their
# new rows, and an upsized clock buffer overlaps its neighbours; they are
# legalized before repair, so that repair and the estimates of their nets
# see them where they will be routed.
set planned {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_before($name)] || $master_before($name) ne [[$inst getMaster] getName]} {
    lappend planned $inst
  }
}
foreach inst $spread {
  if {[lsearch -exact $planned $inst] < 0} {
    lappend planned $inst
  }
}
if {[llength $planned]} {
  ::legalize $planned
  ::note "legalization: [llength $planned] clock plan, port, split and first pass-through cells legalized before repair"
}

# REPAIR
repair_design_helper
# Every net is routed again after repair, and the routed slack fell short
# of the estimate: setup from +10.7 to +4.4 ps at SS, hold from +3 to
# -4.5 ps at FF at the memories' write data (repair_r8). Both are repaired
# to a margin past that loss.
set ::env(SETUP_SLACK_MARGIN) 15
# A removed buffer merges two nets, and the incremental global router then
# looks for the buffer's pin on the merged route; a repair that removed
# buffers stopped there with GRT-0703. Setup repair keeps every buffer.
set ::env(SKIP_BUFFER_REMOVAL) 1
repair_timing_helper -setup
repair_timing -hold -hold_margin 12 -verbose

set added {}
set resized {}
set rewired 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set pins [::connections $inst]
  if {![info exists master_before($name)]} {
    lappend added $inst
    puts $log "added $name [[$inst getMaster] getName]"
    foreach {pin net} $pins {
      set touched($net) 1
    }
    continue
  }
  if {$master_before($name) ne [[$inst getMaster] getName]} {
    lappend resized $inst
    puts $log "resized $name $master_before($name) to [[$inst getMaster] getName]"
    foreach {pin net} [concat $pins_before($name) $pins] {
      set touched($net) 1
    }
  } elseif {$pins_before($name) ne $pins} {
    incr rewired
    puts $log "rewired $name"
    foreach {pin net} [concat $pins_before($name) $pins] {
      set touched($net) 1
    }
  }
  unset master_before($name)
}
foreach name [array names master_before] {
  puts $log "removed $name $master_before($name)"
  foreach {pin net} $pins_before($name) {
    set touched($net) 1
  }
}
# A moved first cell's nets are estimated and routed again like a repaired
# cell's.
foreach inst $spread {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      set touched([[$iterm getNet] getName]) 1
    }
  }
}
array unset touched {}
::note "repair: [llength $added] cells added, [llength $resized] resized, $rewired rewired,\
  [array size master_before] removed"
array unset pins_before

set touched_nets {}
foreach name [lsort [array names touched]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    lappend touched_nets $net
  }
}
set changed [expr {[llength $touched_nets] > 0}]

# Untouched nets must still read their extraction.
set kept 0
set lost {}
foreach entry $wire_before {
  lassign $entry net name wire
  if {[info exists touched($name)] || [$block findNet $name] eq "NULL"} {
    continue
  }
  if {abs([$net wire_capacitance $scene max] - $wire) > 1e-18} {
    lappend lost $name
  } else {
    incr kept
  }
}
unset wire_before
::note "parasitics: $kept untouched nets keep their extraction, [llength $lost] changed\
  [lrange $lost 0 4]"
report_parasitic_annotation -report_unannotated > $reports_dir/repair_annotation.rpt

# LEGALIZATION
if {$changed} {
  set locked_count [::legalize [concat $added $resized]]
  ::note "legalization: [expr {[llength $added] + [llength $resized]}] cells legalized,\
    $locked_count locked cells in place"

  # Legalized cells' nets are estimated again where they now stand.
  set estimated 0
  foreach net $touched_nets {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net ne "NULL" && $sta_net ne ""} {
      est::estimate_parasitic_net $sta_net
      incr estimated
    }
  }
  ::note "parasitics: $estimated of [llength $touched_nets] touched nets estimated after legalization"
  ::timing_note repaired
}
if {[env_var_equals REPAIR_ESTIMATE_ONLY 1]} {
  write_db $output_dir/repaired.odb
  ::note "estimate only: stopped before routing, legalized database written"
  exit
}

# ROUTING
# The global router reroutes only the touched nets; every other net keeps
# its guides. The detailed router starts from no wires at all: with the old
# wires kept, it stopped on an untouched pin whose wire lands where this
# run's pin access no longer puts an access point (repair_r6 and repair_r7,
# DRT-1231 at g_engine[2].u_engine.p3_high[24]/SI; repair_r20, with the
# wires of the changed nets and of their neighbours' nets cleared, in its
# third iteration at u_fp_gen.index_hold[2].j[1]/SI). A second router run
# in the same session then ended on 1,950 violations that no iteration
# moved (repair_r20).
if {$changed} {
  foreach net $touched_nets {
    puts $log "rerouted [$net getName]"
  }
  global_route -end_incremental -congestion_report_file $reports_dir/repair_congestion.rpt
  set cleared 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  ::note "routing: wires of $cleared nets cleared for the detailed router"
  ::check_guides "routing: guides"

  set route_arguments [::route_arguments]
  ::route_nets $route_arguments "routing: $cleared nets routed, [llength $touched_nets] of them on new guides"
  ::route_antennas $route_arguments
} else {
  ::note "routing: repair changed nothing, no net rerouted"
}

source [file join [file dirname [info script]] route_finish.tcl]
