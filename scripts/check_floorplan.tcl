# floorplan checks of a placed database (CHECK_ODB)
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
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

proc bits {name} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getName] eq $name} {
      return [list $name]
    }
    if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> base index] && $base eq $name} {
      lappend found [list $index [$bterm getName]]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# grid: die and core on whole sites and rows, an even number of rows
set site [[lindex [$block getRows] 0] getSite]
set misses {}
foreach {label value step} [list \
  "die width" [$die dx] [$site getWidth] "die height" [$die dy] [$site getHeight] \
  "core x" [$core xMin] [$site getWidth] "core y" [$core yMin] [$site getHeight]] {
  if {$value % $step} {
    lappend misses "$label [expr {double($value) / $dbu}] um"
  }
}
if {[$die xMin] != 0 || [$die yMin] != 0} {
  lappend misses "die origin not at 0 0"
}
if {[llength [$block getRows]] % 2} {
  lappend misses "[llength [$block getRows]] rows"
}
verdict grid $misses

# utilization: 58% at the floorplan, at most 7 points more once placed
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller]} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set utilization [expr {100.0 * $area / [$core dx] / [$core dy]}]
puts [format "utilization %.1f%%" $utilization]
verdict utilization [expr {$utilization < 55.0 || $utilization > 65.0 ? [list [format %.1f%% $utilization]] : {}}]

# routing layers: signals up to M6, supply pins on M6, no grid above it
set top_layer [$tech findLayer M6]
set misses {}
if {$::env(MAX_ROUTING_LAYER) ne "M6"} {
  lappend misses "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER)"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] eq "SIGNAL" && $level > [$top_layer getRoutingLevel]} {
        lappend misses "[$bterm getName] on [[$box getTechLayer] getName]"
      }
      if {[$bterm getSigType] ne "SIGNAL" && $level != [$top_layer getRoutingLevel]} {
        lappend misses "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
        lappend misses "[$net getName] wire on [[$box getTechLayer] getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
        lappend misses "[$net getName] wire on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
verdict "routing layers" $misses

# pin sides and order, each edge west to east
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {$box eq ""} {
    dict set pins [$bterm getName] [list none 0 $box]
  } elseif {[$box yMin] == [$die yMin]} {
    dict set pins [$bterm getName] [list south [expr {([$box xMin] + [$box xMax]) / 2}] $box]
  } elseif {[$box yMax] == [$die yMax]} {
    dict set pins [$bterm getName] [list north [expr {([$box xMin] + [$box xMax]) / 2}] $box]
  } else {
    dict set pins [$bterm getName] [list elsewhere 0 $box]
  }
}

set south [concat [bits win_data] [bits win_valid] clk [bits dec_valid]]
for {set sub 0} {$sub < 4} {incr sub} {
  lappend south "dec_data\[[expr {2 * $sub}]\]" "dec_data\[[expr {2 * $sub + 1}]\]" "err_sign\[$sub\]"
}
set north [concat [bits rst_n] [bits scan_en] {scan_in[0]} {scan_out[0]} {scan_in[1]} {scan_out[1]} \
  [bits cfg_valid] [bits cfg_addr] [bits cfg_data] [bits rb_data] \
  [bits upd_valid] [bits upd_tap] [bits upd_dir]]

set misses {}
if {[llength $south] + [llength $north] != [dict size $pins]} {
  lappend misses "[dict size $pins] signal pins for [expr {[llength $south] + [llength $north]}] in the order"
}
foreach {edge names} [list south $south north $north] {
  set previous -1
  foreach name $names {
    if {![dict exists $pins $name]} {
      lappend misses "$name missing"
      continue
    }
    lassign [dict get $pins $name] side x
    if {$side ne $edge} {
      lappend misses "$name on $side, not $edge"
    } elseif {$x <= $previous} {
      lappend misses "$name out of order on $edge"
    }
    set previous $x
  }
}
verdict "pin sides and order" $misses

set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set offset [expr {abs([lindex [dict get $pins clk] 1] - $centre)}]
verdict "clock pin at the centre" [expr {$offset > $dbu ? [list "clk [expr {double($offset) / $dbu}] um off"] : {}}]

# keep-outs: pins 1 um from the corners and a spacing from the supply straps,
# cells placed within the core
set misses {}
set straps {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend straps $box
      }
    }
  }
}
dict for {name entry} $pins {
  lassign $entry side x box
  if {$box eq ""} {
    continue
  }
  if {$x - [$die xMin] < $dbu || [$die xMax] - $x < $dbu} {
    lappend misses "$name within 1 um of a corner"
  }
  set layer [$box getTechLayer]
  set spacing [$layer getSpacing]
  foreach strap $straps {
    if {[$strap getTechLayer] ne $layer} {
      continue
    }
    if {[$box xMin] < [$strap xMax] + $spacing && [$box xMax] > [$strap xMin] - $spacing &&
        [$box yMin] < [$strap yMax] + $spacing && [$box yMax] > [$strap yMin] - $spacing} {
      lappend misses "$name against a supply strap"
    }
  }
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend misses "[$inst getName] not placed"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend misses "[$inst getName] outside the core"
  }
}
verdict "keep-outs" $misses

# scan: two chains from scan_in to scan_out through every scan flop, across
# any buffers or inverters that repair put on the way
proc repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc next_flop {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[$iterm isInputSignal] && [repeater $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc source_flop {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![repeater $driver]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

set misses {}
set reached 0
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
foreach chain {0 1} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {[set flop [next_flop $net]] ne ""} {
    incr length
    set last $flop
    set net [[$flop findITerm QN] getNet]
    if {$length > $flops} {
      lappend misses "chain $chain loops"
      break
    }
  }
  set end [source_flop [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  if {$last eq "" || $end ne $last} {
    lappend misses "chain $chain does not end on scan_out\[$chain\]"
  }
  puts "chain $chain: $length flops"
  incr reached $length
}
if {$reached != $flops} {
  lappend misses "$reached of $flops scan flops on a chain"
}
verdict "scan chains" $misses

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
