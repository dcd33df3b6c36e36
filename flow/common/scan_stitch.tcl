# SCAN CHAINS BY LOCATION
# SCAN_CHAINS lists a clock port, its first chain and its chain count for
# every domain. The flops of a domain are ordered along a serpentine of row
# bands and cut into equal chains. SDFH has only QN, so every chain inverts
# at each stage.
set block [ord::get_db_block]
set band [expr {5.4 * [$block getDbUnitsPerMicron]}]

proc ::scan_clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc ::scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc ::scan_output_net {block flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$flop getName]_qn"]
    $iterm connect $net
  }
  return $net
}

# PORT BUFFERS
# The flow buffers the ports before the chains exist, so each chain gets a
# buffer of its own at its scan_in and scan_out port, placed at the flop.
proc ::scan_buffer {block name flop} {
  set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  set buffer [odb::dbInst_create $block $master $name]
  lassign [$flop getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc ::scan_port_buffer {block port_name flop} {
  set port_net [::scan_port_net $block $port_name]
  set name [string map {[ _ ] {}} $port_name]
  set buffer [::scan_buffer $block "${name}_buffer" $flop]
  set net [odb::dbNet_create $block "${name}_buffered"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  return $net
}

proc ::scan_output_buffer {block port_name chain_net flop} {
  set name [string map {[ _ ] {}} $port_name]
  set buffer [::scan_buffer $block "${name}_buffer" $flop]
  set net [odb::dbNet_create $block "${name}_buffered"]
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm Y] connect $net
  return $net
}

# A net left without loads loses its buffer or tie driver, and so on upstream.
proc ::scan_drop_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set driver [[lindex $iterms 0] getInst]
    if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
      return
    }
    set input [$driver findITerm A]
    set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    if {$upstream ne "NULL"} {
      ::scan_drop_dangling $upstream
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# A flop clocked through no clock gate.
proc ::scan_ungated {flop} {
  foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# FLOPS BY DOMAIN
source $::env(CLOCK_PLAN)
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend domains [::scan_clock_root [$inst findITerm CLK]] $inst
}

foreach {clock first count} $::env(SCAN_CHAINS) {
  if {![dict exists $domains $clock]} {
    utl::error FLW 911 "No scan flop is clocked from $clock."
  }

  # SERPENTINE ORDER BY CLOCK BRANCH
  # Flops behind one clock gate stay together, so that neighbours in a chain
  # share a branch of the tree and their shift paths need little hold
  # repair. Ordered by location alone, the top's chains crossed branches at
  # most steps, and hold repair after the tree stopped at its buffer limit
  # (18,197 buffers, -41 ps). The branches follow the serpentine by their
  # centres, and the flops of a branch follow it by their own places.
  set branches {}
  foreach flop [dict get $domains $clock] {
    lassign [$flop getLocation] x y
    dict lappend branches [[[$flop findITerm CLK] getNet] getName] [list $x $y $flop]
  }
  set keyed {}
  dict for {branch members} $branches {
    set x_sum 0.0
    set y_sum 0.0
    foreach member $members {
      lassign $member x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
    }
    set size [llength $members]
    set branch_row [expr {int($y_sum / $size / $band)}]
    set branch_along [expr {$branch_row % 2 ? -$x_sum / $size : $x_sum / $size}]
    foreach member $members {
      lassign $member x y flop
      set row [expr {int($y / $band)}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $branch_row $branch_along $branch $row $along [$flop getName] $flop]
    }
  }
  set ordered [lsort -index 5 $keyed]
  set ordered [lsort -integer -index 4 $ordered]
  set ordered [lsort -integer -index 3 $ordered]
  set ordered [lsort -index 2 $ordered]
  set ordered [lsort -real -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  set flops [lmap entry $ordered {lindex $entry 6}]
  dict unset domains $clock
  utl::info FLW 917 "Scan domain $clock: [dict size $branches] clock branches."

  # CUT AND STITCH
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set begin [expr {$chain * $total / $count}]
    set end [expr {($chain + 1) * $total / $count - 1}]
    set members [lrange $flops $begin $end]

    # A chain must not end on the first stage of a synchronizer, because that
    # flop may drive nothing but the second stage. With scan_tail_ungated in
    # the clock plan, the tail is the last such flop of the ungated tree, as
    # the chain's last flop is a port register.
    set last [expr {[llength $members] - 1}]
    set index -1
    if {$scan_tail_ungated} {
      for {set index $last} {$index >= 0} {incr index -1} {
        set candidate [lindex $members $index]
        if {![string match *meta* [$candidate getName]] && [::scan_ungated $candidate]} {
          break
        }
      }
    }
    if {$index < 0} {
      for {set index $last} {$index >= 0} {incr index -1} {
        if {![string match *meta* [[lindex $members $index] getName]]} {
          break
        }
      }
    }
    if {$index < 0} {
      utl::error FLW 912 "Chain [expr {$first + $chain}] holds only synchronizer stages."
    }
    set tail [lindex $members $index]
    set members [concat [lreplace $members $index $index] [list $tail]]

    set previous [::scan_port_buffer $block "scan_in\[[expr {$first + $chain}]\]" [lindex $members 0]]
    foreach flop $members {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [::scan_output_net $block $flop]
    }

    # The chain output replaces the constant that the RTL drives.
    set out [$block findBTerm "scan_out\[[expr {$first + $chain}]\]"]
    set old [$out getNet]
    if {$old ne "NULL"} {
      $out disconnect
      ::scan_drop_dangling $old
    }
    $out connect [::scan_output_buffer $block "scan_out\[[expr {$first + $chain}]\]" $previous $tail]
    utl::info FLW 913 "Scan chain [expr {$first + $chain}] ($clock): [llength $members] flops,\
      ending on [$tail getName]"
  }
}

if {[dict size $domains]} {
  utl::error FLW 914 "Scan flops outside every listed domain: [dict keys $domains]."
}

# DANGLING BUFFERS
# Placement buffered the shared SI net before the chains were stitched, so
# that buffer tree now drives nothing. It is removed from the leaves up.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set found 1
  }
}
utl::info FLW 916 "Scan stitch: $removed buffers without loads removed."
