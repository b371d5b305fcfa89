# box file for layout_picture.py, run with PICTURE_ODB, PICTURE_BOXES and
# PICTURE_GROUPS ("unit=regex;unit=regex;...") set
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]

# units by name
set rules {}
set units {}
foreach item [split $::env(PICTURE_GROUPS) ";"] {
  set equal [string first "=" $item]
  set unit [string range $item 0 [expr {$equal - 1}]]
  lappend rules $unit [string range $item [expr {$equal + 1}] end]
  if {$unit ni $units} {
    lappend units $unit
  }
}
if {"clock tree" ni $units} {
  lappend units "clock tree"
}

foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  foreach {unit pattern} $rules {
    if {[regexp -- $pattern $name]} {
      set named([$inst getId]) $unit
      break
    }
  }
}

# units by fanout
# a cell without a unit of its own takes the majority unit of the registers
# and macros that its output reaches through combinational logic, where a
# clock pin counts for the clock tree. the votes count paths. a cell that
# reaches no such register (output ports, tile pins, dummy clock loads)
# takes the units of its drivers.
proc votes {inst} {
  global named reached
  set id [$inst getId]
  if {[info exists reached($id)]} {
    return $reached($id)
  }
  set reached($id) {}
  set votes {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [set net [$output getNet]] eq "NULL"} {
      continue
    }
    foreach input [$net getITerms] {
      if {![$input isInputSignal]} {
        continue
      }
      set sink [$input getInst]
      if {[[$input getMTerm] getSigType] eq "CLOCK"} {
        dict incr votes "clock tree"
      } elseif {[[$sink getMaster] isSequential]} {
        if {[info exists named([$sink getId])]} {
          dict incr votes $named([$sink getId])
        }
      } else {
        dict for {unit count} [votes $sink] {
          dict incr votes $unit $count
        }
      }
    }
  }
  set reached($id) $votes
  return $votes
}

proc unit {inst} {
  global named resolved
  set id [$inst getId]
  if {[info exists named($id)]} {
    return $named($id)
  }
  if {[info exists resolved($id)]} {
    return $resolved($id)
  }
  set resolved($id) other
  set votes [votes $inst]
  if {[dict size $votes] == 0} {
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [set net [$input getNet]] eq "NULL"} {
        continue
      }
      foreach output [$net getITerms] {
        if {[$output isOutputSignal]} {
          dict incr votes [unit [$output getInst]]
        }
      }
    }
    dict unset votes other
  }
  set best 0
  dict for {candidate count} $votes {
    if {$count > $best} {
      set resolved($id) $candidate
      set best $count
    }
  }
  return $resolved($id)
}

# boxes
set out [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out "die [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"
foreach unit $units {
  puts $out "unit $unit"
}

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
    set unit macro
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    set kind fill
    set unit fill
  } else {
    set kind cell
    set unit [unit $inst]
  }
  set box [$inst getBBox]
  puts $out "$kind [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [$inst getName] $unit"
}
close $out
