# the black-boxed tiles keep the tile's generate variables as parameters,
# which no netlist reader downstream accepts
set names {}
foreach line [split [tee -q -s result.string dump t:ffe_tile] "\n"] {
  if {[regexp {^\s*parameter \\(\S+)} $line -> name]} {
    lappend names $name
  }
}
foreach name [lsort -unique $names] {
  setparam -unset $name t:ffe_tile
}

# registered reset copies stay one per gate group and per tile; equal
# registers are merged otherwise, and keep on the RTL variable does not reach
# the flop
select -set reset_copies w:control_reset w:chain_reset w:correlate_reset w:tile_rst_n %u %u %u {%ci1:+$dff[Q]} {t:$dff} %i
setattr -set keep 1 @reset_copies
