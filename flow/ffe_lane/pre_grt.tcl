# global route of the top
# clock nets already take M4 to M7 from the platform's FASTROUTE_TCL, read
# at the floorplan. The full route of this stage ends without overflow, but
# the incremental routes after its repairs ended with overflow twice: in
# lane_route_5 it stopped the stage (GRT-0116), and in lane_route_7, after
# the port clock alignment, the router spent over ten minutes taking the
# non-default rule off one feeder clock net after another (GRT-0232, then
# GRT-0273). The stage therefore allows the incremental routes some
# overflow, reports it (congestion_post_repair_*.rpt), and leaves it to the
# detailed router, whose violations the route stage reports.
set ::env(GLOBAL_ROUTE_ARGS) "$::env(GLOBAL_ROUTE_ARGS) -allow_congestion"

# M7 over the tiles for the global router (flow/ffe_lane/grt_tiles.tcl)
source [file join [file dirname [info script]] grt_tiles.tcl]

# routing blockage over the tile row
# the tiles' abstracts obstruct M1 to M6, so the top's nets between the
# south and north bands crossed the row on M3 in the channels between the
# tiles: about 160 um of M3, whose far ends stayed over the slew limit with
# 16x drivers (lane_route_9: 4 pins, worst 0.454 ns at SS). M2 to M6 are
# blocked over the whole row, channels included, so that such nets cross
# on M7, which has the lowest resistance of the signal layers (a global
# route trial put the four on M7, about 152 um each, lane_grt_3). The
# blockage stops half a micron inside the tiles' south and north edges,
# where their M5 pins are reached from the bands.
proc block_tile_row {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set inset [expr {[$block getDefUnits] / 2}]
  set x0 {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ffe_tile"} {
      continue
    }
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] x0 x1 y0 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    if {[$box yMin] != $y0 || [$box yMax] != $y1} {
      error "tile [$inst getName] is off the row"
    }
  }
  if {$x0 eq ""} {
    error "no ffe_tile instance to block over"
  }
  foreach name {M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $name] \
      $x0 [expr {$y0 + $inset}] $x1 [expr {$y1 - $inset}]
  }
  puts [format "pre_grt: M2 to M6 blocked over the tile row, x %.3f to %.3f um, y %.3f to %.3f um" \
    [expr {$x0 / double([$block getDefUnits])}] [expr {$x1 / double([$block getDefUnits])}] \
    [expr {($y0 + $inset) / double([$block getDefUnits])}] [expr {($y1 - $inset) / double([$block getDefUnits])}]]
}
block_tile_row

# nets across the tile row
# On the first route with the blockage, repair on the global routes' estimate
# buffered four such nets on their way over the row, and legalization moved
# one of those buffers 115 um into the west band, where its net then ran
# 130 um on M3 and 115 um on M2 (0.538 ns of slew at SS). Their drivers are
# made 16x here, before the route, and the nets are held from the stage's
# repairs, since a buffer over the row has no row to stand in; M7 carries
# 160 um within the limit behind such a driver (about 25 ps of wire delay on
# the platform's M7 resistance and capacitance). The ECO stage repairs them
# on extracted wires, where they are free again.
source [file join [file dirname [info script]] row_crossings.tcl]
proc drive_and_hold_row_crossings {} {
  set changed [drive_row_crossings]
  if {[llength $changed]} {
    set_placement_padding -global \
      -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
      -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    detailed_placement
    check_placement
  }
  set ::row_crossings_held {}
  foreach crossing [row_crossing_nets] {
    set net [lindex $crossing 0]
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend ::row_crossings_held $net
    }
  }
  puts "pre_grt: [llength $::row_crossings_held] nets across the tile row held from the stage's repairs"
}
drive_and_hold_row_crossings
source [file join [file dirname [info script]] hold_repair.tcl]
if {![llength [info procs orfs_repair_timing_helper]]} {
  rename repair_timing_helper orfs_repair_timing_helper
  proc repair_timing_helper {args} {
    report_hold_endpoints "grt: before repair" $::env(HOLD_SLACK_MARGIN)
    repair_with_scan_links [list orfs_repair_timing_helper {*}$args] [list repair_timing]
    foreach net $::row_crossings_held {
      $net setDoNotTouch 0
    }
    puts "pre_grt: [llength $::row_crossings_held] nets across the tile row free again"
    set ::row_crossings_held {}
  }
}
