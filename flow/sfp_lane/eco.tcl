source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# SESSION
set input_dir $::env(ECO_INPUT_DIR)
set output_dir $::env(ECO_OUTPUT_DIR)
set netlist_path $::env(ECO_NETLIST)
file mkdir $output_dir
set log [open $output_dir/eco.log w]
set start_time [clock seconds]

proc ::eco_note {text} {
  puts "ECO: $text"
  puts $::log $text
  flush $::log
}

read_db $input_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $input_dir/6_final.sdc
source $::env(FASTROUTE_TCL)
source $::env(PLATFORM_DIR)/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# CHANGED ENDPOINTS
# Every register that the patched netlist adds is an endpoint as well.
set changed_registers {u_acc_rmw.row_sum\[*\]$_DFF_P_}
set changed_ports {drn_spare}

# ODB keeps the brackets of instance and net names escaped.
proc ::odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc ::plain_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}

# PATCHED NETLIST
# Yosys writes one flat module, a statement for each cell. Ports are declared
# by bus, and the macros' bus pins are joined by concatenation, most
# significant bit first.
set channel [open $netlist_path]
set text [read $channel]
close $channel
regsub -all {\(\*.*?\*\)} $text {} text
regsub -all {/\*.*?\*/} $text {} text

set input_ports {}
set output_ports {}
set cells {}
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {$statement eq "" || [regexp {^(module|wire|endmodule)\M} $statement]} {
    continue
  }
  if {[regexp {^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction msb lsb name]} {
    if {$msb eq ""} {
      lappend ${direction}_ports $name
    } else {
      for {set bit $lsb} {$bit <= $msb} {incr bit} {
        lappend ${direction}_ports "$name\[$bit\]"
      }
    }
    continue
  }
  if {[string match assign* $statement]} {
    utl::error ECO 1 "Assignment in the patched netlist: $statement"
  }
  if {![regexp {^(\S+)\s+\\?(\S+)\s*\((.*)\)$} $statement -> master_name cell body]} {
    utl::error ECO 2 "Statement not understood in the patched netlist: [string range $statement 0 200]"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error ECO 3 "The patched netlist uses $master_name, which the database does not hold."
  }

  set connections {}
  foreach {-> pin expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
    set expression [string trim $expression]
    if {[regexp {^\{(.*)\}$} $expression -> list]} {
      set bits [lmap element [split $list ,] {string trim $element}]
      set width [llength $bits]
      for {set index 0} {$index < $width} {incr index} {
        lappend connections "$pin\[[expr {$width - 1 - $index}]\]" [lindex $bits $index]
      }
    } else {
      lappend connections $pin $expression
    }
  }

  set pins {}
  foreach {pin net} $connections {
    if {[regexp {^\d+'} $net]} {
      utl::error ECO 4 "$cell/$pin is tied to $net in the patched netlist."
    }
    set net [string trim [string trimleft $net \\]]
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} {
      utl::error ECO 5 "$master_name has no pin $pin ($cell)."
    }
    set direction [$mterm getIoType]
    lappend pins $pin $net $direction
    if {$direction eq "OUTPUT"} {
      set driver($net) [list $cell $pin]
    }
  }
  set cell_master($cell) $master
  set cell_pins($cell) $pins
  lappend cells $cell
}
foreach port $input_ports {
  set driver($port) [list {} $port]
}
unset text

proc ::storage {master} {
  return [expr {[$master isSequential] || [$master isBlock]}]
}

proc ::pin_net {cell pin} {
  set pins $::cell_pins($cell)
  return [lindex $pins [expr {[lsearch -exact $pins $pin] + 1}]]
}

# REGISTER CORRESPONDENCE
# Flat synthesis merges registers with equal inputs, such as the per-column
# select copies in u_acc_rmw, and each run may keep a different copy. A kept
# copy that the database names otherwise is renamed there, so that every
# register carries the patched netlist's name.
set patched_registers {}
foreach cell $cells {
  if {[$cell_master($cell) isSequential] && ![$cell_master($cell) isBlock]} {
    lappend patched_registers $cell
  }
}
set database_only {}
foreach inst [$block getInsts] {
  set name [::plain_name [$inst getName]]
  if {[[$inst getMaster] isSequential] && ![info exists cell_master($name)]} {
    lappend database_only $name
  }
}
set twin_keys [lmap name $database_only {regsub -all {\[\d+\]} $name {[*]}}]

set renamed {}
set new_registers {}
foreach name $patched_registers {
  if {[$block findInst [::odb_name $name]] ne "NULL"} {
    continue
  }
  set key [regsub -all {\[\d+\]} $name {[*]}]
  set matches [lsearch -all -exact $twin_keys $key]
  if {[llength $matches] > 1} {
    utl::error ECO 6 "$name has [llength $matches] possible twins in the database."
  }
  if {[llength $matches] == 1 && [string match *gen_select* $name]} {
    set index [lindex $matches 0]
    lappend renamed [lindex $database_only $index] $name
    set database_only [lreplace $database_only $index $index]
    set twin_keys [lreplace $twin_keys $index $index]
  } else {
    lappend new_registers $name
  }
}
if {[llength $database_only]} {
  utl::error ECO 7 "Registers of the database missing from the patched netlist: $database_only"
}
foreach {old name} $renamed {
  [$block findInst [::odb_name $old]] rename [::odb_name $name]
  ::eco_note "renamed register $old to $name, its merged twin"
}
foreach name $new_registers {
  ::eco_note "new register $name ([$cell_master($name) getName])"
}

# ENDPOINTS
set endpoints {}
foreach cell $patched_registers {
  if {[string match $changed_registers $cell] || $cell in $new_registers} {
    lappend endpoints $cell
  }
}
set changed_count [expr {[llength $endpoints] - [llength $new_registers]}]
if {$changed_count == 0} {
  utl::error ECO 8 "No register of the patched netlist matches $changed_registers."
}
set endpoint_iterms {}
foreach cell $endpoints {
  if {$cell in $new_registers} {
    continue
  }
  set inst [$block findInst [::odb_name $cell]]
  if {$inst eq "NULL"} {
    utl::error ECO 9 "Endpoint register $cell is not in the database."
  }
  lappend endpoint_iterms [$inst findITerm D]
}
foreach port $changed_ports {
  if {$port ni $output_ports || [$block findBTerm $port] eq "NULL"} {
    utl::error ECO 10 "Endpoint port $port is missing."
  }
}
::eco_note "endpoints: $changed_count changed registers, [llength $new_registers] new registers,\
  ports $changed_ports"

# NEW CONE
# The patched fan-in of every endpoint, back to registers, macros and ports.
set pending [lmap cell $endpoints {::pin_net $cell D}]
lappend pending {*}$changed_ports
set new_cone {}
set boundary {}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[info exists seen_net($net)]} {
    continue
  }
  set seen_net($net) 1
  if {![info exists driver($net)]} {
    utl::error ECO 11 "Net $net has no driver in the patched netlist."
  }
  set cell [lindex $driver($net) 0]
  if {$cell eq "" || [::storage $cell_master($cell)]} {
    lappend boundary $net
    continue
  }
  lappend new_cone $cell
  set in_new_cone($cell) 1
  foreach {pin input direction} $cell_pins($cell) {
    if {$direction eq "INPUT"} {
      lappend pending $input
    }
  }
}
::eco_note "patched cone: [llength $new_cone] cells, [llength $boundary] boundary nets"

# OLD CONE
# The database's fan-in of the same endpoints. A cell is removed only when
# every load it drives is a removed cell or an endpoint, which is settled
# from the endpoints back.
proc ::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set pending [lmap iterm $endpoint_iterms {$iterm getNet}]
foreach port $changed_ports {
  lappend pending [[$block findBTerm $port] getNet]
}
set old_cone {}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL" || [info exists old_seen([$net getId])]} {
    continue
  }
  set old_seen([$net getId]) 1
  set iterm [::net_driver $net]
  if {$iterm eq "NULL"} {
    continue
  }
  set inst [$iterm getInst]
  if {[::storage [$inst getMaster]] || [info exists removable([$inst getId])]} {
    continue
  }
  set removable([$inst getId]) $inst
  lappend old_cone $inst
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      lappend pending [$input getNet]
    }
  }
}

foreach iterm $endpoint_iterms {
  set endpoint_pin([$iterm getId]) 1
}
set changed 1
while {$changed} {
  set changed 0
  foreach id [array names removable] {
    set keep 0
    foreach output [$removable($id) getITerms] {
      set net [$output getNet]
      if {![$output isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] ni $changed_ports} {
          set keep 1
        }
      }
      foreach load [$net getITerms] {
        if {![$load isOutputSignal] && ![info exists endpoint_pin([$load getId])] &&
            ![info exists removable([[$load getInst] getId])]} {
          set keep 1
        }
      }
    }
    if {$keep} {
      unset removable($id)
      set changed 1
    }
  }
}

# Unchanged logic may share only the inverters and buffers behind boundary
# registers with the old cone.
set shared 0
foreach inst $old_cone {
  if {[info exists removable([$inst getId])]} {
    continue
  }
  incr shared
  if {![regexp {^(INV|BUF|CKINV)} [[$inst getMaster] getName]]} {
    utl::error ECO 12 "[$inst getName] ([[$inst getMaster] getName]) in the old cone also drives unchanged logic."
  }
}
::eco_note "old cone: [llength $old_cone] cells, [array size removable] removable,\
  $shared inverters and buffers shared with unchanged logic"

# BOUNDARY NETS
# The new cone joins the database at the same register, macro and port
# pins. Where the patched netlist inverts a register's QN, a kept inverter
# on that QN in the database is used instead of a copy.
set net_count 0
proc ::new_net {} {
  set net [odb::dbNet_create $::block "eco_net_$::net_count"]
  incr ::net_count
  return $net
}

proc ::database_net {name} {
  if {[info exists ::net_map($name)]} {
    return $::net_map($name)
  }
  set cell [lindex $::driver($name) 0]
  set pin [lindex $::driver($name) 1]
  if {$name in $::output_ports || $cell eq ""} {
    set net [[$::block findBTerm $name] getNet]
  } elseif {$cell in $::new_registers || [info exists ::in_new_cone($cell)]} {
    set net [::new_net]
  } else {
    set iterm [[$::block findInst [::odb_name $cell]] findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [::new_net]
      $iterm connect $net
    }
  }
  set ::net_map($name) $net
  return $net
}

set reused 0
foreach cell $new_cone {
  if {![regexp {^INV} [$cell_master($cell) getName]]} {
    continue
  }
  set input [::pin_net $cell A]
  set output [::pin_net $cell Y]
  if {$input ni $boundary || [lindex $driver($input) 0] in $new_registers || $output in $output_ports} {
    continue
  }
  foreach iterm [[::database_net $input] getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^INV} [[$inst getMaster] getName]] && ![info exists removable([$inst getId])]} {
      set net_map($output) [[$inst findITerm Y] getNet]
      set reused_inverter($cell) 1
      incr reused
      break
    }
  }
}
foreach net $boundary {
  ::database_net $net
}
::eco_note "inverters of the database reused: $reused"

# REMOVAL
# Fillers go first, so that the new cells find room. Every net that loses
# or gains a pin is routed again.
remove_fillers
proc ::touch {net} {
  if {$net ne "NULL"} {
    set ::touched_net([$net getId]) $net
  }
}

set removed_count 0
foreach {id inst} [array get removable] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      ::touch [$iterm getNet]
    }
  }
  puts $log "removed [$inst getName] [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
  incr removed_count
}
foreach iterm $endpoint_iterms {
  ::touch [$iterm getNet]
  $iterm disconnect
}
set destroyed 0
foreach {id net} [array get touched_net] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    unset touched_net($id)
    incr destroyed
  }
}
::eco_note "removed: $removed_count cells, $destroyed nets"

# NEW CELLS
set added {}
set cell_count 0
foreach cell $new_cone {
  if {[info exists reused_inverter($cell)]} {
    continue
  }
  set inst [odb::dbInst_create $block $cell_master($cell) "eco_$cell_count"]
  incr cell_count
  lappend added $inst
  foreach {pin net direction} $cell_pins($cell) {
    set target [::database_net $net]
    [$inst findITerm $pin] connect $target
    ::touch $target
  }
}

foreach iterm $endpoint_iterms {
  set cell [::plain_name [[$iterm getInst] getName]]
  set target [::database_net [::pin_net $cell D]]
  $iterm connect $target
  ::touch $target
}
foreach port $changed_ports {
  ::touch [[$block findBTerm $port] getNet]
}

# A new register becomes the SDFH flop of the same drive and threshold, as
# the scan swap does at the floorplan.
foreach cell $new_registers {
  set master_name [$cell_master($cell) getName]
  if {![regexp {^DFFHQN(x[123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    utl::error ECO 13 "New register $cell is a $master_name, which has no scan flop."
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$vt] [::odb_name $cell]]
  set new_register($cell) $inst
  lappend added $inst
  foreach pin {D QN} {
    set target [::database_net [::pin_net $cell $pin]]
    [$inst findITerm $pin] connect $target
    ::touch $target
  }
}
foreach inst $added {
  puts $log "added [$inst getName] [[$inst getMaster] getName]"
}
::eco_note "added: [llength $added] cells"

# FIRST PLACES
# Each new cell starts at the mean of the cells that it connects to, swept
# a few times so that cells between new cells settle as well. Nets of more
# than 16 pins, such as the select and reset fan-outs, pull nothing.
proc ::inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set position([$inst getId]) [::inst_center $inst]
  }
}
for {set sweep 0} {$sweep < 8} {incr sweep} {
  foreach inst $added {
    set x_sum 0.0
    set y_sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set id [[$other getInst] getId]
        if {$id != [$inst getId] && [info exists position($id)]} {
          lassign $position($id) x y
          set x_sum [expr {$x_sum + $x}]
          set y_sum [expr {$y_sum + $y}]
          incr count
        }
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          set x_sum [expr {$x_sum + $x}]
          set y_sum [expr {$y_sum + $y}]
          incr count
        }
      }
    }
    if {$count} {
      set position([$inst getId]) [list [expr {round($x_sum / $count)}] [expr {round($y_sum / $count)}]]
    }
  }
}
foreach inst $added {
  if {![info exists position([$inst getId])]} {
    utl::error ECO 14 "[$inst getName] connects to no placed cell."
  }
  lassign $position([$inst getId]) x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# SPREADING
# The centroids stack the new cells on the memories' read pins, and global
# routing overflowed there. The global placer spreads the new cells from
# their centroids at the lane's placement density, with every old cell held
# FIRM so that it counts as fixed, and the old status is put back after.
foreach inst $added {
  set new_cell([$inst getId]) 1
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![info exists new_cell([$inst getId])]} {
    $inst setPlacementStatus FIRM
    lappend held $inst
    set held_at([$inst getId]) [$inst getLocation]
  }
}
global_placement -skip_initial_place -routability_driven -density $::env(PLACE_DENSITY)
set moved 0
foreach inst $held {
  $inst setPlacementStatus PLACED
  if {[$inst getLocation] ne $held_at([$inst getId])} {
    incr moved
  }
}
if {$moved} {
  utl::error ECO 20 "Global placement moved $moved held cells."
}

set spread 0.0
foreach inst $added {
  lassign [::inst_center $inst] x y
  lassign $position([$inst getId]) first_x first_y
  set spread [expr {$spread + (abs($x - $first_x) + abs($y - $first_y)) / double($units)}]
  set position([$inst getId]) [list $x $y]
}
::eco_note "spreading: [llength $added] new cells placed around [llength $held] held cells,\
  mean distance from the centroid [format %.1f [expr {$spread / [llength $added]}]] um"

# CLOCK AND SCAN OF NEW REGISTERS
# A new register hangs on the leaf of the nearest register that the patched
# netlist clocks from the same net, and enters that register's chain just
# ahead of it. The sum registers are behind the sum clock gate, so a flag
# that the RTL clocks from clk takes a leaf of the ungated tree.
foreach cell $new_registers {
  set inst $new_register($cell)
  set clock_net [::pin_net $cell CLK]
  lassign [::inst_center $inst] x y
  set neighbour NULL
  set best 1e18
  foreach other $patched_registers {
    if {$other in $new_registers || [::pin_net $other CLK] ne $clock_net} {
      continue
    }
    set candidate [$block findInst [::odb_name $other]]
    lassign [::inst_center $candidate] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best} {
      set neighbour $candidate
      set best $distance
    }
  }
  if {$neighbour eq "NULL"} {
    utl::error ECO 15 "No register shares the clock net $clock_net of $cell."
  }
  foreach pin {CLK SE SI} {
    if {[[$neighbour findITerm $pin] getNet] eq "NULL"} {
      utl::error ECO 16 "[$neighbour getName]/$pin is unconnected."
    }
  }
  [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  set chain [[$neighbour findITerm SI] getNet]
  [$neighbour findITerm SI] disconnect
  [$inst findITerm SI] connect $chain
  [$neighbour findITerm SI] connect [[$inst findITerm QN] getNet]
  foreach pin {CLK SE SI QN} {
    ::touch [[$inst findITerm $pin] getNet]
  }
  ::eco_note "$cell clocked by [[[$inst findITerm CLK] getNet] getName], scan ahead of [$neighbour getName]"
}

# DELAYED FLAG CLOCK
# The flag is set from the same adders as the sum registers, whose branch is
# delayed by two buffers in the lane's clock plan (R8). On its undelayed
# leaf the flag missed setup by 11.5 ps after routing (eco_04, path from the
# select copies through the adder), so its clock pin gets the same two
# buffers.
set delayed_registers {u_acc_rmw.tile_overflow*}
set delay_count 2
set delay_master [$db findMaster $::env(CLOCK_DELAY_BUFFER)]
foreach cell $new_registers {
  if {![string match $delayed_registers $cell]} {
    continue
  }
  set clock_pin [$new_register($cell) findITerm CLK]
  set net [$clock_pin getNet]
  lassign [$new_register($cell) getLocation] x y
  for {set index 0} {$index < $delay_count} {incr index} {
    set buffer [odb::dbInst_create $block $delay_master eco_flag_clock_delay_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set position([$buffer getId]) [::inst_center $buffer]
    set delayed [odb::dbNet_create $block eco_flag_clock_delay_net_$index]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    ::touch $net
    set net $delayed
    lappend added $buffer
  }
  $clock_pin disconnect
  $clock_pin connect $net
  ::touch $net
  ::eco_note "$cell clock delayed by $delay_count [$delay_master getName]"
}

# LEGALIZATION
# Only the given cells move. Every other placed cell is locked while the
# detailed placer runs, and placed again after it.
proc ::legalize {movable} {
  foreach inst $movable {
    set moving([$inst getId]) 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists moving([$inst getId])]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
      set before([$inst getId]) [$inst getLocation]
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set moved 0
  foreach inst $locked {
    if {[$inst getLocation] ne $before([$inst getId])} {
      incr moved
    }
  }
  if {$moved} {
    utl::error ECO 17 "Legalization moved $moved locked cells."
  }
}

::legalize $added
set farthest 0.0
foreach inst $added {
  lassign [::inst_center $inst] x y
  lassign $position([$inst getId]) first_x first_y
  set farthest [expr {max($farthest, (abs($x - $first_x) + abs($y - $first_y)) / double($units))}]
}
::eco_note "placement: [llength $added] new cells legalized, 0 existing cells moved,\
  largest move [format %.1f $farthest] um"

# ROUTING COMMANDS
# Incremental detailed routing among the kept wires stalled near 195
# violations in eco_02 (M1 and M2 spacing at the new cells' pins). The lane
# routes clean from scratch in about 13 minutes, so every signal wire is
# destroyed and the lane is routed again in full.
proc ::pin_access_arguments {} {
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  return $arguments
}

proc ::detailed_route_all {name} {
  set arguments [::pin_access_arguments]
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route -output_drc $::output_dir/${name}_drc.rpt -verbose 1 {*}$arguments
  return [detailed_route_num_drvs]
}

# TIMING COMMANDS
# The sum registers' flow-only setup margin was held for this change, so it
# is released here and the ECO closes at the clock's own uncertainty.
set_propagated_clock [all_clocks]
unset_clock_uncertainty -setup [get_pins -of_objects [get_cells $::env(SUM_REGISTERS)] -filter "name == CLK"]
define_process_corner -ext_model_index 0 X
set_dont_use $::env(DONT_USE_CELLS)

proc ::extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::output_dir/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::output_dir/$name.spef
  }
}

proc ::slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return none
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc ::timing_note {stage} {
  set sum_side [get_cells u_acc_rmw.*]
  ::eco_note "$stage: setup into u_acc_rmw at slow [::slack -path_delay max -corner slow -to $sum_side] ps,\
    setup at slow [::slack -path_delay max -corner slow] ps, at fast [::slack -path_delay max -corner fast] ps,\
    hold at fast [::slack -path_delay min -corner fast] ps, at slow [::slack -path_delay min -corner slow] ps"
}

# Cells that a repair adds or resizes are legalized alone.
proc ::snapshot {} {
  array unset ::master_before
  foreach inst [$::block getInsts] {
    set ::master_before([$inst getId]) [[$inst getMaster] getName]
  }
}

proc ::repaired_since_snapshot {stage} {
  set repaired {}
  foreach inst [$::block getInsts] {
    set id [$inst getId]
    if {![info exists ::master_before($id)] || $::master_before($id) ne [[$inst getMaster] getName]} {
      lappend repaired $inst
      puts $::log "repaired $stage [$inst getName] [[$inst getMaster] getName]"
    }
  }
  return $repaired
}

# GLOBAL ROUTE AND REPAIR
# Repair runs on global-route parasitics before the detailed router, as in
# the flow, so that the detailed router runs once on the repaired netlist.
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      ::touch [$iterm getNet]
    }
  }
}
foreach {id net} [array get touched_net] {
  puts $log "rerouted route_1 [$net getName]"
}
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
::eco_note "routing: wires of $destroyed nets destroyed, [array size touched_net] of them touched by the change"

pin_access {*}[::pin_access_arguments]
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $output_dir/route_1_congestion.rpt
estimate_parasitics -global_routing
::timing_note "after global route, before repair"

::snapshot
repair_design_helper
set repaired [::repaired_since_snapshot design]
global_route -start_incremental
::legalize $repaired
global_route -end_incremental -congestion_report_file $output_dir/repair_design_congestion.rpt
estimate_parasitics -global_routing
::eco_note "repair_design at global route: [llength $repaired] cells added or resized"

# The flag path met setup at global route with no margin, and lost 15 to
# 30 ps to legalization and the detailed route (eco_04, eco_05), so setup
# is repaired here to a margin.
::snapshot
set ::env(SETUP_SLACK_MARGIN) 25
repair_timing_helper
set repaired [::repaired_since_snapshot timing]
global_route -start_incremental
::legalize $repaired
global_route -end_incremental -congestion_report_file $output_dir/repair_timing_congestion.rpt
estimate_parasitics -global_routing
::eco_note "repair_timing at global route: [llength $repaired] cells added or resized"
::timing_note "after repair at global route"

# DETAILED ROUTE
# extract_parasitics drops the router's patches, which left 12,909 M2
# min-area and 11,980 V1 enclosure errors in eco_06's GDS. Nothing is
# extracted before the database is written, so timing after routing is
# read from the written database only, and the repair at global route
# carries the margin for it.
set violations [::detailed_route_all route_1]
::eco_note "route_1: all nets routed, $violations router violations"
if {$violations > 0} {
  utl::error ECO 18 "Detailed routing left $violations violations."
}
set antenna_nets [check_antennas -report_file $output_dir/antennas.log]
if {$antenna_nets > 0} {
  utl::error ECO 19 "$antenna_nets nets break the antenna rules."
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULTS
write_db $output_dir/6_final.odb
write_sdc -no_timestamp $output_dir/6_final.sdc
write_verilog -remove_cells [find_physical_only_masters] $output_dir/6_final.v
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $output_dir/6_final.def

# FINAL TIMING
::extract 6_final
::timing_note "final"
report_checks -path_delay max -corner slow -to [get_cells u_acc_rmw.*] \
  -format full_clock_expanded > $output_dir/acc_rmw_setup_slow.rpt
report_checks -path_delay min -corner fast -format full_clock_expanded > $output_dir/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $output_dir/electrical.rpt
::eco_note "runtime: [expr {[clock seconds] - $start_time}] s"
close $log
