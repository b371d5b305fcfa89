# Flat timing of ffe_lane linked through every ffe_tile instance, in OpenSTA,
# for one mode and one corner a session. scripts/flat_timing.sh sets the
# inputs and runs it from the repository root.

foreach name {FLAT_MODE FLAT_CORNER FLAT_LIBERTY FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TOP_SPEF FLAT_TILE_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach name {FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TOP_SPEF FLAT_TILE_SPEF} {
  if {![file isfile $::env($name)]} {
    error "$name: no file $::env($name)"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set session "$mode/$corner"
set start [clock seconds]
set misses {}

proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

proc elapsed {} {
  return "[expr {[clock seconds] - $::start}] s"
}

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

# libraries: the corner's standard cells, and the SRAM's typical view, so
# that every SRAM arc is an estimate
foreach file $::env(FLAT_LIBERTY) {
  if {![file isfile $file]} {
    error "no Liberty file $file"
  }
  read_liberty $file
}

# netlists
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
link_design ffe_lane

# tap, fill and decap cells have no Liberty and stay black boxes; any other
# cell without one fails
set unlinked {}
foreach inst [sta::network_leaf_instances] {
  set cell [get_name [$inst cell]]
  if {[[$inst cell] liberty_cell] eq "NULL" && ![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    lappend unlinked "[get_full_name $inst] ($cell)"
  }
}
if {[llength $unlinked]} {
  lappend misses "[llength $unlinked] instances without a Liberty cell, first [lrange $unlinked 0 4]"
}

set tiles {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "ffe_tile"} {
    lappend tiles [get_full_name $cell]
  }
}
set tiles [lsort -dictionary $tiles]
if {![llength $tiles]} {
  error "ffe_lane holds no ffe_tile instance"
}
set srams [get_cells -filter "ref_name == fakeram7_256x32" *]
puts "flat $session: [sta::network_leaf_instance_count] cells, [llength $tiles] tiles, [llength $srams] SRAMs ([elapsed])"

# parasitics: the top's own, and the tile's once for every instance
set skipped [expr {[info exists ::env(FLAT_SKIP_SPEF)] ? $::env(FLAT_SKIP_SPEF) : ""}]
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  if {$tile in $skipped} {
    puts "flat $session: SPEF of $tile left out"
    continue
  }
  read_spef -path $tile $::env(FLAT_TILE_SPEF)
}
# a driver whose output has no load, such as a tree's dummy load, has no
# parasitics to read and is left out
proc loads {pin} {
  set count 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin && [$other is_load]} {
      incr count
    }
  }
  $iterator finish
  return $count
}

set annotation [captured {report_parasitic_annotation -report_unannotated}]
set kind ""
set counts {}
set unloaded 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    dict set counts $kind 0
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $kind eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  if {$pin eq ""} {
    lappend misses "unannotated driver $name not found"
    continue
  }
  if {$kind eq "unannotated" && [loads $pin] == 0} {
    incr unloaded
    continue
  }
  dict incr counts $kind
}
foreach kind {unannotated {partially unannotated}} {
  if {![dict exists $counts $kind]} {
    lappend misses "no count of $kind drivers in report_parasitic_annotation"
  } elseif {[dict get $counts $kind] > 0} {
    lappend misses "[dict get $counts $kind] $kind drivers"
  }
}
if {[dict size $counts] == 2} {
  puts "flat $session: parasitics [dict get $counts unannotated] unannotated and\
    [dict get $counts {partially unannotated}] partially unannotated drivers, $unloaded unloaded drivers left out ([elapsed])"
}

# constraints: the committed SDC with the tree built, so that port delays
# count from the registers' mean clock arrival
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc constraints/ffe_lane.sdc
set_propagated_clock [all_clocks]

# tile chain inputs in func mode
# the top's constraints take the tiles' chain inputs out of func-mode setup
# with -to at the tile's scan pins, which are endpoints only in the tile's
# timing model. Flat, those paths run through the pins to the chains' first
# flops, so the same exception is set again with the pins as -through points.
if {$mode ne "shift"} {
  set chain_inputs [get_ports [lrange $clk_chains_in 0 15]]
  set tile_scan_pins [get_pins u_tile_*/scan_in*]
  if {[llength $tile_scan_pins] != 2 * [llength $tiles]} {
    lappend misses "[llength $tile_scan_pins] tile scan input pins for [llength $tiles] tiles"
  }
  set_false_path -setup -from $chain_inputs -through $tile_scan_pins
  puts "flat $session: func-mode setup false from [llength $chain_inputs] chain inputs through [llength $tile_scan_pins] tile scan pins"
}

# added uncertainty for the failing case
if {[info exists ::env(FLAT_EXTRA_UNCERTAINTY)] && $::env(FLAT_EXTRA_UNCERTAINTY) ne ""} {
  set extra $::env(FLAT_EXTRA_UNCERTAINTY)
  set_clock_uncertainty -setup [expr {30 + $extra}] [all_clocks]
  set_clock_uncertainty -hold [expr {8 + $extra}] [all_clocks]
  puts "flat $session: $extra ps added to the setup and hold uncertainty"
}

# register groups; the SRAMs count as registers in OpenSTA and are kept
# apart
set tile_registers {}
set top_registers {}
foreach inst [all_registers -cells] {
  set name [get_full_name $inst]
  if {[get_property $inst ref_name] eq "fakeram7_256x32"} {
    continue
  }
  if {[regexp {^(u_tile_\d+)/} $name -> tile] && $tile in $tiles} {
    lappend tile_registers $inst
  } else {
    lappend top_registers $inst
  }
}
puts "flat $session: [llength $tile_registers] tile registers, [llength $top_registers] top registers ([elapsed])"

# whole design
foreach {side label} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set ends [sta::endpoint_violation_count $side]
  puts "flat $session: $label WNS [ps $worst] ps, TNS [ps $total] ps, $ends failing endpoints ([elapsed])"
  if {$worst < 0} {
    lappend misses "$label slack [ps $worst] ps"
  }
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay $side -format full_clock_expanded -fields {fanout cap slew} -digits 1
}

# scan_en in shift, to the SE pin of every scan flop and clock gate, top
# and tiles; a pin that scan_en reaches without a check is a miss
if {$mode eq "shift"} {
  set enables {}
  foreach inst [get_cells -hierarchical -filter "ref_name =~ SDF*||ref_name =~ ICG*" *] {
    lappend enables [get_pins -of_objects $inst -filter "lib_pin_name == SE"]
  }
  set enables [concat {*}$enables]
  set untimed {}
  set enable_worst(max) ""
  set enable_worst(min) ""
  foreach pin $enables {
    foreach side {max min} {
      set slack [get_property $pin slack_$side]
      if {![string is double -strict $slack] || abs($slack) > 1e9} {
        lappend untimed [get_full_name $pin]
        break
      }
      if {$enable_worst($side) eq "" || $slack < $enable_worst($side)} {
        set enable_worst($side) $slack
      }
    }
  }
  if {![llength $enables]} {
    lappend misses "no SE pin found"
  } elseif {[llength $untimed]} {
    lappend misses "[llength $untimed] of [llength $enables] SE pins untimed, first [lrange $untimed 0 2]"
  } else {
    puts "flat $session: scan_en to [llength $enables] SE pins, setup $enable_worst(max) ps, hold $enable_worst(min) ps"
    foreach side {max min} {
      if {$enable_worst($side) < 0} {
        lappend misses "scan_en slack_$side $enable_worst($side) ps"
      }
    }
    report_checks -from [get_ports scan_en] -path_delay min_max -format full_clock_expanded -fields {fanout cap slew} -digits 1
  }
}

# paths across the tile boundary, both ways; the worst 1,000 endpoints of
# each path group are counted, since a longer search takes minutes here
set crossings [list \
  "top to tile" [list -from [concat $top_registers $srams [all_inputs]] -to $tile_registers] \
  "tile to top" [list -from $tile_registers -to [concat $top_registers $srams [all_outputs]]]]
foreach {group points} $crossings {
  foreach {side label} {max setup min hold} {
    set worst {}
    set failing 0
    set found 0
    foreach end [find_timing_paths {*}$points -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
      incr found
      set slack [$end slack]
      if {$slack < 0} {
        incr failing
      }
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set path [$end path]
        while {[$path start_path] ne "NULL" && [$path start_path] ne $path} {
          set path [$path start_path]
        }
        set worst [list $slack [$path pin] [$end pin]]
      }
    }
    if {$worst eq ""} {
      puts "flat $session: $group $label: no constrained path"
      continue
    }
    lassign $worst slack from to
    puts "flat $session: $group $label worst slack [ps $slack] ps, $failing failing of $found endpoints searched,\
      [get_full_name $from] to [get_full_name $to] ([elapsed])"
    report_checks -from $from -to $to -path_delay $side -format full_clock_expanded -fields {fanout cap slew} -digits 1
  }
}

# clock arrival at the registers and SRAM clock pins, midway between the
# early and the late arrival of the rising edge
proc arrival {pin} {
  set times {}
  foreach side {min max} {
    foreach vertex [$pin vertices] {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
      if {$path ne "NULL" && [$path arrival] > -1e10 && [$path arrival] < 1e10} {
        lappend times [$path arrival]
      }
    }
  }
  if {[llength $times] < 2} {
    return ""
  }
  expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
}

proc arrivals {label pins} {
  set times {}
  set missing 0
  foreach pin $pins {
    set time [arrival $pin]
    if {$time eq ""} {
      incr missing
    } else {
      lappend times $time
    }
  }
  if {$missing} {
    lappend ::misses "$missing clock pins ($label) with no clock arrival"
  }
  if {![llength $times]} {
    puts "flat $::session: clock arrival $label: no pin reached"
    return ""
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set ::arrival_range($label) [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  puts [format "flat %s: clock arrival %-18s %6d pins, min %7s max %7s mean %7s ps%s" $::session $label \
    [llength $times] [ps [tcl::mathfunc::min {*}$times]] [ps [tcl::mathfunc::max {*}$times]] [ps $mean] \
    [expr {$missing ? ", $missing unreached" : ""}]]
  return $mean
}

proc clock_pins {cells} {
  set pins {}
  foreach inst $cells {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin is_register_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

set clocked_count 0
foreach clock [lmap object [all_clocks] {get_name $object}] {
  set clocked [all_registers -clock $clock -cells]
  incr clocked_count [llength $clocked]
  set mine(top) {}
  set mine(tiles) {}
  foreach inst $clocked {
    set name [get_full_name $inst]
    if {[get_property $inst ref_name] eq "fakeram7_256x32"} {
      continue
    }
    if {[regexp {^(u_tile_\d+)/} $name -> tile] && $tile in $tiles} {
      lappend mine(tiles) $inst
      lappend mine($tile) $inst
    } else {
      lappend mine(top) $inst
    }
  }
  set top_mean [arrivals "$clock top" [clock_pins $mine(top)]]

  # the specification's bound on the range of the top's clk registers
  if {$clock eq "clk"} {
    if {![info exists {::arrival_range(clk top)}]} {
      lappend misses "no clock arrival range of the top's clk registers"
    } else {
      set range [set {::arrival_range(clk top)}]
      puts "flat $session: clock arrival range clk top [ps $range] ps, bound 50 ps"
      if {[ps $range] > 50.0} {
        lappend misses "clk top arrival range [ps $range] ps over 50 ps"
      }
    }
  }
  if {[llength $mine(tiles)]} {
    set tile_mean [arrivals "$clock tiles" [clock_pins $mine(tiles)]]
    foreach tile $tiles {
      if {[info exists mine($tile)]} {
        arrivals "$clock $tile" [clock_pins $mine($tile)]
        unset mine($tile)
      }
    }
    if {$top_mean ne "" && $tile_mean ne ""} {
      puts "flat $session: clock arrival $clock tiles less top [ps [expr {$tile_mean - $top_mean}]] ps"
    }
  }
}
set sram_pins {}
foreach sram $srams {
  foreach pin [get_pins -of_objects $sram] {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      lappend sram_pins $pin
    }
  }
}
arrivals "SRAM clk pins" $sram_pins

# a register that no clock reaches is untimed
set unclocked [expr {[llength [all_registers -cells]] - $clocked_count}]
if {$unclocked > 0} {
  lappend misses "$unclocked registers on no clock"
}

if {[llength $misses]} {
  puts "FAIL flat_timing/$session: [join $misses {; }] ([elapsed])"
  exit 1
}
puts "PASS flat_timing/$session ([elapsed])"
