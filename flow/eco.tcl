source flow/common.tcl
set eco_round $::env(ECO_ROUND)
read_db $out/6_final.odb

# extracted parasitics ahead of the constraints, slow RC with the slow cells
# and fast with fast, because the port budgets' reference register is
# picked when the SDC is read and must be sign-off's
foreach scene $corners {
  read_spef -corner $scene $out/spef/6_final_$scene.spef
}
set ::clock_tree_built 1
read_constraints
release_ports
bound_slew
set_propagated_clock [all_clocks]
hook eco pre
set_dont_use $dont_use_cells
set timing $reports/eco_timing_$eco_round.txt
file delete $timing
report_slack $timing extracted

# one line a round and corner in the rounds' log
proc eco_round_line {round note} {
  global corners reports
  set log [open $reports/eco_rounds.txt a]
  foreach scene $corners {
    puts $log [format "round %s %-5s setup wns %7.3f tns %9.3f  hold wns %7.3f tns %9.3f  slew %d cap %d fanout %d  %s" $round $scene \
      [sta::worst_slack -corner $scene -max] [sta::total_negative_slack -corner $scene -max] \
      [sta::worst_slack -corner $scene -min] [sta::total_negative_slack -corner $scene -min] {*}[violation_counts] $note]
  }
  close $log
}

# a round repairs when less than sign-off's margins is left
set misses 0
foreach scene $corners {
  if {[sta::worst_slack -corner $scene -max] < $eco_setup_floor || [sta::worst_slack -corner $scene -min] < $eco_hold_floor} {
    incr misses
  }
}
# antenna diodes count as loads here but not at sign-off, so fanout alone
# starts no ECO
foreach count [lrange [violation_counts] 0 1] {
  incr misses $count
}
# a port register clocked too long after the others misses sign-off's port
# skew, which the repairs below do not see
set late_port_pins {}
if {$port_register_late_bound ne ""} {
  set late_port_pins [late_port_clock_pins $port_register_late_bound]
  incr misses [llength $late_port_pins]
}
hook eco extracted
eco_round_line $eco_round "extracted, $misses misses"
if {$misses == 0} {
  utl::info FLW 40 "round $eco_round: no setup, hold, slew or capacitance miss, the layout stands"
  exit
}

# pins and places of every net, to find the wires that a repair leaves stale
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

remove_fillers
set before [net_pins]
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $signal_layers
global_route -start_incremental
hook eco edit
source flow/clock_fanout.tcl
source flow/macro_inputs.tcl

# A level that keeps the repair's rebuffer chains at global routing, since
# removing them there stopped OpenROAD, has them cut out here in the
# database: the loads of a chain of four or more go back to its input net.
if {!$grt_remove_chains} {
  set block [ord::get_db_block]
  set chains {}
  foreach inst [$block getInsts] {
    set input [$inst findITerm A]
    if {![string match rebuffer* [$inst getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
      continue
    }
    set chain [list $inst]
    set current $inst
    while {1} {
      set loads {}
      foreach iterm [[[$current findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      set next [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL"}]
      if {$next eq "NULL" || ![string match rebuffer* [$next getName]]} {
        break
      }
      lappend chain $next
      set current $next
    }
    if {[llength $chain] >= 4} {
      lappend chains $chain
    }
  }
  set cut 0
  foreach chain $chains {
    set input_net [[[lindex $chain 0] findITerm A] getNet]
    set output_net [[[lindex $chain end] findITerm X] getNet]
    if {[llength [$output_net getBTerms]]} {
      continue
    }
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    set nets {}
    foreach inst $chain {
      lappend nets [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
    }
    foreach net $nets {
      odb::dbNet_destroy $net
    }
    incr cut [llength $chain]
  }
  utl::info FLW 88 "[llength $chains] rebuffer chains of four or more cut out, $cut cells"
}

# A stage of a path still under the setup floor whose driver is a register
# or a gate that has no larger size, driving a long wire, hands its loads to
# a buffer beside its pin, which sizing cannot do. The paths are read on
# the extracted layout ahead of the sizing, since the sizing's own estimate
# reads them over the floor afterwards.
set block [ord::get_db_block]
sta::redirect_string_begin
report_checks -path_delay max -slack_max $eco_setup_floor -group_path_count 20 -endpoint_path_count 1 \
  -format full -fields {cap fanout} -digits 4
set critical [sta::redirect_string_end]
set weak_buffered {}
foreach line [split $critical "\n"] {
  if {![regexp {^\s*\d+\s+([0-9.]+)\s+([0-9.]+)\s+[0-9.]+\s+[v^]\s+(\S+)\s+\((\S+)\)$} $line match cap delay pin_name master]} {
    continue
  }
  if {$cap < $weak_driver_cap || $delay < $weak_driver_delay || [lsearch -exact $weak_buffered $pin_name] >= 0} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq "" || [get_property $pin direction] ne "output"} {
    continue
  }
  set output [sta::sta_to_db_pin $pin]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [string match clk_* [[$output getInst] getName]]} {
    continue
  }
  # a buffer, or a gate with a larger size in use, is sizing's to mend
  if {[regexp {^(sg13g2_.*_)(\d+)$} $master match stem size]} {
    if {[string match sg13g2_buf_* $master]} {
      continue
    }
    set larger 0
    foreach bigger {2 4 8 16} {
      if {$bigger > $size && [lsearch -exact $dont_use_cells $stem$bigger] < 0 && [get_lib_cells -quiet */$stem$bigger] ne ""} {
        set larger 1
      }
    }
    if {$larger} {
      continue
    }
  }
  lappend weak_buffered $pin_name
  set index 0
  while {[$block findInst eco_buffer_[incr index]] ne "NULL"} {}
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $weak_driver_buffer] eco_buffer_$index]
  set loads_net [odb::dbNet_create $block eco_buffer_${index}_net]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      $iterm disconnect
      $iterm connect $loads_net
    }
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $loads_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $loads_net
  lassign [$output getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 104 [format "%s (%s) drove %.0f fF in %.3f ns on a path under the setup floor: %s beside it" $pin_name $master [expr {$cap * 1000.0}] $delay $weak_driver_buffer]
}
utl::info FLW 105 "[llength $weak_buffered] weak drivers of long wires on setup paths buffered"

# sizes only, since buffers placed on estimated wires and the nets routed
# again around them lose more than they gain, and repair of slew and
# capacitance would also split nets for the diodes' fanout
repair_timing -setup -setup_margin $eco_setup_margin -sequence "sizeup,swap"

# The routed wire of a net as a graph, for the slew repair below: a node at
# each end of a wire segment and at each point where another segment ends
# on it, with the segments' lengths as edges. Layers are not told apart, so
# a via is a node like any other. Returns a dict with "nodes" (key "x,y" ->
# {x y}) and "edges" (key -> list of {neighbour length}), or an empty dict
# for a net without a wire or with a wire that holds a junction record,
# which the detailed router does not write. A piece longer than the step
# (dbu) gets nodes between its ends.
proc wire_graph {net step} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set nodes [dict create]
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      return {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      dict set nodes "$x,$y" [list $x $y]
      if {$previous ne {} && $previous ne [list $x $y]} {
        lappend segments [list {*}$previous $x $y]
      }
      set previous [list $x $y]
    }
  }
  set edges [dict create]
  dict for {key point} $nodes {
    dict set edges $key {}
  }
  foreach segment $segments {
    lassign $segment x1 y1 x2 y2
    # every node on the segment, in order along it
    set on {}
    dict for {key point} $nodes {
      lassign $point x y
      if {$x1 == $x2 && $x == $x1 && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
        lappend on [list $y $key]
      } elseif {$y1 == $y2 && $y == $y1 && $x >= min($x1, $x2) && $x <= max($x1, $x2)} {
        lappend on [list $x $key]
      }
    }
    set on [lsort -integer -index 0 $on]
    for {set i 1} {$i < [llength $on]} {incr i} {
      lassign [lindex $on [expr {$i - 1}]] from_at from
      lassign [lindex $on $i] to_at to
      # a long piece gets a node every step, where a buffer may go
      set pieces [expr {max(1, int(ceil(double($to_at - $from_at) / $step)))}]
      set last $from
      for {set piece 1} {$piece <= $pieces} {incr piece} {
        if {$piece == $pieces} {
          set next $to
        } else {
          set at [expr {$from_at + round(double($to_at - $from_at) * $piece / $pieces)}]
          set next [expr {$x1 == $x2 ? "$x1,$at" : "$at,$y1"}]
          if {![dict exists $nodes $next]} {
            dict set nodes $next [split $next ,]
            dict set edges $next {}
          }
        }
        lassign [dict get $nodes $last] lx ly
        lassign [dict get $nodes $next] nx ny
        set length [expr {abs($nx - $lx) + abs($ny - $ly)}]
        dict lappend edges $last [list $next $length]
        dict lappend edges $next [list $last $length]
        set last $next
      }
    }
  }
  return [dict create nodes $nodes edges $edges]
}

# the node of a graph nearest a point, and its distance (Manhattan, dbu)
proc nearest_node {graph x y} {
  set best {}
  set best_distance -1
  dict for {key point} [dict get $graph nodes] {
    lassign $point px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $key
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# The free sites of the placement rows, as a dict from a row's y (dbu) to
# its segments, each {x0 x1 site_width gaps} with gaps a sorted list of
# free {from to} spans. Rows stop at the halos of the partitions and SRAMs;
# the cells placed now and the hard blockages take the rest.
proc free_sites {} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth]]
  }
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  # a hard blockage takes every row that it overlaps
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    dict for {y segments} $rows {
      if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  set sites [dict create]
  dict for {y segments} $rows {
    set spans [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
    set list {}
    foreach segment $segments {
      lassign $segment x0 x1 site
      set gaps {}
      set at $x0
      foreach span $spans {
        lassign $span from to
        if {$to <= $x0 || $from >= $x1} {
          continue
        }
        if {$from > $at} {
          lappend gaps [list $at $from]
        }
        set at [expr {max($at, $to)}]
      }
      if {$at < $x1} {
        lappend gaps [list $at $x1]
      }
      lappend list [list $x0 $x1 $site $gaps]
    }
    dict set sites $y $list
  }
  return $sites
}

# The free place of a cell of the width (dbu) nearest a point, on the site
# grid, within the reach: {x y} with that place then taken, or {} where the
# rows within the reach are full.
proc take_free_site {x y width reach} {
  global free_sites
  set best {}
  set best_distance [expr {$reach + 1}]
  dict for {row_y segments} $free_sites {
    set dy [expr {abs($row_y - $y)}]
    if {$dy >= $best_distance} {
      continue
    }
    set index 0
    foreach segment $segments {
      lassign $segment x0 x1 site gaps
      set gap_index 0
      foreach gap $gaps {
        lassign $gap from to
        # the first and last site in the gap that the cell fits
        set first [expr {$x0 + (($from - $x0 + $site - 1) / $site) * $site}]
        set last [expr {$x0 + (($to - $width - $x0) / $site) * $site}]
        if {$last >= $first} {
          set want [expr {$x0 + round(double($x - $x0) / $site) * $site}]
          set px [expr {min(max($want, $first), $last)}]
          set distance [expr {abs($px - $x) + $dy}]
          if {$distance < $best_distance} {
            set best [list $px $row_y $index $gap_index]
            set best_distance $distance
          }
        }
        incr gap_index
      }
      incr index
    }
  }
  if {$best eq {}} {
    return {}
  }
  lassign $best px py index gap_index
  set segments [dict get $free_sites $py]
  lassign [lindex $segments $index] x0 x1 site gaps
  lassign [lindex $gaps $gap_index] from to
  set parts {}
  if {$px > $from} {
    lappend parts [list $from $px]
  }
  if {$px + $width < $to} {
    lappend parts [list [expr {$px + $width}] $to]
  }
  set gaps [lreplace $gaps $gap_index $gap_index {*}$parts]
  dict set free_sites $py [lreplace $segments $index $index [list $x0 $x1 $site $gaps]]
  return [list $px $py]
}

# Where a net's routed wire is long, its loads are split along that wire:
# walking from the loads towards the driver, a buffer goes at the first
# node beyond which the wire leading on to loads is longer than the span,
# and takes every load past that node, the buffers already placed further
# out included. The buffer takes the nearest free place within the row
# reach; a node without one is passed over, so that buffer goes at the next
# node towards the driver.
# The buffers follow the route that the router found, around the partitions
# where it runs around them. Returns the number of buffers, or -1 where the
# wire cannot be read (no wire, a junction record, or a pin farther than
# the pin reach from the wire), for the caller's own rule. Lengths in um.
proc split_along_route {net driver_iterm span step pin_reach row_reach master} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set graph [wire_graph $net [expr {round($step * $dbu)}]]
  if {$graph eq {}} {
    return -1
  }
  set span [expr {round($span * $dbu)}]
  set pin_reach [expr {round($pin_reach * $dbu)}]
  set row_reach [expr {round($row_reach * $dbu)}]
  lassign [$driver_iterm getAvgXY] found x y
  lassign [nearest_node $graph $x $y] root distance
  if {$root eq {} || $distance > $pin_reach} {
    return -1
  }
  # the loads at their nodes
  set loads_at [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lassign [nearest_node $graph $x $y] key distance
    if {!$found || $distance > $pin_reach} {
      return -1
    }
    dict lappend loads_at $key $iterm
  }
  # shortest routed distance from the driver, with the tree of parents
  set edges [dict get $graph edges]
  set distance_to [dict create $root 0]
  set parent [dict create $root {}]
  set open [list $root]
  set done [dict create]
  while {[llength $open]} {
    set best {}
    foreach key $open {
      if {$best eq {} || [dict get $distance_to $key] < [dict get $distance_to $best]} {
        set best $key
      }
    }
    set open [lsearch -all -inline -not -exact $open $best]
    dict set done $best 1
    foreach edge [dict get $edges $best] {
      lassign $edge next length
      set candidate [expr {[dict get $distance_to $best] + $length}]
      if {![dict exists $done $next] && (![dict exists $distance_to $next] || $candidate < [dict get $distance_to $next])} {
        if {![dict exists $distance_to $next]} {
          lappend open $next
        }
        dict set distance_to $next $candidate
        dict set parent $next $best
      }
    }
  }
  dict for {key iterms} $loads_at {
    if {![dict exists $distance_to $key]} {
      return -1
    }
  }
  # from the farthest node inwards: the wire still to drive past each node,
  # counted on branches that lead to loads, and the pins that hang there
  set order [lsort -integer -decreasing -stride 2 -index 1 $distance_to]
  set pending [dict create]
  set pins [dict create]
  set buffers 0
  foreach {key distance} $order {
    if {![dict exists $pending $key]} {
      dict set pending $key 0
      dict set pins $key {}
    }
    if {[dict exists $loads_at $key]} {
      dict set pins $key [concat [dict get $pins $key] [dict get $loads_at $key]]
    }
    if {$key ne $root && [llength [dict get $pins $key]] && [dict get $pending $key] > $span} {
      lassign [dict get $graph nodes $key] nx ny
      set place [take_free_site $nx $ny [[[ord::get_db] findMaster $master] getWidth] $row_reach]
      if {$place ne {}} {
        lassign $place bx by
        set index 0
        while {[$block findInst eco_buffer_[incr index]] ne "NULL"} {}
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_buffer_$index]
        set buffer_net [odb::dbNet_create $block eco_buffer_${index}_net]
        foreach iterm [dict get $pins $key] {
          $iterm disconnect
          $iterm connect $buffer_net
        }
        [$buffer findITerm X] connect $buffer_net
        [$buffer findITerm A] connect $net
        $buffer setLocation $bx $by
        $buffer setPlacementStatus PLACED
        dict set pins $key [list [$buffer findITerm A]]
        dict set pending $key 0
        incr buffers
      }
    }
    if {$key eq $root} {
      break
    }
    set up [dict get $parent $key]
    if {![llength [dict get $pins $key]]} {
      continue
    }
    foreach edge [dict get $edges $key] {
      lassign $edge next length
      if {$next eq $up} {
        break
      }
    }
    if {![dict exists $pending $up]} {
      dict set pending $up 0
      dict set pins $up {}
    }
    dict set pending $up [expr {[dict get $pending $up] + [dict get $pending $key] + $length}]
    dict set pins $up [concat [dict get $pins $up] [dict get $pins $key]]
  }
  return $buffers
}

# A driver over the slew or capacitance limit whose routed wire leads on
# farther than the span has its loads split along that wire, since neither
# a larger size nor one buffer mends the resistance of a long wire; any
# other, and any clock net, gets the next size of its cell. The span is
# twice the reach; a buffer stands within 40 um of its node, and a pin
# within 20 um of the wire.
set slew_buffer_span [expr {2 * $slew_buffer_reach}]
set block [ord::get_db_block]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violators [sta::redirect_string_end]
set resized {}
set free_sites [free_sites]
set split_nets 0
set split_buffers 0
foreach line [split $violators "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line match name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  if {[get_property $pin direction] ne "output"} {
    set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq "" || [lsearch -exact $resized [get_name $cell]] >= 0} {
    continue
  }
  set master [get_property $cell ref_name]
  lappend resized [get_name $cell]
  set output [sta::sta_to_db_pin $pin]
  set split 0
  if {[[$output getNet] getSigType] ne "CLOCK"} {
    set split [split_along_route [$output getNet] $output $slew_buffer_span 50.0 20.0 40.0 sg13g2_buf_8]
  }
  if {$split > 0} {
    incr split_nets
    incr split_buffers $split
    continue
  }
  set larger_found 0
  if {[regexp {^(sg13g2_.*_)(\d+)$} $master match stem size]} {
    foreach larger {2 4 8 16} {
      if {$larger > $size && [lsearch -exact $dont_use_cells $stem$larger] < 0 && [get_lib_cells -quiet */$stem$larger] ne ""} {
        replace_cell $cell $stem$larger
        set larger_found 1
        break
      }
    }
  }
  if {$larger_found} {
    continue
  }

  # a driver at its largest size, or an SRAM whose output the antenna
  # diodes overload, hands its loads to a buffer beside its pin, or, where
  # the center of the loads lies farther than the reach, half-way to it.
  # Loads that lie apart in several directions all go to that one buffer,
  # and its point can fall inside a partition, where the legalizer moves it
  set driver [sta::sta_to_db_inst $cell]
  set output [sta::sta_to_db_pin $pin]
  set net [$output getNet]
  set index 0
  while {[$block findInst eco_buffer_[incr index]] ne "NULL"} {}
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] eco_buffer_$index]
  set loads_net [odb::dbNet_create $block eco_buffer_${index}_net]
  set load_x 0
  set load_y 0
  set load_count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] found ix iy
      if {$found} {
        incr load_x $ix
        incr load_y $iy
        incr load_count
      }
      $iterm disconnect
      $iterm connect $loads_net
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $loads_net
  lassign [$output getAvgXY] found x y
  if {$load_count} {
    set load_x [expr {$load_x / $load_count}]
    set load_y [expr {$load_y / $load_count}]
    if {abs($load_x - $x) + abs($load_y - $y) > $slew_buffer_reach * [$block getDbUnitsPerMicron]} {
      set x [expr {($x + $load_x) / 2}]
      set y [expr {($y + $load_y) / 2}]
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
utl::info FLW 106 "$split_nets nets over the slew or capacitance limit split along their routes by $split_buffers buffers"
utl::info FLW 84 "[llength $resized] drivers over the slew or capacitance limit sized up or buffered"

repair_timing -hold -hold_margin $eco_hold_margin

# only new and resized cells move, so that few routed nets lose their wires
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
hook eco placed

# wires of nets whose pins changed or moved are taken out and routed again
set block [ord::get_db_block]
set after [net_pins]
set rerouted 0
dict for {name terms} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
utl::info FLW 41 "$rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

set_routing_layers -signal $signal_layers -clock $signal_layers
set route_args [list \
  -output_drc $reports/eco_violations.rpt -verbose 1]
detailed_route {*}$route_args
for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
  repair_antennas $antenna_diode -ratio_margin 30
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/eco_antennas.txt

filler_placement $filler_cells
check_placement -verbose
global_connect
set report [open $reports/eco_summary_$eco_round.txt w]
puts $report "nets routed again $rerouted"
puts $report "router violations [drt::detailed_route_num_drvs]"
close $report

hook eco post
file delete {*}[glob -nocomplain $out/spef/*.spef]
write_final

# an extraction that found no wires writes nothing and only warns
foreach scene {slow typ fast} {
  if {![file exists $out/spef/6_final_$scene.spef]} {
    utl::error FLW 70 "no parasitics written for $scene"
  }
}

foreach scene $corners {
  read_spef -corner $scene $out/spef/6_final_$scene.spef
}
report_slack $timing repaired
eco_round_line $eco_round "rerouted $rerouted nets, [drt::detailed_route_num_drvs] router violations"
