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

# input ports that the level names must meet a buffer alone: buffer_ports
# skips an input under case analysis, such as scan_en, which the shift
# mode times
if {![info exists eco_port_buffers]} {
  set eco_port_buffers {}
}
set unbuffered {}
foreach name $eco_port_buffers {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend unbuffered $name
      break
    }
  }
}
if {[llength $unbuffered]} {
  puts "eco: ports that meet logic with no buffer between: $unbuffered"
  set failing_electrical 1
}

# a level whose round routes every net afresh repairs slew and capacitance
# on every round, with its margins, since every wire changes
if {![info exists eco_repair_design_always]} {
  set eco_repair_design_always 0
}

# the finish stage starts from this stage's database, so a density fill would
# be skipped
if {$::env(USE_FILL)} {
  error "eco: USE_FILL is set, but the finish stage's density fill does not run after the ECO"
}

# violations that the route stage left
source [file join [file dirname [file normalize [info script]]] route_cleanup.tcl]
foreach {name value} {eco_clean_passes 5 eco_clean_rounds 3 eco_clean_window 1.0} {
  if {![info exists $name]} {
    set $name $value
  }
}
set route_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $route_report]} {
  error "eco: no violation report of the route stage ($route_report)"
}
set route_violations [lindex [drc_report_violations $route_report] 0]
puts "eco: the route stage left $route_violations detailed-route violations"

proc eco_route_args {} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  return $route_args
}

# a database with nothing failing is kept as it was routed
if {!$failing_setup && !$failing_hold && !$failing_electrical && !$route_violations} {
  puts "eco: nothing fails, the routed database is kept as it is"
  file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
} elseif {!$failing_setup && !$failing_hold && !$failing_electrical} {
  # timing holds, so only the nets at the violations are routed again, with
  # the cells and the other wires left as they are
  file copy -force $route_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  set route_command [expr {[llength [info procs orfs_detailed_route]] ? "orfs_detailed_route" : "detailed_route"}]
  set drc [clean_route_violations $::env(REPORTS_DIR)/5_4_eco_drc.rpt $route_command [eco_route_args] \
    $eco_clean_passes $eco_clean_rounds $eco_clean_window]
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
  }
  puts "eco: $drc detailed-route violations"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

  set spef $::env(OBJECTS_DIR)/5_4_eco_after.spef
  file delete $spef
  extract_corners $::env(RESULTS_DIR)/6_1_fill.odb $spef
  report_eco after
} else {
  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  set before [cell_states]

  # port buffers, each at its port
  foreach name $unbuffered {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [$bterm getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $eco_port_buffer_cell -net [[$bterm getNet] getName] -location [list $x $y] \
      -buffer_name ${name}_port_buffer -net_name ${name}_port_load
    puts "eco: $eco_port_buffer_cell inserted after port $name"
  }

  # repair on the extracted wires; new nets are estimated until routed
  if {$failing_electrical || $eco_repair_design_always} {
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

  set route_args [eco_route_args]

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

  # a level that wraps detailed_route runs its own clean-up routes
  if {![llength [info procs orfs_detailed_route]]} {
    clean_route_violations $::env(REPORTS_DIR)/5_4_eco_drc.rpt detailed_route $route_args \
      $eco_clean_passes $eco_clean_rounds $eco_clean_window
  }
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
  }
  set drc [lindex [drc_report_violations $::env(REPORTS_DIR)/5_4_eco_drc.rpt] 0]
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

# threshold flavours
# A level that sets eco_threshold_room gives each cell with setup room the
# same cell in a slower threshold flavour, whose layout differs only in its
# threshold implant layers, so no pin or wire moves and the extracted wires
# stay valid. A swap stays only if every path through the cell keeps the room
# at every corner, the drivers of its inputs keep their setup and hold, and no
# pin comes over 90% of the kit's 320 ps slew limit. Cells on clock nets, the
# cells that the level's ports reach and the flops beside the port budgets'
# reference register are left as they are, so the clock tree and the timing
# views that the level above reads do not change.
if {[info exists eco_threshold_room]} {
  set ::eco_threshold_room $eco_threshold_room
  if {![info exists eco_threshold_sequential]} {
    set eco_threshold_sequential 0
  }
  set ::eco_threshold_slew [expr {0.9 * 320.0}]

  proc eco_threshold_worst {side} {
    set worst ""
    foreach corner $::env(CORNERS) {
      set slack [worst_slack $corner $side]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    return $worst
  }

  # slower flavours of a cell, slowest first
  proc eco_threshold_slower {cell} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $cell -> stem flavour]} {
      return {}
    }
    set slower {}
    foreach next [expr {$flavour eq "SL" ? {R L} : {R}}] {
      if {[llength [get_lib_cells -quiet */$stem$next]]} {
        lappend slower $stem$next
      }
    }
    return $slower
  }

  proc eco_threshold_slack {pin side} {
    set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack eq "" || $slack eq "INF"} {
      return 1e9
    }
    return $slack
  }

  # pins whose slack a swap may not take below min(before, floor), with the
  # slack before: every pin of the cell and the outputs that drive its inputs
  proc eco_threshold_watched {inst} {
    set watched {}
    foreach pin [get_pins -of_objects $inst] {
      lappend watched [list $pin [eco_threshold_slack $pin max] [eco_threshold_slack $pin min]]
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      foreach net [get_nets -quiet -of_objects $pin] {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
          lappend watched [list $driver [eco_threshold_slack $driver max] [eco_threshold_slack $driver min]]
        }
      }
    }
    return $watched
  }

  proc eco_threshold_kept {watched hold_floor} {
    foreach entry $watched {
      lassign $entry pin setup hold
      if {[eco_threshold_slack $pin max] < min($setup, $::eco_threshold_room)} {
        return 0
      }
      if {[eco_threshold_slack $pin min] < min($hold, $hold_floor)} {
        return 0
      }
    }
    return 1
  }

  # the cell's own pins and the loads of its outputs, with their slew before
  proc eco_threshold_slews {inst} {
    set pins [get_pins -of_objects $inst]
    foreach out [get_pins -of_objects $inst -filter "direction==output"] {
      foreach net [get_nets -quiet -of_objects $out] {
        lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction==input"]
      }
    }
    set slews {}
    foreach pin $pins {
      set slew [get_property $pin slew_max]
      lappend slews [list $pin [expr {$slew eq "" ? 0 : $slew}]]
    }
    return $slews
  }

  proc eco_threshold_slews_kept {slews} {
    foreach entry $slews {
      lassign $entry pin before
      set now [get_property $pin slew_max]
      if {$now ne "" && $now > max($::eco_threshold_slew, $before) + 0.01} {
        return 0
      }
    }
    return 1
  }

  # candidates, most setup slack first and by name among equals
  # scan_en reaches every flop, and its setup is timed at the shift clock alone
  set functional_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} {
      lappend functional_inputs $port
    }
  }
  set port_cells [dict create]
  foreach inst [concat [get_fanin -to [all_outputs] -only_cells -flat] \
                  [get_fanout -from $functional_inputs -only_cells -flat]] {
    dict set port_cells [get_full_name $inst] 1
  }
  # the port budgets count from a reference register's clock pin, whose
  # arrival moves with the clock pin loads of the flops that share its net
  set handle [open $::env(RESULTS_DIR)/5_route.sdc]
  set budgets [read $handle]
  close $handle
  foreach {match pin} [regexp -all -inline {reference_pin \[get_pins \{([^\}]+)\}\]} $budgets] {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $pin]]] {
      if {[$load instance] ne "NULL"} {
        dict set port_cells [get_full_name [$load instance]] 1
      }
    }
  }

  set candidates {}
  set left [dict create clock 0 ports 0 "no room" 0]
  foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {![llength [eco_threshold_slower $cell]]} {
      continue
    }
    set sequential [regexp {^(DFF|SDF)} $cell]
    if {[regexp {^(ICG|DHL|DLL|TAPCELL|FILLER|DECAP)} $cell] || ($sequential && !$eco_threshold_sequential)} {
      continue
    }
    set name [get_full_name $inst]
    if {[dict exists $port_cells $name]} {
      dict incr left ports
      continue
    }
    set db [sta::sta_to_db_inst $inst]
    if {[$db isDoNotTouch]} {
      continue
    }
    set clocked 0
    foreach iterm [$db getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && !($sequential && [[$iterm getMTerm] getName] eq "CLK")} {
        set clocked 1
      }
    }
    if {$clocked} {
      dict incr left clock
      continue
    }
    set slack 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
      set slack [expr {min($slack, [eco_threshold_slack $pin max])}]
    }
    if {$sequential} {
      foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
        if {![get_property $pin is_register_clock]} {
          set slack [expr {min($slack, [eco_threshold_slack $pin max])}]
        }
      }
    }
    if {$slack < $eco_threshold_room} {
      dict incr left "no room"
      continue
    }
    lappend candidates [list $slack $name]
  }
  set candidates [lsort -real -decreasing -index 0 [lsort -index 1 $candidates]]

  puts "eco threshold: [llength $candidates] cells with room; left as they are: [join [lmap {key value} $left {string cat $value " " $key}] {, }]"

  report_eco threshold_before
  set hold_floor [expr {[eco_threshold_worst min] + $eco_hold_margin}]
  set setup_before [eco_threshold_worst max]
  set hold_before [eco_threshold_worst min]
  set slew_before [sta::max_slew_violation_count]
  set cap_before [sta::max_capacitance_violation_count]
  report_power -corner [lindex $::env(CORNERS) 0]

  set swapped [dict create]
  set originals [dict create]
  set started [clock seconds]
  foreach entry $candidates {
    set inst [get_cells [lindex $entry 1]]
    set original [get_property $inst ref_name]
    set watched [eco_threshold_watched $inst]
    set slews [eco_threshold_slews $inst]
    set kept $original
    foreach cell [eco_threshold_slower $original] {
      replace_cell $inst [lindex [get_lib_cells */$cell] 0]
      if {[eco_threshold_kept $watched $hold_floor] && [eco_threshold_slews_kept $slews]} {
        set kept $cell
        break
      }
    }
    if {$kept ne [get_property $inst ref_name]} {
      replace_cell $inst [lindex [get_lib_cells */$kept] 0]
    }
    if {$kept ne $original} {
      set kind [expr {[regexp {^(DFF|SDF)} $original] ? "flop " : ""}]
      dict incr swapped $kind[regsub {^.*_ASAP7_75t_} $original {}]_to_[regsub {^.*_ASAP7_75t_} $kept {}]
      dict set originals [get_full_name $inst] $original
    }
  }

  # every arrival found again, since the checks above read the incremental
  # timer, which can be off by a picosecond; a path that then lies under its
  # bound gets back the flavours of the swapped cells on it and on its nets
  set setup_bound [expr {min($setup_before, $eco_threshold_room) - 0.01}]
  set hold_bound [expr {$hold_before - 0.01}]
  set reverted 0
  for {set round 0} {$round < 5} {incr round} {
    sta::delays_invalid
    # each search frees the paths of the one before, so each is read at once
    set names {}
    foreach {side bound} [list max $setup_bound min $hold_bound] {
      foreach end [find_timing_paths -path_delay $side -group_path_count 200 -endpoint_path_count 1 -slack_max $bound] {
        foreach pin [[$end path] pins] {
          set net [get_nets -quiet -of_objects $pin]
          foreach other [concat $pin [get_pins -quiet -of_objects $net]] {
            set inst [$other instance]
            if {$inst eq "NULL"} {
              continue
            }
            lappend names [get_full_name $inst]
            # a flop's flavour sets its clock pin's load, and with it the
            # clock arrival at the registers that share its clock net
            foreach clock [get_pins -of_objects $inst] {
              if {![get_property $clock is_register_clock]} {
                continue
              }
              foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $clock]] {
                if {[$load instance] ne "NULL"} {
                  lappend names [get_full_name [$load instance]]
                }
              }
            }
          }
        }
      }
    }
    set count 0
    foreach name [lsort -unique $names] {
      if {[dict exists $originals $name]} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $originals $name]] 0]
        dict unset originals $name
        incr count
      }
    }
    if {!$count} {
      break
    }
    incr reverted $count
  }
  puts [format "eco threshold: %d cells tried in %d s, swapped: %s; %d given back on the full update, %d kept" \
    [llength $candidates] [expr {[clock seconds] - $started}] \
    [join [lmap {key value} $swapped {string cat $key " " $value}] {, }] $reverted [dict size $originals]]
  report_eco threshold_after
  report_power -corner [lindex $::env(CORNERS) 0]
  if {[eco_threshold_worst max] < $setup_bound} {
    error "eco threshold: the worst setup slack fell from $setup_before to [eco_threshold_worst max] ps"
  }
  if {[eco_threshold_worst min] < $hold_bound} {
    error "eco threshold: the worst hold slack fell from $hold_before to [eco_threshold_worst min] ps"
  }
  if {[sta::max_slew_violation_count] > $slew_before || [sta::max_capacitance_violation_count] > $cap_before} {
    error "eco threshold: the swaps brought pins over their slew or capacitance limit"
  }

  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
}
