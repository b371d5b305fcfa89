# hold mend on the round's routed database (sourced at the end of
# flow/ffe_lane/eco.tcl, once the round's database is saved and its wires
# extracted and read)
#
# The round repairs hold with a 15 ps margin, but its new nets are timed on
# estimates, and its fresh route then gives every net new wires. In
# lane_route_12 one endpoint came out of the round at -0.2 ps at FF
# (u_crossing.shadow_setting[104]/SI, straight from the QN of
# u_crossing.cfg_data[11], both SDFHx1 in LVT) while every other one kept
# at least 12.8 ps; sign-off failed on it in both modes.
#
# A buffer in front of such a pin needs its nets routed again. On the saved
# database of lane_route_12 the incremental detailed route of the five nets
# that one buffer touched came to 329 violations in its first pass and 325
# in its second (M1 and M2 spacing about cells' pins that the route had left
# clean), and was stopped: the router's new session no longer finds the pin
# access of the wires it keeps. The mend therefore changes no wire: each
# driver on the failing endpoint's data path, from the endpoint back to its
# launching register, may take the same cell in a slower threshold flavour
# (SLVT to LVT to RVT), whose layout differs only in its threshold implant
# layers, so that every pin and wire stays where it is. A swap stays only if
# the endpoint's hold reaches the target and every setup path through the
# cell keeps the setup room; otherwise the cell goes back.

# endpoints below this hold slack, in ps, at any corner are mended, to at
# least the same figure
set eco_mend_hold_target 3.0
# setup slack, in ps, that every path through a swapped cell keeps at every
# corner
set eco_mend_setup_room 10.0
# more endpoints than this means the round's own repair went wrong
set eco_mend_most 20

# setup mend: the round's setup repair takes no clock gating check as an
# endpoint, so an enable path into a clock gate that misses setup is left
# as it is. In full_build_2 the round read the compute reset's path into
# u_capture.u_result_gate.u_icg/ENA at -6.1 ps at SS before its repairs and
# said that no setup violation was found; after its fresh route the path was
# at -29.7 ps, the only failing endpoint. Endpoints below this setup slack,
# in ps, at any corner are mended, to at least the same figure, by the same
# flavour swaps the other way (R to L to SL), each kept only if every hold
# path through the cell keeps the hold target
set eco_mend_setup_target 10.0

proc eco_mend_ps {time} {
  return [sta::time_sta_ui $time]
}

# worst slack, in ps, of the paths to a pin (min or max), at every corner
proc eco_mend_slack_to {pin side} {
  set worst ""
  foreach end [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [eco_mend_ps [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# worst setup slack, in ps, of the paths through a cell's output pins
proc eco_mend_setup_through {inst} {
  set outputs [get_pins -of_objects $inst -filter "direction==output"]
  set worst ""
  foreach end [find_timing_paths -through $outputs -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set slack [eco_mend_ps [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# the same cell in each slower threshold flavour, slowest last
proc eco_mend_slower {cell} {
  set order {SL L R}
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $cell -> stem flavour]} {
    return {}
  }
  set slower {}
  foreach next [lrange $order [expr {[lsearch -exact $order $flavour] + 1}] end] {
    if {[llength [get_lib_cells -quiet */$stem$next]]} {
      lappend slower $stem$next
    }
  }
  return $slower
}

# the same cell in each faster threshold flavour, fastest last
proc eco_mend_faster {cell} {
  set order {R L SL}
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $cell -> stem flavour]} {
    return {}
  }
  set faster {}
  foreach next [lrange $order [expr {[lsearch -exact $order $flavour] + 1}] end] {
    if {[llength [get_lib_cells -quiet */$stem$next]]} {
      lappend faster $stem$next
    }
  }
  return $faster
}

# worst hold slack, in ps, of the paths through a cell's output pins
proc eco_mend_hold_through {inst} {
  set outputs [get_pins -of_objects $inst -filter "direction==output"]
  set worst ""
  foreach end [find_timing_paths -through $outputs -path_delay min -group_path_count 1 -endpoint_path_count 1] {
    set slack [eco_mend_ps [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# setup endpoints under the target, worst first, by name
proc eco_mend_setup_endpoints {} {
  set found {}
  foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                 -slack_max $::eco_mend_setup_target -sort_by_slack] {
    set name [get_full_name [[$end path] pin]]
    if {$name ni $found} {
      lappend found $name
    }
  }
  return $found
}

# the drivers on an endpoint's worst setup path, from the endpoint back to
# the launching register's output
proc eco_mend_setup_drivers {name} {
  set end [lindex [find_timing_paths -to [get_pins $name] -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
  set drivers {}
  foreach pin [lrange [[$end path] pins] 1 end] {
    set inst [$pin instance]
    if {$inst eq "NULL"} {
      break
    }
    if {[get_property $pin is_register_clock]} {
      break
    }
    if {[$pin is_driver]} {
      lappend drivers [get_full_name $inst]
    }
  }
  return $drivers
}

proc eco_mend_setup {} {
  set endpoints [eco_mend_setup_endpoints]
  puts "eco mend: [llength $endpoints] setup endpoints under $::eco_mend_setup_target ps"
  if {![llength $endpoints]} {
    return 0
  }
  if {[llength $endpoints] > $::eco_mend_most} {
    error "eco mend: [llength $endpoints] setup endpoints under the target, more than the $::eco_mend_most that a mend serves"
  }
  set swapped 0
  foreach name $endpoints {
    set pin [get_pins $name]
    set setup [eco_mend_slack_to $pin max]
    if {$setup >= $::eco_mend_setup_target} {
      continue
    }
    foreach driver [eco_mend_setup_drivers $name] {
      set inst [get_cells $driver]
      set original [get_name [$inst cell]]
      set kept $original
      foreach cell [eco_mend_faster $original] {
        replace_cell $inst [lindex [get_lib_cells */$cell] 0]
        set now [eco_mend_slack_to $pin max]
        set hold [eco_mend_hold_through $inst]
        if {$hold ne "" && $hold < $::eco_mend_hold_target} {
          puts [format "eco mend: %s as %s leaves hold %.1f ps through it, under the %.1f ps target" $driver $cell $hold $::eco_mend_hold_target]
          break
        }
        if {$now <= $setup} {
          break
        }
        set kept $cell
        puts [format "eco mend: %s from %s to %s: %s setup %.1f to %.1f ps, hold through it %s ps" \
          $driver $original $cell $name $setup $now [expr {$hold eq "" ? "unconstrained" : [format %.1f $hold]}]]
        set setup $now
        if {$now >= $::eco_mend_setup_target} {
          break
        }
      }
      if {$kept ne [get_name [$inst cell]]} {
        replace_cell $inst [lindex [get_lib_cells */$kept] 0]
      }
      if {$kept ne $original} {
        incr swapped
      }
      set setup [eco_mend_slack_to $pin max]
      if {$setup >= $::eco_mend_setup_target} {
        break
      }
    }
    if {$setup < $::eco_mend_setup_target} {
      puts [format "eco mend: %s left at setup %.1f ps" $name $setup]
    }
  }
  puts "eco mend: $swapped cells swapped for a faster flavour, no wire changed"
  return $swapped
}

# hold endpoints under the target, worst first, by name
proc eco_mend_endpoints {} {
  set found {}
  foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                 -slack_max $::eco_mend_hold_target -sort_by_slack] {
    set name [get_full_name [[$end path] pin]]
    if {$name ni $found} {
      lappend found $name
    }
  }
  return $found
}

# the drivers on an endpoint's worst hold path, from the endpoint back to
# the launching register's output; the path's pins run from the endpoint
# back to the clock source, and its data part ends at the launching
# register's clock pin
proc eco_mend_drivers {name} {
  set end [lindex [find_timing_paths -to [get_pins $name] -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
  set drivers {}
  foreach pin [lrange [[$end path] pins] 1 end] {
    set inst [$pin instance]
    if {$inst eq "NULL"} {
      break
    }
    if {[get_property $pin is_register_clock]} {
      break
    }
    if {[$pin is_driver]} {
      lappend drivers [get_full_name $inst]
    }
  }
  return $drivers
}

proc eco_mend_hold {{faster 0}} {
  set endpoints [eco_mend_endpoints]
  puts "eco mend: [llength $endpoints] hold endpoints under $::eco_mend_hold_target ps"
  if {![llength $endpoints]} {
    if {$faster} {
      write_db $::env(RESULTS_DIR)/6_1_fill.odb
      write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
      report_eco mended
    }
    return 0
  }
  if {[llength $endpoints] > $::eco_mend_most} {
    error "eco mend: [llength $endpoints] hold endpoints under the target, more than the $::eco_mend_most that a mend serves"
  }
  set swapped 0
  foreach name $endpoints {
    set pin [get_pins $name]
    set hold [eco_mend_slack_to $pin min]
    if {$hold >= $::eco_mend_hold_target} {
      continue
    }
    foreach driver [eco_mend_drivers $name] {
      set inst [get_cells $driver]
      set original [get_name [$inst cell]]
      set kept $original
      foreach cell [eco_mend_slower $original] {
        replace_cell $inst [lindex [get_lib_cells */$cell] 0]
        set now [eco_mend_slack_to $pin min]
        set setup [eco_mend_setup_through $inst]
        if {$setup ne "" && $setup < $::eco_mend_setup_room} {
          puts [format "eco mend: %s as %s leaves setup %.1f ps through it, under the %.1f ps room" $driver $cell $setup $::eco_mend_setup_room]
          break
        }
        set kept $cell
        puts [format "eco mend: %s from %s to %s: %s hold %.1f to %.1f ps, setup through it %s ps" \
          $driver $original $cell $name $hold $now [expr {$setup eq "" ? "unconstrained" : [format %.1f $setup]}]]
        if {$now >= $::eco_mend_hold_target} {
          break
        }
      }
      if {$kept ne [get_name [$inst cell]]} {
        replace_cell $inst [lindex [get_lib_cells */$kept] 0]
      }
      if {$kept ne $original} {
        incr swapped
      }
      set hold [eco_mend_slack_to $pin min]
      if {$hold >= $::eco_mend_hold_target} {
        break
      }
    }
    if {$hold < $::eco_mend_hold_target} {
      puts [format "eco mend: %s left at hold %.1f ps" $name $hold]
    }
  }
  if {$swapped || $faster} {
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  }
  puts "eco mend: $swapped cells swapped for a slower flavour, no wire changed"
  report_eco mended
  return $swapped
}

# slew mend: the round's repairs read the wires from before its fresh route,
# which can leave a net over the kit's slew limit. In lane_route_18 the
# fresh route left net2506 (118 loads behind one BUFx10_ASAP7_75t_L in the
# engine) up to 324.5 ps at SS against 320 ps on 12 of its loads. The
# driver of each net with a load over its limit takes a faster flavour,
# with no wire changed, kept only if every hold path through it keeps the
# hold target
proc eco_mend_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

proc eco_mend_slew {} {
  set over [sta::max_slew_violation_count]
  puts "eco mend: $over pins over their slew limit"
  if {!$over} {
    return 0
  }
  set pins [eco_mend_slew_pins]
  if {![llength $pins]} {
    error "eco mend: $over pins over their slew limit, and none read from report_check_types"
  }
  set drivers {}
  foreach name $pins {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"] {
      lappend drivers [get_full_name [$pin instance]]
    }
  }
  set swapped 0
  foreach driver [lsort -unique $drivers] {
    set inst [get_cells $driver]
    set original [get_name [$inst cell]]
    set kept $original
    foreach cell [eco_mend_faster $original] {
      replace_cell $inst [lindex [get_lib_cells */$cell] 0]
      set hold [eco_mend_hold_through $inst]
      if {$hold ne "" && $hold < $::eco_mend_hold_target} {
        puts [format "eco mend: %s as %s leaves hold %.1f ps through it, under the %.1f ps target" $driver $cell $hold $::eco_mend_hold_target]
        break
      }
      set kept $cell
    }
    if {$kept ne [get_name [$inst cell]]} {
      replace_cell $inst [lindex [get_lib_cells */$kept] 0]
    }
    if {$kept ne $original} {
      incr swapped
      puts "eco mend: $driver from $original to $kept against slew"
    }
  }
  puts "eco mend: $swapped drivers swapped for a faster flavour, no wire changed, [sta::max_slew_violation_count] pins over their slew limit left"
  return $swapped
}

eco_mend_hold [expr {[eco_mend_setup] + [eco_mend_slew]}]
