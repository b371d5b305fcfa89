# global route of the top
# clock nets already take M4 to M7 from the platform's FASTROUTE_TCL, read
# at the floorplan. The full route of this stage ends without overflow, but
# the incremental routes after its repairs ended with overflow twice: in
# lane_route_5 it stopped the stage (GRT-0116), and in lane_route_7, after
# the port clock alignment, the router spent over ten minutes taking the
# non-default rule off one feeder clock net after another (GRT-0232, then
# GRT-0273). The stage therefore allows the incremental routes some
# overflow, reports it (congestion_post_repair_*.rpt), and leaves it to the
# detailed router, whose violations the route stage reports.
set ::env(GLOBAL_ROUTE_ARGS) "$::env(GLOBAL_ROUTE_ARGS) -allow_congestion"
