source [file join [file dirname [info script]] plan.tcl]
set block [ord::get_db_block]

# rows cut to the regions
foreach row [$block getRows] {
  set name [$row getName]
  set orient [$row getOrient]
  lassign [$row getOrigin] row_x row_y
  odb::dbRow_destroy $row
  set part 0
  dict for {region boxes} $regions {
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$row_y < $y0 || $row_y + $row_height > $y1} {
        continue
      }
      set first [expr {$core_x0 + ($x0 - $core_x0 + $site_width - 1) / $site_width * $site_width}]
      set sites [expr {($x1 - $first) / $site_width}]
      odb::dbRow_create $block ${name}_$part $site $first $row_y $orient HORIZONTAL $sites $site_width
      incr part
    }
  }
}

# utilization
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
puts [format "rows: cell area %.0f um2, placement area %.0f um2, utilization %.1f%%" [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] [expr {100 * $cell_area / $row_area}]]

# taps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) -halo_width_x 0 -halo_width_y 0

# beat repeaters
# the chain to each tile's beat register is cut at the islands of
# repeater_islands west of the engine; the repeaters are fixed, so that the
# spacing stays as planned
set buffer [$db findMaster $repeater_master]
set occupied {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc free_site {island width} {
  upvar occupied occupied row_height row_height site_width site_width block block
  lassign $island x0 y0 x1 y1
  for {set y $y0} {$y + $row_height <= $y1} {incr y $row_height} {
    for {set x $x0} {$x + $width <= $x1} {incr x $site_width} {
      set clear 1
      foreach box $occupied {
        lassign $box bx0 by0 bx1 by1
        if {$x < $bx1 && $x + $width > $bx0 && $y < $by1 && $y + $row_height > $by0} {
          set clear 0
          set x [expr {$bx1 - $site_width}]
          break
        }
      }
      if {$clear} {
        lappend occupied [list $x $y [expr {$x + $width}] [expr {$y + $row_height}]]
        foreach row [$block getRows] {
          set box [$row getBBox]
          if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + $width} {
            return [list $x $y [$row getOrient]]
          }
        }
      }
    }
  }
  error "no free site in island $island"
}
proc driver {net} {
  foreach member [$net getITerms] {
    if {[$member isOutputSignal]} {
      return [$member getInst]
    }
  }
  return ""
}
set islands [dict get $regions north]
set repeaters 0
for {set index 0} {$index < 8} {incr index} {
  set tile [$block findInst u_tile_$index]
  foreach iterm [$tile getITerms] {
    if {![string match {upd_dir*} [[$iterm getMTerm] getName]]} {
      continue
    }
    set register [driver [$iterm getNet]]
    if {$register ne "" && ![[$register getMaster] isSequential]} {
      set register [driver [[$register findITerm A] getNet]]
    }
    if {$register eq "" || ![[$register getMaster] isSequential]} {
      error "[$iterm getName] is driven neither by a register nor by an inverter behind one"
    }
    set data [$register findITerm D]
    foreach island $repeater_islands {
      if {$island <= $index} {
        continue
      }
      lassign [free_site [lindex $islands $island] [$buffer getWidth]] x y orient
      set repeater [odb::dbInst_create $block $buffer beat_repeater_$repeaters]
      set net [odb::dbNet_create $block beat_repeater_${repeaters}_out]
      [$repeater findITerm A] connect [$data getNet]
      $data disconnect
      $data connect $net
      [$repeater findITerm Y] connect $net
      $repeater setOrient $orient
      $repeater setLocation $x $y
      $repeater setPlacementStatus FIRM
      incr repeaters
    }
  }
}
puts "rows: $repeaters beat repeaters in the islands of u_tile_[join $repeater_islands {, u_tile_}]"
