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

# partial load (taps 7 to 10 disabled, adaptation frozen), as the duty of
# each held pin or port: the tap enables and the freeze bit store their
# inverse on QN, and no update beat arrives
set eco_threshold_case {
  1 {u_config.tap_enable[7]$_SDFF_PN1_/QN u_config.tap_enable[8]$_SDFF_PN1_/QN
     u_config.tap_enable[9]$_SDFF_PN1_/QN u_config.tap_enable[10]$_SDFF_PN1_/QN}
  0 {u_config.freeze$_SDFF_PN0_/QN upd_valid}
  0.5 {upd_tap* upd_dir*}
}
# held in every case: reset, scan and configuration, and the integrators,
# which change only at updates
set eco_threshold_quiet {
  1 {rst_n win_valid}
  0 {scan_en cfg_valid}
  0.5 {scan_in* cfg_addr* cfg_data* u_integrators.taps*/QN u_integrators.g_tap*.value*/QN}
}

source [file join [file dirname [info script]] .. common eco.tcl]
