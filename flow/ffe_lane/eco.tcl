# repair margins
# new cells are placed beside routed nets and their own wires are timed on
# wire-load estimates until the detailed route (EST-0027), so setup is
# repaired with 10 ps in hand and hold with 15 ps; slew is repaired with 30%
# in hand, since at 10% the round on lane_route_4 left 23 of 50 slew pins
# over the limit once routed (eco_3), and capacitance with 10%
set eco_setup_margin 10
set eco_hold_margin 15
set eco_slew_margin 30
set eco_cap_margin 10

# the round routes the die afresh, so it repairs slew and capacitance with
# these margins whenever it runs: in lane_route_18 its repair ran for hold
# alone, and the fresh route left net2506 (118 loads behind a BUFx10 in the
# engine) at 324.5 ps at SS against 320 ps
set eco_repair_design_always 1

# scan_en meets its buffer tree through a buffer of its own (flow/common/eco.tcl)
set eco_port_buffers {scan_en}
set eco_port_buffer_cell BUFx4_ASAP7_75t_R

# the detailed route's first pass covers the whole die, about 25 minutes of
# the 80 that the round took on 4 threads (eco_3). On 12 threads, the fresh
# route below (lane_route_10) kept 2 violations into the router's stubborn
# tiles iterations, where it grew past 43 GB, and was stopped; the route
# stage, on 8, ended at 0 in its fifth pass at under 10 GB, so the top's
# round runs on 8 as well, whatever NUM_CORES is, so that it repeats; on 6
# threads the round of lane_route_16 ended its clean-up routes at 2, 4 and 6
# violations
set eco_threads 8

# M7 over the tiles for the global router (flow/ffe_lane/grt_tiles.tcl)
source [file join [file dirname [info script]] grt_tiles.tcl]

# drivers of nets across the tile row (flow/ffe_lane/row_crossings.tcl)
source [file join [file dirname [info script]] row_crossings.tcl]
if {![llength [info procs orfs_detailed_placement]]} {
  rename detailed_placement orfs_detailed_placement
  proc detailed_placement {args} {
    orfs_detailed_placement {*}$args
    set changed [drive_row_crossings]
    if {[llength $changed]} {
      foreach inst $changed {
        $inst setPlacementStatus PLACED
      }
      orfs_detailed_placement {*}$args
    }
  }
}

# nets across the tile row are held from the round's repairs
# (lane_route_11: the repair's buffers on them made new crossing nets,
# which the route could not place clean); their drivers are swapped for
# BUFx16f all the same (row_crossings, in detailed_placement above). Two
# of them stay over the slew limit so (lane_route_11: net2016 and net2006,
# 0.3595 and 0.333 ns at SS), from their M2 to M4 runs to and from the
# channel where they cross.
proc with_row_crossings_held {command args} {
  set held {}
  foreach crossing [row_crossing_nets] {
    set net [lindex $crossing 0]
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  puts "eco: [llength $held] nets across the tile row held from $command"
  set code [catch {uplevel 1 [list $command {*}$args]} result options]
  foreach net $held {
    $net setDoNotTouch 0
  }
  return -options $options $result
}
foreach command {repair_design repair_timing} {
  if {![llength [info procs orfs_$command]]} {
    rename $command orfs_$command
    proc $command {args} "with_row_crossings_held orfs_$command {*}\$args"
  }
}

# scan links within a leaf net to their own margin (flow/ffe_lane/hold_repair.tcl)
source [file join [file dirname [info script]] hold_repair.tcl]
if {![llength [info procs eco_repair_timing]]} {
  rename repair_timing eco_repair_timing
  proc repair_timing {args} {
    if {"-hold" ni $args} {
      return [eco_repair_timing {*}$args]
    }
    repair_with_scan_links [list eco_repair_timing {*}$args] [list eco_repair_timing]
  }
}

# a fresh detailed route
# The incremental route of lane_route_10's round stopped twice on a flop's
# pin without an access point (DRT-1231), on nets that the round had not
# touched: u_capture.error_capture[21]/D (on 6 threads, and again on 12),
# then u_feeder.sample_sign[2]/D in the route that followed once the first
# pin's net had lost its wires. The route stage's full route of the same
# floorplan met none, so the top's round destroys every routed wire before
# its first detailed route and routes the die again along the guides that
# its incremental global route left.
#
# That fresh route came to 2 violations on M7 (a short and a spacing) in
# its fourth pass and kept them into the router's stubborn tiles
# iterations, where it grew past 40 GB on 8 and on 12 threads and was
# stopped (lane_route_10). The fresh route therefore ends before the
# stubborn tiles pass: -droute_end_iter N runs passes 0 to N, and at 5 the
# fresh route runs its four full passes and its two guides tiles passes.
#
# In lane_route_11 the two violations were a short between net2008 and
# net7842 on one M7 track (x 194.896 um) and a spacing between net7841 and
# a VDD strap (x 119.12 um, on the track next to the 0.544 um strap), each
# the whole 150 um height of the tile row. Over the row M2 to M6 are
# blocked and the route ends on M7, so a net there has no layer to jog on,
# and the router, which repairs a clip at a time, cannot move such a wire
# as a whole. Routed again along the same guides, the three nets came back
# to the same tracks (the first clean-up round), and again with temporary
# M7 obstructions over those tracks, which the router of the same session
# did not see (the second round's report names no obstruction on M7).
# net7841 and net7842 were new: the round's repair_design, with its 30%
# slew margin, had buffered nets across the row, and the global route gave
# the new nets tracks beside the old ones. The crossing nets are therefore
# held from the round's repairs (below), as the global route stage holds
# them, so that they keep the guides with which the route stage routed them
# clean. Clean-up rounds stay for other violations. In
# lane_power_trial_1 the fresh route left 1 violation and its one clean-up
# round 2 (M3 spacing between a signal net and a VSS strap at the west
# edge), which sign-off's routing check failed on; up to three rounds now
# run while violations remain, each about 8 minutes.
#
# In lane_route_16 and lane_route_17 each clean-up route freed only the two
# nets that the report named; the router's first pass of an incremental
# route routes only unrouted nets around the rest, and each round ended
# with two violations more than it began. A clean-up round therefore frees
# every net whose guides come within 1 um of a violation as well
# (flow/common/route_cleanup.tcl), and runs five passes, in which the
# router may move the nets beside them; the stubborn tiles passes among
# them grew to 33 GB in lane_route_11, so the round's memory is watched.
set eco_route_passes 5
set eco_clean_passes 5
set eco_clean_rounds 3
set eco_clean_window 1.0
source [file join [file dirname [info script]] .. common route_cleanup.tcl]
if {![llength [info procs orfs_detailed_route]]} {
  rename detailed_route orfs_detailed_route
  proc detailed_route {args} {
    if {[info exists ::eco_fresh_route]} {
      orfs_detailed_route {*}$args
      return
    }
    set ::eco_fresh_route 1
    set block [ord::get_db_block]
    set freed 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
    puts "eco: the wires of all $freed routed nets destroyed, the die is routed again along the guides"
    set report [lindex $args [expr {[lsearch -exact $args -output_drc] + 1}]]
    if {[lsearch -exact $args -output_drc] < 0} {
      error "eco: the round's detailed route writes no violation report"
    }
    # the flow's own limit (DETAILED_ROUTE_END_ITERATION, 64 unless set)
    # is among the arguments and gives way to the round's: with both left
    # in, the router kept the first, and in lane_route_11 it went on into
    # its stubborn tiles pass and past 36 GB again
    set at [lsearch -exact $args -droute_end_iter]
    if {$at >= 0} {
      set args [lreplace $args $at [expr {$at + 1}]]
    }
    puts "eco: the fresh route ends after pass $::eco_route_passes, its clean-up routes after pass $::eco_clean_passes"
    orfs_detailed_route {*}$args -droute_end_iter $::eco_route_passes
    clean_route_violations $report orfs_detailed_route $args $::eco_clean_passes $::eco_clean_rounds $::eco_clean_window
  }
}

# port budgets on the routed tree
# the constraints time each port from the register clocked nearest the mean
# arrival, and the saved SDC keeps the register chosen at the tree stage;
# on the routed top of lane_route_9 the round read hold at FF as +1.5 ps
# where sign-off, which chooses again, read -7.9 ps (96 ADC input paths), so
# the committed SDC is read again once the last corner's parasitics are in,
# with scan_en freed as after the tree (flow/common/post_cts.tcl)
if {![llength [info procs orfs_read_spef]]} {
  rename read_spef orfs_read_spef
  proc read_spef {args} {
    orfs_read_spef {*}$args
    if {[lsearch -exact $args [lindex $::env(CORNERS) end]] >= 0} {
      set ::clock_tree_built 1
      read_sdc $::env(PROJECT_SDC)
      set_propagated_clock [all_clocks]
      unset_case_analysis [get_ports scan_en]
      set_false_path -setup -from [get_ports scan_en]
      puts "eco: $::env(PROJECT_SDC) read again on the extracted parasitics"
    }
  }
}

source [file join [file dirname [info script]] .. common eco.tcl]

# hold mend on the round's routed and extracted database
source [file join [file dirname [info script]] eco_mend.tcl]
