# CORE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

proc microns_to_dbu {values} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value $values {expr {round($value * $dbu)}}
}

# INDEX SRAMS
# Two facing pairs in the north-west: ways 0 and 2 are mirrored so that their
# pins face ways 1 and 3 across a logic channel. Intake and hash keep a column
# at the west edge.
set index_master [[ord::get_db] findMaster fakeram_256x128]
set index_width [expr {[$index_master getWidth] / double($dbu)}]
set index_height [expr {[$index_master getHeight] / double($dbu)}]
set intake_width 10.0
set index_channel 10.0
set pair_gap 3.0

# place_macro puts the pins on M4 tracks, which may move a macro up by a
# fraction of a track, so the row stands 0.1 um below the core's edge.
set index_y [expr {$core_uy - $index_height - 0.1}]
set pair_width [expr {2 * $index_width + $index_channel}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  regexp {g_way\\?\[(\d+)\\?\]} [$inst getName] -> way
  set pair [expr {$way / 2}]
  set x [expr {$intake_width + $pair * ($pair_width + $pair_gap)}]
  if {$way % 2 == 0} {
    set orientation MY
  } else {
    set x [expr {$x + $index_width + $index_channel}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $index_y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# MONITOR KEEP-OUT
# 20 x 20 um for the thermal and process monitor, centred at 40% of the width
# and half the height: no cell, and no wire on M1 to M7. pdngen keeps its
# straps and rails out of the obstructions.
set keepout_size 20.0
set keepout_x [expr {0.4 * $die_ux - $keepout_size / 2}]
set keepout_y [expr {0.5 * $die_uy - $keepout_size / 2}]
set keepout [list $keepout_x $keepout_y [expr {$keepout_x + $keepout_size}] [expr {$keepout_y + $keepout_size}]]
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}[microns_to_dbu $keepout]
}

# LANE PARTITION
# ore_lanes stands east of center, with the always-on strip for the clamps
# and the object stream's port buffers east of it. Its lane inputs enter on
# its west edge in front of the keep-out, so a corridor of 6 um is left
# between the two for those nets to turn into; with 2 um the top's global
# route overflowed there. The partition leaves an always-on channel along the
# south and north edges for the nets between the strip and the west, which
# would otherwise get their repeaters over the partition. The south channel
# takes the clamp enable and obj_done to and from the power sequencer and the
# credits toward the dispatcher. The north channel takes the partition's scan
# outputs and its clock, reset and test inputs, with the partition's clock
# gate.
set partition_x [expr {$keepout_x + $keepout_size + 6.0}]
set south_channel 8.1
set partition [$block findInst u_lanes]
place_macro -macro_name u_lanes -location [list $partition_x [expr {$core_ly + $south_channel}]] -orientation R0
$partition setPlacementStatus FIRM

# The tap cell step does not cut rows at a blockage, so the rows through the
# keep-out are split around it here, or taps and endcaps would land inside.
# A row whose rail only touches the keep-out is split too: pdngen cuts that
# rail at the keep-out, and a tap under it would be left without VSS.
lassign [microns_to_dbu $keepout] keepout_lx keepout_ly keepout_ux keepout_uy
set rail_half [expr {int(0.009 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] + $rail_half <= $keepout_ly || [$box yMin] - $rail_half >= $keepout_uy} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set origin_x [$box xMin]
  set west_sites [expr {($keepout_lx - $origin_x) / $site_width}]
  set east_x [expr {$origin_x + int(ceil(double($keepout_ux - $origin_x) / $site_width)) * $site_width}]
  set east_sites [expr {([$box xMax] - $east_x) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site $origin_x [$box yMin] $orient HORIZONTAL $west_sites $site_width
  odb::dbRow_create $block ${name}_east $site $east_x [$box yMin] $orient HORIZONTAL $east_sites $site_width
}

# ALWAYS-ON STRIP
# The strip starts at the first site edge east of the partition. A site across
# its edge is taken by the detailed placer for the strip but fails its region
# check.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set strip_sites [expr {int(ceil(double([[$partition getBBox] xMax] - [$core xMin]) / $site_width))}]
set strip_x [expr {[$core xMin] + $strip_sites * $site_width}]
set strip [odb::dbRegion_create $block aon_strip]
$strip setRegionType INCLUSIVE
odb::dbBox_create $strip $strip_x [$core yMin] [$core xMax] [$core yMax]
set clamps [odb::dbGroup_create $strip aon_strip]
foreach inst [$block getInsts] {
  if {[string match u_clamp_* [$inst getName]]} {
    $clamps addInst $inst
  }
}

# The clamp enable's register and the gates between it and the clamps join
# them, and so do the register of a finished object and the gate in front of
# it, so that both always-on controls are registered beside what they serve.
proc join_strip {group inst} {
  if {[$inst getGroup] eq "NULL"} {
    $group addInst $inst
  }
}
foreach name {clamp_enable_q obj_done_q} {
  set register NULL
  foreach inst [$block getInsts] {
    if {[string match "${name}\$*" [$inst getName]]} {
      set register $inst
    }
  }
  if {$register eq "NULL"} {
    utl::error FLW 915 "No register $name for the always-on strip."
  }
  join_strip $clamps $register
  foreach iterm [$register getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    if {$name eq "clamp_enable_q" && [$iterm isOutputSignal]} {
      set gates 0
      set pending [list $net]
      while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach load [$net getITerms] {
          set gate [$load getInst]
          if {![$load isInputSignal] || [$gate getGroup] ne "NULL" || [[$gate getMaster] isSequential]} continue
          join_strip $clamps $gate
          if {[incr gates] > 8} {
            utl::error FLW 916 "More than 8 gates between the clamp enable's register and the clamps."
          }
          foreach output [$gate getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        }
      }
    } elseif {$name eq "obj_done_q" && [[$iterm getMTerm] getName] eq "D"} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          join_strip $clamps [$driver getInst]
        }
      }
    }
  }
}

# PINS
# West: request and index update beside intake and the index, page read and
# page data below them toward the dispatcher. East: the object stream at
# mid-height beside its clamps. South: APB and power control above the
# register file and power sequencer. North: clock, reset and test, between the
# index and the partition.
set middle [expr {($core_ly + $core_uy) / 2}]

proc place_interface {side low high patterns} {
  set names [get_ports $patterns]
  set_io_pin_constraint -region $side:$low-$high -pin_names $names
  set_io_pin_constraint -group -order -pin_names $names
}

place_interface left 150 188 {req_*}
place_interface left 108 148 {upd_*}
place_interface left 98 106 {prd_*}
place_interface left 36 96 {pd_*}
place_interface right [expr {$middle - 40}] [expr {$middle + 40}] {obj_*}
place_interface bottom 10 100 {pclk presetn apb_* pwr_*}
place_interface top 100 111 {clk_core rst_core_n scan_en test_mode scan_in* scan_out[0] scan_out[1] scan_out[2] scan_out[3]}

# The partition's chains leave through clamps at the north end of the strip,
# and their scan outputs stand on the north edge above it.
place_interface top [expr {$strip_x / double($dbu)}] [expr {$die_ux - 1}] {scan_out[4] scan_out[5]}

# The constraints stay in the database, so the flow's own pin step keeps every
# pin in its interface's range.
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
