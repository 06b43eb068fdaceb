# scan_en and test_mode trees, built here and held dont_touch through the
# placement repairs, because repair_design left stages of over a nanosecond
# on the 4 mm scan_en net and leaves test_mode, which is held by case
# analysis in both modes, unbuffered
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set wire_capacitance [expr {[est::wire_signal_capacitance [sta::cmd_scene]] * 1e6}]
set repeat_distance [expr {round($test_tree_repeat * $dbu)}]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set pin_capacitance {}

# both pins at the mouth of the channel between the south partitions, so
# that the trunks to the two bands are equally long
set south_west [$block findInst u_part2]
set south_east [$block findInst u_part3]
set channel_x [expr {([[$south_west getBBox] xMax] + [[$south_east getBBox] xMin]) / 2.0 / $dbu}]

proc tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend found [$inst getName] {*}[tree_buffers [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

proc new_buffer {x y input_net} {
  global block core tree_name tree_cells tree_nets
  set index [llength $tree_cells]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ${tree_name}_buffer_$index]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${tree_name}_net_$index]
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  lappend tree_cells [$inst getName]
  lappend tree_nets [$net getName]
  return $net
}

# repeaters along an L from (x0, y0), first east or west and then north or
# south, the first beside the driver when the run is long; returns the net of
# the last, which stands at (x1, y1)
proc repeated_run {net x0 y0 x1 y1} {
  global repeat_distance
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {int(ceil(double($length) / $repeat_distance))}]
  if {$steps > 1} {
    set net [new_buffer $x0 $y0 $net]
  }
  for {set step 1} {$step <= $steps} {incr step} {
    set run [expr {min($length, $step * $repeat_distance)}]
    set along [expr {min($run, abs($x1 - $x0))}]
    set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
    set up [expr {$run - $along}]
    set y [expr {$y0 + ($y1 > $y0 ? $up : -$up)}]
    set net [new_buffer $x $y $net]
  }
  return $net
}

# loads cut into groups of about equal count across the longer side
proc split_loads {loads count} {
  if {$count <= 1} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set first_count [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $first_count / $count}]
  return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
    [split_loads [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

# at most eight loads a net, with a buffer at the centre of each group
proc fan_out {loads net x y {slots 8}} {
  if {[llength $loads] <= $slots} {
    foreach load $loads {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    return
  }
  set count [expr {min($slots, int(ceil([llength $loads] / 8.0)))}]
  foreach group [split_loads $loads $count] {
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    set group_x [expr {$sum_x / [llength $group]}]
    set group_y [expr {$sum_y / [llength $group]}]
    fan_out $group [repeated_run $net $x $y $group_x $group_y] $group_x $group_y
  }
}

foreach {port_name pin_offset} {scan_en 0 test_mode 1} {
  set tree_name $port_name
  set tree_cells {}
  set port [$block findBTerm $port_name]
  set tree_nets [list [[$port getNet] getName]]

  # the pin, on a Metal2 track beside the channel's centre line
  set pin_box [$port getBBox]
  set pin_width [expr {double([$pin_box dx]) / $dbu}]
  set pin_height [expr {double([$pin_box dy]) / $dbu}]
  set pin_x [expr {(round($channel_x / 0.48) + 2 * $pin_offset) * 0.48}]
  place_pin -pin_name $port_name -layer Metal2 -location [list $pin_x [expr {$pin_height / 2}]] -pin_size [list $pin_width $pin_height]

  # buffers left by global placement go, so that every load hangs on the port
  set old_buffers [tree_buffers [$port getNet]]
  if {[llength $old_buffers]} {
    remove_buffers {*}[get_cells $old_buffers]
  }

  # loads by side of the die
  set loads {west {} east {}}
  set partition_pins {west {} east {}}
  foreach iterm [[$port getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set side [expr {$x < $middle_x ? "west" : "east"}]
    if {[[$iterm getInst] isBlock]} {
      dict lappend partition_pins $side [list $iterm $x $y]
    } else {
      dict lappend loads $side [list $iterm $x $y]
    }
  }

  # port buffer, then a trunk along the south margin and up each band to the
  # middle of its partition pins, which take the first loads of the band
  set start_x [expr {round($pin_x * $dbu)}]
  set start_y [expr {[$core yMin] + round(2.0 * $dbu)}]
  set pin_net [new_buffer $start_x $start_y [$port getNet]]
  foreach side {west east} {
    set pins [dict get $partition_pins $side]
    set node_x 0
    set node_y 0
    foreach pin $pins {
      incr node_x [lindex $pin 1]
      incr node_y [lindex $pin 2]
    }
    set inward [expr {round(($side eq "west" ? -15.0 : 15.0) * $dbu)}]
    set node_x [expr {$node_x / [llength $pins] + $inward}]
    set node_y [expr {$node_y / [llength $pins]}]
    set node_net [repeated_run $pin_net $start_x $start_y $node_x $node_y]
    foreach pin $pins {
      [lindex $pin 0] disconnect
      [lindex $pin 0] connect $node_net
    }
    fan_out [dict get $loads $side] $node_net $node_x $node_y [expr {8 - [llength $pins]}]
  }

  # each buffer sized for its load, pins and estimated wire
  foreach name $tree_cells {
    set inst [$block findInst $name]
    set net [[$inst findITerm X] getNet]
    lassign [$inst getLocation] low_x low_y
    lassign [$inst getLocation] high_x high_y
    set load 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      if {![dict exists $pin_capacitance $key]} {
        dict set pin_capacitance $key [get_property [lindex [get_lib_pins */$key] 0] capacitance]
      }
      set load [expr {$load + [dict get $pin_capacitance $key]}]
      lassign [$iterm getAvgXY] found x y
      set low_x [expr {min($low_x, $x)}]
      set low_y [expr {min($low_y, $y)}]
      set high_x [expr {max($high_x, $x)}]
      set high_y [expr {max($high_y, $y)}]
    }
    set wire_length [expr {1.2 * ($high_x - $low_x + $high_y - $low_y) / $dbu}]
    set load [expr {$load + $wire_length * $wire_capacitance}]
    foreach {master limit} $test_tree_buffers {
      if {$load <= $limit} {
        break
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
  }

  # global_connect passes over dont_touch cells, so it runs first
  global_connect
  set_dont_touch [get_cells $tree_cells]
  set_dont_touch [get_nets $tree_nets]
  utl::info FLW 60 "$port_name tree of [llength $tree_cells] buffers, pin at x $pin_x um"
}

# the pass-through bus, repeated by hand in rows of the horizontal channel by
# the order of its east registers; repair placed the buffers of every bit at
# the same spots, and those clusters overflowed the channel at global route
set channel_bottom 0
set channel_top [$core yMax]
foreach entry $block_grid {
  lassign $entry name orientation column row
  set box [[$block findInst $name] getBBox]
  if {$row eq "south"} {
    set channel_bottom [expr {max($channel_bottom, [$box yMax])}]
  } else {
    set channel_top [expr {min($channel_top, [$box yMin])}]
  }
}
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
set channel_rows [expr {($channel_top - $channel_bottom - 2 * round($macro_halo * $dbu)) / $row_pitch - 1}]
set bus_master [[ord::get_db] findMaster $pass_bus_buffer]
set bus_cells {}
set bus_nets {}
set bits {}
foreach cell [get_fanin -to [get_ports {pt_out_data* pt_out_valid}] -startpoints_only -only_cells -flat] {
  set east [sta::sta_to_db_inst $cell]
  set load [$east findITerm D]
  set chain {}
  while {1} {
    set driver [[$load getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set inst [$driver getInst]
    lappend chain [$inst getName]
    set load [$inst findITerm A]
  }
  if {[llength $chain]} {
    remove_buffers {*}[get_cells $chain]
  }
  lappend bits [list [$east findITerm D] [lindex [[$east findITerm D] getAvgXY] 2]]
}
set rank 0
foreach bit [lsort -integer -index 1 $bits] {
  set load [lindex $bit 0]
  set net [$load getNet]
  lassign [[$net getFirstOutput] getAvgXY] found west_x west_y
  lassign [$load getAvgXY] found east_x east_y
  set y [expr {$channel_bottom + round($macro_halo * $dbu) + (1 + $rank * $channel_rows / [llength $bits]) * $row_pitch}]
  set count [expr {int(ceil(double($east_x - $west_x) / ($pass_bus_repeat * $dbu))) - 1}]
  lappend bus_nets $net

  # the bit's loads in the east (its register, the east stage's clock gate
  # and a scan link) move to the last repeater
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lindex [$iterm getAvgXY] 1] > ($west_x + $east_x) / 2} {
      lappend far $iterm
      $iterm disconnect
    }
  }
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {$west_x + $step * ($east_x - $west_x) / ($count + 1)}]
    set buffer [odb::dbInst_create $block $bus_master pass_bus_buffer_[llength $bus_cells]]
    set output [odb::dbNet_create $block pass_bus_net_[llength $bus_cells]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend bus_cells [$buffer getName]
    lappend bus_nets $output
    set net $output
  }
  foreach iterm $far {
    $iterm connect $net
  }
  incr rank
}
global_connect
set_dont_touch [get_cells $bus_cells]
# by the database, since get_nets takes the escaped brackets as a pattern
foreach net $bus_nets {
  $net setDoNotTouch 1
}
utl::info FLW 62 "pass-through bus of [llength $bits] bits with [llength $bus_cells] repeaters"

# a buffer beside every partition output, held through the placement repairs
# like the trees above; the views give the outputs a weak drive, and repair
# neither sizes a block's driver nor buffers its net, so a gate placed away
# from a partition was left with a 2.8 ns stage on res_count
set halo [expr {round($macro_halo * $dbu)}]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set output_buffers {}
foreach partition [$block getInsts] {
  if {![[$partition getMaster] isBlock] || [[$partition getMaster] getName] ni $block_masters} {
    continue
  }
  set box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] < 2} {
      continue
    }

    # the pin's place moved out across the nearest edge and the halo
    lassign [$iterm getAvgXY] found x y
    set moves [list \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $halo - [$buffer_master getWidth]}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $halo}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $halo - [$buffer_master getHeight]}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $halo}]]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y

    set buffer [odb::dbInst_create $block $buffer_master partition_output_[llength $output_buffers]]
    set inner [odb::dbNet_create $block partition_output_[llength $output_buffers]_net]
    $iterm disconnect
    $iterm connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend output_buffers [$buffer getName]
  }
}
global_connect
set_dont_touch [get_cells $output_buffers]
utl::info FLW 61 "[llength $output_buffers] buffers at the partitions' outputs"
