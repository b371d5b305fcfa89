# times in ps, capacitances in fF

set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clocks
if {$mode eq "shift"} {
  set clk_period 10000
  set ring_period 10000
} else {
  set clk_period 1000
  set ring_period 8000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# scan_en is left free in shift, because the timer passes no clock edge
# through a clock gate whose SE pin is held at 1; every register is then
# timed on both its inputs, and scan_en itself to every SE pin
if {$mode ne "shift"} {
  # functional: scan_en low keeps the scan inputs out of every path
  set_case_analysis 0 [get_ports scan_en]
}

source flow/common/derates.tcl
# the memory model has a typical corner only, so its arcs take 10% either way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {dec_* ring_out_*}]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# ADC samples, retimed at the pins
if {$mode eq "shift"} {
  set adc_delay [expr {0.4 * $clk_period}]
} else {
  set adc_delay 400
}
set adc [get_ports {adc_valid adc_data[*]}]
set_input_delay {*}$clk_outside -max $adc_delay $adc
set_input_delay {*}$clk_outside -min 0 $adc

# decisions, from the gather registers at the pins
if {$mode eq "shift"} {
  set dec_delay [expr {0.4 * $clk_period}]
} else {
  set dec_delay 500
}
set decisions [get_ports {dec_valid dec_data[*]}]
set_output_delay {*}$clk_outside -max $dec_delay $decisions
set_output_delay {*}$clk_outside -min 0 $decisions

# ring frames
if {$mode eq "shift"} {
  set frame_delay [expr {0.4 * $ring_period}]
} else {
  set frame_delay [expr {0.45 * $ring_period}]
}
set frames_in [get_ports {ring_in_valid ring_in_data[*]}]
set frames_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max $frame_delay $frames_in
set_input_delay {*}$ring_outside -min 0 $frames_in
set_output_delay {*}$ring_outside -max $frame_delay $frames_out
set_output_delay {*}$ring_outside -min 0 $frames_out

# resets
# each reset pin is asynchronous and enters only its own two-flop
# synchronizer; 400 ps outside leaves most of the bound below to the wire
set_input_delay {*}$clk_outside -max 400 [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]
set_input_delay {*}$ring_outside -max 400 [get_ports rst_ring_n]
set_input_delay {*}$ring_outside -min 0 [get_ports rst_ring_n]
# an asynchronous reset pin has no edge to be timed against, so its path to
# the synchronizer is bounded to one clk period instead
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n rst_ring_n}]
# and it has no hold relation to a clock either
set_false_path -hold -from [get_ports {rst_n rst_ring_n}]

# scan: bits 15..0 are the tiles' chains and 17..16 the top's clk chains,
# bit 18 the ring_clk chain
set clk_chains_in {}
set clk_chains_out {}
for {set bit 0} {$bit < 18} {incr bit} {
  lappend clk_chains_in "scan_in\[$bit\]"
  lappend clk_chains_out "scan_out\[$bit\]"
}
set clk_scan_in [get_ports [concat scan_en $clk_chains_in]]
set clk_scan_out [get_ports $clk_chains_out]
set_input_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out
set_input_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] [get_ports {scan_in[18]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] [get_ports {scan_out[18]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[18]}]

# the tiles' chains pass through the top without a register, and a tile's
# timing view times its scan pins in every mode. In the functional mode
# scan_en is held low, so every scan flop takes D and the tiles' scan pins,
# which reach only the SI pins of the chains' end flops, change no register;
# their setup is timed in the shift mode alone, and hold stays timed in both
# the scan outputs are read only while shifting, so their setup is likewise
# timed in the shift mode alone
if {$mode ne "shift"} {
  set_false_path -setup -from [get_ports [lrange $clk_chains_in 0 15]] -to [get_pins u_tile_*/scan_in*]
  set_false_path -setup -to [get_ports $clk_chains_out]
}

# readback select to readback result
# the result registers (u_crossing.readback_result, readback_complete) load
# through u_result_gate when readback_step reaches 3, three clk edges after
# the select registers (u_crossing.selected, selected_half) load through
# u_select_gate at readback_start, which waits for readback_step 0
# (rtl/ffe_config_crossing.sv); under the reset the result takes its reset
# value whatever the select holds. A path from the select to the result
# therefore has two periods; tb/readback_cycles_check.sv, bound into every
# run of scripts/rtl_checks.sh, fails any run in which the result loads one
# edge after the select. The functional mode alone: the shift mode's period
# of 10 ns holds the path in one cycle
if {$mode ne "shift"} {
  set readback_select [get_cells {u_crossing.selected*}]
  set readback_result [get_cells {u_crossing.readback_result* u_crossing.readback_complete$*}]
  # two periods for setup, from the readback select's three-edge lead
  set_multicycle_path 2 -setup -from $readback_select -to $readback_result
  # hold stays on the edge before the setup check's, the launching edge
  set_multicycle_path 1 -hold -from $readback_select -to $readback_result
}

# crossings
# ring_clk to clk: the request toggles and the ring side's reset state enter
# two-flop synchronizers, and the held configuration and readback select
# stay still from their request toggle until its acknowledge returns
set ring_to_clk [get_cells {u_ring.req$* u_ring.rreq$* u_ring.held_* u_ring.readback_select* u_reset.u_ring_sync.sync_out$*}]
# clk to ring_clk: the acknowledge toggles and the compute side's reset
# state enter two-flop synchronizers, and the readback result and its flags stay still
# from its acknowledge toggle until the next request
set clk_to_ring [get_cells {u_crossing.ack$* u_crossing.rack$* u_crossing.readback_result* u_crossing.readback_refused$* u_crossing.readback_complete$* u_reset.u_compute_sync.sync_out$*}]
# each crossing is bounded to one clk period so that a synchronizer input or
# a held bus settles well within the handshake's two-flop margin
set_max_delay 1000 -ignore_clock_latency -from $ring_to_clk -to [get_clocks clk]
# asynchronous clocks have no hold relation
set_false_path -hold -from $ring_to_clk -to [get_clocks clk]
# the same bound from clk to ring_clk
set_max_delay 1000 -ignore_clock_latency -from $clk_to_ring -to [get_clocks ring_clk]
# and no hold relation either
set_false_path -hold -from $clk_to_ring -to [get_clocks ring_clk]
