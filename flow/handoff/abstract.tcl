read_db $::env(HANDOFF_SOURCE)
set block [ord::get_db_block]
set design [$block getName]
set lef $::env(HANDOFF_DIR)/$design.lef

# supply straps on the pin layers become pins, so that the integrator sees
# the mesh where it lands, not only the pins that the grid made
set pin_layers $::env(HANDOFF_SUPPLY_LAYERS)
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [[$bterm getNet] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ni $pin_layers} {
        continue
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      $pin setPlacementStatus FIRM
    }
  }
}
write_abstract_lef -bloat_occupied_layers $lef

# obstructions stop below the supply pin layers, which carry nothing but
# the mesh
set file [open $lef r]
set lines [split [read $file] \n]
close $file
set kept {}
set inside 0
set dropping 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
    set inside 0
    set dropping 0
  } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set dropping [expr {$layer in $pin_layers}]
  }
  if {!$dropping} {
    lappend kept $line
  }
}
set file [open $lef w]
puts -nonewline $file [join $kept \n]
close $file
