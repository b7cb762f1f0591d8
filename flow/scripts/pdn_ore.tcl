# SUPPLIES
# The partition's own VDD is VDD_SW. Every other cell and the index SRAMs are
# on VDD_AON. VSS is shared and joined in metal. The first rule that matches a
# pin connects it, so the partition's rule comes first.
add_global_connection -net VDD_SW -inst_pattern {^u_lanes$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_AON -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD_AON -ground VSS -secondary_power VDD_SW

foreach inst [[ord::get_db_block] getInsts] {
  set supply [$inst findITerm VDD]
  if {$supply eq "NULL"} continue
  set expected [expr {[$inst getName] eq "u_lanes" ? "VDD_SW" : "VDD_AON"}]
  if {[$supply getNet] eq "NULL" || [[$supply getNet] getName] ne $expected} {
    utl::error FLW 911 "[$inst getName]/VDD is not on $expected."
  }
}

# ALWAYS-ON GRID
# Rails on M1 and M2, straps on M5 and M6 for the cells, and M7 to M9 toward
# the bumps, which stand on M9 at a 50 um pitch.
# M8 and M9 carry only supply. Each bump carries about 18 mA, and with one
# 1.6 um strap of each net every 25 um (6.3 ohm a square for each net on
# layers of 0.4 ohm a square) the static drop reached 23% of the supply. The
# layers' widest wire is 2 um and wide wires keep 1 um apart, so each net
# takes a 1.5 um strap every 5 um on both: 1.3 ohm a square for each net,
# with a via array at every crossing. A pitch that divides the bump pitch
# puts every bump over the same straps.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD_AON VSS}

# The 6 um rows between the index SRAMs' halos hold one pair of M5 straps at
# their east side, and the drop along the rails to a clock buffer 4.4 um
# west of it reached 6.6 mV of the 14 mV worst (VSS 2.01%, VDD_AON 1.88%).
# A second pair runs through each channel, halfway between two of the
# grid's pairs. M5 every 2.7 um over the whole core took M3 and M4 tracks
# with its vias, and the top's global route then left a clock net over the
# partition.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 48.6 -offset 30.0 \
  -number_of_straps 2 -nets {VDD_AON VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD_AON VSS}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 2.0 -nets {VDD_AON VSS}
add_pdn_stripe -grid top -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 2.0 -nets {VDD_AON VSS}
add_pdn_stripe -grid top -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 2.0 -nets {VDD_AON VSS}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's default vias break the kit's cut spacing above M6, so the cut pitch
# is set from the rule deck on M6 to M7 and M8 to M9.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SWITCHED GRID
# VDD_SW runs only over the partition: M8 straps meet its M7 supply pins and
# M9 carries the switched supply up to its own bumps.
# A macro grid counts its offsets from the partition's edges, the top's from
# the core's. The partition's straps are put on the top's tracks, VSS over
# VSS and VDD_SW over VDD_AON, so that the partition's VSS straps carried out
# to the strip (pdn_pins.tcl) run along the top's VSS straps: offset from the
# partition's edge, one of them overlapped a VDD_AON strap on M8.
set core [[ord::get_db_block] getCoreArea]
set lanes_box [[[ord::get_db_block] findInst u_lanes] getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
proc ::ore_aligned_offset {core_edge lanes_edge dbu} {
  set shift [expr {fmod(($core_edge - $lanes_edge) / double($dbu) + 2.0, 5.0)}]
  return [expr {$shift < 0 ? $shift + 5.0 : $shift}]
}
set lanes_m8_offset [::ore_aligned_offset [$core yMin] [$lanes_box yMin] $dbu]
set lanes_m9_offset [::ore_aligned_offset [$core xMin] [$lanes_box xMin] $dbu]
utl::info FLW 939 [format "Partition straps offset %.3f um on M8 and %.3f um on M9." $lanes_m8_offset $lanes_m9_offset]
define_pdn_grid -name lanes -voltage_domains CORE -macro -instances u_lanes -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid lanes -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset $lanes_m8_offset -nets {VDD_SW VSS}
add_pdn_stripe -grid lanes -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset $lanes_m9_offset -nets {VDD_SW VSS}
add_pdn_connect -grid lanes -layers {M7 M8}
add_pdn_connect -grid lanes -layers {M8 M9} -cut_pitch 0.114

# INDEX SRAMS
# Their supply pins are M4 bars across the whole macro, met by the M5 straps.
define_pdn_grid -name index -voltage_domains CORE -macro -cells fakeram_256x128 -halo {2 2 2 2}
add_pdn_connect -grid index -layers {M4 M5}
