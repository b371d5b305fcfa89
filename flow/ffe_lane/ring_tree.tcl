# top clock tree along the ring of bands
# sourced by flow/ffe_lane/post_cts.tcl, which defines clock_driver
#
# The top's own registers lie in a ring of bands around the tile row: the
# south band (feeder and gather), the west band (ring slice, crossing, reset
# synchronizers), the north band above the tiles (beat registers, tile reset
# copies) and the east column (engine, capture). The tree builder's H-tree
# spans the whole die, so its taps fall on the tiles, where no buffer can
# stand, and were moved to the ring's edges: in lane_route_6 and
# lane_route_8 leaf nets of the free registers' tree ran up to 230 um, a
# south-band register hung on a leaf net in the west band's upper corner,
# the registers of that net were clocked about 285 ps late at FF
# (lane_route_7, tree-stage hold -150 to -197 ps), and the free and gated
# registers at the ports spread from 97 ps early to 71 ps late at SS
# (port skew, lane_route_6).
#
# The tree builder's trees above the clock gates and the free registers are
# therefore replaced after it has run. The clock gates' own trees, which it
# builds within each gate's loads, stay. The new tree is
#   - a trunk from the clk port along the ring in both directions, one
#     repeater every RING_TREE_PITCH um on the line through the bands'
#     centres;
#   - a branch for each clock gate, and for each cluster of free registers
#     (at most RING_TREE_CLUSTER sinks within RING_TREE_RADIUS um of the
#     cluster's first sink, on a buffer at their centre), on the trunk net
#     that passes the branch's point of the ring;
#   - delay lines: the branches within RING_TREE_GROUP um of each other on
#     one trunk net share a chain of delay buffers at their mean point of
#     the ring, and each branch takes the clock from the point of the chain
#     that brings the mean clock arrival at its registers to the target: the
#     latest branch without delay buffers, or the tiles' registers (their
#     clock pins' arrival and TILE_CLOCK_LATENCY) less TILE_CLOCK_LEAD,
#     whichever is later (RING_TREE_TARGET, in ps, can set it later still).
#     Tiles that would run ahead of the latest branch get delay buffers at
#     the head of their own trunk.
# Arrivals are those of the session's slow corner on placement estimates;
# the tree stage's estimate of a register's arrival was within 7 ps of the
# routed one (lane_route_6).

proc ring_tree_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc ring_tree_loc {inst} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

# the ring's line: x of the west band and of the memory channel, y of the
# south and north bands, from the rows that the floorplan made
proc ring_tree_line {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set width [expr {[$core xMax] - [$core xMin]}]
  set height [expr {[$core yMax] - [$core yMin]}]
  set south {}
  set west {}
  set north {}
  set east {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set w [expr {[$box xMax] - [$box xMin]}]
    if {$w > 0.9 * $width} {
      lappend south [$box yMin] [$box yMax]
    } elseif {[$box xMin] == [$core xMin] && $w < 0.1 * $width} {
      lappend west [$box xMin] [$box xMax]
    } elseif {[$box xMin] > [$core xMin] + 0.9 * $width && $w < 0.1 * $width} {
      lappend east [$box xMin] [$box xMax]
    } elseif {[$box yMin] > [$core yMin] + 0.9 * $height && [$box xMax] < [$core xMin] + 0.92 * $width} {
      lappend north [$box yMin] [$box yMax]
    }
  }
  foreach band {south west north east} {
    if {![llength [set $band]]} {
      error "ring tree: no rows of the $band band"
    }
  }
  proc mid {values} {
    set values [lsort -integer $values]
    return [expr {([lindex $values 0] + [lindex $values end]) / 2}]
  }
  return [list [mid $west] [mid $south] [mid $east] [mid $north]]
}

# position along the ring, counter-clockwise from the south-west corner
proc ring_tree_point {line s} {
  lassign $line xw ys xe yn
  set lx [expr {$xe - $xw}]
  set ly [expr {$yn - $ys}]
  set perimeter [expr {2 * ($lx + $ly)}]
  set s [expr {(($s % $perimeter) + $perimeter) % $perimeter}]
  if {$s < $lx} {
    return [list [expr {$xw + $s}] $ys]
  }
  set s [expr {$s - $lx}]
  if {$s < $ly} {
    return [list $xe [expr {$ys + $s}]]
  }
  set s [expr {$s - $ly}]
  if {$s < $lx} {
    return [list [expr {$xe - $s}] $yn]
  }
  set s [expr {$s - $lx}]
  return [list $xw [expr {$yn - $s}]]
}

proc ring_tree_project {line x y} {
  lassign $line xw ys xe yn
  set lx [expr {$xe - $xw}]
  set ly [expr {$yn - $ys}]
  set cx [expr {min(max($x, $xw), $xe)}]
  set cy [expr {min(max($y, $ys), $yn)}]
  # distance to each edge, and the position of the nearest point on it
  set edges [list \
    [list [expr {abs($y - $ys) + abs($x - $cx)}] [expr {$cx - $xw}]] \
    [list [expr {abs($x - $xe) + abs($y - $cy)}] [expr {$lx + $cy - $ys}]] \
    [list [expr {abs($y - $yn) + abs($x - $cx)}] [expr {$lx + $ly + $xe - $cx}]] \
    [list [expr {abs($x - $xw) + abs($y - $cy)}] [expr {2 * $lx + $ly + $yn - $cy}]]]
  return [lindex [lsort -integer -index 0 $edges] 0 1]
}

proc ring_tree_buffer {name master x y input} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  set m [$inst getMaster]
  $inst setLocation [expr {$x - [$m getWidth] / 2}] [expr {$y - [$m getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# the tree builder's buffers between the clk port and the clock gates and
# free registers, and the sinks below them
proc ring_tree_take_down {port_net} {
  set buffers {}
  set sinks {}
  set queue [list $port_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[string match clk_tile_* [$inst getName]]} {
        # the tiles' own trunk (flow/ffe_lane/post_cts.tcl)
        continue
      }
      if {[string match BUF* $name] || [string match INV* $name]} {
        set out [$inst findITerm Y]
        set onet [$out getNet]
        if {$onet ne "NULL" && [string match INV* $name]} {
          error "ring tree: inverter [$inst getName] in the clock tree"
        }
        lappend buffers $inst
        if {$onet ne "NULL"} {
          lappend queue $onet
        }
      } elseif {[string match ICG* $name] || [$master isSequential]} {
        lappend sinks $iterm
      } else {
        error "ring tree: [$inst getName] ($name) on the clock tree"
      }
    }
  }
  foreach inst $buffers {
    set onet [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$onet ne "NULL"} {
      odb::dbNet_destroy $onet
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  return [list [llength $buffers] $sinks]
}

# registers below a clock gate's output, through buffers
proc ring_tree_gate_registers {gate} {
  set found {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match BUF* $name]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $name]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc ring_tree_arrival {iterms} {
  set sum 0
  foreach iterm $iterms {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival eq ""} {
      error "ring tree: no clock arrival at $name"
    }
    set sum [expr {$sum + $arrival}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# delay lines: each group of branches near one point of a trunk net shares a
# chain of delay buffers there, and each branch takes the clock from the
# chain's input or from the output of one of its buffers
proc ring_tree_line_net {group n} {
  upvar #0 ::ring_tree_groups groups
  lassign [dict get $groups $group] trunk chain x y
  while {[llength $chain] < $n} {
    set input [expr {[llength $chain] ? [[[lindex $chain end] findITerm Y] getNet] : $trunk}]
    lappend chain [ring_tree_buffer ring_delay_$::ring_tree_serial $::ring_tree_delay_master $x $y $input]
    incr ::ring_tree_serial
  }
  dict set groups $group [list $trunk $chain $x $y]
  return [expr {$n ? [[[lindex $chain [expr {$n - 1}]] findITerm Y] getNet] : $trunk}]
}

proc ring_tree_set_delays {index n} {
  upvar #0 ::ring_tree_branches branches
  lassign [lindex $branches $index] group head
  $head disconnect
  $head connect [ring_tree_line_net $group $n]
  lset branches $index 2 $n
}

# buffers at the end of a delay line that no branch uses any more
proc ring_tree_trim_lines {} {
  upvar #0 ::ring_tree_groups groups
  set used {}
  foreach branch $::ring_tree_branches {
    lassign $branch group head n
    dict set used $group [expr {max($n, [expr {[dict exists $used $group] ? [dict get $used $group] : 0}])}]
  }
  set removed 0
  dict for {group entry} $groups {
    lassign $entry trunk chain x y
    set keep [expr {[dict exists $used $group] ? [dict get $used $group] : 0}]
    foreach inst [lrange $chain $keep end] {
      set onet [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $onet
      incr removed
    }
    dict set groups $group [list $trunk [lrange $chain 0 [expr {$keep - 1}]] $x $y]
  }
  return $removed
}

# the latest clock arrival at a tile's registers after its clock pin, in ps:
# the rise value of the clock pin's max_clock_tree_path in the tile's view
proc ring_tree_view_latency {view} {
  set handle [open $view]
  set text [read $handle]
  close $handle
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "ring tree: $view does not give its times in ps"
  }
  if {![regexp {pin\("clk"\)\s*\{(.*?)\n    \}} $text -> pin]} {
    error "ring tree: $view has no clk pin"
  }
  if {![regexp {timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\);} $pin -> latency]} {
    error "ring tree: the clk pin of $view has no max_clock_tree_path rise value"
  }
  return $latency
}

# mean clock arrival at the tiles' clock pins
proc ring_tree_tile_arrival {} {
  set pins {}
  foreach pin $::tile_clock_pins {
    lappend pins $pin
  }
  return [ring_tree_arrival $pins]
}

# one more delay buffer in the tiles' trunk, after its driver at the port
proc ring_tree_delay_tiles {index} {
  set block [ord::get_db_block]
  set driver [$block findInst clk_tile_trunk_driver]
  if {$driver eq "NULL"} {
    error "ring tree: no tile trunk driver"
  }
  set net [[$driver findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [ring_tree_loc $driver] x y
  set row [[[lindex [$block getRows] 0] getSite] getHeight]
  set inst [ring_tree_buffer clk_tile_trunk_late_$index BUFx4_ASAP7_75t_L $x [expr {$y + $row}] $net]
  set out [[$inst findITerm Y] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
}

proc build_ring_tree {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  # on the placement of lane_route_8, a pitch of 50 um made the latest
  # branch 476 ps at SS (9 repeaters each way) and 682 delay buffers, 120 um
  # made it 446 ps on longer wires, 80 um 431 ps
  set pitch [expr {round([ring_tree_env RING_TREE_PITCH 80] * $dbu)}]
  set radius [expr {round([ring_tree_env RING_TREE_RADIUS 10] * $dbu)}]
  set cluster_size [ring_tree_env RING_TREE_CLUSTER 12]
  set target [ring_tree_env RING_TREE_TARGET 0]
  set tile_latency [ring_tree_env TILE_CLOCK_LATENCY ""]
  if {$tile_latency eq ""} {
    set tile_latency [ring_tree_view_latency [file join $::env(TILE_VIEWS) ffe_tile_slow.lib]]
  }
  puts "ring tree: the tiles' registers [format %.1f $tile_latency] ps after their clock pin"
  set tile_lead $::env(TILE_CLOCK_LEAD)
  set window [ring_tree_env RING_TREE_WINDOW 8]
  set ::ring_tree_delay_master [ring_tree_env RING_TREE_DELAY_CELL BUFx4_ASAP7_75t_L]
  set group_span [expr {round([ring_tree_env RING_TREE_GROUP 25] * $dbu)}]
  set trunk_master BUFx12f_ASAP7_75t_L
  set leaf_master BUFx8_ASAP7_75t_L
  set ::ring_tree_serial 0

  set port [$block findBTerm clk]
  set port_net [$port getNet]
  lassign [ring_tree_take_down $port_net] removed sinks
  set line [ring_tree_line]
  lassign $line xw ys xe yn
  set perimeter [expr {2 * (($xe - $xw) + ($yn - $ys))}]
  puts [format "ring tree: %d of the tree builder's buffers taken out, %d sinks; ring line x %.2f and %.2f um, y %.2f and %.2f um" \
    $removed [llength $sinks] [expr {$xw / double($dbu)}] [expr {$xe / double($dbu)}] [expr {$ys / double($dbu)}] [expr {$yn / double($dbu)}]]

  # branches: each clock gate, and clusters of free registers
  set gates {}
  set free {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    lassign [ring_tree_loc $inst] x y
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set registers [ring_tree_gate_registers $inst]
      if {![llength $registers]} {
        error "ring tree: clock gate [$inst getName] drives no register"
      }
      lappend gates [list $iterm $registers $x $y]
    } else {
      lappend free [list $iterm $x $y [ring_tree_project $line $x $y]]
    }
  }
  set free [lsort -integer -index 3 $free]
  set clusters {}
  set taken [lrepeat [llength $free] 0]
  for {set i 0} {$i < [llength $free]} {incr i} {
    if {[lindex $taken $i]} {
      continue
    }
    lassign [lindex $free $i] seed sx sy
    set near {}
    for {set j $i} {$j < [llength $free]} {incr j} {
      if {[lindex $taken $j]} {
        continue
      }
      lassign [lindex $free $j] iterm x y
      set d [expr {abs($x - $sx) + abs($y - $sy)}]
      if {$d <= $radius} {
        lappend near [list $j $d]
      }
    }
    set members {}
    foreach entry [lrange [lsort -integer -index 1 $near] 0 [expr {$cluster_size - 1}]] {
      set j [lindex $entry 0]
      lset taken $j 1
      lappend members [lindex $free $j 0]
    }
    lappend clusters $members
  }

  # trunk: a driver at the port's point of the ring, repeaters both ways
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set port_s [ring_tree_project $line [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
  lassign [ring_tree_point $line $port_s] px py
  set driver [ring_tree_buffer ring_trunk_driver BUFx16f_ASAP7_75t_L $px $py $port_net]
  set trunk(0) [[$driver findITerm Y] getNet]

  # each branch's point on the ring, its side and its trunk net
  set heads {}
  foreach members $clusters {
    set sx 0
    set sy 0
    foreach iterm $members {
      lassign [ring_tree_loc [$iterm getInst]] x y
      incr sx $x
      incr sy $y
    }
    set x [expr {$sx / [llength $members]}]
    set y [expr {$sy / [llength $members]}]
    lappend heads [list leaf $members $x $y]
  }
  foreach gate $gates {
    lassign $gate iterm registers x y
    lappend heads [list gate [list $iterm] $x $y $registers]
  }
  set reach(1) 0
  set reach(-1) 0
  set placed {}
  foreach head $heads {
    lassign $head kind members x y
    set s [ring_tree_project $line $x $y]
    set forward [expr {(($s - $port_s) % $perimeter + $perimeter) % $perimeter}]
    if {$forward <= $perimeter / 2} {
      set side 1
      set distance $forward
    } else {
      set side -1
      set distance [expr {$perimeter - $forward}]
    }
    set reach($side) [expr {max($reach($side), $distance / $pitch)}]
    lappend placed [concat $head [list $s $side $distance]]
  }
  set repeaters 0
  foreach side {1 -1} {
    set net $trunk(0)
    for {set k 1} {$k <= $reach($side)} {incr k} {
      lassign [ring_tree_point $line [expr {$port_s + $side * $k * $pitch}]] x y
      set inst [ring_tree_buffer ring_trunk_[expr {$side > 0 ? "east" : "west"}]_$k $trunk_master $x $y $net]
      set net [[$inst findITerm Y] getNet]
      set trunk([expr {$side * $k}]) $net
      incr repeaters
    }
  }

  # branches, first without delay buffers, in groups of RING_TREE_GROUP um
  # of a trunk net, each group with its delay line at its branches' mean
  # point of the ring
  set ::ring_tree_branches {}
  set ::ring_tree_groups {}
  set members_of {}
  set index 0
  foreach entry $placed {
    if {[lindex $entry 0] eq "leaf"} {
      lassign $entry kind members x y s side distance
      set leaf [ring_tree_buffer ring_leaf_$index $leaf_master $x $y $trunk(0)]
      set leaf_net [[$leaf findITerm Y] getNet]
      foreach iterm $members {
        $iterm connect $leaf_net
      }
      set head [$leaf findITerm A]
      set registers $members
    } else {
      lassign $entry kind members x y registers s side distance
      set head [lindex $members 0]
    }
    set step [expr {$distance / $pitch}]
    set group [list $side $step [expr {($distance - $step * $pitch) / $group_span}]]
    dict lappend members_of $group $distance
    lappend ::ring_tree_branches [list $group $head 0 $registers]
    incr index
  }
  dict for {group distances} $members_of {
    lassign $group side step
    set sum 0
    foreach distance $distances {
      incr sum $distance
    }
    lassign [ring_tree_point $line [expr {$port_s + $side * ($sum / [llength $distances])}]] gx gy
    dict set ::ring_tree_groups $group [list $trunk([expr {$side * $step}]) {} $gx $gy]
  }
  for {set b 0} {$b < $index} {incr b} {
    ring_tree_set_delays $b 0
  }
  puts [format "ring tree: trunk of %d repeaters every %.0f um (%d east, %d west of the port), %d branches in %d groups: %d clock gates and %d clusters of %d free registers" \
    $repeaters [expr {$pitch / double($dbu)}] $reach(1) $reach(-1) $index [dict size $::ring_tree_groups] [llength $gates] [llength $clusters] [llength $free]]

  # delay buffers, from the arrivals measured on the legalized placement
  set counts [lrepeat $index 0]
  set per_delay 20.0
  set previous {}
  for {set round 0} {$round < 8} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    set arrivals {}
    set weighted 0
    set registers 0
    for {set b 0} {$b < $index} {incr b} {
      set branch_registers [lindex $::ring_tree_branches $b 3]
      set arrival [ring_tree_arrival $branch_registers]
      lappend arrivals $arrival
      set weighted [expr {$weighted + $arrival * [llength $branch_registers]}]
      incr registers [llength $branch_registers]
    }
    if {$round == 0} {
      # the target: the latest branch, or the tiles' registers less the
      # offset that the top keeps on them, whichever is later; tiles that
      # would run ahead of the latest branch get delay buffers of their own
      set latest [tcl::mathfunc::max {*}$arrivals]
      set tiles [ring_tree_tile_arrival]
      set tile_delays 0
      while {$tiles + $tile_latency - $tile_lead < $latest - $window && $tile_delays < 8} {
        ring_tree_delay_tiles $tile_delays
        incr tile_delays
        estimate_parasitics -placement
        set tiles [ring_tree_tile_arrival]
      }
      set goal [expr {max($target, $latest, $tiles + $tile_latency - $tile_lead)}]
      set ::ring_tree_goal $goal
      puts [format "ring tree: latest branch without delay buffers %.1f ps, tile clock pins at %.1f ps (%d delay buffers added to their trunk), target %.1f ps" $latest $tiles $tile_delays $goal]
    } elseif {[llength $previous]} {
      # delay of one buffer, from the branches that changed
      set sum 0
      set weight 0
      for {set b 0} {$b < $index} {incr b} {
        set dn [expr {[lindex $counts $b] - [lindex $previous 0 $b]}]
        if {$dn != 0} {
          set sum [expr {$sum + ([lindex $arrivals $b] - [lindex $previous 1 $b]) / $dn * abs($dn)}]
          incr weight [expr {abs($dn)}]
        }
      }
      if {$weight} {
        set per_delay [expr {max(5.0, $sum / $weight)}]
      }
    }
    set early 0
    set late 0
    set changes {}
    for {set b 0} {$b < $index} {incr b} {
      set error [expr {[lindex $arrivals $b] - $goal}]
      set early [expr {min($early, $error)}]
      set late [expr {max($late, $error)}]
      if {abs($error) > $window} {
        set n [expr {max(0, [lindex $counts $b] + round(-$error / $per_delay))}]
        if {$n != [lindex $counts $b]} {
          lappend changes $b $n
        }
      }
    }
    puts [format "ring tree: round %d, branches from %+.1f to %+.1f ps of the target, registers' mean %+.1f ps, %d to change, %.1f ps a delay buffer" \
      $round $early $late [expr {$weighted / $registers - $goal}] [expr {[llength $changes] / 2}] $per_delay]
    if {![llength $changes]} {
      break
    }
    set previous [list $counts $arrivals]
    foreach {b n} $changes {
      ring_tree_set_delays $b $n
      lset counts $b $n
    }
    ring_tree_trim_lines
  }
  if {[llength $changes]} {
    puts "ring tree: [expr {[llength $changes] / 2}] branches still outside the window after the last round"
  }
  set total 0
  dict for {group entry} $::ring_tree_groups {
    incr total [llength [lindex $entry 1]]
  }
  puts "ring tree: $total delay buffers in [dict size $::ring_tree_groups] delay lines"
}
