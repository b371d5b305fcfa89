# repair margins
# new cells are placed beside routed nets and their own wires are timed on
# wire-load estimates until the detailed route (EST-0027), so setup is
# repaired with 10 ps in hand and hold with 15 ps; slew is repaired with 30%
# in hand, since at 10% the round on lane_route_4 left 23 of 50 slew pins
# over the limit once routed (eco_3), and capacitance with 10%
set eco_setup_margin 10
set eco_hold_margin 15
set eco_slew_margin 30
set eco_cap_margin 10

# the detailed route's first pass covers the whole die, about 25 minutes of
# the 80 that the round took on 4 threads (eco_3), so the top's round runs on
# 6, which leaves room for a second run beside it
set eco_threads 6

source [file join [file dirname [info script]] .. common eco.tcl]
