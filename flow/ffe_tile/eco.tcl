# repair margins
# flat timing across the hierarchy reads hold inside the tile 4 to 6 ps worse
# than the tile alone, so hold keeps the flow's 12 ps (HOLD_SLACK_MARGIN);
# setup is repaired with 10 ps in hand, since new cells' wires are estimated
# until the detailed route, and slew and capacitance with 10%
set eco_setup_margin 10
set eco_hold_margin 12
set eco_slew_margin 10
set eco_cap_margin 10

# threshold flavours
# a swap keeps every path at 25 ps of setup slack or more, the tile's worst
# path before the swaps (25.7 ps at SS in full_build_2), so sign-off's worst
# setup path stays where it was; flops take part, their D and QN paths held
# to the same room
set eco_threshold_room 25.0
set eco_threshold_sequential 1

source [file join [file dirname [info script]] .. common eco.tcl]
