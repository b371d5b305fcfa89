# times in ps, capacitances in fF

set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clk
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# scan_en is left free in shift, because the timer passes no clock edge
# through a clock gate whose SE pin is held at 1; every register is then
# timed on both its inputs, and scan_en itself to every SE pin
if {$mode ne "shift"} {
  # functional: scan_en low keeps the scan inputs out of every path
  set_case_analysis 0 [get_ports scan_en]
}

source flow/common/derates.tcl

# drivers and loads
# a timing view leaves the clock's driver to the top, which would otherwise count it twice
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# window, from the feeder's A2 register across the south channel to T0 at the south edge
set window [get_ports {win_valid win_data[*]}]
set_input_delay {*}$outside -max [expr {0.65 * $period}] $window
set_input_delay {*}$outside -min 0 $window

# decisions and error signs, from D1 at the south edge to the gather and capture registers
set decisions [get_ports {dec_valid dec_data[*] err_sign[*]}]
set_output_delay {*}$outside -max [expr {0.65 * $period}] $decisions
set_output_delay {*}$outside -min 0 $decisions

# configuration and tap updates, from top registers over the north channel
# upd_valid and upd_tap reach all eight tiles on shared nets; in the tile the
# pins pass the tap and address decoders and the beat gate's enable to the
# registers at the north edge, which take the rest of the cycle
set control [get_ports {cfg_valid cfg_addr[*] cfg_data[*] upd_valid upd_tap[*] upd_dir[*]}]
set_input_delay {*}$outside -max [expr {0.4 * $period}] $control
set_input_delay {*}$outside -min 0 $control

# reset, from the top's register placed at the tile, with no logic on the way
# the pin feeds one register at the north edge, so the top gets most of the
# cycle for the clock skew between the two trees and the wire to the pin
set_input_delay {*}$outside -max [expr {0.7 * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# readback, to the holding register in the west band
set readback [get_ports {rb_data[*]}]
set_output_delay {*}$outside -max [expr {0.5 * $period}] $readback
set_output_delay {*}$outside -min 0 $readback

# scan
set_input_delay {*}$outside -max [expr {0.4 * $period}] [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.4 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
