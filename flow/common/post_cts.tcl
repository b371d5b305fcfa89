# port budgets count from the mean arrival at the registers, which only the
# built tree gives, so the SDC is read again before setup and hold repair
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

# sign-off holds scan_en by case analysis in each mode, which hides its net
# from repair, so the flow frees it from here on: its tree is then buffered,
# and shift paths get hold repair with the functional ones
unset_case_analysis [get_ports scan_en]

# the enable changes only between shift and capture, and sign-off times it in
# the shift mode at 10 ns, so the flow, which times one mode at 1 ns, keeps
# it for slew, capacitance and fanout repair alone
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement

# input registers on their gate
# A gate whose registers all take an input port drives them itself, and the
# tree that the builder made below it is taken out. The builder balances
# such a group with the rest of the level behind two buffers, which clocks
# it after the mean arrival that the port budgets count from, so the input's
# hold path needed about three hold buffers a bit (181 on the tile's window
# in full_build_2), all switching with the data in every load case. Ahead of
# the mean, the group keeps its hold without them and stays within the port
# skew limit. Only groups within 5 um of their gate are taken, since a gate
# with six registers spread over 22 um broke the 60 ps clock slew limit at
# TT. Skipping these nets in the builder instead made it add 17 delay
# buffers above the gates.
set functional_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "scan_en"} {
    lappend functional_inputs $port
  }
}
set input_registers [dict create]
foreach inst [get_fanout -from $functional_inputs -only_cells -flat] {
  dict set input_registers [get_full_name $inst] 1
}
set reach [expr {5.0 * [[ord::get_db_block] getDefUnits]}]
set collapsed 0
set tree_buffers {}
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  lassign [[sta::sta_to_db_inst $gate] getLocation] gate_x gate_y
  set buffers {}
  set plain 1
  set inputs 1
  set nets [list [get_nets -of_objects [get_pins -of_objects $gate -filter "direction==output"]]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set inst [get_cells -of_objects $pin]
      if {[get_property $pin is_register_clock]} {
        lassign [[sta::sta_to_db_inst $inst] getLocation] x y
        if {![dict exists $input_registers [get_full_name $inst]]
            || abs($x - $gate_x) + abs($y - $gate_y) > $reach} {
          set inputs 0
        }
      } elseif {[string match BUF* [get_property $inst ref_name]]} {
        lappend buffers [get_full_name $inst]
        lappend nets [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==output"]]
      } else {
        set plain 0
      }
    }
  }
  if {$plain && $inputs && [llength $buffers]} {
    lappend tree_buffers {*}$buffers
    incr collapsed
  }
}
# remove_buffers takes out every buffer, clock trees too, when its
# arguments are empty or match nothing, so the count is checked
if {[llength $tree_buffers]} {
  set cells_before [llength [get_cells *]]
  remove_buffers {*}$tree_buffers
  if {[llength [get_cells *]] != $cells_before - [llength $tree_buffers]} {
    error "post cts: removing [llength $tree_buffers] tree buffers took [expr {$cells_before - [llength [get_cells *]]}] cells"
  }
}
puts "post cts: $collapsed clock gates of input registers drive them directly, [llength $tree_buffers] tree buffers removed"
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
