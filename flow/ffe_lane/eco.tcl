# repair margins
# new cells are placed beside routed nets and their own wires are estimated
# until the detailed route, so setup is repaired with 10 ps in hand, hold with
# the flow's 10 ps (HOLD_SLACK_MARGIN), and slew and capacitance with 10%
set eco_setup_margin 10
set eco_hold_margin 10
set eco_slew_margin 10
set eco_cap_margin 10

# the detailed route's first pass covers the whole die, about 25 minutes of
# the 80 that the round took on 4 threads (eco_3), so the top's round runs on 8
set eco_threads 8

source [file join [file dirname [info script]] .. common eco.tcl]
