# clock arrival at the top's clk registers on a placed database
# (CLOCK_SPREAD_ODB), at one corner (CLOCK_SPREAD_CORNER, slow or fast) on
# placement estimates with the clock wires on M5, against the bound
# CLOCK_SPREAD_BOUND in ps (50)

set corner slow
if {[info exists ::env(CLOCK_SPREAD_CORNER)] && $::env(CLOCK_SPREAD_CORNER) ne ""} {
  set corner $::env(CLOCK_SPREAD_CORNER)
}
set label [dict get {slow SS fast FF} $corner]
foreach file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $file
}
read_db $::env(CLOCK_SPREAD_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/ffe_lane.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set bound 50.0
if {[info exists ::env(CLOCK_SPREAD_BOUND)] && $::env(CLOCK_SPREAD_BOUND) ne ""} {
  set bound $::env(CLOCK_SPREAD_BOUND)
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# the branch of a clock pin: the first clock gate or ring leaf above it,
# the buffers between them, and whether the clk port is at the root
proc branch_of {iterm} {
  set net [$iterm getNet]
  set head ""
  set stages 0
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      set port [[lindex [$net getBTerms] 0] getName]
      return [list [expr {$port eq "clk"}] $head $stages]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {$head eq "" && ([string match ICG* $master] || [string match ring_leaf_* [$driver getName]] \
      || [string match clk_memory_* [$driver getName]])} {
      set head [$driver getName]
    } elseif {$head eq ""} {
      incr stages
    }
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return [list 0 $head $stages]
}

set registers {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  lassign [branch_of $clock] on_clk head stages
  if {!$on_clk} {
    continue
  }
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  if {$arrival eq ""} {
    error "clock spread: no arrival at [$inst getName]/CLK"
  }
  lappend registers [list $arrival [$inst getName] $head $stages]
}
if {![llength $registers]} {
  error "clock spread: no clk register found"
}

set registers [lsort -real -index 0 $registers]
set times [lmap entry $registers {lindex $entry 0}]
set low [lindex $times 0]
set high [lindex $times end]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
puts [format "clock spread: %d clk registers at %s from %.1f to %.1f ps, mean %.1f ps, range %.1f ps" \
  [llength $registers] $label $low $high $mean [expr {$high - $low}]]

# memories and tiles
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq "fakeram7_256x32" || $name eq "ffe_tile"} {
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    puts [format "clock spread: %s (%s) clk at %.1f ps" [$inst getName] $name $arrival]
  }
}

# branches by their spread and mean
set branches {}
foreach entry $registers {
  lassign $entry arrival name head stages
  dict lappend branches $head $arrival
}
set rows {}
dict for {head list} $branches {
  set branch_mean [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
  lappend rows [list $head [llength $list] [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list] $branch_mean]
}
foreach row [lsort -real -index 4 $rows] {
  lassign $row head count first last branch_mean
  puts [format "clock spread: branch %-36s %5d registers, %.1f to %.1f ps, mean %.1f ps" $head $count $first $last $branch_mean]
}
foreach entry [concat [lrange $registers 0 4] [lrange $registers end-4 end]] {
  lassign $entry arrival name head stages
  puts [format "clock spread: %.1f ps %s (branch %s, %d buffers below it)" $arrival $name $head $stages]
}

set range [expr {$high - $low}]
if {$range > $bound} {
  puts [format "FAIL clock_spread: range %.1f ps at %s, bound %.1f ps" $range $label $bound]
  exit 1
}
puts [format "PASS clock_spread: range %.1f ps at %s, bound %.1f ps" $range $label $bound]
