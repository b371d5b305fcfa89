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
# stubborn tiles pass: -droute_end_iter N runs passes 0 to N, and at 5 the
# fresh route runs its four full passes and its two guides tiles passes.
#
# In lane_route_11 the two violations were a short between net2008 and
# net7842 on one M7 track (x 194.896 um) and a spacing between net7841 and
# a VDD strap (x 119.12 um, on the track next to the 0.544 um strap), each
# the whole 150 um height of the tile row. Over the row M2 to M6 are
# blocked and the route ends on M7, so a net there has no layer to jog on:
# the router can repair such a wire only by moving all of it, which its
# clip-wise passes never do, and routed again along the same guides the
# three nets came back to the same tracks (clean-up 1, the same 2
# violations). A clean-up round therefore keeps the router off the track of
# every such long violation: a temporary obstruction covers the violation's
# box widened by one pitch across the layer, the named nets lose their
# wires and are routed again, and the obstructions are removed after the
# last round. Violations shorter than eco_long_violation (um) are only
# routed again. Clean-up routes end at pass 3 (the guides tiles pass),
# since the first one's stubborn tiles pass (pass 4) grew to 33 GB.
set eco_route_passes 5
set eco_clean_passes 3
set eco_clean_rounds 3
set eco_long_violation 10
# violations of a detailed route report: {count nets boxes}, with boxes a
# list of {layer xmin ymin xmax ymax} in um
proc drc_report_violations {report} {
  set nets {}
  set boxes {}
  set count 0
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" $line]} {
      incr count
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict set nets $name 1
        }
      }
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      lappend boxes [list $layer $x0 $y0 $x1 $y1]
    } elseif {[string match "*bbox*" $line]} {
      error "eco: unparsed line in $report: $line"
    }
  }
  close $handle
  if {[llength $boxes] != $count} {
    error "eco: $report lists $count violations and [llength $boxes] boxes"
  }
  return [list $count [dict keys $nets] $boxes]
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
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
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
    set obstructions {}
    for {set round 1} {$round <= $::eco_clean_rounds} {incr round} {
      lassign [drc_report_violations $report] count names boxes
      if {$count == 0} {
        break
      }
      # tracks of long violations closed for the round's route
      set closed 0
      foreach box $boxes {
        lassign $box name x0 y0 x1 y1
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
          error "eco: the violation report names layer $name, which the technology does not have"
        }
        if {[$layer getType] ne "ROUTING"} {
          continue
        }
        set pitch [expr {[$layer getPitch] / double($dbu)}]
        if {[$layer getDirection] eq "VERTICAL"} {
          set length [expr {$y1 - $y0}]
          set x0 [expr {$x0 - $pitch}]
          set x1 [expr {$x1 + $pitch}]
        } else {
          set length [expr {$x1 - $x0}]
          set y0 [expr {$y0 - $pitch}]
          set y1 [expr {$y1 + $pitch}]
        }
        if {$length < $::eco_long_violation} {
          continue
        }
        lappend obstructions [odb::dbObstruction_create $block $layer \
          [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
          [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
        puts [format "eco: clean-up %d closes %s from x %.3f to %.3f, y %.3f to %.3f um (a %s violation %.1f um long)" \
          $round $name $x0 $x1 $y0 $y1 [expr {[$layer getDirection] eq "VERTICAL" ? "vertical" : "horizontal"}] $length]
        incr closed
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
      puts "eco: clean-up $round: $count violations, $closed long ones closed to the route, $cleared of their nets lose their wires and are routed again"
      if {!$cleared} {
        break
      }
      orfs_detailed_route {*}$args -droute_end_iter $::eco_clean_passes
    }
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    if {[llength $obstructions]} {
      puts "eco: the [llength $obstructions] clean-up obstructions removed"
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
