source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join [file dirname [info script]] plan.tcl]
set block [ord::get_db_block]

# global route
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/3_6_congestion.rpt
write_guides $::env(RESULTS_DIR)/3_6_grt.guide

# channel cuts
# nets whose guides cross a cut at each tile's centre, against the tracks of
# each horizontal layer across the channel
set guides {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$net getName] [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach {channel y0 y1} [list south 0 $south_top north $north_y $die_height] {
  foreach left $tile_x {
    set x [expr {$left + $tile_width / 2}]
    set crossing {}
    foreach guide $guides {
      lassign $guide name layer gx0 gy0 gx1 gy1
      if {$gx0 < $x && $gx1 > $x && $gy0 < $y1 && $gy1 > $y0} {
        dict set crossing $layer $name 1
        dict set crossing all $name 1
      }
    }
    set line [format "grt: %s channel at x %.1f um: %d nets" $channel [expr {$x / double($dbu)}] [dict size [dict get $crossing all]]]
    foreach layer {M2 M4 M6} {
      set tracks [expr {($y1 - $y0) / [[$tech findLayer $layer] getPitch]}]
      set nets [expr {[dict exists $crossing $layer] ? [dict size [dict get $crossing $layer]] : 0}]
      append line ", $layer $nets/$tracks"
    }
    puts $line
  }
}

# timing at the slow corner on global-route parasitics
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay max -scenes slow -to [get_cells u_tile_*] -group_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay max -scenes slow -from [get_cells u_tile_*] -group_path_count 1 -fields {fanout cap slew} -digits 1

# tile interfaces
report_checks -path_delay max -scenes slow -to [get_pins {u_tile_*/win_*}] -format end
report_checks -path_delay max -scenes slow -to [get_pins {u_tile_*/cfg_* u_tile_*/upd_* u_tile_*/rst_n}] -format end
report_checks -path_delay max -scenes slow -through [get_pins {u_tile_*/dec_* u_tile_*/err_sign*}] -format end
report_checks -path_delay max -scenes slow -through [get_pins {u_tile_*/rb_data*}] -format end
report_worst_slack -max
report_tns -max

write_db $::env(RESULTS_DIR)/3_6_grt.odb
