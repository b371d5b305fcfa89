source [file join [file dirname [info script]] ../common/scan.tcl]

# scan flops, stitched once they are placed
scan_swap scan_en

write_verilog $::env(RESULTS_DIR)/1_synth.v
