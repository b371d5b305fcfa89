source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_SOURCE)

set design $::env(DESIGN_NAME)
set folder $::env(HANDOFF_DIR)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $folder/${design}_$corner.spef
}

# committed constraints of one mode, with port budgets counted from the
# routed tree's mean arrival at every corner
set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -digits 4 $folder/${design}_$::env(HANDOFF_MODE).sdc
