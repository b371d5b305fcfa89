# M7 over the tiles for the global router, in the global route and ECO
# stages (flow/ffe_lane/pre_grt.tcl, flow/ffe_lane/eco.tcl)
#
# The installed global router blocks the layers of an instance of class
# BLOCK up to M7, although the tile's abstract obstructs only M1 to M6: in
# scratch global routes of lane_route_11's routed top, M7 had 274,482
# resources with the tiles, and 1,325,106 without them or with the tile's
# master as CORE, its M1 to M6 obstructions kept. So every net across the
# tile row climbed to M7 in a channel between two tiles, up to 29 um from
# its driver and load, and its M2 to M4 runs to and from that channel left
# two far ends over the slew limit (lane_route_11). The tile's master takes
# the class CORE for each global route call alone, so that the router
# reads its obstructions as they are, and BLOCK again after it.
if {![llength [info procs orfs_global_route]]} {
  rename global_route orfs_global_route
  proc global_route {args} {
    set master [[ord::get_db] findMaster ffe_tile]
    if {$master eq "NULL"} {
      error "grt_tiles: no ffe_tile master in the database"
    }
    if {[$master getType] ne "BLOCK"} {
      error "grt_tiles: the ffe_tile master is of class [$master getType], not BLOCK"
    }
    $master setType CORE
    set code [catch {uplevel 1 [list orfs_global_route {*}$args]} result options]
    $master setType BLOCK
    return -options $options $result
  }
}
