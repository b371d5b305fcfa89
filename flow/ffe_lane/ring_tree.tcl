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
# builds within each gate's loads, stay where they clock their registers
# within RING_TREE_GATE_SPREAD ps of one another. The new tree is
#   - a trunk from the clk port along the ring in both directions, one
#     repeater every RING_TREE_PITCH um on the line through the bands'
#     centres;
#   - a branch for each clock gate, and for each cluster of free registers
#     (at most RING_TREE_CLUSTER sinks within RING_TREE_RADIUS um of the
#     cluster's first sink, on a buffer at their centre), on the trunk net
#     that passes the branch's point of the ring. A gate whose own tree
#     spreads its registers further is split: its registers are clustered
#     (RING_TREE_GATE_CLUSTER within RING_TREE_GATE_RADIUS um) and each
#     cluster gets a copy of the gate, so that a far register joins a
#     cluster beside it rather than getting a buffer stage of its own; the
#     feeder's order gates, whose registers span up to 157 um of the south
#     band, spread them over 46 ps under one gate (clock_plan_1);
#   - a branch for each memory, on the delay line of the branch that clocks
#     most of the registers feeding its pins, RING_TREE_MEMORY_LEAD ps
#     ahead of it (design review R30);
#   - delay lines: the branches within RING_TREE_GROUP um of each other on
#     one trunk net share a chain of delay buffers at their mean point of
#     the ring, and each branch takes the clock from the point of the chain
#     that brings the mean clock arrival at its registers nearest to the
#     target: the latest branch without delay buffers, or the tiles'
#     registers (their clock pins' arrival and TILE_CLOCK_LATENCY) less
#     TILE_CLOCK_LEAD, whichever is later (RING_TREE_TARGET, in ps, can set
#     it later still). Tiles that would run ahead of the latest branch get
#     delay buffers at the head of their own trunk.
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
      if {[string match clkload* [$inst getName]] && [[$inst findITerm Y] getNet] eq "NULL"} {
        # a dummy load that balanced the builder's tree goes with that tree
        lappend buffers $inst
      } elseif {[string match BUF* $name] || [string match INV* $name]} {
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

proc ring_tree_pin_arrival {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {$arrival eq ""} {
    error "ring tree: no clock arrival at $name"
  }
  return $arrival
}

# clusters of sinks, each list entry {iterm x y s}: the sinks within radius
# of the first sink not yet taken, nearest first, at most size of them
proc ring_tree_clusters {entries radius size} {
  set entries [lsort -integer -index 3 $entries]
  set clusters {}
  set taken [lrepeat [llength $entries] 0]
  for {set i 0} {$i < [llength $entries]} {incr i} {
    if {[lindex $taken $i]} {
      continue
    }
    lassign [lindex $entries $i] seed sx sy
    set near {}
    for {set j $i} {$j < [llength $entries]} {incr j} {
      if {[lindex $taken $j]} {
        continue
      }
      lassign [lindex $entries $j] iterm x y
      set d [expr {abs($x - $sx) + abs($y - $sy)}]
      if {$d <= $radius} {
        lappend near [list $j $d]
      }
    }
    set members {}
    foreach entry [lrange [lsort -integer -index 1 $near] 0 [expr {$size - 1}]] {
      set j [lindex $entry 0]
      lset taken $j 1
      lappend members [lindex $entries $j 0]
    }
    lappend clusters $members
  }
  return $clusters
}

# spread of the clock arrivals at each clock gate's registers, in ps, under
# the gate's own tree as the tree builder made it
proc ring_tree_gate_spreads {} {
  estimate_parasitics -placement
  set spreads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set registers [ring_tree_gate_registers $inst]
    if {[llength $registers] < 2} {
      continue
    }
    set times [lmap iterm $registers {ring_tree_pin_arrival $iterm}]
    dict set spreads [$inst getName] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  }
  return $spreads
}

# a gate split into clusters: its own tree is taken out, and each cluster
# gets the gate or a copy of it at its centre, driving the cluster alone;
# returns {clock_pin registers} for each part
proc ring_tree_split_gate {gate line radius size} {
  set block [ord::get_db_block]
  set registers [ring_tree_gate_registers $gate]
  set buffers {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers [$iterm getInst]
        set out [[$iterm getInst] findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  foreach iterm $registers {
    $iterm disconnect
  }
  foreach inst $buffers {
    set onet [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$onet ne "NULL"} {
      odb::dbNet_destroy $onet
    }
  }

  set entries {}
  foreach iterm $registers {
    lassign [ring_tree_loc [$iterm getInst]] x y
    lappend entries [list $iterm $x $y [ring_tree_project $line $x $y]]
  }
  if {![regexp {^ICGx[0-9]+(_ASAP7_75t_\w+)$} [[$gate getMaster] getName] -> flavour]} {
    error "ring tree: [$gate getName] is no kit clock gate"
  }
  set parts {}
  set index 0
  foreach members [ring_tree_clusters $entries $radius $size] {
    if {$index == 0} {
      set copy $gate
      set net [[$gate findITerm GCLK] getNet]
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split_$index"]
      foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gate getName]_split_${index}_gclk"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
    }
    set sx 0
    set sy 0
    foreach iterm $members {
      $iterm connect $net
      lassign [ring_tree_loc [$iterm getInst]] x y
      incr sx $x
      incr sy $y
    }
    set drive [expr {min(5, ([llength $members] + 5) / 6)}]
    $copy swapMaster [[ord::get_db] findMaster ICGx$drive$flavour]
    set master [$copy getMaster]
    $copy setLocation [expr {$sx / [llength $members] - [$master getWidth] / 2}] [expr {$sy / [llength $members] - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    lappend parts [list [$copy findITerm CLK] $members]
    incr index
  }
  return $parts
}

# registers whose outputs reach a memory's address, data, mask and enable
# pins through logic alone
proc ring_tree_memory_feeders {memory} {
  set found {}
  set seen {}
  set queue {}
  foreach iterm [$memory getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

# delay of one delay cell on each line, in ps, at the session's slow
# corner: {group delay ...}, with the mean of all lines under "all"
proc ring_tree_cell_delays {} {
  set delays {}
  set total 0.0
  set count 0
  dict for {group entry} $::ring_tree_groups {
    set sum 0.0
    foreach inst [lindex $entry 1] {
      set sum [expr {$sum + [ring_tree_pin_arrival [$inst findITerm Y]] - [ring_tree_pin_arrival [$inst findITerm A]]}]
    }
    if {[llength [lindex $entry 1]]} {
      dict set delays $group [expr {$sum / [llength [lindex $entry 1]]}]
      set total [expr {$total + $sum}]
      incr count [llength [lindex $entry 1]]
    }
  }
  if {$count} {
    dict set delays all [expr {$total / $count}]
  }
  return $delays
}

proc ring_tree_undelay_tiles {index} {
  set block [ord::get_db_block]
  set inst [$block findInst clk_tile_trunk_late_$index]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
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
  set gate_spread [ring_tree_env RING_TREE_GATE_SPREAD 10]
  set gate_radius [expr {round([ring_tree_env RING_TREE_GATE_RADIUS 12] * $dbu)}]
  set gate_size [ring_tree_env RING_TREE_GATE_CLUSTER 16]
  set memory_lead [ring_tree_env RING_TREE_MEMORY_LEAD 30]
  set rounds [ring_tree_env RING_TREE_ROUNDS 40]
  set target [ring_tree_env RING_TREE_TARGET 0]
  set tile_latency [ring_tree_env TILE_CLOCK_LATENCY ""]
  if {$tile_latency eq ""} {
    set tile_latency [ring_tree_view_latency [file join $::env(TILE_VIEWS) ffe_tile_slow.lib]]
  }
  puts "ring tree: the tiles' registers [format %.1f $tile_latency] ps after their clock pin"
  set tile_lead $::env(TILE_CLOCK_LEAD)
  set window 8
  set ::ring_tree_delay_master [ring_tree_env RING_TREE_DELAY_CELL BUFx4_ASAP7_75t_L]
  set group_span [expr {round([ring_tree_env RING_TREE_GROUP 25] * $dbu)}]
  set trunk_master BUFx12f_ASAP7_75t_L
  set leaf_master BUFx8_ASAP7_75t_L
  set memory_master BUFx12f_ASAP7_75t_L
  set ::ring_tree_serial 0

  set spreads [ring_tree_gate_spreads]
  set port [$block findBTerm clk]
  set port_net [$port getNet]
  lassign [ring_tree_take_down $port_net] removed sinks
  set line [ring_tree_line]
  lassign $line xw ys xe yn
  set perimeter [expr {2 * (($xe - $xw) + ($yn - $ys))}]
  puts [format "ring tree: %d of the tree builder's buffers taken out, %d sinks; ring line x %.2f and %.2f um, y %.2f and %.2f um" \
    $removed [llength $sinks] [expr {$xw / double($dbu)}] [expr {$xe / double($dbu)}] [expr {$ys / double($dbu)}] [expr {$yn / double($dbu)}]]

  # branches: clock gates, split where their own tree spreads their
  # registers, and clusters of free registers
  set gates {}
  set free {}
  set split 0
  set copies 0
  foreach iterm $sinks {
    set inst [$iterm getInst]
    lassign [ring_tree_loc $inst] x y
    if {![string match ICG* [[$inst getMaster] getName]]} {
      lappend free [list $iterm $x $y [ring_tree_project $line $x $y]]
      continue
    }
    set registers [ring_tree_gate_registers $inst]
    if {![llength $registers]} {
      error "ring tree: clock gate [$inst getName] drives no register"
    }
    set spread [expr {[dict exists $spreads [$inst getName]] ? [dict get $spreads [$inst getName]] : 0}]
    if {$spread <= $gate_spread} {
      lappend gates [list $iterm $registers [$inst getName]]
      continue
    }
    set parts [ring_tree_split_gate $inst $line $gate_radius $gate_size]
    puts [format "ring tree: %s split into %d for a spread of %.1f ps over %d registers" \
      [$inst getName] [llength $parts] $spread [llength $registers]]
    incr split
    incr copies [expr {[llength $parts] - 1}]
    foreach part $parts {
      lappend gates [concat $part [list [$inst getName]]]
    }
  }
  set clusters [ring_tree_clusters $free $radius $cluster_size]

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
    lassign $gate iterm registers origin
    lassign [ring_tree_loc [$iterm getInst]] x y
    lappend heads [list gate [list $iterm] $x $y $registers $origin]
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
  # point of the ring; a branch is {group head delay_cells registers offset}
  set ::ring_tree_branches {}
  set ::ring_tree_groups {}
  set members_of {}
  set branch_of {}
  set index 0
  set origins {}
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
      set origin [$leaf getName]
    } else {
      lassign $entry kind members x y registers origin s side distance
      set head [lindex $members 0]
    }
    foreach iterm $registers {
      dict set branch_of [[$iterm getInst] getName] $origin
    }
    dict lappend origins $origin [list $index $x $y]
    set step [expr {$distance / $pitch}]
    set group [list $side $step [expr {($distance - $step * $pitch) / $group_span}]]
    dict lappend members_of $group $distance
    lappend ::ring_tree_branches [list $group $head 0 $registers 0]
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
  set register_branches $index

  # memories: each on the delay line of the branch that clocks the most
  # registers feeding its pins, counting the parts of a split gate as one
  # and taking the part nearest the memory, with a buffer of its own at its
  # clock pin, RING_TREE_MEMORY_LEAD ps ahead of that branch. The memories'
  # address pins also take the crossing's readback address, whose registers
  # stand in the west band; a line there would carry the memory's clock
  # across the die
  set row [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach pin $::memory_clock_pins {
    set memory [$pin getInst]
    set votes {}
    foreach name [ring_tree_memory_feeders $memory] {
      if {[dict exists $branch_of $name]} {
        dict incr votes [dict get $branch_of $name]
      }
    }
    if {![dict size $votes]} {
      error "ring tree: no register on the ring tree feeds [$memory getName]"
    }
    lassign [lsort -stride 2 -index 1 -integer -decreasing $votes] origin count
    set box [$pin getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set feeder {}
    foreach part [dict get $origins $origin] {
      lassign $part b x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$feeder eq "" || $distance < $nearest} {
        set feeder $b
        set nearest $distance
      }
    }
    set group [lindex $::ring_tree_branches $feeder 0]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $memory_master] ring_memory_$index]
    set net [odb::dbNet_create $block ring_memory_${index}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation [expr {[$box xMin] - 2 * [[$buffer getMaster] getWidth]}] [expr {$py / $row * $row}]
    $buffer setPlacementStatus PLACED
    lappend ::ring_tree_branches [list $group [$buffer findITerm A] 0 [list $pin] [expr {-$memory_lead}]]
    set feeder_head [lindex $::ring_tree_branches $feeder 1]
    puts [format "ring tree: %s on the line of %s, whose gate clocks %d of its %d feeding registers, %.0f ps ahead of it" \
      [$memory getName] [[$feeder_head getInst] getName] $count [tcl::mathop::+ {*}[dict values $votes]] $memory_lead]
    incr index
  }

  # each branch takes the line through a delay cell of its own at the
  # line's point, so that a branch's wire never loads the line: with the
  # branches' wires on the lines, a cell that several branches tapped ran
  # up to 97 ps, and moving one branch moved the others on its line by as
  # much (clock_plan_2)
  for {set b 0} {$b < $index} {incr b} {
    lassign [lindex $::ring_tree_branches $b] group head
    lassign [dict get $::ring_tree_groups $group] line_input chain gx gy
    set tap [ring_tree_buffer ring_tap_$b $::ring_tree_delay_master $gx $gy $line_input]
    $head disconnect
    $head connect [[$tap findITerm Y] getNet]
    lset ::ring_tree_branches $b 1 [$tap findITerm A]
    set entry [lindex $::ring_tree_branches $b]
    lset ::ring_tree_branches $b [concat [lrange $entry 0 4] [list [[$head getInst] getName]]]
  }
  puts [format "ring tree: trunk of %d repeaters every %.0f um (%d east, %d west of the port), %d branches in %d groups: %d clock gates (%d split into %d more), %d clusters of %d free registers, %d memories" \
    $repeaters [expr {$pitch / double($dbu)}] $reach(1) $reach(-1) $index [dict size $::ring_tree_groups] \
    [llength $gates] $split $copies [llength $clusters] [llength $free] [expr {$index - $register_branches}]]

  # delay buffers, from the arrivals measured on the legalized placement.
  # Each round takes the delay of one cell from the branch's own line, and
  # moves every branch that lies more than half a cell from its target.
  #
  # The first target is the latest branch without delay cells, on a trunk
  # that then carries every branch. Once the branches hang on their lines
  # the trunk is lighter, so while every branch takes at least one cell
  # the target comes down by whole cells and the rounds run again. It stays
  # at or above the tiles' registers less the offset that the top keeps on
  # them, and tiles that run ahead of it get delay buffers of their own.
  set counts [lrepeat $index 0]
  set per_delay 25.0
  set tiles [ring_tree_tile_arrival]
  set tile_term [expr {$tiles + $tile_latency - $tile_lead}]
  set lowered 0
  set seen {}
  for {set round 0} {$round < $rounds} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    set delays [ring_tree_cell_delays]
    if {[dict exists $delays all]} {
      set per_delay [dict get $delays all]
    }
    set arrivals {}
    set weighted 0
    set registers 0
    for {set b 0} {$b < $index} {incr b} {
      set branch_registers [lindex $::ring_tree_branches $b 3]
      set arrival [ring_tree_arrival $branch_registers]
      lappend arrivals $arrival
      if {$b < $register_branches} {
        set weighted [expr {$weighted + $arrival * [llength $branch_registers]}]
        incr registers [llength $branch_registers]
      }
    }
    if {$round == 0} {
      set latest [tcl::mathfunc::max {*}[lrange $arrivals 0 [expr {$register_branches - 1}]]]
      set goal [expr {max($target, $latest, $tile_term)}]
      set b [lsearch -exact -real $arrivals $latest]
      puts [format "ring tree: latest branch without delay buffers %.1f ps (%s, %d registers), tiles' term %.1f ps (clock pins at %.1f ps), first target %.1f ps" \
        $latest [lindex $::ring_tree_branches $b 5] [llength [lindex $::ring_tree_branches $b 3]] $tile_term $tiles $goal]
    }
    set early 0
    set late 0
    set changes {}
    for {set b 0} {$b < $index} {incr b} {
      set group [lindex $::ring_tree_branches $b 0]
      set cell [expr {[dict exists $delays $group] ? [dict get $delays $group] : $per_delay}]
      set error [expr {[lindex $arrivals $b] - $goal - [lindex $::ring_tree_branches $b 4]}]
      set early [expr {min($early, $error)}]
      set late [expr {max($late, $error)}]
      set n [expr {max(0, [lindex $counts $b] + round(-$error / $cell))}]
      dict set seen $b [lindex $counts $b] [expr {abs($error)}]
      if {abs($error) <= $cell / 2 || $n == [lindex $counts $b]} {
        continue
      }
      # a branch that would go back to a count already tried keeps the
      # better of the two, since a count between cells does not exist
      if {[dict exists $seen $b $n] && [dict get $seen $b $n] >= abs($error)} {
        continue
      }
      lappend changes $b $n
    }
    puts [format "ring tree: round %d, target %.1f ps, branches from %+.1f to %+.1f ps of their targets, registers' mean %+.1f ps, %d to change, %.1f ps a delay buffer" \
      $round $goal $early $late [expr {$weighted / $registers - $goal}] [expr {[llength $changes] / 2}] $per_delay]
    if {[llength $changes]} {
      foreach {b n} $changes {
        ring_tree_set_delays $b $n
        lset counts $b $n
      }
      ring_tree_trim_lines
      continue
    }

    # settled: lower the target while every branch keeps a cell
    set fewest [tcl::mathfunc::min {*}[lrange $counts 0 [expr {$register_branches - 1}]]]
    set steps [expr {min($fewest, int(floor(($goal - max($target, $tile_term)) / $per_delay)))}]
    if {$steps < 1} {
      break
    }
    set goal [expr {$goal - $steps * $per_delay}]
    set seen {}
    incr lowered $steps
    for {set b 0} {$b < $index} {incr b} {
      set n [expr {max(0, [lindex $counts $b] - $steps)}]
      ring_tree_set_delays $b $n
      lset counts $b $n
    }
    ring_tree_trim_lines
  }
  if {[llength $changes]} {
    detailed_placement
    puts "ring tree: [expr {[llength $changes] / 2}] branches still outside half a cell after the last round"
  }
  set ::ring_tree_goal $goal
  # a tile trunk buffer adds about 50 ps, so one is kept only where it
  # brings the tiles' term nearer the target
  set tile_delays 0
  while {$tile_term < $goal - $window && $tile_delays < 8} {
    ring_tree_delay_tiles $tile_delays
    estimate_parasitics -placement
    set tiles [ring_tree_tile_arrival]
    set term [expr {$tiles + $tile_latency - $tile_lead}]
    if {abs($term - $goal) >= abs($tile_term - $goal)} {
      ring_tree_undelay_tiles $tile_delays
      estimate_parasitics -placement
      break
    }
    set tile_term $term
    incr tile_delays
  }
  puts [format "ring tree: target %.1f ps, %d cells below the first, tiles' term %.1f ps with %d delay buffers added to their trunk" \
    $goal $lowered $tile_term $tile_delays]
  set total 0
  dict for {group entry} $::ring_tree_groups {
    incr total [llength [lindex $entry 1]]
  }
  puts "ring tree: $total delay buffers in [dict size $::ring_tree_groups] delay lines"

  # the range of the registers' own arrivals
  estimate_parasitics -placement
  set times {}
  for {set b 0} {$b < $register_branches} {incr b} {
    foreach iterm [lindex $::ring_tree_branches $b 3] {
      lappend times [ring_tree_pin_arrival $iterm]
    }
  }
  puts [format "ring tree: %d registers from %.1f to %.1f ps at SS, a range of %.1f ps" [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}
