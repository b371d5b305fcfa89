#!/usr/bin/env tclsh
# pin order of ffe_lane, one "edge pin" pair a line: the south edge from west
# to east, then the west edge from south to north
#   tclsh scripts/pin_order.tcl build/ffe_lane/pin_order.txt

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# south edge
# the ADC bus keeps the front end's slot order: slot 0 (bits 6..0) westmost,
# bit 0 of each slot at its west end
set south [bus adc_data 224]
lappend south adc_valid clk
lappend south {*}[bus dec_data 64] dec_valid

# west edge
set west {rst_n ring_clk rst_ring_n ring_in_valid}
lappend west {*}[bus ring_in_data 32] ring_out_valid {*}[bus ring_out_data 32]
lappend west scan_en {*}[bus scan_in 19] {*}[bus scan_out 19]

set out [open [lindex $argv 0] w]
foreach pin $south {
  puts $out "south $pin"
}
foreach pin $west {
  puts $out "west $pin"
}
close $out
