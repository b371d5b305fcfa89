# cell counts of one level (MEASURE_ODB), or of the macro with the tile's
# database in MEASURE_TILE_ODB

proc limit {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set slvt_max [limit MEASURE_SLVT_MAX 32.0]
set gated_min [limit MEASURE_GATED_MIN 90.0]

# utilization windows of the floorplan checks: the starting target less
# 3 points, up to the ceiling that each level's check allows once placed
set windows {ffe_tile {55.0 65.0} ffe_lane {49.0 60.0}}

proc open_block {path} {
  if {![file isfile $path]} {
    error "no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "$path holds no block"
  }
  return [$chip getBlock]
}

# tap, fill and decap cells carry no logic; fill and decap are both
# CORE SPACER in the kit
proc physical {master} {
  expr {[$master isFiller] || [$master isEndCap] || [$master getType] in {CORE_WELLTAP CORE_ANTENNACELL}}
}

proc clock_gate {master} {
  string match ICG* [$master getName]
}

proc repeater {master} {
  regexp {^(BUF|INV|HB|CKINV)} [$master getName]
}

proc flavour {master} {
  if {![regexp {_ASAP7_75t_(SL|R|L)$} [$master getName] -> suffix]} {
    error "[$master getName]: no threshold flavour in the name"
  }
  return [dict get {SL slvt R rvt L lvt} $suffix]
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  error "[$inst getName] ([[$inst getMaster] getName]): no clock pin"
}

# source of a clock pin: empty when an ICG output reaches it through
# buffers and inverters alone, else what the trace stopped at
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "unconnected pin"
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      return [expr {[llength $ports] ? "port [join $ports]" : "net [$net getName] undriven"}]
    }
    set master [[$driver getInst] getMaster]
    if {[clock_gate $master] && [[$driver getMTerm] getName] eq "GCLK"} {
      return ""
    }
    if {![repeater $master]} {
      return "[$master getName] [[$driver getMTerm] getName]"
    }
    set inputs {}
    foreach other [[$driver getInst] getITerms] {
      if {[$other isInputSignal]} {
        lappend inputs $other
      }
    }
    if {[llength $inputs] != 1} {
      error "[[$driver getInst] getName]: [llength $inputs] signal inputs on a repeater"
    }
    set iterm [lindex $inputs 0]
  }
  error "clock trace from [[$iterm getInst] getName] longer than $depth stages"
}

proc count_block {block} {
  set dbu [[[$block getDb] getTech] getDbUnitsPerMicron]
  set figures [dict create cells 0 slvt 0 rvt 0 lvt 0 flops 0 gated 0 gates 0 area 0.0 physical_area 0.0 \
    physical {} macros {} ungated {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict update figures macros macros {
        dict incr macros [$master getName]
      }
      continue
    }
    if {[physical $master]} {
      dict update figures physical physical {
        dict incr physical [$master getName]
      }
      if {![$master isFiller]} {
        dict set figures physical_area [expr {[dict get $figures physical_area] + $size}]
      }
      continue
    }
    dict incr figures cells
    dict incr figures [flavour $master]
    dict set figures area [expr {[dict get $figures area] + $size}]
    if {[clock_gate $master]} {
      dict incr figures gates
      continue
    }
    if {![$master isSequential]} {
      continue
    }
    dict incr figures flops
    set source [clock_source [clock_pin $inst]]
    if {$source eq ""} {
      dict incr figures gated
    } else {
      dict update figures ungated ungated {
        dict incr ungated $source
      }
    }
  }
  if {[dict get $figures cells] == 0 || [dict get $figures flops] == 0} {
    error "[$block getName]: [dict get $figures cells] cells, [dict get $figures flops] flops"
  }
  return $figures
}

set passed 0
set failed 0
proc verdict {name ok text} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $text"
  } else {
    incr ::failed
    puts "FAIL $name: $text"
  }
}

proc percent {part whole} {
  expr {100.0 * $part / $whole}
}

proc report_level {name figures} {
  dict with figures {}
  puts [format "%s: %d cells (SLVT %d, RVT %d, LVT %d), %d flops, %d clock gates, cell area %.1f um2" \
    $name $cells $slvt $rvt $lvt $flops $gates $area]
  puts "$name: left out as physical only: [join [lmap {key value} [lsort -stride 2 -dictionary $physical] {list $key $value}] {, }]"
  if {[dict size $macros]} {
    puts "$name: left out as macros: [join [lmap {key value} [lsort -stride 2 -dictionary $macros] {list $key $value}] {, }]"
  }
  foreach {source count} [lsort -stride 2 -index 1 -integer -decreasing $ungated] {
    puts "$name: $count flops not behind a clock gate, clock from $source"
  }
}

proc judge_shares {name slvt cells gated flops} {
  set share [percent $slvt $cells]
  verdict slvt_$name [expr {$share <= $::slvt_max}] [format "%.1f%% SLVT (%d of %d cells), limit %.0f%%" $share $slvt $cells $::slvt_max]
  set share [percent $gated $flops]
  verdict gated_$name [expr {$share >= $::gated_min}] [format "%.1f%% of flops behind clock gates (%d of %d), limit %.0f%%" $share $gated $flops $::gated_min]
}

proc judge_utilization {name utilization} {
  if {![dict exists $::windows $name]} {
    error "$name: no utilization window for this level"
  }
  lassign [limit MEASURE_UTILIZATION [dict get $::windows $name]] low high
  verdict utilization_$name [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%%, window %.0f to %.0f%%" $utilization $low $high]
}

# levels
set block [open_block $::env(MEASURE_ODB)]
set name [$block getName]
set top [expr {[limit MEASURE_TILE_ODB ""] ne ""}]
if {$top} {
  set tile_block [open_block $::env(MEASURE_TILE_ODB)]
  set tile_name [$tile_block getName]
  set copies 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_name} {
      incr copies
    }
  }
  if {$copies == 0} {
    error "$name holds no instance of $tile_name"
  }
}

# damaged copy for the failing case: every clock gate's loads are moved to
# its clock input, in memory only
if {[limit MEASURE_BYPASS_GATES 0]} {
  foreach inst [$block getInsts] {
    if {[clock_gate [$inst getMaster]]} {
      set output [[$inst findITerm GCLK] getNet]
      set input [[$inst findITerm CLK] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $input
        }
      }
    }
  }
  puts "$name: clock gates bypassed in memory"
}

set level [count_block $block]
set dbu [[[$block getDb] getTech] getDbUnitsPerMicron]
report_level $name $level

# hold buffers by what they drive, through further hold buffers: tile pins,
# memory pins, logic, or scan inputs alone
proc hold_buffer {inst} {
  string match hold* [$inst getName]
}

proc hold_class {inst} {
  set kinds {}
  set queue [list $inst]
  while {[llength $queue]} {
    set buffer [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$buffer getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set other [$load getInst]
        set master [$other getMaster]
        if {[hold_buffer $other]} {
          lappend queue $other
        } elseif {[$master getName] eq "ffe_tile"} {
          dict set kinds tile 1
        } elseif {[$master isBlock]} {
          dict set kinds memory 1
        } elseif {[[$load getMTerm] getName] eq "SI"} {
          dict set kinds scan 1
        } else {
          dict set kinds logic 1
        }
      }
      foreach bterm [[$iterm getNet] getBTerms] {
        dict set kinds port 1
      }
    }
  }
  foreach kind {tile memory port logic scan} {
    if {[dict exists $kinds $kind]} {
      return $kind
    }
  }
  return none
}

set hold_counts [dict create tile 0 memory 0 port 0 logic 0 scan 0 none 0]
foreach inst [$block getInsts] {
  if {[hold_buffer $inst]} {
    dict incr hold_counts [hold_class $inst]
  }
}
set hold_total [tcl::mathop::+ {*}[dict values $hold_counts]]
puts [format "%s: %d hold buffers (%.1f%% of cells): %d to tile pins, %d to memory pins, %d to ports, %d to logic, %d to scan inputs alone%s" \
  $name $hold_total [percent $hold_total [dict get $level cells]] [dict get $hold_counts tile] [dict get $hold_counts memory] \
  [dict get $hold_counts port] [dict get $hold_counts logic] [dict get $hold_counts scan] \
  [expr {[dict get $hold_counts none] ? ", [dict get $hold_counts none] driving nothing" : ""}]]
judge_shares $name [dict get $level slvt] [dict get $level cells] [dict get $level gated] [dict get $level flops]

# utilization as the floorplan checks define it: the tile's cells and taps
# over its core, the top's own cells and taps over its rows, which cover
# exactly its placement area
set used [expr {[dict get $level area] + [dict get $level physical_area]}]
if {$top} {
  set space 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set space [expr {$space + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  set kind rows
} else {
  set core [$block getCoreArea]
  set space [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set kind core
}
if {$space <= 0} {
  error "$name: no $kind area"
}
set utilization [percent $used $space]
puts [format "%s: utilization %.1f%%, cells %.1f um2 and taps %.1f um2 over %s %.1f um2" \
  $name $utilization [dict get $level area] [dict get $level physical_area] $kind $space]
judge_utilization $name $utilization

# whole macro: the top's own cells and each tile instance
if {$top} {
  set tile [count_block $tile_block]
  report_level $tile_name $tile
  foreach key {cells slvt gated flops} {
    set total($key) [expr {$copies * [dict get $tile $key] + [dict get $level $key]}]
  }
  puts "macro: $copies x $tile_name and the own cells of $name"
  judge_shares macro $total(slvt) $total(cells) $total(gated) $total(flops)
}

puts "measure_cells: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
