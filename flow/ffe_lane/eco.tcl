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

# the detailed route's first pass covers the whole die, about 25 minutes of
# the 80 that the round took on 4 threads (eco_3). On 12 threads, the fresh
# route below (lane_route_10) kept 2 violations into the router's stubborn
# tiles iterations, where it grew past 43 GB, and was stopped; the route
# stage, on 8, ended at 0 in its fifth pass at under 10 GB, so the top's
# round runs on 8 as well
set eco_threads 8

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
# stubborn tiles pass (eco_route_passes: passes 0 to 3 are the full ones,
# 4 and 5 the guides tiles passes, 6 the stubborn tiles pass), and the nets
# that its violations name lose
# their wires and are routed again, up to eco_clean_rounds times; what is
# left after that is counted in the round's report as before. Later routes
# of the round (a pin without access, antennas) stay as they are.
set eco_route_passes 5
set eco_clean_rounds 3
proc drc_report_nets {report} {
  set nets {}
  set count 0
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict set nets $name 1
        }
      }
    }
  }
  close $handle
  return [list $count [dict keys $nets]]
}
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
    set passes [list -droute_end_iter $::eco_route_passes]
    puts "eco: the fresh route and its clean-up routes end after pass [expr {$::eco_route_passes - 1}] (-droute_end_iter $::eco_route_passes)"
    orfs_detailed_route {*}$args {*}$passes
    for {set round 1} {$round <= $::eco_clean_rounds} {incr round} {
      lassign [drc_report_nets $report] count names
      if {$count == 0} {
        return
      }
      set cleared 0
      foreach name $names {
        # the database keeps the netlist's escaped brackets, which the
        # report may or may not print
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {"\\" ""} $name]]
        }
        if {$net eq "NULL"} {
          error "eco: the violation report names net $name, which is not in the database"
        }
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
      puts "eco: clean-up $round: $count violations, $cleared of their nets lose their wires and are routed again"
      if {!$cleared} {
        return
      }
      orfs_detailed_route {*}$args {*}$passes
    }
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
      set_false_path -from [get_ports scan_en]
      puts "eco: $::env(PROJECT_SDC) read again on the extracted parasitics"
    }
  }
}

source [file join [file dirname [info script]] .. common eco.tcl]
