# clock arrivals at the memories and the port registers, after the tree's leaf
# buffering (flow/common/clock_leaves.tcl) and before its repair; sourced by
# flow/ffe_lane/post_cts.tcl, which defines clock_driver and gated_register

# memory clock pins
# the leaf buffering measures a load's distance from its instance's origin,
# which for a memory is its lower left corner, so each memory's clock pin got
# a BUFx4 there, far from the pin and from the memory's own sink buffer: the
# memory was clocked 66 ps late at FF and its address inputs missed hold by
# up to 23.7 ps (lane_route_6). Such a buffer is taken out again, so that the
# sink buffer beside the pin drives it.
proc unbuffer_memory_clocks {} {
  set block [ord::get_db_block]
  set removed 0
  foreach pin $::memory_clock_pins {
    set net [$pin getNet]
    set leaf [clock_driver $net]
    if {$leaf eq "NULL" || ![string match clkleaf_* [$leaf getName]]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1} {
      error "cts: [$leaf getName] drives [$pin getInst] and [expr {$loads - 1}] other loads"
    }
    set input [[$leaf findITerm A] getNet]
    $pin disconnect
    $pin connect $input
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $net
    incr removed
  }
  puts "cts: $removed leaf buffers taken off the memory clock pins"
}

# port registers
# sign-off holds every register on a port path within 50 ps (5% of the
# period) of the mean clock arrival over all registers, at every corner. The
# built tree spread them from 93 ps early to 60 ps late at SS on its own
# estimates, and the routed top read 97 ps early to 71 ps late (lane_route_6;
# the estimate after the tree was within 5 ps of the routed arrival on
# average, 7 ps standard deviation). Registers that a data port reaches
# through logic alone (ADC, decision and scan ports) are aligned to the mean:
# for a register behind a clock gate the gate's clock pin moves, for a free
# register its own clock pin. A late pin is moved up the tree, onto the input
# net of the buffer that drives it; an early pin gets a delay buffer.
# The flow does not call it (flow/ffe_lane/post_cts.tcl): its one run,
# lane_route_7, stopped at global route.
# arrivals in ps, the SDC's unit
set ::port_clock_window 20
set ::port_clock_buffer BUFx4_ASAP7_75t_L

proc port_clock_registers {} {
  set block [ord::get_db_block]
  set inputs {}
  set outputs {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(adc_valid|adc_data|scan_in)} $name] && [$bterm getIoType] eq "INPUT"} {
      lappend inputs [$bterm getNet]
    }
    if {[regexp {^(dec_valid|dec_data|scan_out)} $name] && [$bterm getIoType] eq "OUTPUT"} {
      lappend outputs [$bterm getNet]
    }
  }
  if {![llength $inputs] || ![llength $outputs]} {
    error "cts: no ADC, decision or scan ports found"
  }
  set registers {}
  # forward from the inputs to register data pins
  set seen {}
  set queue $inputs
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        if {![string match ICG* [$master getName]]} {
          dict set registers [$inst getName] $inst
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  # backward from the outputs to register outputs
  set seen {}
  set queue $outputs
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    set driver [clock_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set master [$driver getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential]} {
      dict set registers [$driver getName] $driver
      continue
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        lappend queue [$input getNet]
      }
    }
  }
  # those of clk alone
  set found {}
  dict for {name inst} $registers {
    if {[$inst findITerm CLK] ne "NULL" && [gated_register $inst] >= 0} {
      lappend found $inst
    }
  }
  return $found
}

proc clock_arrival {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {$arrival eq ""} {
    error "cts: no clock arrival at $name"
  }
  return $arrival
}

# mean arrival over every register of clk, as sign-off takes it
proc register_mean_arrival {} {
  set sum 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    if {[gated_register $inst] < 0} {
      continue
    }
    set sum [expr {$sum + [clock_arrival [$inst findITerm CLK]]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# the clock pin that sets a register's arrival: its own, or its gate's
proc port_clock_pin {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [clock_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver findITerm CLK]
    }
    if {![string match BUF* $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return [$inst findITerm CLK]
}

proc align_port_clocks {} {
  set block [ord::get_db_block]
  set ::port_clock_moved_nets {}
  set registers [port_clock_registers]
  set pins {}
  foreach inst $registers {
    set pin [port_clock_pin $inst]
    dict lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]" $inst
  }
  puts "cts: [llength $registers] port registers of clk behind [dict size $pins] clock pins"
  set delays 0
  set moves 0
  for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    set mean [register_mean_arrival]
    set changed 0
    set worst 0
    dict for {name members} $pins {
      set sum 0
      foreach inst $members {
        set sum [expr {$sum + [clock_arrival [$inst findITerm CLK]]}]
      }
      set offset [expr {$sum / [llength $members] - $mean}]
      set worst [expr {max($worst, abs($offset))}]
      if {abs($offset) <= $::port_clock_window} {
        continue
      }
      lassign [split $name /] inst_name mterm
      set pin [[$block findInst $inst_name] findITerm $mterm]
      set net [$pin getNet]
      if {$offset > 0} {
        # late: onto the input net of the buffer that drives it
        set driver [clock_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
          continue
        }
        set upstream [[$driver findITerm A] getNet]
        $pin disconnect
        $pin connect $upstream
        # the net now reaches a clock pin far from its buffer; without the
        # tree's double width and spacing, so that the feeder band's
        # channels hold it (with it, lane_route_7's global route overflowed
        # there after the repairs)
        $upstream setNonDefaultRule NULL
        dict set ::port_clock_moved_nets [$upstream getName] 1
        incr moves
      } else {
        # early: a delay buffer at the pin
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_clock_buffer] port_clock_delay_$delays]
        set delayed [odb::dbNet_create $block port_clock_delay_${delays}_net]
        $delayed setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $delayed
        $pin disconnect
        $pin connect $delayed
        lassign [[$pin getInst] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr delays
      }
      incr changed
    }
    puts [format "cts: port clocks round %d, mean %.1f ps, worst %.1f ps from it, %d pins changed" \
      $round $mean $worst $changed]
    if {!$changed} {
      break
    }
  }
  puts "cts: port clocks aligned with $delays delay buffers and $moves pins moved up the tree, [dict size $::port_clock_moved_nets] nets without the tree's non-default rule"
}
