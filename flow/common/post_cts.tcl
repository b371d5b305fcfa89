# port budgets count from the mean arrival at the registers, which only the
# built tree gives, so the SDC is read again before setup and hold repair
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

# the functional SDC holds scan_en low, which hides its net from repair, so
# the flow frees it from here on: its tree is then buffered, and the shift
# paths and scan_en itself get hold repair with the functional ones
unset_case_analysis [get_ports scan_en]

# scan_en changes only between shift and capture, and sign-off times its
# setup in the shift mode at 10 ns, so the flow, which times one mode at
# 1 ns, takes it out of setup repair alone
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# clock gate drive
# the tree builder leaves a gated net of a few flops on its clock gate alone,
# and a one-times gate misses the typical-corner clock slew limit of 60 ps
# beyond about six loads, so each gate is sized to the loads it drives itself
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^ICGx1_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} {
    continue
  }
  set loads 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set drive [expr {min(5, ($loads + 5) / 6)}]
  if {$drive > 1} {
    $inst swapMaster [[ord::get_db] findMaster ICGx${drive}_ASAP7_75t_$flavour]
  }
}
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_leaves.tcl]
buffer_far_clock_loads 35 BUFx4_ASAP7_75t_L
estimate_parasitics -placement

repair_design_helper
detailed_placement
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
