# Timing view with its constraint arcs derated, shared by the views for the
# top's flow and sign-off (flow/common/views.tcl) and the hand-off views
# (flow/handoff/views.tcl).
#
# write_timing_model sets the SDC's derates aside, so every arc it writes is
# nominal. A user's own 5% cell derate restores that on a delay arc but not
# on a setup or hold arc, which folds data and clock into one number, so each
# constraint is timed again here with the derates, data late and clock early
# for setup and the reverse for hold, as flat timing finds it.
#
# write_derated_timing_model writes the model of one scene with every setup
# and hold arc replaced by the derated search's value, and returns the number
# of arcs replaced; the session's derates are unset on return.
proc view_check_margins {} {
  set margins [dict create]
  foreach port [all_inputs] {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} {
      continue
    }
    foreach rf {rise fall} {
      foreach end [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
        set edge [$end target_clk_edge]
        if {$edge eq "NULL"} {
          continue
        }
        set start [$end path]
        while {[$start start_path] ne "NULL" && [$start start_path] ne $start} {
          set start [$start start_path]
        }
        set data [expr {[$end data_arrival_time] - [$start arrival]}]
        set latency [$end target_clk_delay]
        set clock_rf [expr {[$edge transition] eq "^" ? "rising" : "falling"}]
        if {[$end min_max] eq "max"} {
          set type setup_$clock_rf
          set margin [expr {$data - $latency + [$end margin]}]
        } else {
          set type hold_$clock_rf
          set margin [expr {$latency - $data + [$end margin]}]
        }
        set key [list [get_name $port] [get_name [$edge clock]] $type $rf]
        set value [sta::time_sta_ui $margin]
        if {![dict exists $margins $key] || $value > [dict get $margins $key]} {
          dict set margins $key $value
        }
      }
    }
  }
  return $margins
}

proc write_derated_timing_model {scene library model} {
  write_timing_model -scene $scene -library_name $library $model.nominal
  set derated [view_check_margins]

  # the same search without derates must give the model's own values, or the
  # arcs would be replaced by those of other paths
  unset_timing_derate
  set nominal [view_check_margins]

  set source [open $model.nominal]
  set lines [split [read $source] \n]
  close $source
  set written {}
  set arcs 0
  set differences {}
  set port ""
  set related ""
  set type ""
  set rf ""
  foreach line $lines {
    regexp {^\s*pin\("([^"]+)"\)} $line -> port
    regexp {related_pin : "([^"]+)"} $line -> related
    regexp {timing_type : (\w+)} $line -> type
    regexp {(rise|fall)_constraint} $line -> rf
    if {[regexp {^\s*timing\(\)} $line]} {
      set type ""
    }
    if {[regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail] && [regexp {^(setup|hold)_} $type]} {
      set key [list $port $related $type $rf]
      if {![dict exists $nominal $key] || ![dict exists $derated $key]} {
        error "no $type path for $rf at $port against $related"
      }
      if {abs([dict get $nominal $key] - $value) > 0.01} {
        lappend differences "$key: model $value ps, search [dict get $nominal $key] ps"
      }
      set line [format "%s%.5f%s" $head [dict get $derated $key] $tail]
      incr arcs
    }
    lappend written $line
  }
  if {[llength $differences]} {
    error "[llength $differences] constraint arcs differ from the search, first [lrange $differences 0 2]"
  }
  if {$arcs != [dict size $nominal]} {
    error "$arcs constraint arcs in the model, [dict size $nominal] found by the search"
  }
  set target [open $model w]
  puts -nonewline $target [join $written \n]
  close $target
  file delete $model.nominal
  return $arcs
}
