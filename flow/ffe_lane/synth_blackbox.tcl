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
