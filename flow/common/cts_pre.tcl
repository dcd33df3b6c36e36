# CLOCK WIRES
# The tree is routed on M4 and M5, while the platform estimates every clock
# wire at a lower layer's resistance.
set_wire_rc -clock -layer M5

# MEMORY CLOCK PINS
# The tree builder puts memory clock pins on a macro tree of their own, which
# clocks the memories well ahead of the registers around them. Each listed pin
# leaves its net here, and joins the leaf net of the nearest register that
# shared that net once the tree is built.
global memory_clocks
set memory_clocks {}
set block [ord::get_db_block]
source $::env(CLOCK_PLAN)

foreach entry $memory_clock_pins {
  lassign [split $entry /] master_name pin_name
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 910 "[$inst getName]/$pin_name has no clock net."
    }

    set sinks {}
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[[$other_inst getMaster] isBlock] || ![$other isInputSignal]} {
        continue
      }
      lappend sinks [list [$other_inst getName] [[$other getMTerm] getName]]
    }
    if {![llength $sinks]} {
      utl::error FLW 911 "[$inst getName]/$pin_name shares its clock net with no register."
    }

    $iterm disconnect
    lappend memory_clocks [list [$inst getName] $pin_name $sinks]
  }
}
utl::info FLW 912 "[llength $memory_clocks] memory clock pins taken off the tree."
