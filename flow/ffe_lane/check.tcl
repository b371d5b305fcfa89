# Holds a placed top database (CHECK_ODB) and the flow's settings to the
# floorplan targets. Prints a line for each check and fails on any miss.
read_db $::env(CHECK_ODB)
source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

set passed 0
set failed 0
proc verdict {name misses} {
  upvar passed passed failed failed
  if {[llength $misses]} {
    incr failed
    puts "FAIL $name: [llength $misses] misses, first [lrange $misses 0 4]"
  } else {
    incr passed
    puts "PASS $name"
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# outline: 2:1, long edge south, core inset on whole sites and rows
set misses {}
if {[$die xMin] != 0 || [$die yMin] != 0 || [$die xMax] != $die_width || [$die yMax] != $die_height} {
  lappend misses "die [um [$die xMax]] x [um [$die yMax]] um, planned [um $die_width] x [um $die_height]"
}
if {[$die dx] != 2 * [$die dy]} {
  lappend misses "die not 2:1"
}
if {[$core xMin] != $core_x0 || [$core yMin] != $core_y0 || [$core xMax] != $core_x1 || [$core yMax] != $core_y1} {
  lappend misses "core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]] um"
}
set limits [open [file join [file dirname [info script]] ../../signoff/ffe_lane.limits.toml] r]
if {![regexp {figure = "die_area_um2"\s+max = ([0-9.]+)} [read $limits] -> die_area_limit]} {
  error "no die_area_um2 goal in signoff/ffe_lane.limits.toml"
}
close $limits
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
puts [format "die %.2f x %.2f um, %.1f um2 (at most %s)" [um [$die dx]] [um [$die dy]] $die_area $die_area_limit]
if {$die_area > $die_area_limit} {
  lappend misses [format "die area %.1f um2" $die_area]
}
verdict outline $misses

# channels: south and north channel heights, the channels between the
# tiles, and the plain strip west of the memories, at most 12 um each
set misses {}
set first [$block findInst u_tile_0]
if {$first ne "NULL"} {
  lassign [$first getLocation] x y
  if {$y - $core_y0 != $south_height} {
    lappend misses "south channel [um [expr {$y - $core_y0}]] um, planned [um $south_height]"
  }
  if {$core_y1 - $y - $tile_height != $north_height} {
    lappend misses "north channel [um [expr {$core_y1 - $y - $tile_height}]] um, planned [um $north_height]"
  }
}
set plain [list [expr {$channel}] [expr {$sram_west_x - $east_x + $channel}]]
foreach width $plain {
  if {$width > 12 * $dbu} {
    lappend misses "channel of [um $width] um"
  }
}
puts "channels: south [um $south_height] um, north [um $north_height] um, between tiles [um $channel] um, beside the memories [um [lindex $plain 1]] um"
verdict channels $misses

# macros: tiles in one row, R0, on an even row and a whole site; memories in
# two columns, pins facing the capture rows between them
set misses {}
for {set index 0} {$index < 8} {incr index} {
  set tile [$block findInst u_tile_$index]
  if {$tile eq "NULL"} {
    lappend misses "u_tile_$index missing"
    continue
  }
  lassign [$tile getLocation] x y
  if {$x != [lindex $tile_x $index] || $y != $tile_y || [$tile getOrient] ne "R0"} {
    lappend misses "u_tile_$index at [um $x] [um $y] [$tile getOrient]"
  }
  if {($x - $core_x0) % $site_width || ($y - $core_y0) % (2 * $row_height)} {
    lappend misses "u_tile_$index off the grid"
  }
  if {[$tile getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    lappend misses "u_tile_$index not fixed"
  }
}
set srams {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
  lappend misses "[llength $srams] memories"
} else {
  foreach name $srams x [list $sram_west_x $sram_east_x $sram_west_x $sram_east_x] y [list $sram_low_y $sram_low_y $sram_high_y $sram_high_y] orient {MY R0 MY R0} {
    set sram [$block findInst $name]
    set box [$sram getBBox]
    if {[$box xMin] != $x || [$box yMin] != $y || [$sram getOrient] ne $orient} {
      lappend misses "$name at [um [$box xMin]] [um [$box yMin]] [$sram getOrient]"
    }
    if {([$box xMin] - $core_x0) % $site_width || ([$box yMin] - $core_y0) % $row_height} {
      lappend misses "$name off the grid"
    }
    if {[$sram getPlacementStatus] ni {FIRM LOCKED FIXED}} {
      lappend misses "$name not fixed"
    }
  }
}
verdict macros $misses

# keep-outs: rows and standard cells only in the regions of the plan, and
# clear of the memories' keep-outs
proc region_of {box} {
  upvar regions regions
  dict for {region boxes} $regions {
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
        return $region
      }
    }
  }
  return ""
}
set keepouts {}
foreach name $srams {
  set box [[$block findInst $name] getBBox]
  lappend keepouts [list [expr {[$box xMin] - $keepout_x}] [expr {[$box yMin] - $keepout_y}] [expr {[$box xMax] + $keepout_x}] [expr {[$box yMax] + $keepout_y}]]
}
set misses {}
set cell_area 0.0
set used {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    lappend misses "[$inst getName] not placed"
    continue
  }
  if {![$master isFiller]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set box [$inst getBBox]
  set region [region_of $box]
  set inside [expr {$region ne ""}]
  if {$inside && ![$master isFiller]} {
    dict incr used $region [expr {[$box getDX] * [$box getDY]}]
  }
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      set inside 0
    }
  }
  if {!$inside} {
    lappend misses "[$inst getName] at [um [$box xMin]] [um [$box yMin]]"
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set region [region_of $box]
  if {$region eq ""} {
    lappend misses "row [$row getName] outside the regions"
  } else {
    dict incr rows $region [expr {[$box dx] * [$box dy]}]
  }
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend misses "row [$row getName] in a memory keep-out"
    }
  }
}
verdict keep-outs $misses

# regions: every region has its full rows, and the cells in it fill at most
# 60% of them once placed
set misses {}
dict for {region boxes} $regions {
  set planned 0
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    set first [expr {$core_x0 + ($x0 - $core_x0 + $site_width - 1) / $site_width * $site_width}]
    set planned [expr {$planned + double(($x1 - $first) / $site_width * $site_width) * (($y1 - $y0) / $row_height * $row_height)}]
  }
  set actual [expr {[dict exists $rows $region] ? double([dict get $rows $region]) : 0.0}]
  set cells [expr {[dict exists $used $region] ? double([dict get $used $region]) : 0.0}]
  set share [expr {$actual > 0 ? 100 * $cells / $actual : 0.0}]
  puts [format "region %-8s rows %7.1f um2 (planned %7.1f), cells %6.1f um2, %.1f%%" $region [um [um $actual]] [um [um $planned]] [um [um $cells]] $share]
  if {$actual != $planned} {
    lappend misses "$region rows [format %.1f [um [um $actual]]] um2"
  }
  if {$share > 60.0} {
    lappend misses [format "%s at %.1f%%" $region $share]
  }
}
set row_area 0.0
foreach region [dict keys $rows] {
  set row_area [expr {$row_area + [dict get $rows $region]}]
}
puts [format "utilization %.1f%%: cells %.0f um2 over rows %.0f um2" [expr {100 * $cell_area / $row_area}] [um [um $cell_area]] [um [um $row_area]]]
verdict regions $misses

# beat repeaters: fixed in the islands of the plan
set misses {}
set islands [dict get $regions north]
set count 0
foreach inst [$block getInsts] {
  if {![string match beat_repeater_* [$inst getName]]} {
    continue
  }
  incr count
  set box [$inst getBBox]
  set home ""
  foreach island $repeater_islands {
    lassign [lindex $islands $island] x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      set home $island
    }
  }
  if {$home eq "" || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    lappend misses "[$inst getName] at [um [$box xMin]] [um [$box yMin]]"
  }
}
set bits 0
foreach mterm [$tile_master getMTerms] {
  if {[string match {upd_dir*} [$mterm getName]]} {
    incr bits
  }
}
set expected 0
for {set index 0} {$index < 8} {incr index} {
  foreach island $repeater_islands {
    if {$island > $index} {
      incr expected $bits
    }
  }
}
if {$count != $expected} {
  lappend misses "$count beat repeaters for $expected"
}
verdict "beat repeaters" $misses

# pin sides and order: south on M5 west to east, west on M4 south to north,
# in the order that scripts/pin_order.tcl writes
set order {}
set file [open $::env(PIN_ORDER) r]
while {[gets $file line] >= 0} {
  lappend order {*}$line
}
close $file
set misses {}
set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    incr signals
  }
}
if {$signals != [llength $order] / 2} {
  lappend misses "$signals signal pins for [expr {[llength $order] / 2}] in the order"
}
set previous(south) -1
set previous(west) -1
foreach {edge name} $order {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend misses "$name missing"
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$edge eq "south"} {
    set ok [expr {[$box yMin] == [$die yMin] && $layer eq "M5"}]
    set position [$box xMin]
  } else {
    set ok [expr {[$box xMin] == [$die xMin] && $layer eq "M4"}]
    set position [$box yMin]
  }
  if {!$ok} {
    lappend misses "$name not on the $edge edge on its layer"
  } elseif {$position <= $previous($edge)} {
    lappend misses "$name out of order"
  }
  set previous($edge) $position
}
verdict "pin sides and order" $misses

# routing layers: signals M2 to M7, supply pins on M9, M8 and M9 supply only,
# and every tile's M6 supply pins reached from M7
set misses {}
if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne "M7"} {
  lappend misses "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}
set top_level [[$tech findLayer M7] getRoutingLevel]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend misses "[$net getName] wire on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getSWires]]} {
    lappend misses "special wires on signal net [$net getName]"
  }
}
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  if {$bterm eq "NULL"} {
    lappend misses "no $supply pin"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M9"} {
        lappend misses "$supply pin on [[$box getTechLayer] getName]"
      }
    }
  }
  set reached {}
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "M6"} {
        continue
      }
      for {set index 0} {$index < 8} {incr index} {
        set tile [[$block findInst u_tile_$index] getBBox]
        if {[$box xMin] >= [$tile xMin] && [$box xMax] <= [$tile xMax] && [$box yMin] >= [$tile yMin] && [$box yMax] <= [$tile yMax]} {
          dict set reached $index 1
        }
      }
    }
  }
  if {[dict size $reached] != 8} {
    lappend misses "$supply reaches [dict size $reached] of 8 tiles through M7"
  }
}
verdict "routing layers" $misses

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
