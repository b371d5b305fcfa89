# hold repair with a smaller margin on scan links within one leaf net
# A scan input whose chain link comes from a register on its own leaf clock
# net is launched and captured by one net, so the routed link only adds
# delay, while the stage's margin covers arrivals of separate leaf nets that
# routing moves apart. Same-leaf links start between 10 and 20 ps of hold
# slack at FF on placement estimates (clock_plan_1), and the full margin
# put a hold buffer on each of them.
set ::scan_link_hold_margin 5

proc hold_repair_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# SI pins whose link, through buffers, starts at a register on the same
# leaf clock net
proc scan_leaf_links {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm SI] getNet]
    set source NULL
    while {$net ne "NULL"} {
      set source [hold_repair_driver $net]
      if {$source eq "NULL" || ![string match BUF* [[$source getMaster] getName]]} {
        break
      }
      set net [[$source findITerm A] getNet]
    }
    if {$source eq "NULL" || ![string match SDFH* [[$source getMaster] getName]]} {
      continue
    }
    if {[[$source findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
      lappend pins [get_pins [$inst getName]/SI]
    }
  }
  return $pins
}

# the stage's repair with those links set aside, then the links alone to
# their own margin; SECOND is the repair command for them
proc repair_with_scan_links {first second} {
  set links [scan_leaf_links]
  if {![llength $links]} {
    return [uplevel 1 $first]
  }
  set_false_path -hold -to $links
  puts "hold repair: [llength $links] scan links within a leaf net set aside"
  uplevel 1 $first
  unset_path_exceptions -hold -to $links
  puts "hold repair: the scan links within a leaf net to $::scan_link_hold_margin ps"
  uplevel 1 [concat $second [list -hold -hold_margin $::scan_link_hold_margin -setup_margin 0 -verbose]]
}

# endpoints under the margin before repair, by what they are
proc report_hold_endpoints {label margin} {
  set links {}
  foreach pin [scan_leaf_links] {
    dict set links [get_full_name $pin] 1
  }
  set classes {tile memory link scan logic}
  foreach class $classes {
    set count($class) 0
    set negative($class) 0
    set worst($class) {}
  }
  foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [$end pin]
    set slack [expr {[$end slack] * 1e12}]
    set ref [get_property [$pin instance] ref_name]
    if {$ref eq "ffe_tile"} {
      set class tile
    } elseif {$ref eq "fakeram7_256x32"} {
      set class memory
    } elseif {[dict exists $links [get_full_name $pin]]} {
      set class link
    } elseif {[get_property $pin lib_pin_name] eq "SI"} {
      set class scan
    } else {
      set class logic
    }
    incr count($class)
    if {$slack < 0} {
      incr negative($class)
    }
    if {$worst($class) eq "" || $slack < $worst($class)} {
      set worst($class) $slack
    }
  }
  set names {tile "tile pins" memory "memory pins" link "scan links within a leaf net" scan "other scan inputs" logic "logic"}
  set parts {}
  foreach class $classes {
    lappend parts [format "%s %d (%d below zero%s)" [dict get $names $class] $count($class) $negative($class) \
      [expr {$worst($class) eq "" ? "" : [format ", worst %.1f ps" $worst($class)]}]]
  }
  puts "$label: hold endpoints under $margin ps: [join $parts {, }]"
}
