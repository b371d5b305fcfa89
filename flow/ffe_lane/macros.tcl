source [file join [file dirname [info script]] plan.tcl]
set block [ord::get_db_block]

# tiles
# one row on the south channel, u_tile_0 westmost
for {set index 0} {$index < 8} {incr index} {
  set tile [$block findInst u_tile_$index]
  if {$tile eq "NULL"} {
    error "no instance u_tile_$index"
  }
  place_macro -macro_name u_tile_$index -location [list [expr {[lindex $tile_x $index] / double($dbu)}] [expr {$tile_y / double($dbu)}]] -orientation R0 -exact
}

# memories
# buffers 0 and 1 low, 2 and 3 high; even buffers in the west column (MY,
# pins east), odd ones in the east column (R0, pins west), so that every pin
# edge and clock pin faces the capture logic between the columns
set srams {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
  error "expected four fakeram7_256x32, found [llength $srams]"
}
foreach name $srams x [list $sram_west_x $sram_east_x $sram_west_x $sram_east_x] y [list $sram_low_y $sram_low_y $sram_high_y $sram_high_y] orient {MY R0 MY R0} {
  place_macro -macro_name $name -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -orientation $orient -exact
}
