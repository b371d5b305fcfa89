# Run by scripts/power_ratios.sh in OpenSTA from the repository root. The
# driver passes every input in the environment, and a missing one is an error.

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "POWER FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc fail {message} {
  puts "POWER FAIL: $message"
  exit 1
}

set out [input POWER_OUT]
set cases [input POWER_CASES]
set scope [input POWER_SCOPE]
set sram_mw [input POWER_SRAM_MW]
set least_annotated [input POWER_LEAST_ANNOTATED]
set top [input POWER_TOP]
set liberty_corner [input POWER_LIBERTY_CORNER]
set spef_corner [input POWER_SPEF_CORNER]
set corners "Liberty $liberty_corner, SPEF $spef_corner"

# libraries and netlists
foreach library [input POWER_LIBERTY] {
  read_liberty $library
}
foreach netlist [input POWER_NETLISTS] {
  read_verilog $netlist
}
link_design $top
read_sdc [input POWER_SDC]

# parasitics, one file per level and tile instance
# a level without them is allowed only for an estimate
set estimate [input POWER_ESTIMATE]
set parasitics $::env(POWER_SPEF)
foreach {path spef} $parasitics {
  if {$path eq "."} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}
# the clock tree's dummy loads drive nothing, so their outputs have no
# parasitics to annotate and are not counted
if {[llength $parasitics] > 0} {
  report_parasitic_annotation -report_unannotated > $out/parasitics.txt
  set file [open $out/parasitics.txt]
  set text [read $file]
  close $file
  if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
    fail "no parasitic annotation summary in $out/parasitics.txt"
  }
  set unannotated 0
  set unloaded 0
  set listing 0
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set listing 1
      continue
    }
    if {[string match Found* $line]} {
      set listing 0
    }
    set name [string trim $line]
    if {!$listing || $name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] == 0} {
      fail "unannotated driver $name is neither a pin nor a port"
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads 0
    if {[llength $net] > 0} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads > 0} {
      incr unannotated
    } else {
      incr unloaded
    }
  }
  if {$unannotated + $unloaded != $listed} {
    fail "$listed unannotated drivers reported, [expr {$unannotated + $unloaded}] listed in $out/parasitics.txt"
  }
  if {$unannotated > 0 && !$estimate} {
    fail "$unannotated drivers with loads have no parasitics"
  }
  puts "parasitics: $unannotated drivers with loads without them, $unloaded without loads"
} elseif {!$estimate} {
  fail "no parasitics"
}

# cell classes
proc cell_class {instance} {
  set cell [get_property $instance ref_name]
  if {[string match ICG* $cell]} {
    return clock_gate
  }
  if {[string match {SDF*} $cell] || [string match {DFF*} $cell] || [string match {DHL*} $cell] || [string match {DLL*} $cell]} {
    return flop
  }
  if {[string match fakeram* $cell]} {
    return sram
  }
  set library_cell [get_lib_cells -of_objects $instance]
  if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
    foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
      if {[llength [get_property $pin clocks]] > 0} {
        return clock_tree
      }
    }
  }
  return logic
}

# register groups by name, with bus and generate indices folded
proc register_group {name} {
  regsub -all {\[[0-9]+\]} $name {[*]} folded
  regsub {\$.*$} $folded {} folded
  regsub {_reg$} $folded {} folded
  return $folded
}

set leaves [sta::network_leaf_instances]
set class_of [dict create]
set level_of [dict create]
set group_of [dict create]
foreach instance $leaves {
  set name [get_full_name $instance]
  set class [cell_class $instance]
  dict set class_of $name $class
  if {[regexp {^(u_tile_[0-9]+)/(.*)$} $name -> tile local]} {
    dict set level_of $name tile
  } else {
    set local $name
    dict set level_of $name top
  }
  if {$class eq "flop"} {
    dict set group_of $name "[dict get $level_of $name] [register_group $local]"
  }
}

# power of one case
proc add {name value} {
  upvar $name total
  if {[info exists total]} {
    set total [expr {$total + $value}]
  } else {
    set total $value
  }
}

proc measure {case saif} {
  global out scope least_annotated leaves class_of level_of group_of sram_mw result instance_power
  read_saif -scope $scope $saif
  report_activity_annotation > $out/$case.annotation.txt
  set file [open $out/$case.annotation.txt]
  set text [read $file]
  close $file
  if {![regexp -line {^saif\s+(\d+)} $text -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $text -> unannotated]} {
    fail "$case: no activity annotation summary in $out/$case.annotation.txt"
  }
  set pins [expr {$annotated + $unannotated}]
  set share [expr {double($annotated) / $pins}]
  set result($case,share) $share
  set result($case,pins) $pins
  if {$share < $least_annotated} {
    fail [format "%s: activity on %.1f%% of %d pins, under %.0f%%" $case [expr {100 * $share}] $pins [expr {100 * $least_annotated}]]
  }

  # standard cells are every group but the macros
  report_power -format json > $out/$case.power.json
  set file [open $out/$case.power.json]
  set json [read $file]
  close $file
  foreach key {internal switching leakage} {
    set result($case,$key) 0.0
  }
  foreach group {Sequential Combinational Clock} {
    if {![regexp "\"$group\": \{\\s*\"internal\": (\[-+.eE0-9\]+),\\s*\"switching\": (\[-+.eE0-9\]+),\\s*\"leakage\": (\[-+.eE0-9\]+)" $json -> internal switching leakage]} {
      fail "$case: no $group group in $out/$case.power.json"
    }
    foreach key {internal switching leakage} {
      set result($case,$key) [expr {$result($case,$key) + [set $key]}]
    }
  }
  set result($case,cells) [expr {$result($case,internal) + $result($case,switching) + $result($case,leakage)}]

  # breakdown by level, class and register, and the SRAMs at their fixed power while enabled
  set scene [sta::cmd_scene]
  set sram_active 0.0
  foreach instance $leaves {
    set name [get_full_name $instance]
    lassign [sta::instance_power $instance $scene] internal switching leakage total
    set class [dict get $class_of $name]
    set instance_power($case,$name) $total
    add result($case,[dict get $level_of $name],$class) $total
    if {[dict exists $group_of $name]} {
      add result($case,group,[dict get $group_of $name]) $total
    }
    if {$class eq "sram"} {
      lassign [get_property [get_pins $name/ce_in] activity] density duty origin
      set sram_active [expr {$sram_active + $duty}]
    }
  }
  set result($case,sram) [expr {$sram_mw * 1e-3 * $sram_active}]
}

foreach case $cases {
  measure $case [input POWER_SAIF_$case]
}

# results
proc mw {watts} {
  return [format "%.3f" [expr {1e3 * $watts}]]
}

set table [open $out/power.tsv w]
puts $table "case\twindow_ns\tcells_mw\tinternal_mw\tswitching_mw\tleakage_mw\tclock_tree_mw\tclock_gate_mw\tflop_mw\tlogic_mw\ttop_cells_mw\ttile_cells_mw\tsram_mw\tannotated_pct\tliberty_corner\tspef_corner"
foreach case $cases {
  foreach class {clock_tree clock_gate flop logic} {
    set total($class) 0.0
    foreach level {top tile} {
      if {[info exists result($case,$level,$class)]} {
        set total($class) [expr {$total($class) + $result($case,$level,$class)}]
      }
    }
  }
  foreach level {top tile} {
    set total($level) 0.0
    foreach class {clock_tree clock_gate flop logic} {
      if {[info exists result($case,$level,$class)]} {
        set total($level) [expr {$total($level) + $result($case,$level,$class)}]
      }
    }
  }
  set window [input POWER_WINDOW_NS_$case]
  puts $table [join [list $case $window [mw $result($case,cells)] [mw $result($case,internal)] [mw $result($case,switching)] \
    [mw $result($case,leakage)] [mw $total(clock_tree)] [mw $total(clock_gate)] [mw $total(flop)] [mw $total(logic)] \
    [mw $total(top)] [mw $total(tile)] [mw $result($case,sram)] [format "%.1f" [expr {100 * $result($case,share)}]] \
    $liberty_corner $spef_corner] "\t"]
  puts [format "power %-8s %8s mW standard cells (internal %s, switching %s, leakage %s; clock tree %s, clock gates %s, flops %s, logic %s), SRAMs %s mW, activity on %.1f%% of %d pins, %s ns, %s" \
    $case [mw $result($case,cells)] [mw $result($case,internal)] [mw $result($case,switching)] [mw $result($case,leakage)] \
    [mw $total(clock_tree)] [mw $total(clock_gate)] [mw $total(flop)] [mw $total(logic)] [mw $result($case,sram)] \
    [expr {100 * $result($case,share)}] $result($case,pins) $window $corners]
}
close $table

# register groups, largest under partial load first
set groups {}
foreach key [array names result workload,group,*] {
  lappend groups [string range $key [string length workload,group,] end]
}
set rows {}
foreach group $groups {
  set row [list $group]
  foreach case $cases {
    if {[info exists result($case,group,$group)]} {
      lappend row [mw $result($case,group,$group)]
    } else {
      lappend row 0.000
    }
  }
  lappend rows $row
}
set sort_column [expr {[llength $cases] > 2 ? 3 : 1}]
set table [open $out/registers.tsv w]
puts $table "level register\t[join [lmap case $cases {string cat $case _mw}] \t]"
foreach row [lsort -real -decreasing -index $sort_column $rows] {
  puts $table [join $row "\t"]
}
close $table

# every instance, largest under the workload first
set rows {}
foreach instance $leaves {
  set name [get_full_name $instance]
  set row [list $name [dict get $level_of $name] [dict get $class_of $name] [get_property $instance ref_name]]
  foreach case $cases {
    lappend row [format "%.6f" [expr {1e3 * $instance_power($case,$name)}]]
  }
  lappend rows $row
}
set table [open $out/instances.tsv w]
puts $table "instance\tlevel\tclass\tcell\t[join [lmap case $cases {string cat $case _mw}] \t]"
foreach row [lsort -real -decreasing -index 4 $rows] {
  puts $table [join $row "\t"]
}
close $table

# ratios against the workload
set verdict PASS
foreach case $cases {
  if {$case eq "workload"} {
    continue
  }
  set limit [input POWER_LIMIT_$case]
  set ratio [expr {$result($case,cells) / $result(workload,cells)}]
  set with_sram [expr {($result($case,cells) + $result($case,sram)) / ($result(workload,cells) + $result(workload,sram))}]
  if {$ratio <= $limit} {
    set outcome PASS
  } else {
    set outcome FAIL
    set verdict FAIL
  }
  puts [format "ratio %-8s %.1f%% of the workload's standard-cell power at %s, limit %.0f%%: %s (%.1f%% with the SRAMs)" \
    $case [expr {100 * $ratio}] $corners [expr {100 * $limit}] $outcome [expr {100 * $with_sram}]]
}
puts "POWER RATIOS $verdict at $corners"
if {$verdict ne "PASS"} {
  exit 1
}
exit 0
