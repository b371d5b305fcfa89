source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl

set corner $::env(CORNERS)
set design $::env(DESIGN_NAME)
set folder $::env(HANDOFF_DIR)

# parasitics
# the kit has one set of extraction rules, so each corner's SPEF is
# extracted with it; the timer sees them only once read back
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $folder/${design}_$corner.spef
read_spef $folder/${design}_$corner.spef

# timing view
# the SDC is the functional mode's without set_driving_cell and set_load,
# since write_timing_model would count an input's driver into each of its
# arcs and an output's load into the arrival beside its own load axis
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# scan_en is freed, so that the view carries its checks and the shift
# paths for the user's shift mode; the functional mode holds it low there
unset_case_analysis [get_ports scan_en]

# scan_en also reaches the ring_clk chain. In the shift mode both clocks run
# together at 100 MHz, so those checks are written against ring_clk alone,
# not across from clk at the functional periods, which put 7 ns of the two
# clocks' edge relation into each arc
if {[llength [get_clocks -quiet ring_clk]]} {
  set_input_delay 0 -clock ring_clk -add_delay [get_ports scan_en]
  set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
}
set_clock_latency -source 0 [all_clocks]
report_parasitic_annotation
set model $folder/${design}_$corner.lib
# constraint arcs with the derates (flow/common/view_arcs.tcl)
source [file join [file dirname [file normalize [info script]]] .. common view_arcs.tcl]
set arcs [write_derated_timing_model $corner ${design}_$corner $model]
puts "handoff: $arcs constraint arcs of ${design}_$corner with derates"
