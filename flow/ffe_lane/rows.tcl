source [file join [file dirname [info script]] plan.tcl]
set block [ord::get_db_block]

# placement area
# rows stay in the south channel, the west band, the north band and the east
# column, less the memories' keep-outs; the tiles' channels and the rest of
# the north channel carry wires only
# the rows along the tiles' south and north edges stop one row short of them:
# a rail centred on the tile's edge overlapped the tile's obstruction and,
# cut off there from the straps, left its cells without a supply
set areas [list \
  [list $core_x0 $core_y0 $core_x1 [expr {$south_top - $row_height}]] \
  [list $core_x0 $south_top $west_x $core_y1] \
  [list $west_x [expr {$north_y + $row_height}] $east_x [expr {$north_y + $north_band}]] \
  [list $east_x $south_top $core_x1 $core_y1]]
set keepouts {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $sram_master} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $keepout_x}] [expr {[$box yMin] - $keepout_y}] [expr {[$box xMax] + $keepout_x}] [expr {[$box yMax] + $keepout_y}]]
  }
}

# cell area of the top's own logic
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}

# rows cut to the placement area
foreach row [$block getRows] {
  set name [$row getName]
  set orient [$row getOrient]
  lassign [$row getOrigin] row_x row_y
  odb::dbRow_destroy $row
  set spans {}
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    if {$row_y >= $y0 && $row_y + $row_height <= $y1} {
      lappend spans [list $x0 $x1]
    }
  }
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$row_y + $row_height <= $y0 || $row_y >= $y1} {
      continue
    }
    set cut {}
    foreach span $spans {
      lassign $span s0 s1
      if {$x0 > $s0} {
        lappend cut [list $s0 [expr {min($s1, $x0)}]]
      }
      if {$x1 < $s1} {
        lappend cut [list [expr {max($s0, $x1)}] $s1]
      }
    }
    set spans $cut
  }
  set part 0
  foreach span $spans {
    lassign $span s0 s1
    set first [expr {($s0 + $site_width - 1) / $site_width * $site_width}]
    set sites [expr {($s1 - $first) / $site_width}]
    if {$sites >= 10} {
      odb::dbRow_create $block ${name}_$part $site $first $row_y $orient HORIZONTAL $sites $site_width
      incr part
    }
  }
}

# utilization
# cell area over the rows starts at 52% at most: rows beyond that are taken
# from the north end of the east column down to the memories; the south
# channel keeps all its rows, since the feeder spans its whole width and the
# placer diverged with rows only along its edges
set row_area 0
set spare {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  if {[$box xMin] >= $east_x && [$box yMin] >= $sram_top + $keepout_y} {
    lappend spare [list [$box yMin] $row]
  }
}
set excess [expr {$row_area - $cell_area / 0.52}]
foreach entry [lsort -integer -decreasing -index 0 $spare] {
  set row [lindex $entry 1]
  set box [$row getBBox]
  set area [expr {double([$box dx]) * [$box dy]}]
  if {$area > $excess} {
    break
  }
  set excess [expr {$excess - $area}]
  set row_area [expr {$row_area - $area}]
  odb::dbRow_destroy $row
}
puts [format "rows: cell area %.0f um2, placement area %.0f um2, utilization %.1f%%" [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] [expr {100 * $cell_area / $row_area}]]

# taps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) -halo_width_x 0 -halo_width_y 0
