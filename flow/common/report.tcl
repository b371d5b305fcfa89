# stage figures: cells, area, utilization, Vt mix, setup and hold, worst paths

proc report_stage {title} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  set cells 0
  set area 0.0
  set physical 0.0
  set flops 0
  set gates 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isEndCap] || [string match TAPCELL* [$master getName]] || [$master isFiller]} {
      set physical [expr {$physical + $size}]
      continue
    }
    incr cells
    set area [expr {$area + $size}]
    if {[string match ICG* [$master getName]]} {
      incr gates
    } elseif {[$master isSequential]} {
      incr flops
    }
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  puts "== $title"
  puts [format "cells %d (flops %d, clock gates %d, SLVT %.1f%%)" \
    $cells $flops $gates [expr {100.0 * $slvt / $cells}]]
  if {$core_area > 0} {
    puts [format "cell area %.1f um2, taps %.1f um2, core %.1f um2, utilization %.1f%%" \
      $area $physical $core_area [expr {100.0 * ($area + $physical) / $core_area}]]
  } else {
    puts [format "cell area %.1f um2, no core yet" $area]
  }

  # setup binds at the slow corner and hold at the fast one
  report_wns -max -digits 1
  report_tns -max -digits 1
  puts "setup failing endpoints [sta::endpoint_violation_count max]"
  report_worst_slack -min -digits 1
  puts "hold failing endpoints [sta::endpoint_violation_count min]"

  report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1
}
