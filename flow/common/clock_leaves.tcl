# long clock leaves
# the tree builder splits a net of ungated registers only down to 15 sinks a
# leaf (CTS-0032) and does not cluster a net that small by diameter, so the
# tile's 20 ungated registers, spread over its height, end on two leaf nets
# that run about 90 um; a smaller cluster size or diameter, a fanout limit of
# 8 and a clock-path slew limit left that leaf as it was. Each group of loads
# beyond the reach of its clock buffer therefore gets a buffer of its own
# beside it, on the same leaf net, after the tree
proc buffer_far_clock_loads {reach master} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set limit [expr {round($reach * $dbu)}]
  set buffer_master [[ord::get_db] findMaster $master]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] dx dy

    # far loads, grouped by distance to the group's first load
    set groups {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $dx) + abs($y - $dy) <= $limit} {
        continue
      }
      set placed 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] gx gy members
        if {abs($x - $gx) + abs($y - $gy) <= $limit / 2} {
          lset groups $index [list $gx $gy [concat $members [list $iterm]]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $x $y [list $iterm]]
      }
    }

    foreach group $groups {
      lassign $group gx gy members
      set sx 0
      set sy 0
      foreach iterm $members {
        lassign [[$iterm getInst] getLocation] x y
        incr sx $x
        incr sy $y
      }
      set name [format "clkleaf_%d" $count]
      set leaf [odb::dbNet_create $block ${name}_net]
      $leaf setSigType CLOCK
      set buffer [odb::dbInst_create $block $buffer_master $name]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $leaf
      }
      $buffer setLocation [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]
      $buffer setPlacementStatus PLACED
      incr count
    }
  }
  puts "clock leaves: $count buffers for loads over $reach um from their clock buffer"
}
