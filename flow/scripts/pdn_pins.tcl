# SWITCHED SUPPLY PINS
# A macro grid gets no pins, so VDD_SW is given a pin on each of its M9
# straps over the partition, where its own bumps land.
set block [ord::get_db_block]
set supply [$block findNet VDD_SW]
set bterm [$block findBTerm VDD_SW]
if {$bterm eq "NULL"} {
  set bterm [odb::dbBTerm_create $supply VDD_SW]
}
$bterm setSigType POWER
$bterm setIoType INOUT
$bterm setSpecial

set pins 0
foreach swire [$supply getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
    $pin setPlacementStatus FIRM
    incr pins
  }
}
if {$pins == 0} {
  utl::error FLW 931 "VDD_SW has no M9 strap to put a pin on."
}
utl::info FLW 932 "VDD_SW pins on $pins M9 straps."

# PARTITION GROUND
# The partition's VSS pins on M7 meet only its own M8 and M9 straps, which
# the top's grid does not cross. Each pin is carried north on M7 to the
# nearest VSS strap on M8 above the partition, and each of the partition's
# VSS straps on M8 is carried east to the strip's VSS strap on M7.
set ground [$block findNet VSS]
set lanes [$block findInst u_lanes]
set tech [[ord::get_db] getTech]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set lanes_box [$lanes getBBox]

set via NULL
set top_m8 {}
set top_m7 {}
set lanes_m8 {}
foreach swire [$ground getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia]} {
      set block_via [$wire getBlockVia]
      if {$block_via ne "NULL" && [string match via7_8_544_* [$block_via getName]]} {
        set via $block_via
      }
      continue
    }
    set box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    set inside [expr {[$wire xMin] >= [$lanes_box xMin] && [$wire xMax] <= [$lanes_box xMax]
                      && [$wire yMin] >= [$lanes_box yMin] && [$wire yMax] <= [$lanes_box yMax]}]
    if {[$wire getTechLayer] eq $m8} {
      if {$inside} {
        lappend lanes_m8 $box
      } else {
        lappend top_m8 $box
      }
    } elseif {[$wire getTechLayer] eq $m7 && !$inside} {
      lappend top_m7 $box
    }
  }
}
if {$via eq "NULL"} {
  utl::error FLW 933 "No M7 to M8 via of the VSS straps to copy."
}

set joins [odb::dbSWire_create $ground ROUTED]
set pins 0
set origin_x [$lanes_box xMin]
set origin_y [$lanes_box yMin]
# The partition's pins come in pieces along each strap (see the partition's
# views), so each strap is joined once, from its northmost piece.
set columns [dict create]
foreach mpin [[[$lanes getMaster] findMTerm VSS] getMPins] {
  foreach geometry [$mpin getGeometry] {
    if {[$geometry getTechLayer] ne $m7} continue
    set key "[$geometry xMin] [$geometry xMax]"
    if {![dict exists $columns $key] || [$geometry yMax] > [dict get $columns $key]} {
      dict set columns $key [$geometry yMax]
    }
  }
}
dict for {key y_max} $columns {
  lassign $key pin_x_min pin_x_max
  set x_min [expr {$origin_x + $pin_x_min}]
  set x_max [expr {$origin_x + $pin_x_max}]
  set y_top [expr {$origin_y + $y_max}]
  set strap {}
  foreach box $top_m8 {
    lassign $box strap_x_min strap_y_min strap_x_max strap_y_max
    if {$strap_y_min < $y_top || $strap_x_min > $x_min || $strap_x_max < $x_max} continue
    if {$strap eq {} || $strap_y_min < [lindex $strap 1]} {
      set strap $box
    }
  }
  if {$strap eq {}} {
    utl::error FLW 934 "No VSS strap on M8 north of the partition's pin at x [expr {$x_min / 1000.0}] um."
  }
  lassign $strap strap_x_min strap_y_min strap_x_max strap_y_max
  odb::dbSBox_create $joins $m7 $x_min [expr {$y_top - 200}] $x_max $strap_y_max STRIPE
  odb::dbSBox_create $joins $via [expr {($x_min + $x_max) / 2}] [expr {($strap_y_min + $strap_y_max) / 2}] STRIPE
  incr pins
}

set straps 0
foreach box $lanes_m8 {
  lassign $box x_min y_min x_max y_max
  set target {}
  foreach strap $top_m7 {
    lassign $strap strap_x_min strap_y_min strap_x_max strap_y_max
    if {$strap_x_min < $x_max || $strap_y_min > $y_min || $strap_y_max < $y_max} continue
    if {$target eq {} || $strap_x_min < [lindex $target 0]} {
      set target $strap
    }
  }
  if {$target eq {}} {
    utl::error FLW 935 "No VSS strap on M7 east of the partition's M8 strap at y [expr {$y_min / 1000.0}] um."
  }
  lassign $target strap_x_min strap_y_min strap_x_max strap_y_max
  odb::dbSBox_create $joins $m8 [expr {$x_max - 200}] $y_min $strap_x_max $y_max STRIPE
  odb::dbSBox_create $joins $via [expr {($strap_x_min + $strap_x_max) / 2}] [expr {($y_min + $y_max) / 2}] STRIPE
  incr straps
}
if {$pins == 0 || $straps == 0} {
  utl::error FLW 936 "The partition's VSS was not joined to the top's grid ($pins pins, $straps straps)."
}
utl::info FLW 937 "Partition VSS joined: $pins pins north on M7, $straps straps east on M8."
