# register tree trim
# the tree builder balances the free registers' tree against the clock gates
# on its estimates and put a chain of delay buffers at that tree's root; on
# the built tree the free registers were then clocked about 240 ps after the
# gated ones at SS (clk_regs root chain of 7 BUFx8, about 170 ps), which cost
# 140 ps of setup from the engine's reset copies into its clock gates and
# 220 ps of hold on the scan paths from gated into free registers. Delay
# buffers that feed free registers alone are taken out, one at a time, while
# the free registers' mean arrival stays more than half a buffer after the
# gated registers' mean.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
# 1 when a register's clock comes through a clock gate, 0 when from the clk
# port through buffers alone, -1 otherwise (another clock)
proc gated_register {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk" ? 0 : -1}]
    }
    set driver [clock_driver $net]
    if {$driver eq "NULL"} {
      return -1
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return -1
    }
    set net [[$driver findITerm A] getNet]
  }
  return -1
}
proc register_latencies {} {
  set sums {0 0}
  set counts {0 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set kind [gated_register $inst]
    if {$kind < 0} {
      continue
    }
    set name [$inst getName]/CLK
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival eq ""} {
      error "cts: no clock arrival at [$inst getName]/CLK"
    }
    lset sums $kind [expr {[lindex $sums $kind] + $arrival}]
    lset counts $kind [expr {[lindex $counts $kind] + 1}]
  }
  if {[lindex $counts 0] == 0 || [lindex $counts 1] == 0} {
    error "cts: free [lindex $counts 0] and gated [lindex $counts 1] registers found"
  }
  return [list [expr {[lindex $sums 0] / [lindex $counts 0]}] [expr {[lindex $sums 1] / [lindex $counts 1]}]]
}
# delay buffers whose fan-out holds no clock gate, those with the most
# registers below them first
proc free_delay_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set nets [list [[$inst findITerm Y] getNet]]
    set free 1
    set registers 0
    while {$free && [llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match ICG* $master]} {
          set free 0
          break
        }
        if {[string match BUF* $master] || [string match INV* $master]} {
          lappend nets [[[$iterm getInst] findITerm Y] getNet]
        } else {
          incr registers
        }
      }
    }
    if {$free} {
      lappend found [list $inst $registers]
    }
  }
  return [lmap entry [lsort -integer -decreasing -index 1 $found] {lindex $entry 0}]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [register_latencies] free_latency gated_latency
puts [format "cts: free registers at %.1f ps, gated registers at %.1f ps (SS mean)" $free_latency $gated_latency]
set trimmed 0
foreach buffer [free_delay_buffers] {
  if {$free_latency - $gated_latency < 12} {
    break
  }
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  incr trimmed
  estimate_parasitics -placement
  lassign [register_latencies] free_latency gated_latency
}
puts [format "cts: %d delay buffers taken from the free registers' tree, free at %.1f ps, gated at %.1f ps" $trimmed $free_latency $gated_latency]

# memories on the register tree
# each memory is clocked beside the nearest clock buffer whose loads are
# flops alone, so that it sees the capture registers' clock edge
set block [ord::get_db_block]

# a buffer that the clk port reaches through buffers alone, with no clock
# gate on the way, since a memory must see every clock edge
proc ungated {buffer} {
  set net [[$buffer findITerm A] getNet]
  while {![llength [$net getBTerms]]} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match {BUF*} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
}

set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]] || [[$inst findITerm A] getNet] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set flops 0
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {[[[$iterm getInst] getMaster] isSequential]} {
        incr flops
      } else {
        incr others
      }
    }
  }
  if {$flops && !$others && [ungated $inst]} {
    lappend leaves [list $inst $net]
  }
}
if {![llength $leaves]} {
  error "cts: no leaf clock net for the memories"
}
# each memory gets two buffers of its own: one beside that leaf's buffer, on
# the same input net, and one at the memory's clock pin, so that the memory
# is clocked with the leaf's flops and the leaf net carries no long wire
set memory_offset [[[lindex [$block getRows] 0] getSite] getHeight]
set index 0
foreach pin $::memory_clock_pins {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    lassign [[lindex $leaf 0] getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set leaf_buffer [lindex $best 0]
  set wire [odb::dbNet_create $block clk_memory_${index}_wire]
  $wire setSigType CLOCK
  set source [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clk_memory_${index}_source]
  [$source findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$source findITerm Y] connect $wire
  lassign [$leaf_buffer getLocation] bx by
  $source setLocation $bx [expr {$by + $memory_offset}]
  $source setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_memory_$index]
  $net setSigType CLOCK
  set sink [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clk_memory_${index}_sink]
  [$sink findITerm A] connect $wire
  [$sink findITerm Y] connect $net
  $pin connect $net
  $sink setLocation [expr {[$box xMin] - 2 * [[$sink getMaster] getWidth]}] [expr {$y / $memory_offset * $memory_offset}]
  $sink setPlacementStatus PLACED
  puts "cts: [[$pin getInst] getName]/clk from [$source getName] beside [$leaf_buffer getName], [format %.1f [expr {$best_distance / 1000.0}]] um away"
  incr index
}

# tile clock trunk
# a tile's registers are clocked its insertion delay (about 280 ps at the
# slow corner) after its clock pin, so the tiles are fed from the clock port
# ahead of the top's tree (design review finding R14). The trunk is centred
# on the tile row, with one buffer for each half of the row and one at each
# tile pin, so that every tile sees the same buffers and nearly the same
# wire. TILE_TRUNK_DELAY buffers at the port can delay it further.
set port_net [[$block findBTerm clk] getNet]
set port_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tile_y [[[[lindex $::tile_clock_pins 0] getInst] getBBox] yMin]
set trunk_y [expr {[$core yMin] + $row_height}]
set branch_y [expr {$tile_y - 4 * $row_height}]

proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  return $net
}

set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set net [trunk_buffer clk_tile_trunk_driver BUFx16f_ASAP7_75t_L $port_x $trunk_y $port_net]
for {set stage 0} {$stage < $::env(TILE_TRUNK_DELAY)} {incr stage} {
  set net [trunk_buffer clk_tile_trunk_delay_$stage BUFx4_ASAP7_75t_L $port_x [expr {$trunk_y + ($stage + 1) * $row_height}] $net]
}

set tiles {}
foreach pin $::tile_clock_pins {
  set box [$pin getBBox]
  lappend tiles [list [expr {([$box xMin] + [$box xMax]) / 2}] $pin]
}
set tiles [lsort -integer -index 0 $tiles]
if {[llength $tiles] != 8} {
  error "cts: [llength $tiles] tile clock pins, the trunk is built for 8"
}

proc centre {entries} {
  set sum 0
  foreach entry $entries {
    incr sum [lindex $entry 0]
  }
  return [expr {$sum / [llength $entries]}]
}

set root [trunk_buffer clk_tile_trunk_root BUFx16f_ASAP7_75t_L [centre $tiles] $branch_y $net]
foreach half {0 1} {
  set half_tiles [lrange $tiles [expr {4 * $half}] [expr {4 * $half + 3}]]
  set half_net [trunk_buffer clk_tile_trunk_half_$half BUFx12f_ASAP7_75t_L [centre $half_tiles] $branch_y $root]
  foreach entry $half_tiles {
    lassign $entry x pin
    set label [regsub -all {\W+} [[$pin getInst] getName] _]
    set tile_net [trunk_buffer clk_${label}_buffer BUFx12f_ASAP7_75t_L $x [expr {$tile_y - 2 * $row_height}] $half_net]
    $pin connect $tile_net
  }
}

# hold repair budget
# the top's tree spreads its registers' arrivals over about 400 ps, and hold
# repair needs more buffers than the resizer's default share of a fifth of
# the instances
if {![llength [info procs orfs_repair_timing_helper]]} {
  rename repair_timing_helper orfs_repair_timing_helper
  proc repair_timing_helper {args} {
    orfs_repair_timing_helper -max_buffer_percent 60 {*}$args
  }
}

# memory clock pins, set after the tree's leaf buffering in
# flow/common/post_cts.tcl and ahead of its first repair. The port register
# alignment of flow/ffe_lane/port_clocks.tcl is not called: its one run
# (lane_route_7) met its window at the tree stage but stopped at global
# route, so no routed top shows it
source [file join [file dirname [info script]] port_clocks.tcl]
if {![llength [info procs orfs_repair_design_helper]]} {
  rename repair_design_helper orfs_repair_design_helper
  proc repair_design_helper {} {
    unbuffer_memory_clocks
    estimate_parasitics -placement
    orfs_repair_design_helper
  }
}

source [file join [file dirname [info script]] ../common/post_cts.tcl]
