# Timing view and abstract of a saved database. Each session loads one corner,
# since with several loaded every view takes the slow clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_SOURCE)

# the SDC leaves the clock's driving cell out of a view, so that the top does
# not count it into every arc, and the outputs' load is set aside here, since
# write_timing_model counts it into each output's arrival beside the model's
# own load axis, where the top adds its real load again
set ::env(TIMING_VIEW) 1
read_sdc $::env(SDC_FILE)

# scan_en is freed, so that the view carries its checks and the shift paths
# for the top's shift mode; the top holds it low in the functional mode
unset_case_analysis [get_ports scan_en]
set_load 0 [all_outputs]
source $::env(PLATFORM_DIR)/setRC.tcl

# a routed database is extracted, an earlier one estimated from placement
regexp {^(\d)_} [file tail $::env(VIEW_SOURCE)] -> stage
if {$stage >= 5} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)

  # extraction alone annotates no net for the timer: the SPEF is written and
  # read back, or the view is timed without wire parasitics
  set spef $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$::env(CORNERS).spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# from the clock tree stage (4_cts) on, the tree is timed as built, and its
# source latency stays with the top
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
set design $::env(DESIGN_NAME)
# constraint arcs with the constraints' derates (flow/common/view_arcs.tcl).
# Views with nominal setup and hold arcs let the top's flow and sign-off meet
# setup into u_tile_7's window-slot clock gate that flat timing missed by
# 18.9 ps at SS (lane_route_12)
source [file join [file dirname [file normalize [info script]]] view_arcs.tcl]
set arcs [write_derated_timing_model $corner ${design}_$corner $::env(VIEW_DIR)/${design}_$corner.lib]
puts "views: $arcs constraint arcs of ${design}_$corner with derates"
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
