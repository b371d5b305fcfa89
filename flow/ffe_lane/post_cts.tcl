proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
# 1 when a register's clock comes from the clk port through a clock gate, 0
# when through buffers alone, -1 otherwise (another clock). Until the ring
# tree, a gate ended the walk, so that ring_clk's gated registers (about 330,
# clocked near 270 ps at SS) counted among clk's and drew the gated mean
# about 30 ps early
proc gated_register {inst} {
  set gated 0
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk" ? $gated : -1}]
    }
    set driver [clock_driver $net]
    if {$driver eq "NULL"} {
      return -1
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$driver findITerm CLK] getNet]
      continue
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
# the tree above the clock gates and the free registers is rebuilt along the
# ring of bands (flow/ffe_lane/ring_tree.tcl), once the clock gates are
# sized and the gates' leaf nets buffered (flow/common/post_cts.tcl), ahead
# of the first repair. It replaces the trim of the free registers' tree that
# earlier runs made here: the tree builder put a chain of delay buffers at
# the root of that tree, about 240 ps after the gated registers at SS, and
# the trim took them out one at a time
source [file join [file dirname [info script]] ring_tree.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [register_latencies] free_latency gated_latency
puts [format "cts: tree builder's tree: free registers at %.1f ps, gated registers at %.1f ps (SS mean)" $free_latency $gated_latency]

# tile clock trunk
# a tile's registers are clocked its insertion delay (about 280 ps at the
# slow corner) after its clock pin, so the tiles are fed from the clock port
# ahead of the top's tree (design review finding R14). The trunk is centred
# on the tile row, with one buffer for each half of the row and one at each
# tile pin, so that every tile sees the same buffers and nearly the same
# wire. TILE_TRUNK_DELAY buffers at the port can delay it further.
set block [ord::get_db_block]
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
# the tree builder's tree spread the top's registers' arrivals over about
# 400 ps, and hold repair needed more buffers than the resizer's default
# share of a fifth of the instances (4,767 in lane_route_6; 4,344 with the
# ring tree on the placement of lane_route_8, whose arrivals at clk's
# registers then spread from 437 to 518 ps at SS on estimates)
source [file join [file dirname [info script]] hold_repair.tcl]
if {![llength [info procs orfs_repair_timing_helper]]} {
  rename repair_timing_helper orfs_repair_timing_helper
  proc repair_timing_helper {args} {
    report_hold_endpoints "cts: before repair" $::env(HOLD_SLACK_MARGIN)
    repair_with_scan_links [list orfs_repair_timing_helper -max_buffer_percent 60 {*}$args] \
      [list repair_timing -max_buffer_percent 60]
  }
}

# the ring tree, its memories and the scan order, after the clock gates'
# sizing and leaf buffering in flow/common/post_cts.tcl and ahead of its
# first repair; the memories hang on the ring tree's lines, so no leaf
# buffering reaches them
source [file join [file dirname [info script]] scan_order.tcl]
if {![llength [info procs orfs_repair_design_helper]]} {
  rename repair_design_helper orfs_repair_design_helper
  proc repair_design_helper {} {
    build_ring_tree
    order_scan_chains
    estimate_parasitics -placement
    lassign [register_latencies] free_latency gated_latency
    puts [format "cts: ring tree: free registers at %.1f ps, gated registers at %.1f ps (SS mean)" $free_latency $gated_latency]
    orfs_repair_design_helper
  }
}

source [file join [file dirname [info script]] ../common/post_cts.tcl]
