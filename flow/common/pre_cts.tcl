# the platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 with about 19, so the tree is sized for the layer it gets
set_wire_rc -clock -layer M5

# clock gates beside their loads
# the tree builder takes each clock gate as a sink of the root tree and builds
# the gated tree from wherever the gate was placed, so a gate far from its
# registers adds wire below it and is clocked early; each gate is moved to
# the centre of its loads before the tree is built
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
  }
  if {$loads} {
    $inst setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
  }
}
detailed_placement
estimate_parasitics -placement
