read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures [dict create]

# Each failure is printed under its key, the first 20 of a key in full.
proc fail {key message} {
  global failures level
  dict incr failures $key
  if {[dict get $failures $key] <= 20} {
    puts "FAIL $key $level: $message"
  }
}

proc pass {key message} {
  global failures level
  if {![dict exists $failures $key]} {
    puts "PASS $key $level: $message"
  }
}

proc box_area {box} {
  expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}
}

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

proc overlaps_list {a xl yl xh yh} {
  expr {[$a xMin] < $xh && $xl < [$a xMax] && [$a yMin] < $yh && $yl < [$a yMax]}
}

proc filled_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

# Routing-layer boxes of a via placed at x y, as {layer xl yl xh yh}.
proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getRoutingLevel] == 0} continue
    lappend boxes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

# UTILIZATION
# Cells, taps and SRAMs over the core. A hardened partition counts with its
# own contents, read from its database. The limit holds at the floorplan, and
# on a later database (UTILIZATION_INFO=1) the figure is given for information.
set filled [filled_area $block]
if {[info exists ::env(PARTITION_ODB)]} {
  set partition_db [odb::dbDatabase_create]
  odb::read_db $partition_db $::env(PARTITION_ODB)
  set partition_block [[$partition_db getChip] getBlock]
  set partitions 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq [$partition_block getName]} {
      set filled [expr {$filled - double([$master getWidth]) * [$master getHeight] + [filled_area $partition_block]}]
      incr partitions
    }
  }
  if {$partitions != 1} {
    fail utilization "$partitions instances of [$partition_block getName] from $::env(PARTITION_ODB), not one"
  }
}
set utilization [expr {100.0 * $filled / [box_area $core]}]
if {[info exists ::env(UTILIZATION_INFO)] && $::env(UTILIZATION_INFO)} {
  puts [format "INFO utilization %s: %.2f%% of the core (limit %s%% at the floorplan, not judged on this database)" \
    $level $utilization $::env(UTILIZATION_MAX)]
} elseif {$utilization > $::env(UTILIZATION_MAX)} {
  fail utilization [format "%.2f%% of the core, over %s%%" $utilization $::env(UTILIZATION_MAX)]
} else {
  pass utilization [format "%.2f%% of the core, at most %s%%" $utilization $::env(UTILIZATION_MAX)]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getOrient] ni {R0 MY}} {
    fail macro "$name stands in [$macro getOrient], not R0 or MY"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macro "$name is not inside the core"
  }
  foreach other [lrange $macros [expr {[lsearch -exact $macros $macro] + 1}] end] {
    if {[overlaps $box [$other getBBox]]} {
      fail macro "$name overlaps [$other getName]"
    }
  }
}
pass macro "[llength $macros] macros in R0 or MY, inside the core and apart"

# KEEP-OUT
# No cell, and no shape of any net on M1 to M7: special wires and their vias,
# routed wires, vias and patches, fill and pins.
set keepout ""
if {[info exists ::env(KEEPOUT)]} {
  set keepout [odb::Rect]
  $keepout init {*}[lmap value $::env(KEEPOUT) {expr {round($value * $dbu)}}]

  foreach inst [$block getInsts] {
    if {[overlaps $keepout [$inst getBBox]]} {
      fail keepout "cell [$inst getName] ([[$inst getMaster] getName]) lies in the keep-out"
    }
  }

  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin]
          && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
        set covered 1
      }
    }
    if {!$covered} {
      fail keepout "no $layer obstruction covers the keep-out"
    }
  }

  foreach net [$block getNets] {
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getBlockVia]
          }
          foreach box [via_boxes $via {*}[$shape getViaXY]] {
            lassign $box layer xl yl xh yh
            if {[$layer getRoutingLevel] <= 7 && [overlaps_list $keepout $xl $yl $xh $yh]} {
              fail keepout "[$net getName] has a special via with an [$layer getName] shape in the keep-out"
            }
          }
        } elseif {[[$shape getTechLayer] getRoutingLevel] <= 7 && [overlaps $keepout $shape]} {
          fail keepout "[$net getName] has a special [[$shape getTechLayer] getName] wire in the keep-out"
        }
      }
    }
  }

  foreach fill [$block getFills] {
    set layer [$fill getTechLayer]
    if {[$layer getRoutingLevel] <= 7 && [overlaps $keepout [$fill getRect]]} {
      fail keepout "an [$layer getName] fill shape lies in the keep-out"
    }
  }

  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] <= 7 && [overlaps $keepout $box]} {
          fail keepout "pin [$bterm getName] lies in the keep-out"
        }
      }
    }
  }
}

# PINS
foreach side {WEST EAST SOUTH NORTH} {
  set patterns($side) $::env(PINS_$side)
}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected {}
  foreach side {WEST EAST SOUTH NORTH} {
    foreach pattern $patterns($side) {
      if {[string match $pattern $name]} {
        lappend expected $side
      }
    }
  }
  if {[llength [lsort -unique $expected]] != 1} {
    fail pin_edge "$name belongs to [llength [lsort -unique $expected]] sides in the settings"
    continue
  }
  set box [$bterm getBBox]
  set found {}
  if {[$box xMin] == [$die xMin]} { lappend found WEST }
  if {[$box xMax] == [$die xMax]} { lappend found EAST }
  if {[$box yMin] == [$die yMin]} { lappend found SOUTH }
  if {[$box yMax] == [$die yMax]} { lappend found NORTH }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [lindex $expected 0] ni $found} {
    fail pin_edge "$name is on [expr {[llength $found] ? $found : {no edge}}], not [lindex $expected 0]"
  }
  incr pins
}
pass pin_edge "$pins pins on the edges that the settings give them"

# ROUTING LAYERS
# Signals stay at or below the level's top routing layer, and above it only the
# supply runs.
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set limit_level [[$tech findLayer $::env(SIGNAL_LAYER_LIMIT)] getRoutingLevel]
if {$top_level > $limit_level} {
  fail signal_layer "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER) is above $::env(SIGNAL_LAYER_LIMIT)"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit_level} {
        fail signal_layer "pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getRoutingLevel] > $limit_level} {
        fail signal_layer "signal net [$net getName] has a special wire on [[$shape getTechLayer] getName]"
      }
    }
  }
}

# ROUTED WIRES
# Only a routed database has them. Segments and vias are held to the signal
# layers and, like the router's patches, kept out of the keep-out. Each net is
# reported once a key, with the last shape found.
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set routed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  set signal [expr {[$net getSigType] ni {POWER GROUND}}]
  set above ""
  set inside ""
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {[[$via getTopLayer] getRoutingLevel] > $limit_level} {
          set above "a via to [[$via getTopLayer] getName]"
        }
        if {$keepout eq ""} continue
        foreach box [via_boxes $via {*}[$shape getViaXY]] {
          lassign $box layer xl yl xh yh
          if {[$layer getRoutingLevel] <= 7 && [overlaps_list $keepout $xl $yl $xh $yh]} {
            set inside "a via with an [$layer getName] shape"
          }
        }
      } else {
        set layer [$shape getTechLayer]
        if {[$layer getRoutingLevel] > $limit_level} {
          set above "a wire on [$layer getName]"
        }
        if {$keepout ne "" && [$layer getRoutingLevel] <= 7 && [overlaps $keepout $shape]} {
          set inside "an [$layer getName] wire"
        }
      }
    }
  }

  # The path iterator leaves out patches. Each is stored as offsets from the
  # last point of its path (opcodes 4 to 6, or the point that a junction,
  # short or virtual wire names). A patch lies on its path's layer, which the
  # segments and vias above already hold to the signal layers.
  if {$keepout ne "" && $inside eq ""} {
    set point -1
    for {set index 0} {$index < [$wire length]} {incr index} {
      set opcode [expr {[$wire getOpcode $index] & 0x1f}]
      if {$opcode in {4 5 6}} {
        set point $index
      } elseif {$opcode in {1 2 13}} {
        set point [$wire getData $index]
      } elseif {$opcode == 14} {
        lassign [$wire getCoord $point] x y
        lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] dxl dyl dxh dyh
        if {[overlaps_list $keepout [expr {$x + $dxl}] [expr {$y + $dyl}] [expr {$x + $dxh}] [expr {$y + $dyh}]]} {
          set inside "a patch"
        }
      }
    }
  }

  if {$signal && $above ne ""} {
    fail signal_layer "[$net getName] has $above"
  }
  if {$inside ne ""} {
    fail keepout "[$net getName] has $inside in the keep-out"
  }
}
puts "INFO routing $level: $routed nets with routed wires"
if {$keepout ne ""} {
  pass keepout "no cell, pin, fill, wire, via or power shape on M1 to M7 in $::env(KEEPOUT)"
}
pass signal_layer "signal pins and wires at or below $::env(SIGNAL_LAYER_LIMIT)"

# SCAN FLOPS
# Every scan flop's enable comes from scan_en, through buffers only.
proc source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master]} {
    fail scan "[$inst getName] is a $master, not a scan flop"
  } elseif {[string match SDFH* $master]} {
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      fail scan "[$inst getName] has its scan enable off scan_en"
    }
    incr scan_flops
  }
}
if {$scan_flops == 0} {
  fail scan "no scan flops"
}
pass scan "$scan_flops scan flops, each enabled from scan_en through buffers only"

set total 0
dict for {key count} $failures {
  if {$count > 20} {
    puts "FAIL $key $level: [expr {$count - 20}] more"
  }
  incr total $count
}
if {$total} {
  puts "$total failures"
  exit 1
}
puts "floorplan checks passed"
