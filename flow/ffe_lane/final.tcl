# the platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report, so they get the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# a net and an instance of one name share one name space in a Verilog module,
# which netlist readers refuse (Yosys refused the netlist of lane_route_4,
# whose beat repeaters from flow/ffe_lane/rows.tcl carried the names of their
# output nets; rows.tcl now names them apart); any such net is renamed before
# the database, DEF and netlist are written
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new ${name}_net
    if {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
      error "final: cannot rename net $name to $new, the name is taken"
    }
    $net rename $new
    incr renamed
  }
}
puts "final: $renamed nets renamed apart from instances of the same name"
