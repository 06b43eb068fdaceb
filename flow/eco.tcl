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

# drivers over the slew or capacitance limit get the next size of their cell
set block [ord::get_db_block]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violators [sta::redirect_string_end]
set resized {}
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
