# figures of one saved database, in a session of its own
source [file join [file dirname [info script]] report.tcl]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DATABASE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set placed 1
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    set placed 0
    break
  }
}
if {$placed} {
  estimate_parasitics -placement
}

report_stage "[file tail $::env(REPORT_DATABASE)], [expr {$placed ? {placement parasitics} : {no wires}}]"
