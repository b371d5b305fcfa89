# floorplan geometry of ffe_lane in database units, from the tile and memory
# masters; sourced by the floorplan, macro, row and pin steps and the check
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]

# grid
foreach lib [$db getLibs] {
  set found [$lib findSite asap7sc7p5t]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# masters
set tile_master [$db findMaster ffe_tile]
set sram_master [$db findMaster fakeram7_256x32]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set sram_width [$sram_master getWidth]
set sram_height [$sram_master getHeight]
if {$tile_width % $site_width != 0 || $tile_height % (2 * $row_height) != 0} {
  error "ffe_tile is [expr {$tile_width / double($dbu)}] x [expr {$tile_height / double($dbu)}] um, off the site or the even-row grid"
}

# channels
# the south channel holds 12 rows of feeder and gather cells along the pins
# (10 rows left one gcell of M2 over its capacity at the centre after the
# tree, and the incremental route after repair failed on it) and 20 rows of
# plain channel for the reorder and window wiring (308 nets at
# the busiest cut against about 430 usable horizontal tracks); the north
# channel keeps one row clear of the tiles, 2 rows of islands and 19 rows of
# plain channel for the configuration, readback, scan, update and crossing
# buses (214 nets at the busiest cut against about 300 usable tracks; 14
# rows overflowed); the 54 rows keep the outline at 2:1 wide enough for the
# memory columns, and both counts are even, so the tiles start on an even row
set south_rows 32
set south_cell_rows 12
set north_rows 22
set island_rows 2
set south_height [expr {$south_rows * $row_height}]
set north_height [expr {$north_rows * $row_height}]

# tile origins lie on the M5 track grid as well as on the site grid, so that
# the tiles' M5 pins sit on the top's tracks; off-track pins left the router
# without an access point (DRT-0073)
set track_pitch [[$tech findLayer M5] getPitch]
set origin_grid $site_width
while {$origin_grid % $track_pitch} {
  incr origin_grid $site_width
}
set channel [expr {24 * $site_width}]
while {($tile_width + $channel) % $origin_grid} {
  incr channel $site_width
}

# outline
# the core is inset by two rows and ten sites so that the edge rails get their
# vias; the height is the tile and the two channels, the die is 2:1, and the
# east column takes what the west band and the tile row leave
set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]
set core_height [expr {$south_height + $tile_height + $north_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {2 * $die_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$die_width - $margin_x}]
set core_y1 [expr {$die_height - $margin_y}]
set west_band [expr {94 * $site_width}]
while {($core_x0 + $west_band + $channel) % $origin_grid} {
  incr west_band $site_width
}
set south_top [expr {$core_y0 + $south_height}]
set west_x [expr {$core_x0 + $west_band}]
set east_x [expr {$west_x + 8 * $tile_width + 9 * $channel}]
set east_column [expr {$core_x1 - $east_x}]

# tiles
set tile_x {}
for {set index 0} {$index < 8} {incr index} {
  lappend tile_x [expr {$west_x + $channel + $index * ($tile_width + $channel)}]
}
set tile_y $south_top
set north_y [expr {$tile_y + $tile_height}]

# memories
# two columns of two against the core's east edge, the west one mirrored so
# that both pin edges face the capture logic in the pin channel between them,
# with a keep-out of 4 rows and 20 sites; the engine fills the column above
set sram_rows [expr {int(ceil(double($sram_height) / $row_height))}]
set keepout_x [expr {20 * $site_width}]
set keepout_y [expr {4 * $row_height}]
set pin_channel [expr {120 * $site_width}]
set sram_east_x [expr {$core_x0 + ($core_x1 - $sram_width - $core_x0) / $site_width * $site_width}]
set sram_west_x [expr {$core_x0 + ($sram_east_x - $pin_channel - $sram_width - $core_x0) / $site_width * $site_width}]
if {$sram_west_x < $east_x} {
  error "east column of [expr {$east_column / double($dbu)}] um is narrower than the memory block"
}

# the memories' M4 pins lie on the M4 track grid only when the memory's
# origin does, so their origins step on the rows and the M4 tracks together
set pin_pitch [[$tech findLayer M4] getPitch]
set memory_grid $row_height
while {$memory_grid % $pin_pitch} {
  incr memory_grid $row_height
}
proc memory_origin {y grid} {
  return [expr {($y + $grid - 1) / $grid * $grid}]
}
set sram_low_y [memory_origin [expr {$south_top + $keepout_y}] $memory_grid]
set sram_high_y [memory_origin [expr {$sram_low_y + $sram_rows * $row_height + $keepout_y}] $memory_grid]
set sram_top [expr {$sram_high_y + $sram_height}]
set engine_y [expr {$core_y0 + ($sram_top + $keepout_y - $core_y0 + $row_height - 1) / $row_height * $row_height}]

# regions of rows
# each is sized for 52% of its modules' routed area; everything else is
# plain channel
# the islands span each tile and hold the beat registers, the tile resets
# and the repeaters of the north channel's buses
set island_width $tile_width
set island_y [expr {$north_y + $row_height}]
set regions [dict create \
  south [list [list $core_x0 $core_y0 $core_x1 [expr {$core_y0 + $south_cell_rows * $row_height}]]] \
  west [list [list $core_x0 $south_top $west_x $core_y1]] \
  engine [list [list $east_x $engine_y $core_x1 $core_y1]] \
  capture [list [list [expr {$sram_west_x + $sram_width + $keepout_x}] $south_top [expr {$sram_east_x - $keepout_x}] $engine_y]] \
  north {}]
foreach left $tile_x {
  set right [expr {$left + $tile_width}]
  dict lappend regions north [list [expr {$right - $island_width}] $island_y $right [expr {$island_y + $island_rows * $row_height}]]
}

# beat repeaters
# the upd_dir nets to the tiles west of u_tile_5 get a repeater in every
# second island on their way west, about 75 um apart
set repeater_islands {5 3 1}
set repeater_master BUFx4_ASAP7_75t_R
