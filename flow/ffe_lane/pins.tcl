source [file join [file dirname [info script]] plan.tcl]

# pin order
set south {}
set west {}
set order [open $::env(PIN_ORDER) r]
while {[gets $order line] >= 0} {
  lassign $line edge pin
  lappend $edge $pin
}
close $order

# south edge
# M5 pins on one pitch of whole tracks, centred on the edge
set layer [$tech findLayer M5]
set pitch [expr {$die_width / [llength $south] / [$layer getPitch] * [$layer getPitch]}]
set start [expr {($die_width - ([llength $south] - 1) * $pitch) / 2 / [$layer getPitch] * [$layer getPitch]}]
set index 0
foreach pin $south {
  set x [expr {($start + $index * $pitch) / double($dbu)}]
  place_pin -pin_name $pin -layer M5 -location [list $x 0] -pin_size {0.024 0.240} -force_to_die_boundary
  incr index
}

# west edge
# M4 pins likewise
set layer [$tech findLayer M4]
set pitch [expr {$die_height / [llength $west] / [$layer getPitch] * [$layer getPitch]}]
set start [expr {($die_height - ([llength $west] - 1) * $pitch) / 2 / [$layer getPitch] * [$layer getPitch]}]
set index 0
foreach pin $west {
  set y [expr {($start + $index * $pitch) / double($dbu)}]
  place_pin -pin_name $pin -layer M4 -location [list 0 $y] -pin_size {0.240 0.024} -force_to_die_boundary
  incr index
}
