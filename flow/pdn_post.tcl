# BUMPS
# VDD and VSS bumps alternate by column on a 50 um grid that starts 25 um from the die's southwest corner.
# Each block supply pin lies under its bump, on M9, as the three fingers of the bump's pad.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pad [expr {14.0 * $dbu}]
set finger [expr {2.0 * $dbu}]
set finger_pitch [expr {6.0 * $dbu}]
set m9 [[ord::get_db_tech] findLayer M9]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set terminal [odb::dbBTerm_create $net $net_name]
  $terminal setIoType INOUT
  $terminal setSigType [$net getSigType]
}

set column 0
for {set x [expr {25 * $dbu}]} {$x + $pad / 2 <= [$die xMax]} {set x [expr {$x + 50 * $dbu}]} {
  set net_name [expr {$column % 2 ? "VSS" : "VDD"}]
  set master [[ord::get_db] findMaster hme_bump_[string tolower $net_name]]
  set row 0
  for {set y [expr {25 * $dbu}]} {$y + $pad / 2 <= [$die yMax]} {set y [expr {$y + 50 * $dbu}]} {
    set bump [odb::dbInst_create $block $master bump_${column}_${row}]
    $bump setOrigin [expr {int($x - $pad / 2)}] [expr {int($y - $pad / 2)}]
    $bump setPlacementStatus FIRM
    set pin [odb::dbBPin_create [$block findBTerm $net_name]]
    for {set left [expr {int($x - $pad / 2)}]} {$left + $finger <= $x + $pad / 2} {incr left [expr {int($finger_pitch)}]} {
      odb::dbBox_create $pin $m9 $left [expr {int($y - $pad / 2)}] [expr {$left + int($finger)}] [expr {int($y + $pad / 2)}]
    }
    $pin setPlacementStatus FIRM
    incr row
  }
  incr column
}
global_connect

# BUMPS ON STRAPS
# Each bump's centre must lie on an M9 strap of its own net, or the bump feeds nothing.
foreach bump [$block getInsts] {
  if {[[$bump getMaster] getType] ne "COVER_BUMP"} continue
  set box [$bump getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set net [[lindex [$bump getITerms] 0] getNet]
  set landed 0
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $m9} continue
      if {[$shape xMin] <= $x && $x <= [$shape xMax] && [$shape yMin] <= $y && $y <= [$shape yMax]} { set landed 1 }
    }
  }
  if {!$landed} {
    error "pdn: bump [$bump getName] of [$net getName] is on no M9 strap of its net"
  }
}

# SUPPLY CHECK
# Every supply pin of every instance must be on a net of its own kind, and each grid must reach its pins.
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose]} {
  error "pdn: [llength $loose] supply pins are unconnected, first [lrange $loose 0 4]"
}

# The platform gives M8 and M9 no resistance, which stops the grid checker. These are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}
