source [file join [file dirname [info script]] plan.tcl]

# outline
# rows are shaped to the placement area once the macros are placed
set ::env(DIE_AREA) [list 0 0 [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}]]
set ::env(CORE_AREA) [list [expr {$core_x0 / double($dbu)}] [expr {$core_y0 / double($dbu)}] [expr {$core_x1 / double($dbu)}] [expr {$core_y1 / double($dbu)}]]

puts "floorplan: die [lrange $::env(DIE_AREA) 2 3] um, core $::env(CORE_AREA) um, tiles [expr {$tile_width / double($dbu)}] x [expr {$tile_height / double($dbu)}] um, south channel $south_rows rows, north channel $north_rows rows, west band [expr {$west_band / double($dbu)}] um, east column [expr {$east_column / double($dbu)}] um, memory pin channel [expr {$pin_channel / double($dbu)}] um, engine from y [expr {$engine_y / double($dbu)}] um"
