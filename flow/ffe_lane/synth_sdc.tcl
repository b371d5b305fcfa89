# the scan swap re-creates every flop, which drops the flops that the SDC's
# path exceptions name, so the synthesized design's SDC is written again
# from the source in a fresh session
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/1_synth.odb
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $::env(RESULTS_DIR)/1_synth.sdc
