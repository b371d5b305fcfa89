# Signal pins sit on the south and north edges, on M5 tracks that keep a
# spacing from the M5 supply straps and 1 um from the corners, each edge's
# pins spread evenly over its free tracks.
#
# South, west to east: the window samples oldest first, each from bit 0 up,
# then win_valid, clk at the centre, then dec_valid and each sub-channel's two
# decision bits and error sign, sub-channel 0 first. The window arrives from
# the feeder below the tile, and decisions and error signs leave towards the
# gather and the capture buffers in the east.
#
# North, west to east: reset, scan and configuration, which come from the
# west band, then readback, which returns there, then the tap updates from the
# adaptation engine in the east column.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layer [$tech findLayer M5]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set pin_width [$layer getWidth]
set pin_length [expr {4 * [$layer getPitch]}]
set corner [expr {1 * $dbu}]

# the bits of a port in index order
proc bits {name} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getName] eq $name} {
      return [list $name]
    }
    if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> base index] && $base eq $name} {
      lappend found [list $index [$bterm getName]]
    }
  }
  if {![llength $found]} {
    error "pins: no port $name"
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# free tracks
set keep [expr {[$layer getSpacing] + $pin_width / 2}]
set blocked {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend blocked [list [expr {[$box xMin] - $keep}] [expr {[$box xMax] + $keep}]]
      }
    }
  }
}
set free {}
foreach x [[$block findTrackGrid $layer] getGridX] {
  if {$x < [$die xMin] + $corner || $x > [$die xMax] - $corner} {
    continue
  }
  set clear 1
  foreach span $blocked {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend free $x
  }
}

# NAMES spread evenly over TRACKS, as pairs of name and track
proc spread {names tracks} {
  set count [llength $names]
  if {$count > [llength $tracks]} {
    error "pins: $count pins for [llength $tracks] tracks"
  }
  set pairs {}
  set index 0
  foreach name $names {
    lappend pairs $name [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / $count)}]]
    incr index
  }
  return $pairs
}

# south edge
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set clock_track [lindex [lsort -integer -index 1 [lmap x $free {list $x [expr {abs($x - $centre)}]}]] 0 0]

set window [concat [bits win_data] [bits win_valid]]
set decisions [bits dec_valid]
for {set sub 0} {$sub < 4} {incr sub} {
  lappend decisions "dec_data\[[expr {2 * $sub}]\]" "dec_data\[[expr {2 * $sub + 1}]\]" "err_sign\[$sub\]"
}
set south [concat \
  [spread $window [lmap x $free {if {$x < $clock_track - $corner} {set x} else continue}]] \
  [list clk $clock_track] \
  [spread $decisions [lmap x $free {if {$x > $clock_track + $corner} {set x} else continue}]]]

# north edge
set control [concat \
  [bits rst_n] [bits scan_en] {scan_in[0]} {scan_out[0]} {scan_in[1]} {scan_out[1]} \
  [bits cfg_valid] [bits cfg_addr] [bits cfg_data] \
  [bits rb_data] \
  [bits upd_valid] [bits upd_tap] [bits upd_dir]]
set north [spread $control $free]

# pins, wholly on the die
foreach {pairs y} [list \
  $south [expr {[$die yMin] + $pin_length / 2}] \
  $north [expr {[$die yMax] - $pin_length / 2}]] {
  foreach {name x} $pairs {
    place_pin -pin_name $name -layer [$layer getName] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -pin_size [list [expr {double($pin_width) / $dbu}] [expr {double($pin_length) / $dbu}]]
  }
}

# every signal port has its pin
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && ![llength [$bterm getBPins]]} {
    error "pins: [$bterm getName] has no place in the pin order"
  }
}
