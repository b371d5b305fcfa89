# repair round on a routed database, with margins set by the level's eco.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# the stage runs at a fixed thread count, whatever NUM_CORES the other stages
# get, so that a rerun repeats the recorded database: 4, or the level's
# eco_threads
if {![info exists eco_threads]} {
  set eco_threads 4
}
set_thread_count $eco_threads

# extracted parasitics
# the kit has one extraction set, but each corner reads the SPEF by name: a
# SPEF read once leaves the fast corner's hold off sign-off's. Extraction runs
# in a session of its own (flow/common/eco_extract.tcl), since in this one it
# would drop the router's patches ahead of the detailed route
# the round's start, by which the logs that it writes are told from older ones
set ::eco_started [clock seconds]
set ::eco_extract_script [file join [file dirname [file normalize [info script]]] eco_extract.tcl]
proc extract_corners {database spef} {
  set ::env(ECO_EXTRACT_DB) $database
  set ::env(ECO_EXTRACT_SPEF) $spef
  set log $::env(LOG_DIR)/5_4_eco_extract_[file rootname [file tail $database]].log
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 4 $::eco_extract_script >$log 2>@1
  if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
    error "eco: no SPEF came out of the extraction of $database (see $log)"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc worst_slack {corner side} {
  expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}
}

proc report_eco {title} {
  foreach corner $::env(CORNERS) {
    puts [format "eco %s %s: setup %.1f ps, hold %.1f ps" $title $corner \
      [worst_slack $corner max] [worst_slack $corner min]]
  }
  puts [format "eco %s: %d setup and %d hold endpoints fail, %d slew and %d capacitance pins over" $title \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set report $::env(REPORTS_DIR)/5_4_eco_$title
  report_checks -path_delay max -group_path_count 10 -format end > ${report}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -format end > ${report}_hold.rpt
  report_check_types -max_slew -max_capacitance -violators > ${report}_electrical.rpt
}

# master, location and connections of each cell
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $states
}

proc changed_cells {before after} {
  set changed {}
  dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      lappend changed $name
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      lappend changed $name
    }
  }
  return $changed
}

set spef $::env(OBJECTS_DIR)/5_4_eco.spef
file delete $spef
extract_corners $::env(RESULTS_DIR)/5_route.odb $spef
report_eco before

# repairs start only where sign-off would fail, and then repair to the margin
set failing_setup 0
set failing_hold 0
foreach corner $::env(CORNERS) {
  if {[worst_slack $corner max] < 0} {
    set failing_setup 1
  }
  if {[worst_slack $corner min] < 0} {
    set failing_hold 1
  }
}
set failing_electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]

# the finish stage starts from this stage's database, so a density fill would
# be skipped
if {$::env(USE_FILL)} {
  error "eco: USE_FILL is set, but the finish stage's density fill does not run after the ECO"
}

# a database with nothing failing is kept as it was routed
if {!$failing_setup && !$failing_hold && !$failing_electrical} {
  puts "eco: nothing fails, the routed database is kept as it is"
  file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
} else {
  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  set before [cell_states]

  # repair on the extracted wires; new nets are estimated until routed
  if {$failing_electrical} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -verbose
  }
  if {$failing_setup} {
    repair_timing -setup -setup_margin $eco_setup_margin -verbose
  }
  if {$failing_hold} {
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -verbose
  }

  # legalization
  # unchanged cells are locked, so that only new and resized cells move
  set repaired [changed_cells $before [cell_states]]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $repaired} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # wires of every net whose pins changed or moved
  set after [cell_states]
  set changed [changed_cells $before $after]
  set nets {}
  foreach name $changed {
    foreach states [list $before $after] {
      if {[dict exists $states $name]} {
        foreach {pin net} [lindex [dict get $states $name] 3] {
          dict set nets $net 1
        }
      }
    }
  }
  set block [ord::get_db_block]
  set rerouted 0
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco: [llength $changed] cells changed, $rerouted nets lose their wires, [dict size $nets] nets touched"

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

  set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

  # the router can stop on a pin without an access point (DRT-1231) on a net
  # that was not touched; that net's wires are destroyed too and the route
  # is run once more. The error that reaches Tcl holds only the code, so the
  # pins come from the round's own log, which the flow writes as it runs: a
  # stage's NAME.tmp.log, or NAME.log for a script run by the flow's 'run'
  # target, as the top's round is (lane_route_10 stopped here when only the
  # first was looked for). Logs older than the round are left out.
  if {[catch {detailed_route {*}$route_args} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set logs {}
    foreach log [glob -nocomplain $::env(LOG_DIR)/*.log] {
      if {[file mtime $log] >= $::eco_started} {
        lappend logs $log
      }
    }
    if {![llength $logs]} {
      error "eco: DRT-1231, and no log of this round in $::env(LOG_DIR) names its pins"
    }
    set freed 0
    foreach log $logs {
      set handle [open $log]
      foreach line [split [read $handle] \n] {
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> name]} {
          continue
        }
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL"} {
          error "eco: DRT-1231 names pin $name, which is not in the database"
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr freed
        }
      }
      close $handle
    }
    if {!$freed} {
      error "eco: DRT-1231, and no wire of its pins' nets was left to destroy"
    }
    puts "eco: DRT-1231, $freed nets of pins without access lose their wires, detailed route again"
    detailed_route {*}$route_args
  }

  # antennas, as the route stage repairs them
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
  }

  set drc 0
  set report [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
      incr drc
    }
  }
  close $report
  puts "eco: $drc detailed-route violations"

  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

  set spef $::env(OBJECTS_DIR)/5_4_eco_after.spef
  file delete $spef
  extract_corners $::env(RESULTS_DIR)/6_1_fill.odb $spef
  report_eco after
}
