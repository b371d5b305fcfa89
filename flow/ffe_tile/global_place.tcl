source [file join [file dirname [info script]] ../common/scan.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# port buffers next to their pins, so that the wire into the tile hangs on a
# port buffer and not on the top's driver through the pin; detailed placement
# then spreads them over the nearest free sites
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || ![llength [$bterm getBPins]]} {
    continue
  }
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
    set master [$buffer getMaster]
    if {![string match BUF* [$master getName]]} {
      continue
    }
    set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
    if {[$pin yMin] < [$core yMin]} {
      set y [$core yMin]
    } else {
      set y [expr {[$core yMax] - [$master getHeight]}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

# two scan chains of equal length, the west half of the flops and the east
# half, each from its pins on the north edge southwards in bands of ten rows
set keyed {}
foreach flop [scan_flops] {
  lappend keyed [list [lindex [$flop getLocation] 0] [$flop getName] $flop]
}
set flops [lmap entry [lsort -integer -index 0 [lsort -index 1 $keyed]] {lindex $entry 2}]
set half [expr {[llength $flops] / 2}]

scan_chain {scan_in[0]} {scan_out[0]} [scan_order [lrange $flops 0 $half-1] 10] BUFx2_ASAP7_75t_R
scan_chain {scan_in[1]} {scan_out[1]} [scan_order [lrange $flops $half end] 10] BUFx2_ASAP7_75t_R
