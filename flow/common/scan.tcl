# scan flops and chains, by odb, for both levels
# the kit's flops have no twin that scan_replace accepts, so the swap is done here

# every DFFHQN flop becomes the SDFH flop of its drive and flavour, with its
# name, pins and place kept, the scan enable on the named net and SI open
proc scan_swap {enable} {
  set block [ord::get_db_block]
  set enable_net [$block findNet $enable]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9]+)(_ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} {
      continue
    }
    set scan_master [[ord::get_db] findMaster SDFHx$drive$flavour]
    if {$scan_master eq "NULL"} {
      error "scan_swap: no SDFHx$drive$flavour for [$inst getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable_net
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $flop setOrient $orient
      $flop setLocation {*}$location
      $flop setPlacementStatus $status
    }
    incr count
  }
  puts "scan_swap: $count flops take scan, enable on $enable"
  return $count
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# flops in bands of BAND rows from north to south, west to east and back in
# turn, so that each link of the chain is short
proc scan_order {flops band} {
  set height [expr {$band * [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]}]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set level [expr {-($y / $height)}]
    set along [expr {$level % 2 ? -$x : $x}]
    lappend keyed [list $level $along [$flop getName] $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

# SI of each flop in turn from the port IN, then the last flop's QN through a
# BUFFER cell of its own to the port OUT, replacing whatever drove OUT before
proc scan_chain {in out flops buffer} {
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

  # the port gets a net of its own, and the old one goes with its driver
  # once nothing else reads it
  set port [$block findBTerm $out]
  set old [$port getNet]
  set label [regsub -all {\W} $out _]
  $old rename "${label}_replaced"
  $port disconnect
  set port_net [odb::dbNet_create $block $out]
  $port connect $port_net
  set unread [list [$old getName]]
  while {[llength $unread]} {
    set net [$block findNet [lindex $unread 0]]
    set unread [lrange $unread 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set readers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr readers
      }
    }
    if {$readers} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        continue
      }
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend unread [[$pin getNet] getName]
        }
      }
      odb::dbInst_destroy $inst
    }
    if {![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    }
  }

  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] "${label}_scan_buffer"]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $port_net
  set last [lindex $flops end]
  if {[$last isPlaced]} {
    $driver setLocation {*}[$last getLocation]
    $driver setPlacementStatus PLACED
  }
  puts "scan_chain: $in to $out through [llength $flops] flops"
}
