# core from the synthesized cell area at the starting utilization, in the
# proportion of the first plan (35.7 x 151.2 um), with a whole number of sites
# and an even number of rows, so that the tile's rails line up with the top's
set utilization 0.58
set proportion [expr {151.2 / 35.7}]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set core [expr {$area / $utilization}]
set rows [expr {2 * round(sqrt($core * $proportion) / $row_height / 2)}]
set sites [expr {round($core / ($rows * $row_height) / $site_width)}]
set width [expr {$sites * $site_width}]
set height [expr {$rows * $row_height}]

# the core sits one row's height inside the die on every side (five sites
# across), so that the outer rails lie wholly on the die and keep their vias,
# and no rail reaches the edge, where it would become a supply pin
set margin $row_height
set ::env(CORE_AREA) "$margin $margin [expr {$width + $margin}] [expr {$height + $margin}]"
set ::env(DIE_AREA) "0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]"

puts "tile: cell area [format %.1f $area] um2, core $sites sites x $rows rows,\
  die [format %.3f [expr {$width + 2 * $margin}]] x [format %.2f [expr {$height + 2 * $margin}]] um"
