# nets across the tile row and their drivers, for the global route and ECO
# stages (flow/ffe_lane/pre_grt.tcl, flow/ffe_lane/eco.tcl)
#
# A net between the south and north bands runs about 160 um across the tile
# row. Routed on M3 in the channels between the tiles, behind the BUFx2 and
# BUFx3 that repair chose on estimates, 7 such inputs came out at 0.37 to
# 0.52 ns of slew against 0.32 (lane_route_9), and with 16x drivers 4 still
# did (0.454 ns), so the global route stage blocks M2 to M6 over the row and
# such nets cross on M7. Every such net gets a 16x driver: a buffer is
# swapped, any other driver gets the buffer beside it.

# the tile row's south and north edges, in database units
proc tile_row_edges {} {
  set south {}
  set north {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "ffe_tile"} {
      set box [$inst getBBox]
      set south [expr {$south eq "" ? [$box yMin] : min($south, [$box yMin])}]
      set north [expr {$north eq "" ? [$box yMax] : max($north, [$box yMax])}]
    }
  }
  if {$south eq ""} {
    error "row_crossings: no tile in the top"
  }
  return [list $south $north]
}

# signal nets with a pin south of the tile row and one north of it, each
# with its driving pin, or NULL where a port drives it
proc row_crossing_nets {} {
  lassign [tile_row_edges] south north
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set low 0
    set high 0
    set driver NULL
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y < $south} {
        set low 1
      }
      if {$y > $north} {
        set high 1
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$low && $high} {
      lappend found [list $net $driver]
    }
  }
  return $found
}

# 16x drivers for the crossing nets; returns the instances that changed,
# which the caller legalizes
proc drive_row_crossings {} {
  set block [ord::get_db_block]
  set swapped 0
  set inserted 0
  set changed {}
  foreach crossing [row_crossing_nets] {
    lassign $crossing net driver
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUFx(\d+)f?_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
      if {$drive < 12} {
        $inst swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$flavour]
        lappend changed $inst
        incr swapped
      }
      continue
    }
    set index 0
    while {[$block findInst row_crossing_$index] ne "NULL" || [$block findNet row_crossing_${index}_net] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] row_crossing_$index]
    set driven [odb::dbNet_create $block row_crossing_${index}_net]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $driven
      }
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $driven
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $driven
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend changed $buffer
    incr inserted
  }
  puts "row_crossings: $swapped drivers of nets across the tile row swapped for BUFx16f, $inserted such buffers inserted"
  return $changed
}
