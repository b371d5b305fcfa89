# repair margins
# flat timing across the hierarchy reads hold inside the tile 4 to 6 ps worse
# than the tile alone, so hold keeps the flow's 12 ps (HOLD_SLACK_MARGIN);
# setup is repaired with 10 ps in hand, since new cells' wires are estimated
# until the detailed route, and slew and capacitance with 10%
set eco_setup_margin 10
set eco_hold_margin 12
set eco_slew_margin 10
set eco_cap_margin 10

source [file join [file dirname [info script]] .. common eco.tcl]
