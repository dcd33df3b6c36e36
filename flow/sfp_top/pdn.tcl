# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M5 straps serve the band and the banks' M4 rails, M6 straps cross the
# lanes' M5 supply pins, and M7 straps carry the supply from the chip grid.
# The M7 pitch leaves most of the M7 tracks over the lanes to the
# pass-through bus.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.08
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
# A second M6 set halves the pitch, so the lanes' M5 pins are tapped every
# 2.7 um and the banks' band is fed from more straps.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 5.4
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 0.128 -pitch 10.8 -offset 5.4

# LANE MEMORY SUPPLY
# The four 64x64 macros of a lane stand in one column at its east edge
# (lane x 73.2 to 81.5 um) and draw about 70% of its power through only two
# M5 pins a net, so 0.544 um M7 pairs fill each column between the core
# pairs. The pairs step 1.408 um from every core pair and stay on M7
# tracks, so they clear the core straps whatever the lane's offset. They
# are core straps, so they are pins and take feed points like the others.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set m7_origin 0.016
set m7_pitch 0.064
set die_right [expr {[[$block getDieArea] xMax] / double($units)}]
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "sfp_lane"} {
    continue
  }
  set column_left [expr {[[$lane getBBox] xMin] / double($units) + 73.2}]
  set column_right [expr {[[$lane getBBox] xMin] / double($units) + 81.5}]
  for {set period 0} {5.4 + 10.8 * $period < $column_right} {incr period} {
    foreach step {1 2 3 4 5 6} {
      set track [expr {round((5.4 + 10.8 * $period + 1.408 * $step - $m7_origin) / $m7_pitch)}]
      set vss [expr {$m7_origin + $track * $m7_pitch}]
      if {$vss + 0.976 <= $column_left || $vss - 0.272 >= $column_right || $vss + 0.976 > $die_right - 0.5} {
        continue
      }
      add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 \
        -offset [format %.3f $vss] -number_of_straps 1 -starts_with GROUND
    }
  }
}

# CORE GRID VIAS
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default V6 arrays break the deck's cut spacing, so the pitch is set.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}

# LANE GRID
# The lanes' supply pins are their M5 straps, joined to the M6 straps above.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells sfp_lane -halo {1 1 1 1}
add_pdn_connect -grid lanes -layers {M5 M6}

# BANK GRID
# The M5 straps cross the banks' M4 rails and are joined to them there.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2 2 2 2}
add_pdn_connect -grid banks -layers {M4 M5}
