# scan chains ordered again once the clock tree is built
# sourced by flow/ffe_lane/post_cts.tcl after the ring tree

source [file join [file dirname [info script]] scan_domains.tcl]

proc scan_order_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc scan_order_centre {inst} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

proc scan_order_nearest {entries x y} {
  set best 0
  set best_distance {}
  set index 0
  foreach entry $entries {
    set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# order of one chain: clusters (the registers of one leaf clock net) from
# the latest mean arrival to the earliest, in bands of band ps, the nearest
# cluster next within a band and the nearest register next within a cluster.
# Arrivals are the early ones of the fast corner, where hold is signed off:
# ordered by the slow corner, links between clusters ran up to 43 ps from
# early to late at FF (design review R36)
proc scan_order_flops {in flops band} {
  set block [ord::get_db_block]
  set clusters {}
  foreach flop $flops {
    dict lappend clusters [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set entries {}
  dict for {name members} $clusters {
    set sum 0.0
    set sx 0
    set sy 0
    foreach flop $members {
      set sum [expr {$sum + [get_property [get_pins [$flop getName]/CLK] arrival_min_rise]}]
      lassign [scan_order_centre $flop] x y
      incr sx $x
      incr sy $y
    }
    set count [llength $members]
    lappend entries [list [expr {$sum / $count}] [expr {$sx / $count}] [expr {$sy / $count}] $members]
  }
  set entries [lsort -real -decreasing -index 0 $entries]

  set box [[lindex [[$block findBTerm $in] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set order {}
  while {[llength $entries]} {
    set latest [lindex $entries 0 0]
    set within {}
    set rest {}
    foreach entry $entries {
      if {[lindex $entry 0] >= $latest - $band} {
        lappend within [list [lindex $entry 0] [lindex $entry 1] [lindex $entry 2] [lindex $entry 3]]
      } else {
        lappend rest $entry
      }
    }
    set entries $rest
    while {[llength $within]} {
      set k [scan_order_nearest $within $x $y]
      set members [lmap flop [lindex $within $k 3] {concat [list $flop] [scan_order_centre $flop]}]
      set within [lreplace $within $k $k]
      while {[llength $members]} {
        set j [scan_order_nearest $members $x $y]
        lassign [lindex $members $j] flop x y
        lappend order $flop
        set members [lreplace $members $j $j]
      }
    }
  }
  return $order
}

# SI of each flop in turn from the port IN; the buffer that drives the port
# OUT takes the last flop, and buffers that then drive nothing go
proc scan_order_stitch {in out flops} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm $in] getNet]
  foreach flop $flops {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set qn [$flop findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      $qn connect $previous
    }
  }

  set net [[$block findBTerm $out] getNet]
  lassign [scan_order_centre [lindex $flops end]] x y
  while 1 {
    set driver [scan_order_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "scan order: $out is not driven through buffers from a flop"
    }
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    set input [$driver findITerm A]
    set source [scan_order_driver [$input getNet]]
    if {$source ne "NULL" && [[$source getMaster] isSequential]} {
      $input disconnect
      $input connect $previous
      break
    }
    set net [$input getNet]
  }
}

proc scan_order_sweep {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [llength [$net getBTerms]])} {
        continue
      }
      set loads 0
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
      }
      if {$loads} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

proc order_scan_chains {{band 5.0}} {
  set domains [dict create clk {} ring_clk {}]
  foreach flop [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$flop getMaster] getName]]} {
      continue
    }
    dict lappend domains [scan_clock $flop] [list [lindex [$flop getLocation] 0] [$flop getName] $flop]
  }
  if {[dict size $domains] != 2} {
    error "scan order: flops on clocks other than clk and ring_clk: [dict keys $domains]"
  }
  set compute [lmap entry [lsort -integer -index 0 [lsort -index 1 [dict get $domains clk]]] {lindex $entry 2}]
  set ring [lmap entry [dict get $domains ring_clk] {lindex $entry 2}]
  set half [expr {[llength $compute] / 2}]

  estimate_parasitics -placement
  foreach {in out flops} [list \
    {scan_in[16]} {scan_out[16]} [lrange $compute 0 $half-1] \
    {scan_in[17]} {scan_out[17]} [lrange $compute $half end] \
    {scan_in[18]} {scan_out[18]} $ring] {
    set order [scan_last_not_synchronizer [scan_order_flops $in $flops $band]]
    scan_order_stitch $in $out $order

    # links within one leaf net, and between clusters by the later end
    set inside 0
    set later 0
    set worst 0.0
    for {set i 1} {$i < [llength $order]} {incr i} {
      set from [lindex $order [expr {$i - 1}]]
      set to [lindex $order $i]
      if {[[$from findITerm CLK] getNet] eq [[$to findITerm CLK] getNet]} {
        incr inside
        continue
      }
      set skew [expr {[get_property [get_pins [$to getName]/CLK] arrival_min_rise] - [get_property [get_pins [$from getName]/CLK] arrival_min_rise]}]
      if {$skew > 0} {
        incr later
        set worst [expr {max($worst, $skew)}]
      }
    }
    puts [format "scan order: %s to %s through %d flops, %d links within a leaf net, %d of the other %d to a later register at FF (at most %.1f ps)" \
      $in $out [llength $order] $inside $later [expr {[llength $order] - 1 - $inside}] $worst]
  }
  puts "scan order: [scan_order_sweep] buffers left without a load removed"
}
