# MEMORY CLOCK PINS
# Each memory gets a clock buffer of its own beside its clock pins, fed from
# the leaf net of the nearest register that shared its clock net. Hung on the
# leaf directly, the memories' pins and wires loaded one leaf with 230 fF and
# clocked the memories 200 ps late, so that setup and hold met on no pin.
global memory_clocks
set block [ord::get_db_block]
source $::env(CLOCK_PLAN)
set buffer_master [[ord::get_db] findMaster $::env(MEMORY_CLOCK_BUFFER)]
set memory_count 0

foreach record $memory_clocks {
  lassign $record inst_name pin_name sinks
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y

  if {![info exists memory_net($inst_name)]} {
    set best_net NULL
    set best_distance 1e18
    foreach sink $sinks {
      lassign $sink sink_name sink_pin
      set sink_inst [$block findInst $sink_name]
      if {$sink_inst eq "NULL"} {
        continue
      }
      lassign [$sink_inst getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_net [[$sink_inst findITerm $sink_pin] getNet]
      }
    }
    if {$best_net eq "NULL"} {
      utl::error FLW 913 "No register leaf found for $inst_name/$pin_name."
    }

    set buffer [odb::dbInst_create $block $buffer_master "memory_clock_buffer_$memory_count"]
    set buffer_x [expr {max(0, $pin_x - 2 * [$buffer_master getWidth])}]
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    set clock_net [odb::dbNet_create $block "memory_clock_$memory_count"]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $best_net
    [$buffer findITerm Y] connect $clock_net
    set memory_net($inst_name) $clock_net
    incr memory_count
    utl::info FLW 914 "$inst_name is clocked by [$buffer getName] from [$best_net getName]."
  }
  $iterm connect $memory_net($inst_name)
}

# DELAYED CLOCK BRANCHES
# The clock plan pairs a gated clock net with a count of buffers put between
# its clock gate and the branch below it. The tree builder clocks the lane's
# sum registers, behind their gate, about 30 ps ahead of the select registers
# that feed them, which takes that much from the margin that R8 keeps for
# the saturating-sum change.
if {[llength $clock_delay_nets]} {
  set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
  foreach {net_name count} $clock_delay_nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      utl::error FLW 920 "No clock net $net_name."
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      utl::error FLW 918 "Clock net $net_name has no driver."
    }
    lassign [[$driver getInst] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set name [string map {. _ [ _ ] {}} $net_name]_delay_$index
      set buffer [odb::dbInst_create $block $delay_master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set upstream [odb::dbNet_create $block ${name}_in]
      $upstream setSigType CLOCK
      $driver disconnect
      $driver connect $upstream
      [$buffer findITerm A] connect $upstream
      [$buffer findITerm Y] connect $net
      set net $upstream
    }
    utl::info FLW 919 "$net_name delayed by $count buffers."
  }
}

# REGISTERS ON TRUNK NETS
# The tree builder hangs a few registers on a net that feeds leaf buffers,
# where they see the trunk's long wire (top_11: 67.5 ps of clock slew at TT
# on u_vox_load.discarding) and a clock one leaf buffer early. With
# trunk_sink_buffer in the clock plan, each gets a buffer of that cell beside
# it, as its neighbours on the leaves have.
if {[info exists trunk_sink_buffer]} {
  set trunk_master [[ord::get_db] findMaster $trunk_sink_buffer]
  set trunk_count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst_name [[$iterm getInst] getName]
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(clkbuf|delaybuf)_} $inst_name]} {
        incr buffers
      } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $master_name]} {
        lappend registers $iterm
      }
    }
    if {!$buffers} {
      continue
    }
    foreach iterm $registers {
      set inst [$iterm getInst]
      set buffer [odb::dbInst_create $block $trunk_master "trunk_sink_buffer_$trunk_count"]
      lassign [$inst getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set leaf [odb::dbNet_create $block "trunk_sink_$trunk_count"]
      $leaf setSigType CLOCK
      $iterm disconnect
      $iterm connect $leaf
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf
      incr trunk_count
    }
  }
  utl::info FLW 921 "$trunk_count registers on trunk clock nets buffered."
}

# TIMING WITH THE TREE
# The flow's SDC_FILE is gone by this step, so the SDC comes by FLOW_SDC.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Flow-only bound: the lane's sum registers keep SUM_MARGIN_PS of setup
# slack for the saturating-sum change, so their clock pins carry that much
# more setup uncertainty. Sign-off reads the plain SDC.
if {[env_var_exists_and_non_empty SUM_REGISTERS]} {
  set sum_clock_pins [get_pins -of_objects [get_cells -hierarchical $::env(SUM_REGISTERS)] \
    -filter "name == CLK"]
  if {![llength $sum_clock_pins]} {
    utl::error FLW 915 "No sum register matches $::env(SUM_REGISTERS)."
  }
  set_clock_uncertainty -setup [expr {28 + $::env(SUM_MARGIN_PS)}] $sum_clock_pins
}

estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
