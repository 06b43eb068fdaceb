# clk_ro stage balance on the extracted layout: the tree was balanced on
# placement parasitics, and after routing the west stage read 0.142 ns later
# than the east one at the slow corner (top-route-4); the earlier stage takes
# a buffer ahead of its tap, and the ECO routes the two nets that change
set stage_pins {
  west {pt_in_data* pt_in_valid}
  east {pt_out_data* pt_out_valid}
}
proc stage_registers {side ports} {
  if {$side eq "west"} {
    return [get_fanout -from [get_ports $ports] -flat -endpoints_only -only_cells]
  }
  return [get_fanin -to [get_ports $ports] -flat -startpoints_only -only_cells]
}

proc rise_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e9}]
}

set means {}
foreach {side ports} $stage_pins {
  set times {}
  foreach cell [stage_registers $side $ports] {
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
    if {$clock_pin eq ""} {
      continue
    }
    set time [rise_arrival $clock_pin]
    if {$time ne ""} {
      lappend times $time
    }
  }
  dict set means $side [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set difference [expr {[dict get $means west] - [dict get $means east]}]
utl::info FLW 90 [format "clk_ro stages on the extracted layout: west %.3f ns, east %.3f ns" [dict get $means west] [dict get $means east]]

set clock_ro_trim_side ""
if {abs($difference) > $clock_ro_balance_limit} {
  set clock_ro_trim_side [expr {$difference > 0 ? "east" : "west"}]
  set clock_ro_trim_amount [expr {abs($difference)}]
  incr misses
}
