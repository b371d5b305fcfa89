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
      error "route clean-up: unparsed line in $report: $line"
    }
  }
  close $handle
  if {[llength $boxes] != $count} {
    error "route clean-up: $report lists $count violations and [llength $boxes] boxes"
  }
  return [list $count [dict keys $nets] $boxes]
}

# clean-up routes on a routed database
# Each round frees the nets that the report names and every signal net with
# a guide within the window (um) of a violation, and routes them again for
# the given passes with route_command. An incremental route's first pass
# routes only unrouted nets around the rest, so a round that freed only the
# named nets put them back beside the same neighbours (lane_route_16).
# Each round's report is kept as REPORT.ROUND. Returns the violations left.
proc clean_route_violations {report route_command route_args passes rounds window} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # with two limits among the arguments the router keeps the first
  set at [lsearch -exact $route_args -droute_end_iter]
  if {$at >= 0} {
    set route_args [lreplace $route_args $at [expr {$at + 1}]]
  }
  set margin [expr {round($window * $dbu)}]
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [drc_report_violations $report] count names boxes
    if {$count == 0} {
      break
    }
    file copy -force $report $report.$round

    set areas {}
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      lappend areas [list [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
        [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}]]
    }
    set cleared 0
    set neighbours 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
      }
      set hit 0
      foreach guide [$net getGuides] {
        set rect [$guide getBox]
        foreach area $areas {
          lassign $area ax0 ay0 ax1 ay1
          if {[$rect xMin] <= $ax1 && [$rect xMax] >= $ax0 && [$rect yMin] <= $ay1 && [$rect yMax] >= $ay0} {
            set hit 1
            break
          }
        }
        if {$hit} {
          break
        }
      }
      if {$hit} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
        incr neighbours
      }
    }

    # the database keeps the netlist's escaped brackets, which the report
    # may or may not print
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {"\\" ""} $name]]
      }
      if {$net eq "NULL"} {
        error "route clean-up: the violation report names net $name, which is not in the database"
      }
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "route clean-up $round: $count violations, $cleared nets lose their wires and are routed again,\
      $neighbours of them by their guides within $window um"
    if {!$cleared} {
      break
    }
    $route_command {*}$route_args -droute_end_iter $passes
  }
  return [lindex [drc_report_violations $report] 0]
}
